Run 25: release 1.1 signed off in one make signoff
==================================================

Run 25 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 34a8b42
with an empty build folder, on a machine built anew, started at 03:09:17
UTC. The flow, ECO, test and sign-off files of 34a8b42 equal those of
958e1a7 (release 1.1, tag ``v1.1``); the commits between change only run
records and the README. It repeats run 24, whose own sign-off command was
killed for want of memory while a release run shared the machine. Beside
run 25 ran two CI runs of later commits (03:41 to 04:16 UTC) and, from 03:52
UTC, the stages of run 26 at 12 threads, which finished before run 25's
sign-off command started its DRC. No second sign-off command ran beside it.

**``make signoff`` ended ``SIGNOFF PASS`` with status 0 in 2 h 42 min 30 s**
(``real 162m30.107s``), within the 5 h 30 min that release 1.1's build is to
fit. ``signoff/pending`` is empty.

The same layout on a new machine
--------------------------------

``9_eco.odb`` has the MD5 sum of runs 19, 20, 23 and 24
(2868230c2521550e56864cca7551ac6e) and ``10_eco1.odb`` that of runs 22, 23
and 24 (5848af0888f93cb2e9431a19b5575df3). The sign-off ``rebuilt`` check
held the committed ``views/eco1`` equal to the views that the run wrote
(8 of 8).

Stage times
-----------

From the run's output (``make``'s timing line of each stage):

================================  =========  =========
stage                             run 24     run 25
================================  =========  =========
synthesis                         208 s      113 s
floorplan, scan, grid             35 s       17 s
placement                         438 s      245 s
stitching                         47 s       37 s
clock tree                        292 s      220 s
global route                      2,054 s    1,341 s
detailed route                    3,569 s    2,346 s
finishing                         211 s      145 s
release 1.0's ECO stage           1,593 s    1,125 s
ECO 1: edit                       282 s      162 s
ECO 1: routing                    93 s       50 s
ECO 1: last session               300 s      200 s
ECO 1: GDS                        19 s       13 s
================================  =========  =========

The ECO's views were written by 04:52:21 UTC, 1 h 43 min after the start
(run 24: 2 h 35 min on the earlier machine), and the sign-off command took
the remaining 59 minutes, its DRC being the last check to end (3,551 s from
the command's start).

Sign-off
--------

``signoff run signoff/sadr_eq_eco1.toml --out build/signoff/eco1 -j 12``, as
``make signoff`` calls it, passed every check, with the times from its
start::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  placement    3 of 3 items passed, 75 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  structure    6 of 6 items passed, 110 s
    PASS  antenna      1 of 1 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  grid         7 of 7 items passed, 308 s
    PASS  parasitics   3 of 3 items passed, 431 s
    PASS  electrical   28 of 28 items passed, 436 s
    PASS  slack        60 of 60 items passed, 449 s
    PASS  corners      15 of 15 items passed, 453 s
    PASS  coverage     4 of 4 items passed, 465 s
    PASS  crossings    10 of 10 items passed, 478 s
    PASS  macros       15 of 15 items passed, 669 s
    PASS  clocks       24 of 24 items passed, 686 s
    PASS  constrained  26 of 26 items passed, 686 s
    PASS  sdc          30 of 30 items passed, 696 s
    PASS  exceptions   3 of 3 items passed, 708 s
    PASS  frozen       6 of 6 items passed, 714 s
    PASS  routing      6 of 6 items passed, 902 s
    PASS  power        4 of 4 items passed, 927 s
    PASS  gatesim      24 of 24 items passed, 937 s
    PASS  rtl          6 of 6 items passed, 955 s
    PASS  mutants      2 of 2 items passed, 1032 s
    PASS  ir           2 of 2 items passed, 1263 s
    PASS  lvs          12 of 12 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 3551 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sadr_eq_eco1: 32 passed; not applicable: levels, faults

Its DRC ran the kit's 862 rules, the extra rules among them, with 0
violations (density not checked by the deck). The figures line equals run
24's release run to every digit (setup slack +0.059572 ns, hold slack
+0.056223 ns, 1.1913e+05 cells of synthesis, 42.688 mW),
and the slack check's items equal run 20's (setup at the slow corner on the
same path, hold at the slow corner +0.17597 ns).

Own checks
----------

Beside the sign-off command, on ``10_eco1.odb`` and its netlist, every own
check passed and each negative case failed as it should: shape list (3
shapes); reset simulation on release 1.0's RTL and on ``10_eco1.v`` (the
negative case unknown on ``bist_done``); the patched scan shift simulation
(8 chains, 9,072 flops, no shift errors; a chain with one link tied low
failed; release 1.0's ``9_eco.odb`` failed on the datasheet rule); layout
measurements (utilization 53.9%, the negative case failing on each of its
faults); abstract and pin order (0 faults, the negative case 8); timing
models at each corner (0 faults, the negative case 7).

What this run does not show
---------------------------

It is one run. Its start was not quiet: CI and run 26's stages shared the
machine for about 1 h 40 min, which lengthens stage times but, at the fixed
thread count, not the databases. The release run (``--release``) was not
repeated on this build folder; run 24's passed on databases with the same
MD5 sums.
