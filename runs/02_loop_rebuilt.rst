Run 02: placement after the estimator loop and macro-pin registers
==================================================================

Commit 0d3a405, ``make place check-place`` at ``NUM_CORES=8``, ``LANES`` = 6.
Slow corner (1.08 V, 125 C), 5% derates, 0.26 ns setup uncertainty, ideal
clocks.

Cause and fix. Run 01 missed by 1.64 ns in the add-compare-select loop, whose
candidate adds, pair compares, final 16-bit compare and select ran in series.
The loop now compares precomputed differences of the registered path metrics
and branch metrics, so the compares no longer wait for the adds, and the
multipliers of the training lanes and the whitening filter use a product tree
with a fast final adder. The wrappers' BIST compare, the register map's table
answer and the packer's buffer read each got a register at the macro pins.

Placement::

    worst slack max -0.008
    tns max -0.008
    Design area 2220518 um^2 58% utilization.

==============================  =============  ==========
figure                          run 01         run 02
==============================  =============  ==========
WNS (ns)                        -1.637         -0.008
TNS (ns)                        -317.1         -0.008
synthesized cells               97,326         113,243
of which ABC buffers            5,349          5,895
scan flops                      9,204          9,072
core (um)                       2,692 x 1,349  2,774 x 1,387
cell area after placement       2,183,027      2,220,518
==============================  =============  ==========

The worst setup endpoints are the product registers of a training lane and a
per-survivor term register of an estimator, all within 0.01 ns. The loop
rebuild cost about 7,000 cells per estimator (21,134 against 14,038), which
takes the synthesized logic cells to about 107,000, over the 96,000 (1.5 times
the planned 64,000) that sign-off's size check allows. That miss is open.

``signoff run --early`` on this database: lock, constrained (26 of 26),
exceptions and sdc (30 of 30) pass; placement taps are not applicable on this
kit. ``make check-floorplan`` passes (core_clk at x = 999.8 um, 9,072 scan flops,
85 clock gates, chains not yet stitched) and its negative case fails as it
must.

Not run: scan stitching, clock tree, routing, hold, the fast corner.
