Run 12: the surviving mutants
=============================

Run 06's whole sign-off run drew 30 mutants over all modules and 20 in control
logic, and the bench caught 26 and 15 of them,
above the bars of 26 and 14. Each survivor was taken up again: five in
this run, four left for later.

=======  ==================================================================  ==========================================
mutant   change                                                              outcome
=======  ==================================================================  ==========================================
15       ``u_white_right.compare`` stuck at 0 (BIST compare of a 256 x 16    no test at the ports
         wrapper)
20       ``u_sample_buffer.rd_data`` never reset                             no test at the ports
22       ``u_input.u_write_pointer_sync.stage`` never reset                  caught by ``test=scan_reset,seed=9``
32       ``presenting`` stuck at 1 in lane 4's ``fetch_advance``             equivalent
103      ``present_observation == 5'd0`` stuck at 1 in lane 2's              equivalent under the specified traffic
         ``compute_load``
=======  ==================================================================  ==========================================

Mutant 22. With running clocks the synchronizer's stages are flushed by the
core clock well inside the minimum reset, so no earlier run could see a stage
that keeps its value. The ``scan_reset`` run now puts an ``ID`` read into the
first FIFO word, checks its answer, and then holds the core clock from before a
second core reset until after its release, with the sample clock running. The
reset must clear the synchronized write pointer by itself, so no packet may
leave the east port afterwards, and ``ERROR`` and ``ID`` must then read as after
reset. With the mutant the stale pointer makes the core answer the old read
again::

    ERROR 4247.859 ns core cycle 475: unexpected packet header 30090000
    BENCH FAIL: 5 errors

The interface document now states that a reset clears its domain without a
clock edge, so a tester may hold a clock while its reset is low.

Mutant 15. The fail bit of a wrapper is set only when a macro returns a word
other than the one that the march wrote, and March C- writes every address
before it reads. A fault-free macro model never does that, and the bench may
not force a fault inside the design, so stuck-at-0 on the compare changes no
output that a bench can reach. The coverage exclusion for the same lines rests
on the same argument.

Mutant 20. The sample buffer's data register is loaded from the banks at
every core edge out of reset, and its two readers (training and the whitening
filter) take it only on clocks gated by ``busy`` and ``running``, which rise
at cycle 8 of a burst's schedule at the earliest. By then the register has been
loaded many times, so its reset value never reaches an output in functional
mode.

Mutant 32. ``present_round_end`` needs ``present_observation`` = 17, which is
nonzero only while ``presenting`` is high: it is written only when a
presentation starts (to 0) and inside ``if (presenting)``, and the round end
that clears ``presenting`` clears it in the same edge. So the two expressions
are equal for every input.

Mutant 103. The extra loads of ``compute_kind`` at window ends within a round
take ``fetch_kind``, which changes only at a training start and at the round
end, so each extra load writes the value already held. That holds unless a
training start falls inside a presentation, which would need bursts about
twice as close as the sample clock allows (a presentation lasts about 1,160
core cycles, and burst ends are at least about 2,840 apart).

The arguments for 15, 20, 32 and 103 are reasoned from the RTL and were not
proved by a tool; 32 was also read again against ``sadr_training.sv``.

Sign-off with the new bench, in a clone of commit 346a8b2 with the bench
change applied::

    signoff run signoff/sadr_eq.toml --only bench,mutants -j 4
    PASS  bench        16 of 16 items passed, 101 s
    PASS  mutants      2 of 2 items passed, 782 s
      all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
      control: 75 % (at least 70), 15 of 20 caught (3 others proved equivalent, 2 set aside)
    signoff run signoff/sadr_eq.toml --only coverage -j 4
      lines: 100 % (at least 90), 1584 of 1584 covered
      branches: 100 % (at least 90), 638 of 638 covered

The draw did not change, and every other verdict is as in run 06. The
gate-level runs with the new bench, on run 06's synthesized and final
netlists (``signoff run signoff/sadr_eq.toml --only bench,gatesim -j 4`` at
commit d4d0a1d with the bench change)::

    PASS  gatesim      24 of 24 items passed, 584 s

CI on a clean clone of commit 3fe0adb, which holds the change, passed its 12
steps, and its mutant run gave the same 27 of 30 and 15 of 20.

Left for later. Four control survivors were not taken up: 106 (``~bist_hold``
stuck at 1 at ``u_survivor_left``'s macro), 107 (``running && read_item >=
SAMPLE_FIRST`` stuck at 1 in the whitening filter's ``reading``), 109
(``u_training.u_reduce.lane`` never reset) and 113 (``u_rsse_left.acs_on``
stuck at 1). First readings suggest that 106 and 109 change nothing visible
and that 113 could show only in a burst whose survivor paths do not merge
within the tail symbols, which needs a new case from the model; none of this
was confirmed. With ``+verilator+rand+reset+2`` and seeds 4 or 5, the
``scan_reset`` run on the mutant bench's RTL failed with no mutant on, at core
cycles 1 to 5 ("memory test outputs set during core reset"), before the new
step; the configured runs use other seeds and pass, and the cause was not
investigated.
