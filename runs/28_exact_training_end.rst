Run 28: sign-off with the bench that holds the end of training to the cycle
===========================================================================

Commit dc2a7a4 changes the top-level bench, its make targets and the CI
script only: the bench takes the end of training from the plan's stage
length for its ``LANES`` parameter (6, the block's default) and judges table
reads, table writes and ``STATUS`` bit 2 against it to the cycle, and ``make
bench-negative`` runs the ``training`` run on a copy of the RTL whose
``train_active`` still holds in the cycle at which training ends, which must
fail. RTL, flow, constraints and sign-off configuration equal def3013's.

Run 28 is ``make signoff NUM_CORES=12`` in a fresh clone of dc2a7a4 with an
empty build folder, started at 22:25:55 UTC with nothing else running on the
machine (the clean-clone CI of the same commit had ended before it).

**``make signoff`` ended ``SIGNOFF PASS`` with status 0 in 1 h 56 min 36 s**
(``real 116m35.979s``), with ``signoff/pending`` empty and every own check
passing with its negative case failing.

Before it
---------

- Clean-clone CI (``.ci/run``, empty HOME) of dc2a7a4: 13 passed, 0 failed,
  810 s; the new ``bench-negative`` step took 409 s.
- ``make bench``: 12 of 12 runs ``BENCH PASS``. ``make bench-lanes``: the
  ``workload`` and ``training`` runs pass at ``LANES`` 6 (end of training at
  schedule cycle 1224) and 12 (cycle 648), each log naming its value.
- ``make bench-negative``: the ``training`` run on the changed RTL fails with
  two errors, the first ``status answer 30ab0006: out_valid 1 out_sop 0
  out_data 00000000, expected ffff0000 or 3df49d4b`` (a table read taken at
  cycle 1224 answered 0 as if in training). The bench of def3013 passes the
  same changed RTL's ``training`` run.
- ``signoff run signoff/sadr_eq.toml --only
  lock,design,bench,coverage,mutants``: 5 passed; the mutant check caught 29
  of 30 (control 17 of 20), the survivors those of run 26 (20, 103, 107, 109).

The same layout as runs 26 and 27
---------------------------------

``9_eco.odb`` has the MD5 sum of runs 26 and 27
(b1fd76f8255221e96901bfa98a6686f1), and the sign-off ``rebuilt`` check held
the committed ``views/`` equal to the views that the run wrote (8 of 8);
``cmp`` of the eight text views against ``views/`` found no difference. The
ECO stage printed::

    9_eco: slow setup WNS 0.080 ns TNS 0.000 ns, hold WNS 0.205 ns TNS 0.000 ns
    9_eco: fast setup WNS 3.241 ns TNS 0.000 ns, hold WNS 0.025 ns TNS 0.000 ns

Stage times
-----------

==========================  =========  =========
stage                       run 27     run 28
==========================  =========  =========
synthesis                   164 s      112 s
floorplan, scan, grid       25 s       14 s
placement                   412 s      234 s
stitching                   42 s       32 s
clock tree                  259 s      167 s
global route                1,185 s    805 s
detailed route              2,048 s    1,417 s
finishing                   156 s      117 s
ECO stage                   1,037 s    708 s
GDS                         17 s       11 s
==========================  =========  =========

The sign-off command, with the own checks beside it, took 3,265 s; its DRC
was the last check to end (3,255 s). Both runs were alone on the machine; the
reason for the shorter times here was not looked into.

Sign-off
--------

``signoff run signoff/sadr_eq.toml --out build/signoff/full -j 12``, as
``make signoff`` calls it (signoff 1.6d), printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  placement    3 of 3 items passed, 62 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  bench        16 of 16 items passed, 75 s
    PASS  antenna      1 of 1 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  grid         7 of 7 items passed, 198 s
    PASS  coverage     4 of 4 items passed, 290 s
    PASS  parasitics   3 of 3 items passed, 325 s
    PASS  electrical   28 of 28 items passed, 338 s
    PASS  corners      15 of 15 items passed, 346 s
    PASS  slack        60 of 60 items passed, 346 s
    PASS  crossings    10 of 10 items passed, 404 s
    PASS  clocks       24 of 24 items passed, 508 s
    PASS  constrained  26 of 26 items passed, 509 s
    PASS  sdc          30 of 30 items passed, 509 s
    PASS  exceptions   3 of 3 items passed, 522 s
    PASS  macros       15 of 15 items passed, 669 s
    PASS  gatesim      24 of 24 items passed, 704 s
    PASS  rtl          6 of 6 items passed, 735 s
    PASS  power        4 of 4 items passed, 746 s
    PASS  mutants      2 of 2 items passed, 787 s
    PASS  routing      6 of 6 items passed, 813 s
    PASS  ir           2 of 2 items passed, 1075 s
    PASS  lvs          12 of 12 items passed, 1160 s
    PASS  drc          3 of 3 items passed, 3255 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sadr_eq: 31 passed; not applicable: frozen, levels, faults

The bench, coverage, gate-level and mutant checks ran the new bench. The
figures line equals runs 26 and 27's, and ``record`` matched all 20 figures
of the committed ``runs/signoff.csv``. The DRC ran 862 KLayout rules of the
kit, 0 violations.

Own checks
----------

Run beside the sign-off command by ``make signoff``, each passing with its
negative case failing:

- floorplan and scan targets: utilization 57.7% after placement, 9,077 scan
  flip-flops, PASS.
- shape list: PASS; a design with the withdrawn shape fails.
- reset simulation: 400 samples with no unknown control output on the RTL and
  on ``9_eco.v``; the negative case unknown on ``bist_done``.
- scan shift simulation: 8 chains, 9,077 flip-flops, 0 shift errors, 0
  changes of ``A_BIST_EN`` next to an access; with one link of chain 3 tied
  low it failed on chain 3.
- layout measurements: utilization 53.8%; core clock skew at the port
  registers 0.445 ns (slow) and 0.175 ns (fast) against 0.855 ns; the
  negative case failed on each fault.
- abstract and pin order: 0 faults (0 of 50 inputs carry an antenna diode);
  the negative case 8 faults.
- timing models: 0 faults at each corner (slow early clock insertion +0.065
  ns against 0.065 ns, early clock-to-output +0.155 ns against 0.155 ns); the
  negative case 7.

Not run here
------------

``signoff run signoff/sadr_eq.toml --release`` was not run on this build
folder, and no tag was made.

A weakness found beside this run: no bench run places a read at the first
cycle of training (schedule cycle 8). A copy of the RTL whose
``train_active`` rises one cycle late (``>`` for ``>=`` at ``TRAIN_START``)
passed the ``training``, ``workload``, ``registers`` and ``table`` runs of
the new bench; the other runs were not tried on it.
