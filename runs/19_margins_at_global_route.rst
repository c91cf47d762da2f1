Run 19: slew and capacitance repaired with margin at global routing
===================================================================

Run 18's final database passed setup and hold but had 26 pins over a slew or
capacitance limit at the slow corner and 3 at the fast one, since global
routing repaired from an estimate with 10% in hand while the extraction of
those nets came out 1.15 to 1.99 times the estimate. Commit 2db3a78 changes two
stages and nothing else:

- global routing repairs with 45% of capacitance and 40% of slew in hand;
- the ECO stage first lists every pin over 97% of a limit (90% at an SRAM pin)
  on the finishing stage's extraction and buffers it by rule, then repairs
  setup and hold as before, and prints how many buffers the list needed.

Run 19 is ``make signoff NUM_CORES=12`` in a fresh clone of 2db3a78 with an
empty build folder, started at 12:33 UTC.

Choosing the margins
--------------------

Run 18's finished guides (``7_grt_rules_*.txt``) and its final extraction
(``9_eco_start_rules_*.txt``) list the same pins, so each pin's extracted
value can be set against its estimate. Over every listed pin at the slow
corner the ratio is spread wide, in both directions:

=======================  ======  =====  =====  =====  =====
pins (slow)              count   5%     50%    95%    max
=======================  ======  =====  =====  =====  =====
capacitance, cell pins   8,537   0.79   0.90   1.44   2.57
capacitance, SRAM pins   352     0.63   0.79   1.12   1.99
slew, cell pins          5,359   0.82   1.01   1.57   2.46
slew, SRAM pins          1,940   0.25   0.69   1.12   3.19
=======================  ======  =====  =====  =====  =====

No single factor on the estimate would have been right, so the margin is taken
from where the misses stood on the guides instead: every pin over a limit on
the extraction had stood at 53% (fast corner, 55% at the slow one) to 103% of
its capacitance limit and at 64% to 88% of its slew limit. Repair with 45% and
40% in hand reaches every one of them. On run 18's guides
these margins would take 83 cell pins and 198 SRAM pins on capacitance and 211
cell pins and 563 SRAM pins on slew, most of them the BIST data inputs of the
sample banks, which one register drives.

Global routing
--------------

The tree stage's database is byte-identical to run 18's (MD5 sum
dfa403bec46e15b9e8b431b9f79d8373), so global routing started from the same
place and its first estimate read the same. Repair found 213 slew and 193
capacitance misses against 43 and 21, and inserted 368 buffers for them
against 56; setup and hold repair then added 610 and 101 (run 18: 610 and
98)::

    route: 24 SRAM pin nets at twice the spacing
    7_grt: slow setup WNS -0.114 ns TNS -1.430 ns, hold WNS 0.214 ns TNS 0.000 ns
    7_grt: fast setup WNS 3.114 ns TNS 0.000 ns, hold WNS -0.288 ns TNS -4.933 ns
    7_grt classes: clock nets over fanout 8 0, ports without buffer 0, SRAM pins near a limit 37, other pins near a limit 0, SRAM pin nets without diode 0

The route had no overflow. The fast hold miss on the guides is a clock net,
not a data path: the level-6 tree buffer ``clkbuf_6_21__f_core_clk_regs``
stands just south of sample bank 1 while its five leaf buffers stand in the
channel between the two sample banks, and the SRAMs block Metal2 and Metal4
over their whole width, so the net must go round the bank's east end. The
full re-route after the diodes sent it further, round the north edge of the
die, and the estimate gave 1.79 ns of slew at the leaves and 0.8 ns of wire
delay. The same net had 1.20 ns on run 18's guides. The detailed router took a
shorter way in both runs (run 18's extraction: 0.30 pF of wire), and the
routed hold misses below are none. The tree builder does not see that a
macro lies between a buffer and its sinks; this is left open.

Detailed routing, finishing and the ECO stage
---------------------------------------------

Detailed routing took 3,969 s and ended at 0 violations and 0 antenna
violations. On the finishing stage's extraction::

    8_final: slow setup WNS 0.039 ns TNS 0.000 ns, hold WNS 0.171 ns TNS 0.000 ns
    8_final: fast setup WNS 3.113 ns TNS 0.000 ns, hold WNS 0.032 ns TNS 0.000 ns
    9_eco_start classes: clock nets over fanout 8 0, ports without buffer 0, SRAM pins near a limit 20, other pins near a limit 2, SRAM pin nets without diode 0

so setup was met before the ECO stage (run 18: -0.107 ns). The ECO stage's
list had five pins, one of them over its limit::

    eco: slew at u_sample_buffer/u_sample_bank1/u_macro/A_DIN[36] 0.57974 against 0.59520 (slow): sg13g2_buf_4 on u_sample_buffer/net34168 before that input
    eco: slew at u_sample_buffer/u_sample_bank0/u_macro/A_DIN[36] 0.57967 against 0.59520 (slow): sg13g2_buf_4 on u_sample_buffer/net34168 before that input
    eco: slew at u_sample_buffer/u_sample_bank0/u_macro/A_BIST_ADDR[7] 0.57496 against 0.59520 (slow): sg13g2_buf_4 on u_sample_buffer/u_sample_bank0/test_addr\[7\] before that input
    eco: slew at u_sample_buffer/u_sample_bank1/u_macro/A_BIST_ADDR[4] 0.55353 against 0.59520 (slow): sg13g2_buf_4 on u_sample_buffer/u_sample_bank1/test_addr\[4\] before that input
    eco: capacitance at u_sample_buffer/u_sample_bank0/u_macro/A_DOUT[48] 0.07041 against 0.06400 (slow): sg13g2_buf_8 on u_sample_buffer/bank0_rdata\[48\] beside its driver
    eco: 5 buffers for slew and capacitance

``A_DOUT[48]`` of sample bank 0 had stood at 61% of its limit on the guides
(39 fF), under the 45% margin, and came out at 110%. Setup repair resized one
cell (margin 0.05 ns), and five diodes went on the split SRAM nets. The
legalizer moved one of the new buffers 162 um, since the rows beside the
sample banks are full. The stage routed the design again to 0 violations::

    9_eco: slow setup WNS 0.059 ns TNS 0.000 ns, hold WNS 0.176 ns TNS 0.000 ns
    9_eco: fast setup WNS 3.143 ns TNS 0.000 ns, hold WNS 0.052 ns TNS 0.000 ns
    9_eco classes: clock nets over fanout 8 0, ports without buffer 0, SRAM pins near a limit 15, other pins near a limit 1, SRAM pin nets without diode 0

On the final extraction no pin is over a limit at either corner. The highest
are ``u_input/_3945_/Y`` at 96% of its capacitance limit (slow) and the
coefficient table's ``A_DIN[57]`` at 89% of its slew limit.

The ECO stage was stopped once by mistake, 345 s in, by a command meant for
another process; ``make signoff`` was then given again in the same clone and
build folder, and the content stamps kept every stage before the ECO stage.

Classes at the routed stage
---------------------------

=================================  ============  ============
class, routed database             run 18        run 19
=================================  ============  ============
gated clock roots over fanout 8    0             0
switching ports without a buffer   0             0
SRAM pin nets without a diode      0             0
SRAM pins from 70% of a limit      247           20
other pins from 92% of a limit     37            2
pins over a limit, slow / fast     26 / 3        1 / 0
buffers placed by the ECO's list   (none)        5
=================================  ============  ============

Counts are on the finishing stage's extraction, before the ECO stage. The
class is not wholly mended at its stage: one SRAM output went over its limit
after routing and four SRAM inputs came within 10% of theirs, which the ECO
stage's list mended.

Stage times
-----------

=============  ===================  ===================
stage          run 18 (12 threads)  run 19 (12 threads)
=============  ===================  ===================
synthesis      224 s                217 s
floorplan to   39 s                 26 s
power grid
placement      589 s                433 s
stitching      87 s                 49 s
clock tree     391 s                324 s
global route   2,493 s              2,299 s
detail route   4,388 s              3,969 s
finish         225 s                196 s
ECO            2,017 s              1,787 s
GDS            29 s                 22 s
views          not run              about 4 min
sign-off       not run              6,672 s
=============  ===================  ===================

Run 19 shared the machine with one CI run (1,211 s) and, for the first two
hours, with a trial of the ECO stage at 3 threads on run 18's database.

Sign-off
--------

The views took about 4 minutes, and the sign-off command (6,672 s, DRC the
longest at 6,656 s) ran with the project's own checks beside it. Its last
lines::

    PASS  drc          3 of 3 items passed, 6656 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 34696, recorded as 34686 (within 0.02)
            fail power_mw: 42.689, recorded as 40.844 (within 0.817)
    SIGNOFF FAIL sadr_eq (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

Every check of the design passed: lock, design, bench 16 of 16, coverage
(100% of lines and branches), mutants (28 of 30, 17 of 20), gatesim 24 of 24,
size (113,192 logic cells), equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power (42.7 mW), IR (0.053% VDD, 0.067% VSS),
DRC (862 rules, 0 violations; density not checked by the deck), LVS 12 of 12,
corners, parasitics, slack 60 of 60 (setup +0.060 ns slow, hold +0.056 ns
fast), clocks 24 of 24 (core clock port skew 0.422 ns slow against 0.5 ns;
clock pin slew 93 ps at typical), electrical 28 of 28, sdc, constrained,
exceptions and goals. The two failures compare the build with files that the
checkout held from earlier layouts: ``rebuilt`` with the views of run 13's
layout (0 of 8 equal), and ``record`` with run 13's figures in
``runs/signoff.csv``, from which run 19's power is 4.5% away and its count of
excepted endpoints 10 away.

The own checks passed and each negative case failed as it should: the shape
list on the final database, reset simulation on the RTL and ``9_eco.v``, scan
simulation on ``9_eco.odb`` (8 chains, 9,072 flops, 0 shift errors), layout
measurements (53.9% of the core outside the macros without fill; core clock
skew at port registers 0.612 ns slow and 0.254 ns fast against 0.855 ns), the
abstract check and the timing model check (largest early clock-to-output
difference +0.160 ns at ``bist_fail[6]`` against a tolerance of 0.161 ns).

Afterwards, from commit aaa6b62 (run 19's views committed) and with the
build folder pointed at run 19's, ``signoff run --record --only
placement,routing,power,ir,slack,clocks,electrical,constrained,exceptions,sdc,corners,parasitics,rebuilt,record``
(1,744 s) passed 13 checks, ``rebuilt`` 8 of 8 among them, and wrote run 19's
12 figures into ``runs/signoff.csv``::

    figures: die_area_um2=3.9395e+06 core_area_um2=3.8481e+06 cell_area_um2=1.7457e+06 wire_length_um=5.5293e+06 power_mw=42.689 period_ns=8.547 setup_slack_ns=0.059572 hold_slack_ns=0.05622 timed_endpoints=90618 exceptions=42 excepted_endpoints=34696 max_delays_ns=48.547
    SIGNOFF PARTIAL sadr_eq (not signed off): 13 passed; not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, drc, lvs, levels, goals, faults

The flow files of that commit equal 2db3a78's. A second clean clone, of
commit 8bf2cec, built the stages to global routing at 12 threads on its own
(``make build/flow/results/7_grt.odb NUM_CORES=12``, 17:11 to 18:01 UTC):
every database from synthesis to ``7_grt.odb`` has the MD5 sum of run 19's
(``6_cts.odb`` dfa403bec46e15b9e8b431b9f79d8373, ``7_grt.odb``
812e0ed3267f2f23f522d238acea599d), and its global routing log equals run
19's but for run times. Detailed routing and the ECO stage were not repeated.
A clean ``make signoff`` of a commit that holds run 19's views and figures
should therefore give run 19's layout again, whose checks all passed above;
that run has not been made, and until it ends ``SIGNOFF PASS`` the block is
not signed off.

Time
----

``make signoff`` ran from 12:33 to 17:10 UTC, 4 h 37 min, of which 345 s
were the stopped ECO stage and under a minute the restart; without them about
4 h 31 min, against 6 h 28 min for run 13. Stages to GDS took 9,322 s
(2 h 35 min).

Left open
---------

- The level-6 clock net ``clknet_6_21__leaf_core_clk_regs`` runs from south
  of sample bank 1 to the channel between the banks, round the bank's east
  end (0.30 pF of wire in run 18's extraction). The tree builder does not see
  macros between a buffer and its sinks.
- The core clock's skew at the port registers grew to 0.422 ns (slow, sign-off
  clocks check) against 0.281 ns in run 13, within 0.5 ns; the register
  arrival spread of run 18's tree is unchanged.
- The timing model check's largest early clock-to-output difference is
  +0.160 ns against a tolerance of 0.161 ns.
- None of the 50 inputs carries an antenna diode now (5 in run 13's layout).
