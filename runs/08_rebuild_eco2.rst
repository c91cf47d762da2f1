Run 08: the clean rebuild taken through the second ECO round and sign-off
=========================================================================

Run 07 built every stage to ``9_eco`` from a clean checkout of commit 6e9f6fd
and an empty build folder. Run 08 checks out commit 614a415 (the second ECO
round as the final stage) in the same clone and build folder, and runs ``make
eco2 views`` and then ``make signoff`` there, at ``NUM_CORES=8``. Between the
two commits no script, constraint or setting of a stage before ``10_eco2``
changed, so the content stamps kept every earlier stage and ``make`` redid
only the second round, the GDS, the hand-off views, the sign-off command and
the project's own checks. The layout is run 07's, not run 06's: its clock tree
stage took another draw (run 07's record).

Together, runs 07 and 08 are ``make signoff`` from a clean checkout, in one
build folder, in two invocations at two commits with the same flow for each
stage they built. A single invocation from a clean checkout of the final
commit has not been run.

The second ECO round
--------------------

The first attempt was stopped by hand after 29 minutes, in detailed routing,
so that it could not take memory from run 06's whole sign-off run that was
running beside it; the second ran to the end (3,984 s for the stage, 27 s for
the GDS, 77 minutes with the views). Our extraction::

    10_eco2_start: slow setup WNS 0.033 ns TNS 0.000 ns, hold WNS 0.137 ns TNS 0.000 ns
    10_eco2_start: fast setup WNS 3.180 ns TNS 0.000 ns, hold WNS 0.034 ns TNS 0.000 ns
    eco2: 16 ports buffered
    eco2: 14 buffers and 109 SRAM pin nets at double spacing
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0033] No hold violations found.
    eco2: 25 diodes for SRAM pins
    eco2: 55 cells added, 164 nets to route again
    10_eco2: slow setup WNS 0.096 ns TNS 0.000 ns, hold WNS 0.136 ns TNS 0.000 ns
    10_eco2: fast setup WNS 3.169 ns TNS 0.000 ns, hold WNS 0.033 ns TNS 0.000 ns
    Design area 2361232 um^2 61% utilization.

Detailed routing went from 2,284 violations to 0 in eight passes; the antenna
check then found 7 nets, 8 diodes were inserted and a further four passes
ended at 0 violations and 0 antenna nets. On run 06's layout the same round
buffered 17 ports, 8 cells and 120 SRAM nets.

Sign-off
--------

``make signoff`` then ran the whole sign-off command (``signoff run
signoff/sadr_eq.toml -j 8``, without ``--record``, so ``runs/signoff.csv``
keeps run 06's figures) on this layout's ``10_eco2.odb`` and ``10_eco2.gds``,
every group and mode, with the pending list of commit 614a415 (the size row
alone), alone on the machine but for a CI run. It ends (139 minutes for the
whole of ``make signoff``; the DRC decks took 7,201 s)::

    SIGNOFF OPEN sadr_eq (not signed off): 29 passed; open: size; not applicable: frozen, rebuilt, levels, faults

    PASS  lock, design, placement, structure, bench, antenna, grid, equiv,
          crossings, coverage, parasitics, electrical (28 of 28), slack
          (60 of 60), corners, macros, exceptions, clocks, constrained, sdc,
          power, routing, gatesim, rtl, ir, lvs (12 of 12), mutants, drc
          (3 of 3), goals (5 of 5), record (20 of 20)
    OPEN  size         1 of 2 items passed

Its figures (printed, not recorded): setup slack +0.096 ns, hold slack
+0.033 ns, 40.85 mW, burst period 24,654 ns, cell area 1,753,700 um2, wire
length 5,533,700 um. The record check passed (20 of 20 items); the run was not
verbose, so its items were not printed.

The project's own checks
------------------------

Each after the sign-off command, in the same ``make signoff``, each with its
negative case, which failed as it must:

- Shape list of the release against the sources and the final database:
  passed (3 shapes, none withdrawn).
- Four-state reset simulation of ``10_eco2.v``: 400 samples, 0 with an unknown
  control output.
- Scan shift through all 8 chains of ``10_eco2.odb``: 9,072 flops, 0 errors
  (chains of 1,250 or 1,251 flops, and 318 on the sample clock).
- Layout measurements: utilization 54.1%; core clock insertion 2.251 to 2.886
  ns (slow) and 0.996 to 1.317 ns (fast); skew at the 51 core port registers
  0.334 ns (slow) and 0.154 ns (fast) against 0.855 ns; sample clock skew at
  its 34 port registers 0.014 ns (slow).

What this run shows, and what it does not
-----------------------------------------

A second layout of the same RTL and flow, from another clock tree draw, closes
through the two ECO rounds to the same verdict as run 06: every check but size
passed, so the ECO rounds closed a layout other than the one they were
written on. It is
not one uninterrupted ``make signoff`` from a clean checkout of the final
commit, and its layout is not run 06's.
