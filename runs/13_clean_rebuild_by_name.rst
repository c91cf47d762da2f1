Run 13: ``make signoff`` from a clean checkout, clock tree by instance name
===========================================================================

Run 07 showed that the clock tree stage hung the SRAM clock pins on register
leaves in the order of their object handles, which are memory addresses, so
the order and names of the seven macro clock buffers changed from run to run.
Commit 8f303f0 takes them in order of instance name. Run 13 is ``make signoff
NUM_CORES=8`` in a fresh clone of that commit with an empty build folder,
started in one invocation, to rebuild the layout with the changed stage and to
run the sign-off command on it.

Repeatability of the clock tree stage
-------------------------------------

Every database from synthesis to stitching is byte-identical to run 07's, so
the flow up to the clock tree repeats exactly at 8 threads. The clock tree stage
was then run by hand from run 13's stitched database, with the same script and
settings: twice at 8 threads, and, in an earlier trial with the same script
change, five times at 4 threads from run 07's stitched database, which is the
same file. All seven gave one database, with the macros in name order and::

    [INFO DPL-0020] Mirrored 49583 instances
    [INFO DPL-0022] HPWL after           4966203.4 u

Run 13's own clock tree stage, inside ``make``, differs from them in one line::

    [INFO DPL-0020] Mirrored 49584 instances
    [INFO DPL-0022] HPWL after           4966203.3 u

The log is otherwise the same, so the order of the macros no longer varies,
but ``optimize_mirroring`` after the last legalization still mirrors one cell
more now and then. The earlier trial saw the same at handle order (one of four
runs), and run 07 against run 04. The cause was not found; it lies inside the
tool's mirroring step, for which an upstream change titled "dpl: make
optimize_mirroring deterministic" (OpenROAD pull request 10573) exists. Whether
the installed build (26Q2) holds it was not checked. The stage thus stays not
exactly repeatable, and each rebuild can give a layout of its own.

Stages
------

The stages ran in one invocation, on a machine shared with the bench and
sign-off work of run 14 and with CI, and without a stop. Slack is our own
estimate or extraction, slow setup and fast hold in ns.

=============  =======  =====================================================
stage          time     slack (slow setup / fast hold)
=============  =======  =====================================================
synthesis      195 s    113,190 logic cells, as runs 04 and 07
floorplan      8 s
scan           3 s
power grid     18 s
placement      422 s
stitching      65 s     9,072 scan flops, 13 synchronizer bits
clock tree     241 s    +0.016 / +0.064
global route   1301 s   -0.166 / +0.054
detail route   5923 s
finish         217 s    +0.010 / -0.018
first ECO      3242 s   +0.003 / +0.034
second ECO     3700 s   +0.103 / +0.030
GDS            20 s
=============  =======  =====================================================

The first ECO round cloned 7 clock buffers, buffered 2 register clock pins
and added 32 buffers for slew and capacitance (67 cells added, 79 nets routed
again). The second buffered 16 ports, put 113 SRAM pin nets at twice the
spacing, added 7 buffers and 21 diodes for SRAM pins (44 cells, 158 nets),
and ended::

    10_eco2: slow setup WNS 0.103 ns TNS 0.000 ns, hold WNS 0.133 ns TNS 0.000 ns
    10_eco2: fast setup WNS 3.236 ns TNS 0.000 ns, hold WNS 0.030 ns TNS 0.000 ns
    Design area 2360611 um^2 61% utilization.

against +0.096 ns and +0.033 ns for run 08's layout. From the clock tree on,
every figure is within 30 ps of runs 07 and 08; the largest difference is
after the first ECO round (+0.003 ns against +0.033 ns).

The run went on to the hand-off views and the sign-off command, which were
still running when this record was written. Their verdict, and whether the
single invocation ends without a stop, are not in this record.
