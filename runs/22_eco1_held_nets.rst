Run 22: ECO 1 with every other net held
=======================================

Run 21 left the goal on rerouted nets open: the detailed router, which works
over the whole design, changed 233 neighbours of the three nets that the
ECO touches. Run 22 changes only how the ECO stage routes (commit 8c5cf4e),
and runs that stage on run 20's final database at 12 threads, writes the
views of the result and runs the ECO's sign-off configuration with
``--record`` on the checks that give figures. It is not a clean build:
release 1.0's stages were not run again, and the whole sign-off command and
the own checks were not run on this build (run 23, a clean ``make signoff``
of 8c5cf4e, does both).

The stage
---------

The stage is now three sessions (``make eco1``):

- ``eco/eco1.tcl`` makes the edit as in run 21, but puts the gate in the free
  site nearest the register over which no other net has a Metal1 or Metal2
  wire or a via onto either (0.2 um margin), since at the nearest free site
  of all two other nets' Metal2 wires ran over its pins. It writes the edited
  database and DEF, with the three nets' wires taken out.
- ``eco/eco1_route.tcl`` reads the edited DEF in a session of its own (read
  from the database, such a session crashed in run 21), turns every other
  signal net special with its wires as special wires of the same shapes,
  and routes the three nets with global and detailed routing. The routers
  neither route nor move special nets, and route around their wires.
- ``eco/eco1_final.tcl`` reads the edited database, copies the three nets'
  wiring from the routing session's DEF into it (a database read back from
  the DEF was also tried; it lost the netlist's hierarchy, 211 module
  instances, and the timer then did not find 1,000 and more instances of the
  extracted parasitics), checks that each copied net has exactly the shapes
  that the router made, and fills, writes, extracts and reports as before.

Lines from the stage's log (run by make, 12 threads)::

    eco1: gate site 11.52 um from the register, 2617 Metal1 and Metal2 shapes of other nets near it
    eco1: added eco1_bist_en_gate sg13g2_and2_2 787680 226800 MX
    eco1_route: 130825 nets held (1652352 shapes as special wires), 3 to route: bist_en u_core_rst_sync/_0_ eco1_bist_en_macro
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    eco1: bist_en routed, 54 paths, 49 shapes
    eco1: u_core_rst_sync/_0_ routed, 22 paths, 21 shapes
    eco1: eco1_bist_en_macro routed, 73 paths, 70 shapes
    10_eco1 classes: clock nets over fanout 8 0, ports without buffer 0, SRAM pins near a limit 14, other pins near a limit 1, SRAM pin nets without diode 0
    eco1: 1 cells added: eco1_bist_en_gate sg13g2_and2_2
    eco1: 3 nets rerouted: bist_en, u_core_rst_sync/_0_, eco1_bist_en_macro

The edit took 254 s, the routing session 116 s and the last session 326 s
(696 s in all, against 2,046 s in run 21), and the GDS 18 s. With the case
analysis on ``scan_mode`` removed, the slews at the slow corner (rise and
fall) were 0.74/0.61 ns at ``u_smp_rst_sync/_6_/B``, 0.71/0.58 ns at
``u_core_rst_sync/_6_/B``, 0.26/0.27 ns at the gate's ``B`` and 0.50/0.41 ns
at its output, and no pin was over a slew or capacitance limit.

The stage's own timing report read fast-corner hold +0.028 ns, against
+0.055 ns on the start database. The flow's constraints take the port
budgets from the register nearest the mean clock arrival, and that choice
moved to another register 27 ps earlier at the fast corner in that session,
which loads both corners. The views' constraints, written with the slow
corner alone, keep release 1.0's register, and the sign-off command, which
reads one corner at a time, gives release 1.0's hold slack (below).

The copy's checks were each seen to fail once, with the last session run by
hand on copies of the routing session's DEF: with one Metal3 segment of the
gate's output net taken out, it stopped with ``eco1: the copy of
eco1_bist_en_macro differs from its routed wiring``; with ``MASK 1`` put into
a path of ``bist_en``, with ``eco1: unknown via or keyword MASK in the routing
of bist_en``.

Figures
-------

``signoff run signoff/sadr_eq_eco1.toml --only frozen,goals`` (4 min) first,
then ``signoff run signoff/sadr_eq_eco1.toml --record --only
bench,size,placement,routing,power,ir,slack,clocks,electrical,constrained,exceptions,sdc,corners,parasitics,rebuilt,frozen,goals,record``
(``-j 10``, 20 min 44 s) with the new views copied into ``views/eco1``::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 331 s
    PASS  slack        60 of 60 items passed, 466 s
    PASS  routing      6 of 6 items passed, 1092 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL sadr_eq_eco1 (not signed off): 17 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, macros, grid, antenna, drc, lvs, levels, faults

The other passes were size, placement, bench (16 of 16), parasitics,
electrical (28 of 28), corners, power, clocks (24 of 24), constrained,
exceptions, sdc and ir. The ``frozen`` figures were ``cells_added=1
cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3``. Slack in
the functional mode against release 1.0 (run 20's sign-off), in ns, each the
least of the register and port checks:

=============================  =========  ==========  ==========
figure                         run 20     run 21      run 22
=============================  =========  ==========  ==========
setup, slow corner             +0.0596    +0.0596     +0.0596
setup, fast corner             +3.1478    +3.1477     +3.1478
hold, slow corner              +0.1760    +0.1760     +0.1760
hold, fast corner              +0.0562    +0.0562     +0.0562
=============================  =========  ==========  ==========

Views
-----

``make views FINAL_STAGE=10_eco1 VIEWS_DIR=build/flow/views_eco1`` then
``make eco1-copy-views``. Against release 1.0's views, the abstract, pin
order and the three modes' constraints are equal but for their first line.
In the timing models one value moves by more than 1.3 ps: the clock-to-output
rise of ``scan_out[1]``, 26 ps later at the slow corner, 15 ps typical and
8.5 ps fast. The ECO's new net to the coefficient table runs beside the
output net of chain 1's last flip-flop (``u_coef_table/read_data[58]``),
whose extracted coupling to it is 4.7 fF; that net's load rose from 0.0547
to 0.0588 pF and its slew at the port buffer from 0.355 to 0.381 ns (slow
corner, ``report_checks`` on both databases with their own parasitics).

Not done here
-------------

- The whole sign-off command (equiv, rtl, gatesim, drc, lvs, mutants and the
  rest) and the own checks on this layout: left to run 23.
- The ``make eco1`` stage was run twice at 12 threads, once by hand in steps
  and once by make; the two results had equal file sizes, and the ``frozen``
  and record runs read the second. Their MD5 sums were not compared.
