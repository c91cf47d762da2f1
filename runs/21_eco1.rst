Run 21: ECO 1 on release 1.0's layout
=====================================

Release 1.0 left row 13 of the design review open. In scan test ``bist_en``,
``bist_hold``, ``men`` and each wrapper's ``test_men`` are scan flip-flops that
``scan_mode`` does not hold, so a shifted or captured pattern can change
``A_BIST_EN`` while ``A_MEN`` or ``A_BIST_MEN`` is high at an SRAM clock edge.
ECO 1 makes ``A_BIST_EN`` of every macro ``bist_en & ~scan_mode`` (plan,
section "ECO 1"). Run 21 is the ECO stage on run 20's final database, the
views of its result, and the ECO's sign-off configuration and own checks on
that build folder, from commits 443c518 to 760f2f7. It is not a clean build:
release 1.0's stages were not run again, and release 1.1 is not made.

The fault is real
-----------------

The patched scan shift simulation (bench macro models with their pin rule
armed from time 0, four chain loads each followed by a capture) fails on run
20's ``9_eco.odb`` on the datasheet rule itself (``make
eco1-scan-sim-release``)::

    scan_sim: datasheet rule: scan_sim_tb.dut.u_survivor_right/u_macro A_BIST_EN 0 to 1 from edge 70 to 71, A_MEN 1 1, A_BIST_MEN 0 0 (2820.000 ns, load 1)

``A_MEN`` of that macro is ``sv_men & ~bist_hold``, and ``bist_en`` (chain 2),
``bist_hold`` (chain 2) and ``u_rsse_right/sv_men`` (chain 6) hold bits from
the scan inputs by edge 70. The bench's macro models stop the simulation at
the first violation, so only the first edge is seen there. A diagnostic copy
with the models' own stop taken out, not part of the project, counted 16,774
such edges on all seven macros over the four loads.

The gate
--------

The stage finds the seven ``A_BIST_EN`` pins and the register behind them by
query (``u_mbist/bist_en$_DFFE_PN0P_``). Four of the register's nine loads
lead only to ``A_BIST_EN`` pins and their diodes (the coefficient table's pin
and its diode, and the buffers towards the other six macros). These move
behind the new gate, and the controller's four gates and the next scan
flip-flop stay on the register.

The first trial used ``sg13g2_nor2b_2`` on the ``scan_mode`` port buffer's net.
Its pull-up is too weak for the 0.16 pF that the register drove, and the
coefficient table's ``A_BIST_EN`` read 1.44 ns of slew against its 1 ns limit
at the slow corner (the register gave 0.71 ns there in release 1.0). The
stage now uses ``sg13g2_and2_2``, whose drive matches the register's, with
``~scan_mode`` taken from the nearest inverter on the ``scan_mode`` net, which
the core reset synchronizer's bypass already has (``u_core_rst_sync/_4_``,
170 um away). That net's fanout goes from 1 to 2. The gate lands at
(793.92, 226.80) um, 5.3 um west of the register, and no new diode is needed,
since the coefficient table's diode moves with its pin. Lines from the stage's
log::

    eco1: 4 loads move behind the gate, 5 stay on bist_en
    eco1: scan_mode inverse from u_core_rst_sync/_4_ (169.5 um from the register)
    eco1: added eco1_bist_en_gate sg13g2_and2_2 793920 226800 MX
    10_eco1_start classes: clock nets over fanout 8 0, ports without buffer 0, SRAM pins near a limit 15, other pins near a limit 1, SRAM pin nets without diode 0
    10_eco1 classes: clock nets over fanout 8 0, ports without buffer 0, SRAM pins near a limit 14, other pins near a limit 1, SRAM pin nets without diode 0

With the case analysis on ``scan_mode`` removed, the stage reported these
slews (slow corner, rise and fall) and no pin over a slew or capacitance
limit:

==============================  ===========  ===========
pin                             rise (ns)    fall (ns)
==============================  ===========  ===========
``u_smp_rst_sync/_6_/B``        0.74         0.61
``u_core_rst_sync/_6_/B``       0.71         0.58
``eco1_bist_en_gate/B``         0.25         0.26
``eco1_bist_en_gate/X``         0.51         0.42
==============================  ===========  ===========

Routing
-------

The stage reroutes the three nets whose pins changed (``bist_en``,
``u_core_rst_sync/_0_`` and the gate's output) with an incremental global
route and a detailed route, as release 1.0's ECO stage does. Its log counts
those three. The detailed router, however, works over the whole design. It
reported 576 violations after its first iteration (release 1.0's ECO stage
reported 715 at the same point) and none after its fifth, and the
sign-off's ``frozen`` check counts 236 nets whose wires changed against the
3 planned. That goal is open and listed in
``signoff/pending``.

A probe on run 20's ``9_eco.odb`` with no change at all (fill taken out,
an empty incremental global route, detailed routing at 6 threads stopped
after its second iteration) gave the same picture: 558 violations after the
first iteration, every one a Metal2 spacing
between two nets, such as ``u_sample_buffer/bank0_rdata[19]`` and ``net1443``
beside sample bank 0. ``VDD`` and ``VSS`` are one side of 141 of them, and
SRAM pin nets, some with the double-spacing rule of the routing stage, are
frequent among the rest. The sign-off's routing and DRC checks pass the
same wiring, so these are the detailed router's own reading of release
1.0's layout. Its cause was not found.

Holding every other net was tried and did not work in the time that this
run had:

- Every other signal net made special, with the wires within 50 um of the
  three nets copied into special wires as obstructions (9,554 nets, 137,658
  shapes) and their guides set aside. The router then reported 12
  violations, then 4, which it could not clear: two held Metal2 wires ran
  over the gate's pins at the nearest free site.
- With the gate moved to the nearest free site clear of other nets' Metal2
  and Via1/Via2 (11.5 um from the register), the router crashed when it
  wrote its access points back (signal 11 in ``dbITerm::setAccessPoint``).
- With pin access computed before the nets were held and the detailed route
  run with ``-no_pin_access``, the router again reported 577 violations at
  its first iteration, so it was stopped.

The stage took 2,046 s at 12 threads, beside the synthesis of the patched
RTL; the three trials above ran 405 s to about 25 min each.

Sign-off of the ECO
-------------------

``signoff run signoff/sadr_eq_eco1.toml`` (``-j 8``) on run 20's build folder
with the ECO's database, GDS and views, started at 05:11 UTC. It ran for 2 h 32 min (its DRC 9,121 s, with the machine shared) and ended
``SIGNOFF FAIL`` with 30 checks passed, ``levels`` and ``faults`` not
applicable, and two failed::

    PASS  equiv        6 of 6 items passed, 622 s
    PASS  frozen       6 of 6 items passed, 1394 s
    PASS  slack        60 of 60 items passed, 1048 s
    PASS  electrical   28 of 28 items passed, 983 s
    PASS  rtl          6 of 6 items passed, 2326 s
    PASS  lvs          12 of 12 items passed, 3121 s
    PASS  drc          3 of 3 items passed, 9121 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 236 (at most 3)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sadr_eq_eco1: run once with --record, and commit it
    SIGNOFF FAIL sadr_eq_eco1 (not signed off): 30 passed; failed: goals, record; not applicable: levels, faults

The other passes were lock, rebuilt (8 of 8), design, size, placement, bench
(16 of 16), structure, antenna, coverage, grid, macros, crossings,
parasitics, corners, clocks, constrained, exceptions, sdc, power, routing,
gatesim (24 of 24), ir and mutants. The ``frozen`` figures were
``cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=236``. Slack against release 1.0 (run 20's sign-off), in ns:

=============================  =========  ==========
figure                         run 20     run 21
=============================  =========  ==========
setup, func, slow corner       +0.0596    +0.0596
setup, func, fast corner       +3.1478    +3.1477
hold, func, slow corner        +0.1760    +0.1760
hold, func, fast corner        +0.0562    +0.0562
=============================  =========  ==========

``signoff run signoff/sadr_eq_eco1.toml --record --only
bench,size,placement,routing,power,ir,slack,clocks,electrical,constrained,exceptions,sdc,corners,parasitics,rebuilt,frozen,goals,record``
(``-j 10``, 21 min 53 s, 07:48 to 08:10 UTC) then wrote the ECO's 18 figures
to ``runs/signoff.csv`` under ``sadr_eq_eco1``, with release 1.0's rows left as
they were, and read the pending row on the goal::

    OPEN  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 236 (at most 3) [open: 236 against the planned 3: ...]
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL sadr_eq_eco1 (not signed off): 16 passed; open: goals; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, macros, grid, antenna, drc, lvs, levels, faults

So on this layout every check of the ECO's configuration has passed in one
of the two runs, except the goal on rerouted nets, which is open, and the
record check, which has not yet compared the ECO's figures. No whole run has
ended ``SIGNOFF OPEN`` or ``SIGNOFF PASS`` on it.

The ECO configuration includes the block's locked limits, compares against a
synthesis of the patched RTL (``make eco1-synth``, 257 s at 4 threads, 113,238
cells), holds ``scan_en`` alone in equivalence, so that ``equiv`` and ``rtl``
see the ``scan_mode`` term, and its bench carries the memory test in
``scan_mode`` after the ``scan_reset`` run (``+then=bist_scan_mode``), since
sign-off takes twelve bench runs at most.

Own checks
----------

On the ECO's database and netlist, each with its negative case:

=========================================  ==========================================================  =======
check                                      result                                                      time
=========================================  ==========================================================  =======
shape list (``flow/check_shapes.py``)      PASS, three shapes of the new release                        1 s
reset simulation on ``10_eco1.v``          PASS (RTL part on release 1.0's RTL); negative failed        33 s
scan shift simulation, patched             PASS: 8 chains, 9,072 flops, 0 shift errors, 7 macros        513 s
                                           with at least 6,276 clock edges, 0 changes of
                                           ``A_BIST_EN`` beside an access, 0 edges with it high
same, one chain link tied low              failed as it should (chain 3)                               559 s
same, on run 20's ``9_eco.odb``            failed as it should, on the datasheet rule (above)          not timed
``make measure-layout``                    PASS: 53.9% utilization; core clock skew at port             154 s
                                           registers 0.611 ns (slow), 0.253 ns (fast) against
                                           0.855 ns; negative failed
``make check-abstract``                    PASS, 0 faults; negative failed                              27 s
``make check-model``                       PASS at all three corners; largest early clock-to-output    309 s
                                           +0.160 ns at ``bist_fail[6]`` (slow) against 0.161 ns, as
                                           in release 1.0; negative failed
=========================================  ==========================================================  =======

Bench
-----

``make eco1-bench`` on the patched RTL and bench: all twelve runs passed in
25.0 s, the ``scan_reset`` run with the memory test in ``scan_mode`` after it::

    then test bist_scan_mode
    memory test in scan_mode took 5128 cycles, bist_fail 1111111
    bist_fail cleared at core edge 13 after bist_mode fell
    A_BIST_EN low at all seven macros for 5273 core edges in scan_mode

``make eco1-bench-negative`` builds the patched bench on release 1.0's RTL,
where the same run fails at every macro::

    BENCH FAIL: sadr_eq_tb.dut.u_sample_buffer.u_sample_bank0.u_macro.u_model: A_BIST_EN is 1 at 82158.038 ns, where it must stay low

``bist_fail`` clears at the 13th core clock edge after ``bist_mode`` falls,
counting the first edge that samples it low: one edge for ``test_mode``, one
to leave the done state, four of count-down, one for ``bist_en``, four more,
one for ``bist_clear`` and one in each wrapper. The interface now gives that
figure.

Not done
--------

- The clean ``make signoff`` of release 1.1 and ``signoff run --release`` on
  it. From run 20's stage times and this run's, the whole build would take
  about 5 h 34 min (release 1.0's stages 2 h 41 min, ECO stage 34 min, views
  4 min, sign-off 2 h 14 min), over the 5 h 30 min budget unless the ECO
  stage's routing gets shorter.
- The ``nets_rerouted`` goal (236 against 3); run 22 routes the three nets
  with every other net held and reads 3.
- The scan shift simulation was run with Verilator, which is two-state and
  starts every flip-flop at zero, with one seed; it sees pin values at clock
  edges only, and ``scan_mode`` is high throughout, so entering and leaving
  test mode are not simulated.
