Run 23: clean build of release 1.1 (stopped before its verdict)
===============================================================

``make signoff NUM_CORES=12`` from a clean checkout of 8c5cf4e with an empty
build folder, started at 10:13:44 UTC: release 1.0's stages from synthesis to
``9_eco.odb``, the synthesis of the patched RTL beside them, ECO 1 on
``9_eco.odb`` (run 22's stage), the ECO's views, then the sign-off command on
``signoff/sadr_eq_eco1.toml`` (12 jobs) with the own checks beside it. A clean
CI run of the same commit (``.ci/run``, empty HOME, at lowest priority) ran
beside its first 17 minutes and passed 14 of 14 in 1,046 s.

The run was stopped at about 14:35 UTC, 4 h 21 min after its start, while
two of the sign-off DRC check's KLayout runs were still running (its logs
``extra0``, from 13:33 UTC, and ``back``, from 14:31 UTC), so it has no verdict and no total
time, and no ``--release`` run was made on it. Run 24
(``runs/24_release_1_1.rst``) is the same build again from a clean checkout.
This record holds what had ended by 14:05 UTC.

Stages
------

==============================  ==========  =================================================
stage                           time (s)    MD5 of the database against run 20 and run 22
==============================  ==========  =================================================
synthesis                       212         equal (``1_synth.odb``)
floorplan, scan, grid           24
placement                       475         equal
stitch                          50          equal
clock tree                      293         equal
global route                    1,908       equal
detailed route                  4,693       equal
finishing                       256         equal
release 1.0's ECO stage         1,844       equal (``9_eco.odb`` and ``9_eco.def``)
ECO 1, edit                     302         equal to run 22's (``10_eco1_edit.def``)
ECO 1, routing                  101
ECO 1, last session             320         equal to run 22's (``10_eco1.odb``, ``10_eco1.def``)
ECO 1, GDS                      26
==============================  ==========  =================================================

Placement and detailed routing took 96 s and 394 s longer than in run 20;
the CI run shared the machine during placement. The GDS of the ECO differs
from run 22's only in the date fields of its structures (1,962 bytes, each
in a date record). The eight text views that the run wrote equal the
committed ``views/eco1`` byte for byte. The ECO's GDS was written at 13:09
UTC and its last view at 13:12 UTC (file times), about 2 h 58 min after the
start; the sign-off command and the own checks started then.

Sign-off command, as far as it had run
--------------------------------------

Passed by 14:03 UTC, with the times from the start of the command::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 337 s
    PASS  slack        60 of 60 items passed, 564 s
    PASS  frozen       6 of 6 items passed, 814 s
    PASS  gatesim      24 of 24 items passed, 1047 s
    PASS  rtl          6 of 6 items passed, 1347 s
    PASS  lvs          12 of 12 items passed, 2100 s

and also size, placement, structure, antenna, grid, parasitics, electrical
(28 of 28), macros, crossings, corners, coverage, constrained, clocks (24 of
24), sdc, exceptions, mutants, power, routing and ir: 29 checks. ``drc``
(with the kit's extra rules), ``goals`` and ``record`` had not ended.

Own checks
----------

All had ended by 14:03 UTC, on the ECO's database and netlist:

- shape list: passed; a design with the withdrawn shape failed.
- reset simulation: RTL part passed (release 1.0's RTL), ``10_eco1.v`` passed
  in 35 s; the negative run failed on ``bist_done``.
- patched scan shift simulation on ``10_eco1.odb``: passed, 8 chains, 9,072
  flops, no shift errors, 7 macros with at least 6,276 clock edges, 0 changes
  of ``A_BIST_EN`` next to an access and 0 edges with it high (389 s). With one
  chain link tied low it failed on chain 3. On ``9_eco.odb`` it failed on the
  datasheet rule itself::

      scan_sim: datasheet rule: scan_sim_tb.dut.u_survivor_right/u_macro A_BIST_EN 0 to 1 from edge 70 to 71, A_MEN 1 1, A_BIST_MEN 0 0 (2820.000 ns, load 1)

- ``make measure-layout``: passed, utilization 53.9%, core clock skew at the
  port registers 0.613 ns (slow) against 0.855 ns; the negative case failed.
- ``make check-abstract``: passed, 0 faults; the negative case failed with 8.
- ``make check-model``: passed at all three corners; the largest early
  clock-to-output difference is +0.160 ns at ``bist_fail[6]`` (slow) against
  0.161 ns, as in release 1.0; the negative case failed with 7 faults.

Time
----

The stages to the ECO's views took about 2 h 58 min. The sign-off command
had run about 1 h 22 min when the run was stopped, with its DRC still
running; in run 20 the whole command took 8,054 s. Of the DRC check's
KLayout runs, three (``extra1``, ``extra2``, ``extra3``: 18, 16 and 33 min,
one thread each) had ended with 0 violations; ``extra0`` and ``back``, and
the DRC check as a whole, have no result from this run. The build folder was kept, and a DRC
check alone ran on it later (run 24's record).
