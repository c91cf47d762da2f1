Run 03: scan stitching, clock tree and global routing (incomplete)
==================================================================

Stages of ``flow/backend.mk`` (``flow/stitch.tcl``, ``flow/cts.tcl``,
``flow/route.tcl``) on the placed database of run 02, commit 0d3a405, in a
scratch build folder at ``NUM_CORES=4``. The session ended during global
routing, so no routed database, GDS or whole sign-off run exists yet.

Scan stitching: eight chains, chains 0 to 6 on ``core_clk`` and chain 7 on
``smp_clk`` (318 flops); none ends on a synchronizer's first stage. On the
earlier placement of run 01 the scan shift simulation (``make scan-sim``)
shifted a random pattern through all eight chains without error; it was not
run on this placement. The four-state reset simulation on that earlier
stitched netlist found ``scan_out[4:1]`` unknown after reset in functional
mode, because those chains end on packer queue flops that have no reset. The
chains must end on reset flops; this is open.

Clock tree, after the tree and the timing repair at the slow and fast
corners::

    6_cts: slow setup WNS 0.016 ns TNS 0.000 ns, hold WNS 0.161 ns TNS 0.000 ns
    6_cts: fast setup WNS 2.938 ns TNS 0.000 ns, hold WNS 0.072 ns TNS 0.000 ns

Core clock insertion delay 2.53 to 3.02 ns over 2,420 ungated sinks; gated
branches 2.42 to 2.81 ns. The sample clock reaches its 318 flops at 0.55 to
0.59 ns.

Global routing, first pass (Metal2 to Metal5, adjustments 0.65, 0.5, 0.15,
0.15)::

    Metal2          281589        157961           56.10%             0 /  0 /  0
    Metal3          518646        304651           58.74%             0 /  0 /  0
    Metal4          683950        100087           14.63%             0 /  0 /  0
    Metal5          878934        176306           20.06%             0 /  0 /  0
    Total          2363119        739005           31.27%             0 /  0 /  0

With global-route parasitics setup read -0.87 ns (training lane product
registers, estimator per-survivor terms, whitening output), about the 0.6 ns
worse than after the tree that the closing notes lead one to expect, and the
repair had brought it to -0.51 ns when the session ended. A later incremental
pass stopped with ``GRT-0116`` (congestion); its cause was not diagnosed.

Not run: detailed routing, antennas, fill, GDS, the ECO stage, hand-off views,
DRC, LVS, IR drop, the whole sign-off run.
