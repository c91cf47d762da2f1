Run 04: first full pass to GDS and the whole sign-off run
=========================================================

Every stage from a clean build folder on the frozen RTL at ``LANES`` = 6:
release set-up, synthesis, floorplan, scan replacement, grid and placement
(commit 0d3a405's stages, unchanged), then scan stitching, clock tree, global
and detailed routing, fill and GDS, at ``NUM_CORES=8``. The layout comes from the stages of commit
f2bb163, and the whole sign-off run read the bench, the constraints and the
configuration of commit 314bde1. Synthesis through
placement repeated run 02 exactly (WNS -0.008 ns, 2,220,518 um2 placed).

Outline at RTL freeze
---------------------

The floorplan stage reads 1,392,394 um2 of cells with scan flops and 607,540 um2
of macros, which at 52% starting utilization give a core of 2,773.92 x
1,387.26 um and a die of 2,794.08 x 1,409.94 um. The plan fixes that outline.

Scan stitching
--------------

Eight chains, 1,250 or 1,251 core flops each and 318 sample flops on chain 7.
The four-state reset simulation of run 03's stitched netlist had found
``scan_out[4:1]`` unknown after reset, because those chains ended on packer
queue flops without a reset. Each chain now ends on the nearest flop with a
reset, and stitching stops if one does not::

    reset_sim: 400 samples, 0 with an unknown control output
    reset_sim: 5_stitch PASS, 37 s
    scan_sim: 8 chains, 9072 flops on chains, 0 problems, shift errors on chains none, 198 s

Clock tree
----------

As in run 03. After the tree, with port budgets from its arrivals, setup was
-0.518 ns and hold -1.317 ns (TNS -262 ns) at the slow corner; repair inserted
1,341 hold buffers::

    6_cts: slow setup WNS 0.016 ns TNS 0.000 ns, hold WNS 0.161 ns TNS 0.000 ns
    6_cts: fast setup WNS 2.938 ns TNS 0.000 ns, hold WNS 0.064 ns TNS 0.000 ns

``make measure-layout`` on this database: utilization 53.4% (cells without
fill over the core less the macros), core clock insertion 2.54 to 3.17 ns at
the slow corner and 1.30 to 1.70 ns at the fast corner, skew at the 51 core port
registers 0.439 ns (slow) and 0.283 ns (fast), sample clock 0.58 to 0.62 ns.

Global routing
--------------

The SRAM abstracts carry no antenna values, so before global routing a diode
is placed beside each SRAM input and each gate that an SRAM output drives (1,554
diodes). The first pass and the pass after repair had no overflow::

    Metal2          281589        158949           56.45%             0 /  0 /  0
    Metal3          518646        308859           59.55%             0 /  0 /  0
    Metal4          683950        101656           14.86%             0 /  0 /  0
    Metal5          878934        186303           21.20%             0 /  0 /  0
    Total          2363119        755767           31.98%             0 /  0 /  0

The incremental pass that had stopped run 03 with ``GRT-0116`` now allows
congestion and is followed by a full pass, which leaves none. Setup on
global-route parasitics read -1.176 ns at first (934 endpoints, training lane
products and the whitening output), 0.31 ns of it from the gated training
branch being clocked later than the lane product registers' branch. Repair took
it to::

    7_grt: slow setup WNS -0.166 ns TNS -2.034 ns, hold WNS 0.196 ns TNS 0.000 ns
    7_grt: fast setup WNS 3.209 ns TNS 0.000 ns, hold WNS 0.054 ns TNS 0.000 ns

Antenna repair at global route found 89, then 2, then no violations.

Detailed routing
----------------

Detailed routing from the global-route guides converged in five passes, and
two rounds of antenna diodes each needed a further, shorter route (6,826 s in
all at 8 threads; pin access alone took 9.5 minutes)::

    [INFO DRT-0199]   Number of violations = 29712.
    [INFO DRT-0199]   Number of violations = 8015.
    [INFO DRT-0199]   Number of violations = 7095.
    [INFO DRT-0199]   Number of violations = 228.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 7 net violations.
    ...
    [INFO ANT-0002] Found 1 net violations.
    ...
    [INFO ANT-0002] Found 0 net violations.

About 5.5 m of wire, most of it on Metal3 (2.19 m), with Metal2 and Metal5 at
1.3 m each and Metal4 at 0.71 m. Nothing is routed on Metal1 or above Metal5.

Finish
------

Plain fill cells (154,870) after routing, then extraction with the kit's
OpenRCX rules and the capacitance spread of each corner::

    8_final: slow setup WNS -0.045 ns TNS -0.062 ns, hold WNS 0.005 ns TNS 0.000 ns
    8_final: fast setup WNS 3.237 ns TNS 0.000 ns, hold WNS -0.017 ns TNS -0.032 ns

Setup at global route had read 0.12 ns worse than this, less than the 0.6 ns
that the closing notes lead one to expect, since repair there had already
brought it near zero.

Whole sign-off run
------------------

``make signoff-run`` on ``8_final.odb`` and ``8_final.gds``, every group and
mode, ``-j 8``. Passed: lock, design, bench (12 runs), coverage (100% of lines
and branches), gatesim on both netlists, rtl, equiv, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, lvs, mutants, parasitics,
corners, sdc, constrained. The DRC deck had not finished when this record was
written. Missed::

    OPEN  size         1.1319e+05 cells (at most 96000), buffers and ties aside
    FAIL  electrical   6 of 28 items passed
          slew/func/slow_1p08V_125C: 6 pins over; worst u_coef_table/u_macro/A_BIST_EN 1.438 ns (at most 1)
          capacitance/func/slow_1p08V_125C: 28 pins over; worst u_input/_3945_/Y 387.1 fF (at most 300)
          fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_0_u_training/g_lane[0].u_lane/current_clk/X 16 (at most 8)
    FAIL  slack        49 of 60 items passed
          setup/func/slow_1p08V_125C: -0.044857 ns, u_training/u_reduce/step[1] to u_training/u_reduce/magnitude[39]; 2 of 19062 endpoints
          hold/func/fast_1p32V_m40C: -0.033677 ns, scan_in[5] to u_packer/queue[6][6]/SCD; 2 of 19050 endpoints
    FAIL  clocks       21 of 24 items passed
          slew/func/typ_1p20V_25C: 160.48 ps (at most 150), u_survivor_left/read_data[50]/CLK; 1 of 9072 pins over
    FAIL  exceptions   2 of 3 items passed
          paths: 14 of 56 exceptions match no path in any mode

Causes, and what follows:

- The exceptions that matched nothing were the ``scan_en`` crossing bounds in
  ``func`` and ``bist``, where sign-off holds ``scan_en`` at 0, and the bound on
  the core reset synchronizer's data input in the sample domain, which is tied
  high. The SDC now keeps the first for the flow alone and drops the second.
  A run of the sdc and exceptions checks alone on the same database with the
  corrected SDC passed (42 exceptions, every one matching a path).
- The fanout misses are the root buffers of seven gated sub-trees (the training
  lanes' ``current_clk``), each driving 16 buffers: the tree builder limits its
  leaf clusters to 8 but not the branching above them. The next tree build must
  split those roots.
- The capacitance misses are output pins in the input stage and the slew
  misses follow from them and from the BIST enable of the coefficient table,
  whose macro pin allows 1 ns. ``repair_design`` in the flow is run with the
  placement estimate and never sees the routed loads of these nets.
- The setup and hold misses are two endpoints each, within the reach of the
  ECO stage (``make eco``), which reads the sign-off run's own parasitics.

Static IR drop at the sign-off power, fed over every TopMetal1 strap as the
block's supply pins::

    Worstcase IR drop: 7.85e-04 V
    Percentage drop  : 0.07 %
    Worstcase IR drop: 5.87e-04 V
    Percentage drop  : 0.05 %

The chip's real feed points are not known to the block, so this figure holds
only for a grid joined over all its straps.
