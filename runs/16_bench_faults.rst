Run 16: faulty macros in the bench, and the mutant survivors
=============================================================

The memory test runs March C- on all seven macros and sets one sticky
``bist_fail`` bit per macro. Until this run every macro model returned the word
that had been written, so no run ever saw a fail bit rise. The compare lines of
the three wrapper modules stood under a coverage exclusion, and mutant 15
(``u_white_right.compare`` stuck at 0) survived. Run 16 gives the bench its own
macro models with a stuck data bit, puts the SRAM pin rule into the same models,
proves one survivor equivalent and takes up the others again. It also keeps
``scan_mode`` low in the ``reset_min`` run. Everything below is at commit
870e4d9 unless stated.

Stuck data bits
---------------

A first version bound a module into the kit's macro model and forced a bit of
its read register. The sign-off's design check refused it::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/inside: 3 places where the bench reaches inside the design: tb/sadr_sram_fault.sv:50 bind RM_IHPSG13_1P_512x64_c2_bm_bist, ...

The bench now has its own models of the three macro types in
``tb/models/sadr_sram_models.sv``. Each one places the kit's array model
(``SRAM_1P_behavioral_bm_bist``, read from the PDK and not copied) behind the
macro pins. When the bench arms a fault through the package ``sadr_macro_pkg``,
one bit of ``A_DOUT`` is held at 0 or 1 for every read. A model finds its
macro number from the instance name of its wrapper. The synthesized netlist
keeps these names, since the floorplan script finds the macros by them.
The sign-off configuration names these files as each macro's model, so the
sign-off's bench, gate-level and mutant runs use them, and ``make bench``
compiles the same files.

The ``bist`` run takes the fault from its plusargs.

=====================  ==================================================
plusarg                meaning
=====================  ==================================================
``+stuck_macro=N``     macro *N* (0 to 6, numbered as ``bist_fail``), or
                       ``all`` for the seven in turn
``+stuck_bit=B``       the data bit, drawn from the seed if not given
``+stuck_value=V``     the stuck value, alternating over the macros from
                       a value drawn from the seed if not given
``+stuck_expect=N``    the macro that the bench expects to fail, for the
                       negative case
=====================  ==================================================

After the clean marches and the two stopped ones, each named macro in turn
gets its stuck bit, then a march in ``bist_mode``, a core reset and the register
checks. The bench checks that ``bist_fail`` never shows a bit other than the
faulty macro's, equals exactly that bit when ``bist_done`` rises and while
``bist_mode`` stays high, drops no bit while ``bist_mode`` is high, and is zero
16 cycles after ``bist_mode`` falls. The document "Sadr-EQ interface" (section
"Memory test") says only that a fail bit is kept until ``bist_mode`` falls, so
16 cycles is the bench's tolerance for the clear. A run also fails if the fault was
not placed in exactly one macro. The clean marches must still end with
``bist_fail`` at zero, and the run ends with a burst on a reloaded table as
before.

The sign-off's ``bist`` run is ``+test=bist +seed=7 +stuck_macro=all``. Its log
names the seven faults::

    macro 0: data bit 0 stuck at 1
    macro 1: data bit 28 stuck at 0
    macro 2: data bit 8 stuck at 1
    macro 3: data bit 15 stuck at 0
    macro 4: data bit 6 stuck at 1
    macro 5: data bit 54 stuck at 0
    macro 6: data bit 49 stuck at 1
    BENCH PASS

Every macro was flagged alone and as specified, so no fault of the design
showed up. ``make bench-negative`` runs the fault in macro 4 while the bench
expects macro 5, and requires the failure::

    ERROR 617255.793 ns core cycle 72219: bist_fail 0010000, where only 0100000 may be set
    BENCH FAIL: 5 errors

The compare lines are now reached, so their coverage exclusion was removed.

The SRAM pin rule
-----------------

The rule that ``A_MEN`` and ``A_BIST_MEN`` be low at the edges either side of an
``A_BIST_EN`` change was checked by a module that ``make bench`` bound into the
macros, which the sign-off bench cannot hold. It is now part of the bench's
macro models, armed by the bench at its first reset as before, and the bound
checker is gone. The sign-off runs therefore check it too. Control mutant 106
(``~bist_hold`` stuck at 1 at ``u_survivor_left``'s macro) fails the ``bist`` run
through it, at the same time as in run 14's copy::

    BENCH FAIL: sadr_eq_tb.dut.u_survivor_left.u_macro.u_model: A_BIST_EN changed to 1 next to an access at 166542.569 ns

Resets in scan_mode
-------------------

The ``reset_min`` run raised ``scan_mode`` while both resets were high, and
lowered it again with both domains out of reset. Its six resets in
``scan_mode`` (each reset alone and both together, west stream idle, registers
read after each) moved to the ``scan_reset`` run, after its held-clock reset and
before the return to functional mode. There ``scan_mode`` rises and falls only
while both resets are low. The ``reset_min`` run now holds ``scan_mode`` low. The
``registers`` run still raises ``scan_mode`` with ``scan_en`` for its scan probe,
before its first reset.

The survivors
-------------

=======  ==========================================================  ==========================================
mutant   change                                                      outcome
=======  ==========================================================  ==========================================
15       ``u_white_right.compare`` stuck at 0                        caught by ``test=bist,seed=7,stuck_macro=all``
20       ``u_sample_buffer.rd_data`` never reset                     argued, no test at the ports
32       ``presenting`` stuck at 1 in lane 4's ``fetch_advance``     proved equivalent (``make formal``)
103      ``present_observation == 5'd0`` stuck at 1 in lane 2's      argued, no test within the specified
         ``compute_load``                                            traffic
106      ``~bist_hold`` stuck at 1 at ``u_survivor_left``'s macro    caught by ``test=bist,seed=7,stuck_macro=all``
107      ``running && read_item >= SAMPLE_FIRST`` stuck at 1 in      argued, no test at the ports
         the whitening filter's ``reading``
109      ``u_training.u_reduce.lane`` never reset                    argued, no test at the ports
=======  ==========================================================  ==========================================

Mutant 32. ``tests/formal/round_end.sby`` binds two assertions into
``sadr_training`` at ``LANES`` = 6 (``presenting`` or ``present_observation`` = 0,
and ``presenting`` or not ``present_round_end``) and proves them by k-induction
with SymbiYosys, for any inputs of the unit and any start state followed by a
reset. Since ``present_round_end`` implies ``presenting``, lane 4's
``fetch_advance`` is the same signal with or without the mutant. A third
assertion, that ``presenting`` never rises, is the negative task and must fail::

    make formal
    SBY [build/formal/proof] DONE (PASS, rc=0)
    SBY [build/formal/negative] DONE (FAIL, rc=2)

The other four stay survivors, answered by the following arguments, which were
reasoned from the RTL and not proved.

Mutant 20. The data register is loaded at every core edge out of reset, and
its readers (training and the whitening filter) take it only on clocks gated by
``busy`` and ``running``. These rise no earlier than cycle 8 of a burst's
schedule, by which time the register has been loaded many times. With the
core clock held through a reset, the first edge after the release loads it
before any reader clock runs. This holds with ``scan_en`` low, since
``scan_en`` opens every clock gate.

Mutant 103. The extra loads of ``compute_kind`` take ``fetch_kind``, which
changes only at a training start and at the round end, so each extra load
writes the value already held. A training start inside a presentation would
need two burst ends about 1,160 core cycles apart, while a burst needs at least
641 sample cycles (2,884 core cycles) to arrive. Only a sample clock faster than
the specified one could bring them closer, and the soft decisions of such
traffic are not specified, so no bench check could tell the two designs apart.
This was not tried.

Mutant 107. ``reading`` then holds from the whitening filter's start instead of
from item 15. The extra reads come after training has ended, so the shared read
address is not disturbed, and their samples reach the filter window at counts
that take zeros for the rho pass. This repeats the argument of the record
"Run 14: random start states and the control survivors", section "The four
control survivors".

Mutant 109. ``lane`` is set to 0 by every training start, and again when each
round's results are ready, before it selects a result. After a reset the
reduction's clock stays gated until a training start (with ``scan_en`` low), and
its operation is idle until then, so the value kept through a reset is never
read.

Results
-------

Mutants and coverage, before on commit f45aa15 and after on 870e4d9, each from
``signoff run signoff/sadr_eq.toml --only lock,design,bench,coverage,mutants -j 4``
with ``--out build/signoff/before`` and ``--out build/signoff/final``:

==========================  ====================  ====================
figure                      before (f45aa15)      after (870e4d9)
==========================  ====================  ====================
mutants, all modules        27 of 30 (90 %)       28 of 30 (93.3 %)
mutants, control logic      16 of 20 (80 %)       17 of 20 (85 %)
survivors                   15, 20, 32; 103,      20, 32; 103, 107,
                            106, 107, 109         109
lines covered               1584 of 1584          1590 of 1590
branches covered            638 of 638            644 of 644
==========================  ====================  ====================

The draw did not change, and only 15 and 106 changed their verdict. Before,
6 points of the compare lines were excluded. The run on 870e4d9 ended as
below. Its lock check gave N/A, since that work tree had no lock folder beside
it, so the lock was not compared in this run. The tool's line for it named
the missing folder's path and is left out here::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 226 s
    PASS  coverage     4 of 4 items passed, 315 s
    PASS  mutants      2 of 2 items passed, 826 s
      all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
      control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent, 2 set aside)
      lines: 100 % (at least 90), 1590 of 1590 covered
      branches: 100 % (at least 90), 644 of 644 covered

``make bench`` passed all twelve runs, ``make bench-lanes`` passed at 6 and 12
lanes, and ``make bench-negative`` and ``make formal`` gave the lines above.
From Verilator's random start (``+verilator+rand+reset+2``, seeds 1 and 2) and
its all-ones start, the twelve runs passed 36 of 36.

The changed runs simulate longer. The wall times in seconds come from the
simulator's reports in the two sign-off runs and from ``make bench`` on
870e4d9. The machine was shared with other work, and the nine unchanged runs
took 9.50 s before and 16.66 s after in the sign-off runs, so the load
explains much of the difference there.

=====================================  ==================  ==================  ===========
run                                    before (simulated)  after (simulated)   make bench
=====================================  ==================  ==================  ===========
``test=bist,seed=7``, after with       2.20 (660 us)       6.40 (976 us)       2.95
``stuck_macro=all``
``test=reset_min,seed=6``              1.45 (443 us)       2.98 (434 us)       1.31
``test=scan_reset,seed=9``             0.03 (6.5 us)       0.10 (14 us)        0.06
the nine other runs                    9.50                16.66               9.17
all twelve                             13.18               26.14               13.66
=====================================  ==================  ==================  ===========

Not run and open
----------------

The build folder held no netlists, so ``make synth NUM_CORES=4`` made a
synthesized netlist from the same RTL, and the sign-off's gate-level check ran
on it::

    signoff run signoff/sadr_eq.toml --only gatesim --out build/signoff/gatesim_synth -j 4
    ERROR gatesim      12 of 13 items passed, 317 s
            error final/build: files.odb: there is no file build/flow/results/10_eco2.odb

Every run passed on that netlist from three random starts and from all ones,
the ``bist`` run with the seven stuck bits among them, so the models found
their macros in the netlist's instance names. The final netlist was not
simulated, since no layout was built here. Only 36 of the 312 random-start RTL
runs of run 14 were repeated. CI was not run, and ``make
bench-negative`` and ``make formal`` are not steps of ``make ci``.
