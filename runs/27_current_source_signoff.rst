Run 27: the current source signed off in one make signoff
=========================================================

Run 27 is ``make signoff NUM_CORES=12`` in a fresh clone of commit def3013
with an empty build folder, started at 09:43:56 UTC with nothing else
running on the machine. The documents changed after def3013 (memory test
paragraphs of the interface and the integration notes) are read by no step
of the build. No CI run, other layout run or second sign-off command shared the
machine while it ran.

**``make signoff`` ended ``SIGNOFF PASS`` with status 0 in 2 h 41 min 3 s**
(``real 161m3.379s``, ended 12:24:55 UTC), with ``signoff/pending`` empty and
every own check passing with its negative case failing.

The same layout as run 26
-------------------------

Every database from synthesis to the ECO stage has the MD5 sum of run 26's
(``1_synth.odb``, ``5_place.odb``, ``6_cts.odb``, ``7_grt.odb``,
``7_route.odb``, ``8_final.odb`` and ``9_eco.odb``;
``9_eco.odb`` b1fd76f8255221e96901bfa98a6686f1). The sign-off ``rebuilt``
check held the committed ``views/`` equal to the views that the run wrote
(8 of 8), and ``diff`` of the eight text views against ``views/`` found no
difference. The ECO stage printed the same lines as run 26's::

    9_eco: slow setup WNS 0.080 ns TNS 0.000 ns, hold WNS 0.205 ns TNS 0.000 ns
    9_eco: fast setup WNS 3.241 ns TNS 0.000 ns, hold WNS 0.025 ns TNS 0.000 ns

Stage times
-----------

From the run's output (``make``'s timing line of each stage), against run 26,
which shared the machine with run 25:

==========================  =========  =========
stage                       run 26     run 27
==========================  =========  =========
synthesis                   125 s      164 s
floorplan, scan, grid       --         25 s
placement                   437 s      412 s
stitching                   --         42 s
clock tree                  287 s      259 s
global route                1,137 s    1,185 s
detailed route              2,152 s    2,048 s
finishing                   151 s      156 s
ECO stage                   1,017 s    1,037 s
GDS                         --         17 s
==========================  =========  =========

The sign-off command, with the own checks beside it, took 4,150 s; its DRC
was the last check to end (4,135 s from the command's start).

Sign-off
--------

``signoff run signoff/sadr_eq.toml --out build/signoff/full -j 12``, as
``make signoff`` calls it (signoff 1.6d), printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    6 of 6 items passed, 103 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  placement    3 of 3 items passed, 112 s
    PASS  antenna      1 of 1 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  coverage     4 of 4 items passed, 258 s
    PASS  parasitics   3 of 3 items passed, 420 s
    PASS  electrical   28 of 28 items passed, 421 s
    PASS  grid         7 of 7 items passed, 424 s
    PASS  slack        60 of 60 items passed, 428 s
    PASS  corners      15 of 15 items passed, 430 s
    PASS  clocks       24 of 24 items passed, 815 s
    PASS  constrained  26 of 26 items passed, 816 s
    PASS  exceptions   3 of 3 items passed, 816 s
    PASS  sdc          30 of 30 items passed, 816 s
    PASS  crossings    10 of 10 items passed, 827 s
    PASS  macros       15 of 15 items passed, 827 s
    PASS  gatesim      24 of 24 items passed, 854 s
    PASS  power        4 of 4 items passed, 906 s
    PASS  rtl          6 of 6 items passed, 969 s
    PASS  mutants      2 of 2 items passed, 990 s
    PASS  routing      6 of 6 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 1341 s
    PASS  lvs          12 of 12 items passed, 1399 s
    PASS  drc          3 of 3 items passed, 4135 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sadr_eq: 31 passed; not applicable: frozen, levels, faults

``record`` compared the run's figures with the committed ``runs/signoff.csv``
(written by run 26) and all 20 matched; the figures line equals run 26's::

    figures: bench_bursts_start_ns=69568 bench_bursts_end_ns=5.2717e+05 bench_latency_min_cycles=1600 bench_latency_max_cycles=1600 bench_burst_period_ns=24654 synth_cells=1.1895e+05 die_area_um2=3.9395e+06 core_area_um2=3.8481e+06 cell_area_um2=1.7448e+06 wire_length_um=5.5125e+06 power_mw=42.987 period_ns=8.547 setup_slack_ns=0.080092 hold_slack_ns=0.025347 timed_endpoints=90325 exceptions=42 excepted_endpoints=34492 max_delays_ns=48.547

The DRC ran the kit's 862 rules, the extra rules among them. The mutant
check caught 29 of 30 (control 17 of 20); the survivors are those of run 26.

Own checks
----------

Run beside the sign-off command by ``make signoff``, on ``9_eco.odb`` and its
netlist, each passing with its negative case failing:

- floorplan and scan targets (``check-floorplan``, before the stages):
  utilization 57.7% after placement, 9,077 scan flip-flops, PASS.
- shape list: 3 shapes of the release; a design with the withdrawn shape fails.
- reset simulation: 400 samples with no unknown control output on the RTL and
  on ``9_eco.v``; the negative case (``bist_done`` without its reset value)
  unknown on ``bist_done``.
- scan shift simulation with captures and the macros' pin rules: 8 chains,
  9,077 flip-flops (chain 7: 323), 0 shift errors, 0 changes of
  ``A_BIST_EN`` next to an access; with one link of chain 3 tied low it
  failed on chain 3.
- layout measurements: utilization 53.8%; core clock skew at the port
  registers 0.445 ns (slow) and 0.175 ns (fast) against 0.855 ns; the
  negative case failed on each fault.
- abstract and pin order: 0 faults (0 of 50 inputs carry an antenna diode);
  the negative case 8 faults.
- timing models: 0 faults at each corner; the negative case 7.

Not run here
------------

``signoff run signoff/sadr_eq.toml --release`` was not run on this build
folder. It passed on run 26's build folder, whose databases have the same
MD5 sums (``runs/26_reset_mends.rst``). No tag was made.
