Run 20: clean make signoff and release 1.0
==========================================

Run 20 is ``make signoff NUM_CORES=12`` in a fresh clone of commit ea37bc8
with an empty build folder, started at 18:28 UTC. The flow files of ea37bc8
equal those of 2db3a78, run 19's commit; since then the checkout holds run
19's views in ``views/`` and run 19's figures in ``runs/signoff.csv``. For its
first four hours and a quarter the machine ran beside it only one KLayout run
on one thread (18:31 to 19:15 UTC, on run 19's GDS, see below); from 22:46 UTC
the release run below shared it.

The before-and-after tables of the closure work (classes at the routed
stage, hold after the tree, stage times) are in the records of runs 18 and
19; run 20's tree, routing and ECO stage are theirs byte for byte.

The same layout again
---------------------

Every database of run 20 has the MD5 sum of run 19's, from synthesis to the
final stage:

==============  ================================
database        MD5 sum, runs 19 and 20
==============  ================================
1_synth.odb     62ed50e9b6149562f9945fb683a0baca
5_stitch.odb    f8cc3d99c95191ea01fbc7b517d24ed3
6_cts.odb       dfa403bec46e15b9e8b431b9f79d8373
7_grt.odb       812e0ed3267f2f23f522d238acea599d
7_route.odb     c05732485ebf432a2fa5e160932562c5
8_final.odb     63d219c9c7929127801398b88b1ee8ea
9_eco.odb       2868230c2521550e56864cca7551ac6e
==============  ================================

The GDS files differ in their bytes (the writer stamps the time); the sign-off
DRC and LVS below ran on run 20's. The ECO stage printed the same lines as run
19's: five buffers by rule (four SRAM inputs at 93% to 97% of their slew
limit, and sample bank 0 ``A_DOUT[48]`` at 110% of its capacitance limit),
five diodes, ten cells added, and::

    9_eco: slow setup WNS 0.059 ns TNS 0.000 ns, hold WNS 0.176 ns TNS 0.000 ns
    9_eco: fast setup WNS 3.143 ns TNS 0.000 ns, hold WNS 0.052 ns TNS 0.000 ns
    9_eco classes: clock nets over fanout 8 0, ports without buffer 0, SRAM pins near a limit 15, other pins near a limit 1, SRAM pin nets without diode 0

The eight text views that ``make views`` wrote (abstract, three timing models,
three mode constraints, pin order) equal the committed ones byte for byte, so
the view checks below hold for the committed views.

Stage times
-----------

=============  ===================  ===================
stage          run 19 (12 threads)  run 20 (12 threads)
=============  ===================  ===================
synthesis      217 s                167 s
floorplan to   26 s                 19 s
power grid
placement      433 s                379 s
stitching      49 s                 49 s
clock tree     324 s                313 s
global route   2,299 s              2,159 s
detail route   3,969 s              4,299 s
finish         196 s                312 s
ECO            1,787 s (and 345 s   1,939 s
               stopped)
GDS            22 s                 30 s
views          about 4 min          about 4 min
sign-off       6,672 s              8,054 s
=============  ===================  ===================

Stages to GDS took 9,666 s (2 h 41 min). ``make signoff`` ran from 18:28 to
23:28 UTC: 4 h 59 min 42 s by ``time`` (real 299m41.7s), under the 5 hours by
18 s. The sign-off command took 8,054 s against 6,672 s in run 19: its
longest item, one deck of the kit's extra DRC rules on one thread, ran from
21:34 UTC to the end, and for its last 42 minutes shared the machine with the
release run (ten threads). Run 19, without such an overlap, took 4 h 37 min
with a stopped stage. The margin under 5 hours is therefore a matter of
seconds when the machine is shared, and a ``make signoff`` on a busier
machine may not fit.

Sign-off
--------

The sign-off command (``signoff run signoff/sadr_eq.toml --out
build/signoff/full -j 12``, from ``make signoff``) passed every check. Its
last lines::

    PASS  lvs          12 of 12 items passed, 2276 s
    PASS  ir           2 of 2 items passed, 2412 s
    PASS  mutants      2 of 2 items passed, 2491 s
    PASS  drc          3 of 3 items passed, 8038 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_bursts_start_ns=69568 bench_bursts_end_ns=5.2717e+05 bench_latency_min_cycles=1600 bench_latency_max_cycles=1600 bench_burst_period_ns=24654 synth_cells=1.1914e+05 die_area_um2=3.9395e+06 core_area_um2=3.8481e+06 cell_area_um2=1.7457e+06 wire_length_um=5.5293e+06 power_mw=42.689 period_ns=8.547 setup_slack_ns=0.059572 hold_slack_ns=0.05622 timed_endpoints=90618 exceptions=42 excepted_endpoints=34696 max_delays_ns=48.547
    SIGNOFF PASS sadr_eq: 31 passed; not applicable: frozen, levels, faults

Passed: lock, rebuilt (8 of 8, the committed views), design, size (113,192
logic cells), structure, bench (16 of 16), crossings, placement, coverage
(100% of lines and branches), equiv, grid, antenna, parasitics, electrical
(28 of 28), slack (60 of 60: setup +0.060 ns slow, hold +0.056 ns fast),
corners, exceptions, clocks (24 of 24), constrained, sdc, macros, power
(42.7 mW), routing, gatesim (24 of 24), rtl, lvs (12 of 12), ir, mutants,
drc (0 violations; density not checked by the deck), goals (7 of 7) and
record (20 of 20 against ``runs/signoff.csv``). ``signoff/pending`` is
empty. The figures equal run 19's, as the layout does.

Own checks
----------

The project's own checks ran beside the sign-off command, on run 20's final
database, and each negative case failed as it should:

- shape list against the final database: 3 shapes of the release, PASS;
- reset simulation (``make reset-sim``): no control output unknown in 400
  samples after reset, on the RTL and on ``9_eco.v``; the negative case
  (``bist_done`` without its reset value) unknown in 400 of 400;
- scan shift simulation (``make scan-sim``) on ``9_eco.odb``: 8 chains, 9,072
  flops, 0 shift errors (lengths 1,251, 1,250 and 318); the negative case (one
  link tied low on chain 3) failed;
- layout measurements (``make measure-layout``): 53.9% of the core outside
  the macros without fill; core clock skew at the port registers 0.612 ns
  slow and 0.254 ns fast against 0.855 ns; core clock insertion at the
  registers 2.548 to 3.313 ns slow, 1.111 to 1.553 ns fast; the negative
  case failed on each of its six faults;
- abstract check (``make check-abstract``): PASS, 0 faults; the negative case
  8 faults;
- timing model check (``make check-model``): PASS at each corner; the largest
  difference against its tolerance is the slow early clock-to-output at
  ``bist_fail[6]``, +0.160 ns against 0.161 ns; the negative case 7 faults.

Latency
-------

The sign-off bench measured 1,600 cycles as both the least and the most
latency in each of its 10 runs that carry bursts on the RTL, and so did the
gate-level runs on the synthesized and on run 20's final netlist (40 runs
each: ten runs from four start states).

Release
-------

Release 1.0 is commit ea37bc8, the commit of run 20's clean checkout. On run
20's build folder, ``signoff run signoff/sadr_eq.toml --release --out
build/signoff/release -j 10`` ran from 22:46 to 23:27 UTC (41 min 10 s),
beside the end of ``make signoff``, and passed::

    PASS  lvs          12 of 12 items passed, 2398 s
    PASS  drc          3 of 3 items passed, 2457 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sadr_eq: 31 passed; not applicable: frozen, levels, faults

Its report gives ``release: true`` and no check left out. As the tool states
for a release of over 10,000 cells, its DRC ran the kit's main rules only
(``note: the kit's extra rules were not run``); the extra rules ran, and
passed, in ``make signoff``'s own sign-off command on the same layout.
``--release`` does not write the record, so ``runs/signoff.csv`` was written
again by a run of its own on run 20's build folder (below).

The record
----------

``signoff run signoff/sadr_eq.toml --record --only
bench,size,placement,routing,power,ir,slack,clocks,electrical,constrained,exceptions,sdc,corners,parasitics,rebuilt,record
--out build/signoff/record20 -j 12`` on run 20's build folder, from the
release commit's checkout, ran from 23:35 to 23:55 UTC and ended::

    SIGNOFF PARTIAL sadr_eq (not signed off): 15 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, drc, lvs, levels, goals, faults

It wrote run 20's 18 figures into ``runs/signoff.csv``, which came out byte
for byte as committed (run 19's figures), so the file is renewed from run 20
with no change.

A stricter antenna deck on run 19's GDS
---------------------------------------

Beside the run, a copy of the kit's antenna deck with its diode test changed
(nets with over 0.16 um2 of diode area exempt, every other net held to the
no-diode ratio of 200) ran on run 19's GDS, SRAM layouts included, in 43 min
on one thread. It marked one gate, the input of ``u_rsse_left/place33194``
(``sg13g2_buf_1``) on the internal net
``u_rsse_left/g_state[5].own_metric[14]``, which carries no diode, from
Metal3 upward with a ratio figure of 198.6. The kit's deck in the sign-off
command passes it, and no net at a pin or an SRAM input was marked. It was
left as it is.

Left open
---------

- The core clock's skew at the port registers (0.422 ns slow in the sign-off
  clocks check, within 0.5 ns) and the register arrival spread of the tree
  are unchanged from run 19.
- The timing model check's largest early clock-to-output difference is
  +0.160 ns against a tolerance of 0.161 ns.
- The level-6 clock net ``clknet_6_21__leaf_core_clk_regs`` still runs round
  sample bank 1's east end.
