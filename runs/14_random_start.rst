Run 14: random start states and the control survivors
======================================================

Run 12 left two things open on the bench side: the ``scan_reset`` run failed
from some random start states with no mutant on, and four control mutants
(106, 107, 109 and 113) survived without an answer. Run 14 found the cause of
the first, changed the bench's power-up for it, and took up the four
survivors. All of it is at commit 5feb72c unless stated.

Random start states
-------------------

Our bench was run from Verilator's random (``+verilator+rand+reset+2``) and
all-ones (``+verilator+rand+reset+1``) start states, seeds 1 to 13, in all
twelve runs: 312 runs. Before the change 37 failed, in two ways::

    ERROR 8.547 ns core cycle 1: memory test outputs set during core reset
    BENCH FAIL: sadr_eq_tb.dut.u_white_right.u_macro.u_sram_rule: A_BIST_EN changed to 0 next to an access at 12.821 ns

A probe bound into the bench printed the synchronized core reset at time zero.
In every failing seed it started low (the second synchronizer stage drew 0),
and in the passing ones high::

    seed 13:  t=0.000 port core_rst_n=1   core rst_out_n=0   (bist_done=1 at 0.5 ns)
    seed 7:   t=0.000 port core_rst_n=1   core rst_out_n=1
              t=0.001 port core_rst_n=0   core rst_out_n=0

The bench asserted both resets at 1 ps. A synchronized reset that is already
low gets no falling edge from its port, and the simulator applies an
asynchronous reset only on that edge or on the register's own clock edge. The
memory test controller sits behind a clock gate that is off while it is idle,
so ``bist_done`` kept its start value through the reset. In silicon the low
level clears the register, so this is a property of the simulation, not of the
design. The sign-off's gate-level runs, which start from three random states and from
all ones, passed before the change too (run 12); whether their cell models,
which the sign-off command builds from Liberty, apply the reset as a level was
not checked.

The bench now lets the clocks run for three sample edges with both resets
released before the first reset of every run, so that every synchronized reset
rises and then falls with its port, and the SRAM rule checker judges only from
that reset on. After the change 0 of the 312 runs failed. In the sign-off
bench, coverage and mutant checks nothing moved::

    signoff run signoff/sadr_eq.toml --only lock,design,bench,coverage,mutants -j 6
    PASS  bench        16 of 16 items passed, 112 s
    PASS  coverage     5 of 5 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 595 s

with the same survivors as before (15, 20 and 32 over all modules, 103, 106,
107, 109 and 113 in control logic), so 27 of 30 and 15 of 20.

The gate-level runs with the new bench, from three random starts and from all
ones on run 08's synthesized and final netlists (the build folder of runs 07,
08 and 11, sign-off called from a checkout of commit 5feb72c)::

    signoff run signoff/sadr_eq.toml --only bench,gatesim -j 4
    PASS  gatesim      24 of 24 items passed, 543 s

The four control survivors
--------------------------

=======  ======================================================  ====================================
mutant   change                                                  outcome
=======  ======================================================  ====================================
106      ``~bist_hold`` stuck at 1 at ``u_survivor_left``'s      caught by the SRAM rule checker in
         macro                                                   ``make bench``, which the sign-off
                                                                 bench cannot hold
107      ``running && read_item >= SAMPLE_FIRST`` stuck at 1     reads whose data no output uses
         in the whitening filter's ``reading``
109      ``u_training.u_reduce.lane`` never reset                written before every read
113      ``u_rsse_left.acs_on`` stuck at 1                       not answered by a test
=======  ======================================================  ====================================

Mutant 106. With the mutant the left survivor memory's functional enable
reaches the macro while the memory test enable changes. The ``bist`` run
raises ``bist_mode`` for a few cycles in each stage of a burst's schedule, and
in the estimator stage the survivor memory is being written at that moment.
A copy of the RTL with the change at ``u_survivor_left`` alone, under ``make
bench``::

    BENCH FAIL: sadr_eq_tb.dut.u_survivor_left.u_macro.u_sram_rule: A_BIST_EN changed to 1 next to an access at 166542.569 ns

The rule checker binds into the macros, so it is not in the sign-off bench,
which may not reach inside the design, and no port shows the hazard, since the
macro model does not model it. The mutant therefore stays a survivor of the
sign-off check.

Mutant 107. ``reading`` then holds from the whitening filter's start instead of
from item 15. Items 3 to 11 give words past 319 and no read, and items 12 to 14
read the words of symbols 0 to 2 at counts 9 to 11, three cycles before the
first real read. Training has ended by then, so the shared read address is not
disturbed. The tap passes load the combiner at counts 0 to 4 and 6 to 10, so
these samples pass through it unmixed, and they reach the filter window six
cycles after their reads, at counts 15 to 17, where the window takes zeros for
the rho pass. The first real read (count 12) reaches it at count 18, the first
count that takes *z*. Reasoned from ``sadr_whitening.sv``, not proved.

Mutant 109. ``lane`` selects the lane result that the reduction takes, and is
set to 0 at every training start and again when each round's results are
ready, before the first read. Its reset value is never read. Reasoned, not
proved; the sign-off's proof did not finish within its time.

Mutant 113. With ``acs_on`` stuck at 1, the path metrics keep stepping after
symbol 63 while the best final state is ranked over the next seven cycles, so
the traceback can start from another state. That changes a soft decision only
if the paths from the two states have not merged by data symbol 57. In the
reference model, tracing back from each of the eight end states, one of the 18
bursts (13) has a left half whose data decisions depend on the end state. With
the left half's tail samples (0 to 35) zeroed or replaced by noise, 5 of 108
variants did. A copy of the RTL with the mutant in the left estimator ran the
``table`` run with such variants in place of the three near-silent bursts, in
four sets of three (twelve bursts, the five dependent ones among them), and
passed each time, as did the unchanged RTL. A probe on the ranking in the first
set showed the mutant choosing other pairs in three of the run's five bursts,
with no soft decision changed. So the mutant shows only in rare bursts, and
none was found. It stays a survivor, within the control bar.

Not run: a proof for 107 or 109; a search for 113 beyond the 108 tail variants.
