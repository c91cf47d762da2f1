Run 07: ``make signoff`` from a clean checkout
==============================================

``make signoff NUM_CORES=8`` in a fresh clone of commit 6e9f6fd (the commit
that closed run 05), with an empty build folder: release set-up, synthesis,
every stage to ``9_eco`` (that commit's final stage), the hand-off views, then
the sign-off command and the project's own checks. It ran beside the work of
run 06, at a lower scheduling priority from the global routing stage on, so
its stage times are longer than a machine of its own would give.

Stages
------

=============  =======  ============================================================
stage          time     slack (our extraction or estimate, slow setup / fast hold)
=============  =======  ============================================================
synthesis      260 s
floorplan      7 s
scan           6 s
power grid     23 s
placement      511 s
stitching      72 s
clock tree     281 s    +0.016 / +0.064 ns, as run 04
global route   1486 s   -0.166 / +0.038 ns (run 04: -0.166 / +0.054 ns)
detail route   5775 s
finish         269 s    +0.017 / -0.018 ns (run 04: -0.045 / -0.017 ns)
first ECO      6256 s   +0.033 / +0.034 ns
GDS            35 s     then the hand-off views, about 13 minutes
=============  =======  ============================================================

Against run 04's kept databases
-------------------------------

The synthesis database and the floorplan, scan, power grid, placement and
stitching databases are byte-identical to those that runs 04 to 06 were built
on; the synthesized netlist differs only in the checkout's path inside its
source attributes. The clock tree
database differs: ``flow/cts.tcl`` hangs the SRAM clock pins on register
leaves in the order of ``lsort -unique`` over the macros' object handles,
which are memory addresses, so the order and names of the seven macro clock
buffers, and the legalization after them, change from one run to the next
(the log lists the macros in another order, and the legalizer mirrored 49,583
cells against 49,584). From there on the runs differ in detail: the global
route after the diodes starts from 4,967,138.6 um of wire against 4,967,138.5,
and detailed routing took other paths. The stage is thus not exactly
repeatable at a fixed thread count; sorting the macros by name would make it
so, and needs a new run from the clock tree on.

Sign-off on the rebuilt layout
------------------------------

The ECO stage of that commit (7 clock roots cloned, 2 register clock pins
buffered, 34 buffers for slew and capacitance, 76 cells added, 89 nets routed
again) left no setup miss on the rebuilt layout in our extraction. The whole
sign-off run that ``make signoff`` then starts (``-j 8``, with commit
6e9f6fd's pending list) had printed, when this record was written::

    OPEN  size         1 of 2 items passed
    PASS  structure, bench, equiv, crossings, placement, coverage, grid,
          antenna, parasitics, corners, lock, design
    OPEN  electrical   24 of 28 items passed
          capacitance/func/slow_1p08V_125C: 3 pins over; worst u_sample_bank1/u_macro/A_DOUT[50] 67.27 fF (at most 64), u_input/_3804_/Y 302.8 fF (at most 300)
          port_buffers: 13 ports meet logic with no buffer or pad between
    FAIL  slack        60 of 61 items passed
          pending/*: nothing fails under the pending row sadr_eq:slack: remove the row

So on the rebuilt layout that commit's ECO stage met setup and hold, and its
pending row for slack no longer matched a miss, which sign-off counts as a
failure: the run cannot end better than ``SIGNOFF FAIL``. Its electrical misses
are of the kind that the second ECO round (run 06) mends: an SRAM output and a
cell output just over their capacitance limits on nets moved by the reroute,
and unbuffered ports. The run's DRC, LVS and later checks and the project's own
checks had not finished when the session's work was landed; the ``make`` was
stopped (``Killed``) at the end of that session, and nothing further is claimed
for them. Run 08 continues this build folder with the second ECO round.

What this run shows, and what it does not
-----------------------------------------

It shows that ``make signoff`` builds from a clean checkout through synthesis,
every stage, both the GDS and the hand-off views, and reaches the sign-off
command without a manual step. It does not show that a rebuild reproduces the
layout of runs 04 to 06, since the clock tree stage is not exactly repeatable,
and it was not made with the second ECO round, which came after that commit.

The clock tree stage's order of macros
--------------------------------------

Later, the clock tree stage alone was run nine times from this run's
``5_stitch.odb``, at 4 threads, each in a fresh folder and process, four times
with the committed ``flow/cts.tcl`` and five times with a trial copy that
takes the macros in the order of their instance names (the loop over
``lsort -unique`` of instance handles replaced by one over their names, each
found again by ``findInst``)::

    script          6_cts.odb (md5)                    macro order   mirrored
    handle order    fa591dd54cc242e7ac0d06ead97bedd0   A             49,584
    handle order    b5df46f76e021d0ea2010d9eab16a7b4   A             49,583   (3 runs)
    name order      1ea9526f5c3f38e4ad87cbe4091283b9   by name       49,583   (5 runs)

In these four runs the handle order happened to be the same each time (order
A, not the order of run 04's log), and one of the four still differed: its
final ``optimize_mirroring`` mirrored one cell more. So there are two sources
of difference. The order of macros, which differed between runs 04 and 07,
would be removed by taking them by name. The mirroring difference was seen
once in nine runs, with the old order; it was not seen in the five runs by
name, which is too few to say that it is gone, and its cause inside the placer
was not found. The committed script keeps the old order: every run from the
clock tree on (runs 04 to 08) was made with it, and the change by name is left
for the next run that rebuilds from the clock tree, together with more runs of
the stage to find the mirroring difference.
