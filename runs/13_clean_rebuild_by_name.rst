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

Views, sign-off command and own checks
--------------------------------------

The same invocation went on to the hand-off views, the whole sign-off command
(``signoff run signoff/sadr_eq.toml``, 8 jobs, 6,653 s, of which DRC alone
6,639 s) and the project's own checks. It ended at 02:27 UTC, 6 h 28 min after
it started, without a stop, and exited with status 2 because the sign-off
command failed::

    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 34686, recorded as 34696 (within 0.02)
    SIGNOFF FAIL sadr_eq (not signed off): 27 passed; failed: record; open: size;
    not applicable: lock, frozen, rebuilt, levels, faults

Size is the known open item (113,192 logic cells counted by the command,
listed in ``signoff/pending``). Record failed because ``signoff.csv`` then held
run 06's layout, which has 10 more timing endpoints under an exception; every
other recorded figure lay within its tolerance. Lock was not applicable
because the clone had no locked folder beside it. Every other check passed:

==========  ==========================================================
check       result
==========  ==========================================================
slack       60 of 60; setup +0.1026 ns (slow, func and bist), hold
            +0.0304 ns (fast); shift +6.61 ns setup
clocks      24 of 24; skew at port registers 0.281 ns (slow) and
            0.124 ns (fast) for ``core_clk`` against 0.5 ns
electrical  28 of 28
drc         3 of 3, 862 rules, 0 violations (density not checked)
lvs         12 of 12
ir          0.064% VDD (0.77 mV), 0.049% VSS (0.59 mV) against 3%
power       40.846 mW over the bench's workload
gatesim     24 of 24
mutants     90% and 75% (27 of 30, 15 of 20), survivors as run 14
coverage    100% lines, 100% branches
others      design, bench, equiv, rtl, structure, crossings, placement,
            grid, macros, routing, antenna, parasitics, corners, sdc,
            constrained, exceptions, goals
==========  ==========================================================

Figures of the run: 133,087 placed cells, 1,753,233 um2 of standard cells
(with the macros, 61.3% of the core), 5,533,016 um of wire, 880,294 vias,
90,613 timed endpoints, 42 exceptions.

The project's own checks all passed, and each negative case failed as it
should:

- ``check_shapes`` on ``10_eco2.odb``: only the three shapes of the new SRAM
  release.
- ``make reset-sim``: 400 samples after reset with no unknown control output,
  on the RTL and on ``10_eco2.v``; the negative run (``bist_done`` without its
  reset value) fails.
- ``make scan-sim`` on ``10_eco2.odb``: 8 chains, 9,072 flops, 0 shift errors;
  the negative run (chain 3 cut) fails with 324 errors.
- ``make measure-layout``: utilization 54.1% of the core outside the macros
  without fill; ``core_clk`` skew at port registers 0.335 ns (slow) and 0.157
  ns (fast) against 0.855 ns; ``smp_clk`` 0.014 ns and 0.010 ns; the negative
  run fails.

Thus ``make signoff`` from a clean checkout of 8f303f0 rebuilt every result and
ran the command and the own checks in one invocation. Later commits to the
final one of this record change only the bench's start-up and the SRAM rule
checker (run 14) and documents, not the flow or the RTL.

Recording
---------

The sign-off command then ran once more on run 13's build folder, from the work
tree at commit 1d3f34e with the locked folder beside it, as ``signoff run
signoff/sadr_eq.toml --record`` (8 jobs, 03:09 to 05:04 UTC). Commit 1d3f34e
differs from 8f303f0 in the bench's start-up and the SRAM rule checker (run 14)
and in documents only. The verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 6883 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sadr_eq (not signed off): 28 passed; open: size;
    not applicable: frozen, rebuilt, levels, faults, record

Every check but size passed, with the figures of the first sign-off run except
the bench's burst start (69,568 ns against 69,491 ns, the three extra sample
edges of run 14's start-up) and power (40.844 mW against 40.846 mW).
``signoff.csv`` now holds run 13's layout:

=====================  ===========  ===========
figure                 run 06       run 13
=====================  ===========  ===========
setup slack            +0.0910 ns   +0.1026 ns
hold slack             +0.0301 ns   +0.0304 ns
timed endpoints        90,618       90,613
excepted endpoints     34,696       34,686
cell area              1,753,370    1,753,230
wire length            5,532,950    5,533,020
power                  40.842 mW    40.844 mW
=====================  ===========  ===========

