Run 26: the mended RTL laid out again
=====================================

Run 26 lays out the current source for the first time: release 1.1's design
with the faults of the design review's rows R1 to R3 mended and ECO 1's gate
in the RTL. It was run from a fresh clone of commit 3dc7976 at 12 threads, as
``make check-release check-floorplan eco views NUM_CORES=12`` from 03:52 to
05:24 UTC (``real 92m20s``), beside run 25 and two CI runs. The sign-off
command was started by hand after run 25's had ended, so that two sign-off
commands never shared the machine's memory, with ``--record`` because the
layout's figures move (``signoff run signoff/sadr_eq.toml --out
build/signoff/sadr_eq -j 12 --record``, from 05:52:49 UTC). The own checks
ran by hand on the same build folder before it (05:37 to 05:52 UTC).

Cause and fix
-------------

A core reset cleared the register map's table port registers at once, so it
could change the coefficient table's address and data inside their hold
time after the macro's clock edge while a write was enabled, and a sample
reset could do the same to the crossing FIFO's slot write port. Both ports
are now registers without asynchronous reset that change only at a clock
edge (plan, section "Clocks, resets and modes"). The answer queue's full
flag now counts the answer in flight, since the bench's overrun run showed
the old flag let the queue take more than 16 answers once the FIFO change
moved the dropped words. Synthesis gives 113,143 cells and 9,077 flip-flops
against 113,243 and 9,072 for release 1.0's RTL; the register map has 2,036
cells (2,101), the input stage 3,500 (3,503) and the packer 4,314 (4,297).

Stages
------

Timing from each stage's own two-corner report, against run 25's stages of
release 1.0's layout (the same flow):

=============  ===============================  ===============================
stage          run 25 (release 1.0's layout)    run 26
=============  ===============================  ===============================
clock tree     setup -0.012, hold +0.080 fast   setup +0.026, hold +0.080 fast
global route   setup -0.114, hold -0.288 fast   setup -0.160, hold -0.173 fast
finishing      setup +0.039, hold +0.032 fast   setup +0.069, hold -0.001 fast
ECO stage      setup +0.059, hold +0.052 fast   setup +0.080, hold +0.025 fast
=============  ===============================  ===============================

Setup is at the slow corner, hold at the fast one, in ns. Global routing
ended with no overflow (31.9% of the routing resources used). The ECO stage
printed::

    eco: 5 buffers for slew and capacitance
    eco: 4 diodes for SRAM pin nets that repair split
    eco: 11 cells added, 7 nets to route again
    9_eco: slow setup WNS 0.080 ns TNS 0.000 ns, hold WNS 0.205 ns TNS 0.000 ns
    9_eco: fast setup WNS 3.241 ns TNS 0.000 ns, hold WNS 0.025 ns TNS 0.000 ns
    9_eco classes: clock nets over fanout 8 0, ports without buffer 0, SRAM pins near a limit 6, other pins near a limit 7, SRAM pin nets without diode 0

Stage times (synthesis 125 s, placement 437 s, clock tree 287 s, global
route 1,137 s, detailed route 2,152 s, finishing 151 s, ECO stage 1,017 s)
were taken with run 25 on the same machine and say little about a run
alone. The layout picture is ``doc/images/run26_9_eco.png``.

Views
-----

``make copy-views`` put the new views in ``views/``. The abstract and the pin
order equal release 1.0's byte for byte. The timing models and the written
constraints changed, the constraints mainly in the reference registers of
the port budgets.

Own checks
----------

Every own check passed on ``9_eco.odb`` and its netlist, and each negative
case failed:

- shape list: 3 shapes of the release.
- reset simulation: 400 samples with no unknown control output, on the RTL
  and on ``9_eco.v``; the negative case unknown on ``bist_done``.
- scan shift simulation with captures and the macros' pin rules: 8 chains,
  9,077 flip-flops, no shift errors, 0 changes of ``A_BIST_EN`` next to an
  access; with one link of chain 3 tied low it failed on chain 3.
- layout measurements: utilization 53.8% of the core outside the macros
  without fill; core clock skew at the port registers 0.445 ns (slow) and
  0.175 ns (fast) against 0.855 ns; the negative case failed on each fault.
- abstract and pin order: 0 faults (0 of 50 inputs carry an antenna diode,
  as before); the negative case 8 faults.
- timing models: 0 faults at each corner; the negative case 7. Two
  differences sit on their tolerance at the slow corner: the early clock
  insertion (+0.065 ns against 0.065 ns) and the early clock-to-output at
  ``bist_fail[6]`` (+0.155 ns against 0.155 ns).

Sign-off
--------

The sign-off command ended ``SIGNOFF PASS`` after 69 min 2 s, with
``signoff/pending`` empty::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  placement    3 of 3 items passed, 55 s
    PASS  bench        16 of 16 items passed, 112 s
    PASS  structure    6 of 6 items passed, 113 s
    PASS  antenna      1 of 1 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  coverage     4 of 4 items passed, 221 s
    PASS  grid         7 of 7 items passed, 301 s
    PASS  crossings    10 of 10 items passed, 412 s
    PASS  parasitics   3 of 3 items passed, 467 s
    PASS  electrical   28 of 28 items passed, 468 s
    PASS  slack        60 of 60 items passed, 476 s
    PASS  corners      15 of 15 items passed, 480 s
    PASS  clocks       24 of 24 items passed, 784 s
    PASS  constrained  26 of 26 items passed, 785 s
    PASS  sdc          30 of 30 items passed, 788 s
    PASS  exceptions   3 of 3 items passed, 789 s
    PASS  macros       15 of 15 items passed, 839 s
    PASS  gatesim      24 of 24 items passed, 853 s
    PASS  power        4 of 4 items passed, 925 s
    PASS  rtl          6 of 6 items passed, 970 s
    PASS  routing      6 of 6 items passed, 980 s
    PASS  mutants      2 of 2 items passed, 987 s
    PASS  ir           2 of 2 items passed, 1371 s
    PASS  lvs          12 of 12 items passed, 1437 s
    PASS  drc          3 of 3 items passed, 4123 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sadr_eq: 30 passed; not applicable: frozen, levels, faults, record

``record`` wrote the run's figures to ``runs/signoff.csv`` instead of
comparing them, as ``--record`` asks::

    figures: bench_bursts_start_ns=69568 bench_bursts_end_ns=5.2717e+05 bench_latency_min_cycles=1600 bench_latency_max_cycles=1600 bench_burst_period_ns=24654 synth_cells=1.1895e+05 die_area_um2=3.9395e+06 core_area_um2=3.8481e+06 cell_area_um2=1.7448e+06 wire_length_um=5.5125e+06 power_mw=42.987 period_ns=8.547 setup_slack_ns=0.080092 hold_slack_ns=0.025347 timed_endpoints=90325 exceptions=42 excepted_endpoints=34492 max_delays_ns=48.547

The bench check ran the new checks (the table's mid-cycle input check and
the core resets around a table write in the ``table`` run) on the RTL and
both netlists. The DRC ran the kit's 862 rules, the extra rules among them,
with 0 violations (density not checked by the deck). Against release 1.0's
sign-off (run 20, the same figures as run 25):

==============================================  ============  ============
figure                                          run 20        run 26
==============================================  ============  ============
setup slack, slow corner (ns)                   +0.059572     +0.080092
hold slack, slow corner (ns)                    +0.17597      +0.20508
output setup slack, fast corner (ns)            +3.1478       +3.3133
hold slack, fast corner (ns)                    +0.056223     +0.025371
core clock skew at port registers, slow (ns)    0.42299       0.27296
static IR drop, VDD (%)                         0.053         0.058
static IR drop, VSS (%)                         0.067         0.062
power, workload, typical (mW)                   42.69         42.99
logic cells in the size check                   113,192       1.1308e+05
==============================================  ============  ============

The worst hold path at the fast corner runs from ``u_input/wr_data[8]`` to
the scan input of a read data register of sample bank 1; its margin is half
of release 1.0's.

Release bars
------------

On the same build folder, with the committed views and ``runs/signoff.csv``,
``signoff run signoff/sadr_eq.toml --release --out build/signoff/release -j
12`` ran from 07:23 to 07:47 UTC (23 min 57 s) with nothing beside it and
ended::

    PASS  drc          3 of 3 items passed, 1358 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 1385 s
    PASS  lvs          12 of 12 items passed, 1423 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sadr_eq: 31 passed; not applicable: frozen, levels, faults

Its report gives ``release: true`` and no check left out. ``record`` passed
against the figures that the first command wrote. Its DRC ran the kit's
main rules only, as the tool does for a release of over 10,000 cells; the
extra rules passed in the first command.

What this run does not show
---------------------------

The stages and the sign-off command were started by hand, in two parts, and
shared the machine with run 25, so run 26 is no ``make signoff`` and its
time says nothing about the 5 hours that the build is to fit. A clean
``make signoff`` of this commit has not been run, so it is not shown that it
repeats these databases, nor that ``record`` then passes against the
committed figures. The release run below is on the same build folder, not on a clean
build. Two timing model
differences sit on their tolerances (above). The integration notes give
run 26's clock insertion and scan chains; their other figures are still run
19's.
