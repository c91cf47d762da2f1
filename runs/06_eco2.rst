Run 06: the second ECO round on run 05's routed database
========================================================

Run 05's whole sign-off run left three misses of its own making or leaving:
an SRAM output over its capacitance limit and seven input pins over their slew
limits, all on nets that the first ECO round did not touch but whose wires its
reroute moved; one setup endpoint at -0.025 ns; and 14 ports that meet logic
with no buffer. The second ECO round (``make eco2``, ``flow/eco2.tcl``) reads
``9_eco.odb`` and the first round's own extraction of it, and writes
``10_eco2``, the final stage that ``make signoff`` and ``[vars] stage`` now
name. Everything before ``9_eco`` is run 05's. All runs at ``NUM_CORES=8``.

What the round does
-------------------

1. Every signal port whose net meets anything but one buffer (antenna diodes
   aside) gets a buffer at its pin: drive 2 for inputs, drive 4 for outputs.
   17 ports.
2. The timer's list of the 2,000 pins with the least slew and capacitance
   slack at each corner is read on the extracted parasitics, and each pin is
   judged by the ratio of value to limit: cells from 92% of their limit, SRAM
   pins from 70%. The list is checked to reach past every pin that could be
   near its limit.
3. A cell pin near its limit gets a drive-8 buffer beside the net's driver.
   The net of an SRAM pin near its limit is routed again at twice the spacing
   of each layer (a non-default rule); no cell is added there.
4. ``repair_timing`` for setup with 0.05 ns in hand and for hold with 0.02 ns,
   without pin swaps.
5. An SRAM pin net with no antenna diode at all gets one beside each gate that
   the SRAM drives, or beside the SRAM input, in the nearest free stretch of
   row. The routing stage put one there; buffers added since by repair and by
   the first round split 22 such nets into a net with the diode and a net with
   none.
6. Only new and resized cells are legalized; the nets whose pins changed or
   moved, and the respaced nets, lose their wires and are routed again; fill,
   extraction, GDS.

Trials
------

Each ran the stage from ``9_eco``.

1. A drive-4 buffer beside each SRAM pin near its limit, placed at the pin and
   left to the legalizer. The legalizer put the sample banks' buffers 133 to
   181 um away: the rows between the two sample banks are 86% full (cells
   without fill) and, under the upper data pins (x 460 to 800 um), have no
   free stretch as wide as a drive-4 buffer. Stopped before routing.
2. The same buffers set by hand into the nearest free stretch of row: none
   within 40 um, and then none within 100 um, for drive 4 or drive 2.
3. The same buffers pinned on the nearest row and held while the rows were
   legalized, so that the cells under them move aside. The cells pushed aside
   included four buffers on sample bank outputs (164 to 228 um), a read data
   register (251 um) and the coefficient table's clock buffer (72 um). Stopped
   before routing.

   The repair in trials 1 to 3 swapped two pins on the failing path and judged
   it at +0.066 ns, as the first round had (+0.071 ns, -0.026 ns once routed).

4. Respacing instead of buffering, pins judged from 92% of their limit for
   cells and SRAMs alike, no pin swaps (run to GDS, 3,876 s): 17 ports
   buffered, 8 drive-8 buffers, 13 SRAM pin nets respaced, one gate sized up
   for setup, 22 diodes; 47 cells added, 62 nets routed again. Detailed
   routing converged in five passes, a round of 8 diodes in four more. Our
   extraction::

       10_eco2: slow setup WNS 0.084 ns TNS 0.000 ns, hold WNS 0.134 ns TNS 0.000 ns
       10_eco2: fast setup WNS 3.234 ns TNS 0.000 ns, hold WNS 0.030 ns TNS 0.000 ns

   ``signoff run --only electrical,slack,clocks``: slack passed (and so its
   pending row failed, as nothing failed under it); port buffers and slew
   passed; capacitance failed on two coefficient table outputs that the round
   had not touched, ``A_DOUT[6]`` at 73.05 fF and ``A_DOUT[7]`` at 66.55 fF
   (slow corner), against 58.6 fF and 55.3 fF before. In our extraction the
   coupling part of ``A_DOUT[6]`` went from 27.8 fF to 44.4 fF (before the
   slow corner's scaling) while its ground part fell: the router had moved its
   wire next to others while it mended the rerouted nets. A respaced net lost
   almost all its coupling: ``A_DOUT[19]`` went from 49.8 fF to 29.3 fF, of
   which 0.2 fF coupling.

The committed stage (trial 5)
-----------------------------

As trial 4, with SRAM pins judged from 70% of their limit, since a net that
the round does not touch moved by up to 14.4 fF. It ran by the committed script
in a trial folder beside the build (``build/eco2c``, from links to run 05's
``9_eco`` files, 3,953 s at 8 threads); its results were then copied into
``build/flow/results``, the stage's content stamp written by ``flow/stamp.py``
from the same script, and ``make eco2`` streamed the GDS.

17 ports buffered; 8 drive-8 buffers (one slew and one capacitance miss on
``u_input`` nets, six outputs from 94% to 100% of 0.3 pF); 120 SRAM pin nets
respaced (26 inputs from 70% of their slew limit, 94 outputs from 70% of their
capacitance limit); setup repair sized one gate up (``u_sample_buffer`` read
path, judged +0.091 ns), no hold repair; 22 diodes. 47 cells added, the
farthest legalized 26 um from where it was put; 166 nets routed again.
Detailed routing::

    [INFO DRT-0199]   Number of violations = 2232.
    [INFO DRT-0199]   Number of violations = 879.
    [INFO DRT-0199]   Number of violations = 905.
    [INFO DRT-0199]   Number of violations = 93.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 6 net violations.
    [INFO GRT-0015] Inserted 7 diodes.
    [INFO DRT-0199]   Number of violations = 132.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Fill, extraction and GDS::

    10_eco2: slow setup WNS 0.091 ns TNS 0.000 ns, hold WNS 0.130 ns TNS 0.000 ns
    10_eco2: fast setup WNS 3.231 ns TNS 0.000 ns, hold WNS 0.030 ns TNS 0.000 ns
    Design area 2360910 um^2 61% utilization.

The timer lists no slew or capacitance miss at either corner (its fanout list
counts antenna diodes, which sign-off does not).

Own checks on ``10_eco2``
-------------------------

- Shape list against the final database: passed.
- Four-state reset simulation of ``10_eco2.v``: passed (0 unknown control
  outputs); the negative case failed as it must.
- Scan shift through all 8 chains of ``10_eco2.odb``, through the new port
  buffers: 9,072 flops, 0 errors; the negative case (a link tied low) failed as
  it must.
- ``make measure-layout``: utilization 54.1%; core clock insertion 2.248 to
  2.878 ns at the slow corner and 0.996 to 1.313 ns at the fast one; skew at
  the 51 core port registers 0.333 ns (slow) and 0.157 ns (fast) against
  0.855 ns; sample clock skew at its 34 port registers 0.014 ns (slow). The
  negative case failed on each planted fault.
- ``make views`` on the final stage: abstract, netlists, parasitics and pin order,
  and a timing model for each corner and constraints for each mode, each in a
  session of its own (18 files).

Whole sign-off runs
-------------------

First attempt (session of commit 614a415). ``signoff run signoff/sadr_eq.toml
--record -j 8`` on ``10_eco2.odb`` and ``10_eco2.gds``, every group and mode,
with the pending list of commit e6a5721 (the size row alone). It ran beside
run 07's own sign-off run, and after 88 minutes the kernel's out-of-memory
killer stopped it (the sign-off process held 8.9 GB; the machine has 47 GB and
two sign-off runs with their DRC decks were running). Every check that had
finished had passed except size; DRC and the goals check had not finished, and
no verdict or ``--record`` figures were written.

Second run, complete. The same command on the same files, with the same
pending list, from the commit that landed run 06's record (614a415), and no
other sign-off run on the machine (124 minutes; the DRC decks took 7,443 s).
It ends::

    SIGNOFF OPEN sadr_eq (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

    PASS  lock, design, structure, bench (16 of 16), crossings, equiv,
          placement, antenna, grid, coverage, parasitics, corners,
          constrained, exceptions, sdc, macros, gatesim (24 of 24), power,
          routing, rtl, ir, lvs (12 of 12), mutants, goals (5 of 5)
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
          pass deck: ran 862 KLayout rules
    OPEN  size         1 of 2 items passed
          cells: 1.1319e+05 cells (at most 96000), buffers and ties aside; 64000 planned

Its figures, written by ``--record`` to ``runs/signoff.csv``: setup slack
+0.091 ns (``func``, slow corner), hold slack +0.030 ns (``func``, fast
corner), 0 DRC violations, 0 router violations, 40.84 mW on the workload at
the typical corner, static IR drop 0.063% (0.76 mV), wire length 5,532,950 um,
cell area 1,753,370 um2. Its clocks check gives port register skew 0.281 ns
(slow), 0.176 ns (typical) and 0.125 ns (fast) for the core clock against
0.5 ns, and worst clock slew 89 ps against 150 ps; the goals check gives 1,600
cycles of latency for every burst and a burst period of 24,654 ns. Its routing
check notes that nets with a non-default rule were held to the LEF's spacing,
not to the rule's: it confirms that the 120 respaced SRAM nets meet the LEF's
spacing, not that they got the doubled spacing asked for.

Against run 05, the second round cleared the setup endpoint, the SRAM output
over its capacitance limit, the seven slew misses and the unbuffered ports;
clock insertion, skew, utilization and hold stayed where they were. What is
left open is the cell count, an RTL matter (its pending row).
