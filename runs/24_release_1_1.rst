Run 24: clean make signoff and release 1.1
==========================================

Run 24 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 958e1a7
with an empty build folder, started at 14:50:30 UTC. The flow, ECO, test and
sign-off files of 958e1a7 equal those of 8c5cf4e (runs 22 and 23); the later
commits change only run records and the README. It repeats run 23, which was
stopped before its verdict. Beside it ran ``signoff run
signoff/sadr_eq_eco1.toml --only drc`` on run 23's build folder (14:51 to
16:44 UTC, below; its KLayout runs at the lowest priority after the first
13 minutes), and from 17:54 UTC the release run below.

**The run has no verdict of its own.** At 18:20:22 UTC, 3,265 s into its
sign-off command, the kernel's out-of-memory killer ended that command (a
Python process of 12.4 GB resident), with the release run and the
command's own DRC sharing the machine's 47 GB; ``make signoff`` then ended
with an error after 3 h 30 min (``real 209m59.869s``). By then 29 checks
had passed and ``drc``, ``goals`` and ``record`` had not ended. The release
run, which started later, was not killed and passed (below). The sign-off
command was started again alone on the same build folder at 19:08 UTC
(``make signoff-run`` with the ECO's variables, as ``make signoff`` calls
it). When this record was written (20:35 UTC) it had passed the same 29
checks as below (``lvs`` at 2,047 s), and of its DRC's nine KLayout runs
six (``extra1`` to ``extra5``, ``wells``) had ended with 0 violations while
``extra0``, ``front`` and ``back`` still ran; it has no verdict in this
record.

The same layout again
---------------------

Every database and DEF of run 24 has the MD5 sum of run 23's (18 files,
``1_synth.odb`` to ``10_eco1.odb``); release 1.0's stages equal run 20's
(``9_eco.odb`` 2868230c2521550e56864cca7551ac6e), and ECO 1's equal run 22's
(``10_eco1.odb`` 5848af0888f93cb2e9431a19b5575df3). The sign-off ``rebuilt``
check holds the committed ``views/eco1`` equal to the views that the run
wrote. The ECO stage printed run 22's lines::

    eco1: added eco1_bist_en_gate sg13g2_and2_2 787680 226800 MX
    eco1_route: 130825 nets held (1652352 shapes as special wires), 3 to route: bist_en u_core_rst_sync/_0_ eco1_bist_en_macro
    10_eco1: slow setup WNS 0.059 ns TNS 0.000 ns, hold WNS 0.176 ns TNS 0.000 ns
    10_eco1: fast setup WNS 3.117 ns TNS 0.000 ns, hold WNS 0.028 ns TNS 0.000 ns
    10_eco1 classes: clock nets over fanout 8 0, ports without buffer 0, SRAM pins near a limit 14, other pins near a limit 1, SRAM pin nets without diode 0
    eco1: 1 cells added: eco1_bist_en_gate sg13g2_and2_2
    eco1: 3 nets rerouted: bist_en, u_core_rst_sync/_0_, eco1_bist_en_macro

The stage's own fast hold figure (+0.028 ns) comes from its two-corner
session, where the constraints' mean-arrival reference register differs
(run 22's record); sign-off's hold at the fast corner is below.

Stage times
-----------

From the run's output (``make``'s timing line of each stage):

================================  =========  =========
stage                             run 23     run 24
================================  =========  =========
synthesis                         212 s      208 s
floorplan, scan, grid             24 s       35 s
placement                         475 s      438 s
stitching                         50 s       47 s
clock tree                        293 s      292 s
global route                      1,908 s    2,054 s
detailed route                    4,693 s    3,569 s
finishing                         256 s      211 s
release 1.0's ECO stage           1,844 s    1,593 s
ECO 1: edit                       302 s      282 s
ECO 1: routing                    101 s      93 s
ECO 1: last session               320 s      300 s
ECO 1: GDS                        26 s       19 s
================================  =========  =========

The ECO's views were written by 17:25:53 UTC and the sign-off command
started at 17:25:59 UTC, 2 h 35 min 29 s after the start (run 23: about
2 h 58 min). Detailed routing is the stage that varies most; run 23 shared
the machine with a CI run during its placement and with nothing else after.

Time
----

Stages and views took 2 h 35 min 29 s, 23 minutes less than run 23's,
mostly in detailed routing and release 1.0's ECO stage. The own checks had
all ended by 17:57 UTC. The sign-off command's time is not known from this
run: it was killed after 3,265 s with one KLayout run of its DRC still going.
In run 23's build folder the same DRC alone took 6,743 s at the lowest
priority. Whether ``make signoff`` ends within 5 h 30 min in one
uninterrupted run is therefore not shown by run 24; the parts measured
(2 h 35 min to the views, and run 20's whole sign-off command of 8,054 s)
add up to 4 h 50 min.

Sign-off
--------

The sign-off command (``signoff run signoff/sadr_eq_eco1.toml --out
build/signoff/eco1 -j 12``, from ``make signoff``) had passed these 29
checks when it was killed, with the times from its start::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  structure    6 of 6 items passed, 124 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  placement    3 of 3 items passed, 186 s
    PASS  antenna      1 of 1 items passed, 203 s
    PASS  grid         7 of 7 items passed, 318 s
    PASS  equiv        6 of 6 items passed, 331 s
    PASS  parasitics   3 of 3 items passed, 517 s
    PASS  electrical   28 of 28 items passed, 521 s
    PASS  slack        60 of 60 items passed, 554 s
    PASS  corners      15 of 15 items passed, 568 s
    PASS  crossings    10 of 10 items passed, 676 s
    PASS  coverage     4 of 4 items passed, 691 s
    PASS  frozen       6 of 6 items passed, 696 s
    PASS  macros       15 of 15 items passed, 834 s
    PASS  clocks       24 of 24 items passed, 1035 s
    PASS  constrained  26 of 26 items passed, 1043 s
    PASS  exceptions   3 of 3 items passed, 1060 s
    PASS  sdc          30 of 30 items passed, 1077 s
    PASS  gatesim      24 of 24 items passed, 1085 s
    PASS  mutants      2 of 2 items passed, 1216 s
    PASS  power        4 of 4 items passed, 1243 s
    PASS  rtl          6 of 6 items passed, 1371 s
    PASS  routing      6 of 6 items passed, 1438 s
    PASS  ir           2 of 2 items passed, 1691 s
    PASS  lvs          12 of 12 items passed, 2008 s

``drc`` (the kit's extra rules included), ``goals`` and ``record`` have no
result from this command. The DRC with the extra rules passed on run 23's
layout, whose databases equal run 24's (below); ``goals`` and ``record``
passed in the release run on run 24's build folder.

Own checks
----------

The project's own checks ran beside the sign-off command, on the ECO's
database and netlist, and each negative case failed as it should:

- shape list on ``10_eco1.odb``: 3 shapes of the release, PASS; a design with
  the withdrawn shape FAIL.
- reset simulation: no control output unknown in 400 samples after reset on
  the RTL (release 1.0's) and on ``10_eco1.v`` (28 s); the negative case
  (``bist_done`` without its reset value) unknown in 400 of 400.
- patched scan shift simulation on ``10_eco1.odb``: 8 chains, 9,072 flops,
  no shift errors, 7 macros with at least 6,276 clock edges each, 0 changes
  of ``A_BIST_EN`` next to an access, 0 edges with ``A_BIST_EN`` high, PASS
  (384 s). With the scan input of ``u_whitening/a_re[14]`` tied low it
  failed on chain 3 (971 shift errors). On release 1.0's ``9_eco.odb`` it
  failed on the datasheet rule itself::

      scan_sim: datasheet rule: scan_sim_tb.dut.u_survivor_right/u_macro A_BIST_EN 0 to 1 from edge 70 to 71, A_MEN 1 1, A_BIST_MEN 0 0 (2820.000 ns, load 1)

- layout measurements: utilization 53.9% of the core outside the macros
  without fill; core clock skew at the port registers 0.613 ns (slow) and
  0.254 ns (fast) against 0.855 ns; PASS; the negative case failed on each of
  its six faults.
- abstract and pin order against ``10_eco1.def``: PASS, 0 faults (0 of 50
  inputs carry an antenna diode, as in release 1.0); the negative case 8
  faults.
- timing models against the routed database: PASS at each corner; the
  largest difference against its tolerance is again the slow early
  clock-to-output at ``bist_fail[6]``, +0.160 ns against 0.161 ns; the
  negative case 7 faults.

Release
-------

Release 1.1 is commit 958e1a7, the commit of run 24's clean checkout. On run
24's build folder, from that checkout, ``signoff run signoff/sadr_eq_eco1.toml
--release --out build/signoff/release -j 6`` ran from 17:54:49 to 18:41:34
UTC (46 min 45 s), beside the DRC of ``make signoff``'s own sign-off command,
and passed::

    PASS  lvs          12 of 12 items passed, 2094 s
    PASS  drc          3 of 3 items passed, 2457 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 2486 s
    PASS  ir           2 of 2 items passed, 2783 s
    PASS  mutants      2 of 2 items passed, 2787 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_bursts_start_ns=69568 bench_bursts_end_ns=5.2717e+05 bench_latency_min_cycles=1600 bench_latency_max_cycles=1600 bench_burst_period_ns=24654 synth_cells=1.1913e+05 die_area_um2=3.9395e+06 core_area_um2=3.8481e+06 cell_area_um2=1.7457e+06 wire_length_um=5.5296e+06 power_mw=42.688 period_ns=8.547 setup_slack_ns=0.059572 hold_slack_ns=0.056223 timed_endpoints=90618 exceptions=42 excepted_endpoints=34696 max_delays_ns=48.547
    SIGNOFF PASS sadr_eq_eco1: 32 passed; not applicable: levels, faults

Its report gives ``release: true`` and no check left out. Its DRC ran the
kit's main rules only, as the tool does for a release of over 10,000 cells;
the extra rules ran in ``make signoff``'s own sign-off command on the same
layout (above) and on run 23's equal layout (below). ``frozen`` passed 6 of 6
with 0 changes each, and ``goals`` 9 of 9, among them ``cells_added`` 1 (at
most 1) and ``nets_rerouted`` 3 (at most 3).

Slack in the slack check, against release 1.0's sign-off (run 20): setup at
the slow corner +0.059572 ns (the same path), hold at the slow corner
+0.17597 ns, output setup at the fast corner +3.1478 ns and hold at the fast
corner +0.056223 ns, each equal to run 20's to the digits given.
Core clock skew at the port registers in the clocks check: 0.42299 ns
(slow), 0.26306 ns (typical), 0.1821 ns (fast) against 0.5 ns, as in
release 1.0.

DRC on run 23's build folder
----------------------------

``signoff run signoff/sadr_eq_eco1.toml --only drc --out
build/signoff/drc23``, from run 23's checkout (8c5cf4e) on its build folder,
whose databases equal run 24's, ran from 14:51 to 16:44 UTC (112 min 30 s).
Its KLayout runs were set to the lowest priority from 15:04 UTC, and later
ones within 20 s of their start, so that run 24 kept its threads; its time
is therefore no guide to the check's time. It passed::

    PASS  drc          3 of 3 items passed, 6743 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

No shape of the database is missing from the GDS, no cell differs between
them, and 862 KLayout rules, the kit's extra rules among them, found 0
violations. It was the first whole DRC of the ECO's present layout, and it
ended before run 24's own.
