Sadr-EQ integration
===================

Sadr-EQ is delivered to the chip as one hard block, ``sadr_eq``, placed and
routed flat in IHP SG13G2 with its seven SRAM macros inside. The block is
timed at 117 MHz on the core clock and 26 MHz on the sample clock, signals
route on Metal1 to Metal5, and its supply pins are TopMetal1 straps. The
current source was laid out by run 26 in the run record, whose views are
the committed views. Its outline, pins, pin order, supply straps and
port budgets are those of run 19's layout (commit 2db3a78), which releases
1.0 and 1.1 use, and its written constraints name other reference registers. The clock insertion delays, the scan chains, the IR drop
and the power below were measured on run 26's final database and
parasitics, and by run 26's sign-off command. The other figures come
from run 19's final database, parasitics and views, and from run 19's
sign-off command on that layout, and each names its run. They were not
measured again on run 26's layout.

Release 1.1 (commit 958e1a7) is release 1.0's layout with ECO 1, which adds
one gate and holds ``A_BIST_EN`` of every macro low while ``scan_mode`` is
high. Its views are in ``views/eco1``. One timing value of its models moves
by more than 1.3 ps against release 1.0's: ``scan_out[1]``'s clock-to-output
rise is up to 26 ps later at the slow corner (15 ps typical, 8.5 ps fast),
since the ECO's new net to the coefficient table runs beside the output of
that chain's last flip-flop and adds 4.7 fF of coupling to it.

Views
-----

``make views`` writes the views from the final database into the build folder,
and ``make commit-views`` writes them again and commits the text views to the
``views`` folder. On a build folder copied from another, ``VIEWS_FROM=`` on
the command line keeps make from remaking the stages. The first line of each
text view names the command. The
sign-off configuration holds every committed view equal to the one just
built (its ``rebuilt`` entries).

=====================  =========================================  ===========
view                   contents                                   committed
=====================  =========================================  ===========
``sadr_eq.lef``        abstract: outline, pins, obstructions      yes
``sadr_eq_slow.lib``   timing model, 1.08 V, 125 C                yes
``sadr_eq_typ.lib``    timing model, 1.20 V, 25 C                 yes
``sadr_eq_fast.lib``   timing model, 1.32 V, -40 C                yes
``sadr_eq_pins.csv``   pin order of every edge                    yes
``sadr_eq_func.sdc``   functional constraints on the built tree   yes
``sadr_eq_shift.sdc``  scan shift constraints                     yes
``sadr_eq_bist.sdc``   memory test constraints                    yes
``sadr_eq.gds``        layout                                     no
``sadr_eq.odb``        routed database                            no
``sadr_eq.def``        routed layout                              no
``sadr_eq.v``          netlist                                    no
``sadr_eq_power.v``    netlist with supply connections            no
``sadr_eq_*.spef``     parasitics, slow, typical and fast         no
=====================  =========================================  ===========

The mode constraints are written as the block's sign-off reads them, after
the clock tree is built. Their port budgets refer to one register near the
mean clock arrival of each clock (``-reference_pin``), so they apply to this
netlist only.

Outline and pins
----------------

The outline is 2,794.08 x 1,409.94 um with its origin at the lower left
corner, and the core inside it is 2,773.92 x 1,387.26 um. The block has 101
signal pins on three edges and none on the north edge. Each pin is 0.3 um
wide and reaches 0.9 um into the block. The pin order view lists every pin by
edge with its direction, layer and coordinate, in order along the edge (y for
the west and east edges, x for the south edge, from the block's origin). The
figures of this section were read from run 19's database and views, and
``make check-abstract`` passed on them.

=====  ====  =======  ================  =====  ===============================================
edge   pins  layer    span (um)         pitch  ports
=====  ====  =======  ================  =====  ===============================================
west   36    Metal3   y 495.60-642.60   4.20   ``in_data``, ``in_sop``, ``in_valid``,
                                               ``smp_clk``, ``smp_rst_n``
east   35    Metal3   y 633.78-776.58   4.20   ``out_data``, ``out_sop``, ``out_valid``,
                                               ``out_irq``
south  30    Metal2   x 874.56-999.84   4.32   ``core_clk``, ``core_rst_n``, ``scan_*``,
                                               ``bist_*``
=====  ====  =======  ================  =====  ===============================================

The abstract obstructs the whole outline on Metal1 to Metal5 and TopMetal1,
so chip wiring may cross the block on TopMetal2 only. The block has no shape
on TopMetal2, and the chip's wiring there must leave room for the supply feed
below.

Supplies
--------

The block's supply pins ``VDD`` and ``VSS`` are its TopMetal1 straps, which
run north-south over the full height of the outline, from y = 0 to
1,409.94 um. The straps of the two nets alternate.

====  ======  =========  =========  =========================
net   straps  width      pitch      first and last strap (x)
====  ======  =========  =========  =========================
VDD   36      4.0 um     75.6 um    83.68 to 2,729.68 um
VSS   37      4.0 um     75.6 um    45.88 to 2,767.48 um
====  ======  =========  =========  =========================

The x values are the left edges of the straps, as read from run 19's
database. The chip must feed every strap of both nets from TopMetal2 stripes
running east-west across the block, with a TopVia2 array at each crossing,
because the block's drop below was computed with every strap fed.

Static IR drop is limited to 3% of the supply per rail, and that share
covers the chip's grid and the block's together. Run 26's sign-off command
measured the block's own drop at the bench's workload (43.0 mW), with every
TopMetal1 strap as a source. The rest of the 3% is left to the chip's grid
from its supply pads to the straps.

====  =====================  =======================  ==================
rail  block drop (run 26)    left to the chip's grid  at 1.2 V
====  =====================  =======================  ==================
VDD   0.0579% (0.70 mV)      2.9421%                  35.3 mV
VSS   0.0618% (0.74 mV)      2.9382%                  35.3 mV
====  =====================  =======================  ==================

Dynamic drop was not analysed.

Clocks
------

The core clock ``core_clk`` (8.547 ns) enters on the south edge and the
sample clock ``smp_clk`` (38.462 ns) on the west edge, and in scan shift both
run at 40 ns. The chip balances its own clock tree against the insertion
delay from each clock pin to the registers that face the block's ports,
given below in ns for each corner. ``make measure-port-clocks`` measured it
on run 26's layout with each corner's parasitics, a sharp edge at the clock
pin and the block's derates of 5% early and late, once for each mode. Late
values are the mean and the maximum of the late arrivals, and the spread
runs from the earliest early arrival to the latest late arrival.

=======  =================  ========  =====  =========  =========  ========  ======
corner   registers facing   clock     count  early min  late mean  late max  spread
=======  =================  ========  =====  =========  =========  ========  ======
slow     west inputs        smp_clk   35     0.421      0.473      0.476     0.054
slow     east outputs       core_clk  35     2.279      2.676      2.816     0.538
slow     scan ports         core_clk  14     2.339      2.693      2.960     0.620
slow     scan ports         smp_clk   2      0.423      0.468      0.469     0.046
slow     memory test ports  core_clk  9      2.383      2.672      2.964     0.581
typical  west inputs        smp_clk   35     0.276      0.312      0.315     0.039
typical  east outputs       core_clk  35     1.467      1.724      1.813     0.346
typical  scan ports         core_clk  14     1.515      1.732      1.893     0.378
typical  scan ports         smp_clk   2      0.278      0.308      0.309     0.032
typical  memory test ports  core_clk  9      1.532      1.718      1.896     0.365
fast     west inputs        smp_clk   35     0.193      0.221      0.224     0.031
fast     east outputs       core_clk  35     1.028      1.209      1.270     0.242
fast     scan ports         core_clk  14     1.043      1.208      1.308     0.264
fast     scan ports         smp_clk   2      0.196      0.218      0.220     0.024
fast     memory test ports  core_clk  9      1.072      1.201      1.311     0.239
=======  =================  ========  =====  =========  =========  ========  ======

The modes differ only in case analysis on ``scan_mode``, ``scan_en`` and
``bist_mode``, and func, shift and bist gave equal figures at every corner,
so each row holds for all three. The timing models carry the earliest and
latest insertion over every register and SRAM clock pin as the clock pin's
minimum and maximum clock tree path.

At the slow corner the ``core_clk`` pin loads its driver with 0.015 pF and
the ``smp_clk`` pin with 0.042 pF, since each leads to a single buffer. Under
the block's sign-off driver (``sg13g2_buf_4``) the edge at the ``core_clk``
pin had a slew of 0.041 ns, and every core clock arrival was 0.045 to
0.050 ns later than from a sharp edge. The sample clock's edge had a slew of
0.073 ns and its arrivals were 0.095 to 0.105 ns later. The shift is the
same at every register apart from the derates, so it is the driver's own
delay into the pin (run 19, slow corner). The models start each clock at
the pin, so the chip's delay to the pin, its own driver's into that load
included, is the chip's to time.

Port budgets
------------

The block's sign-off assumes the following budgets outside its ports. Each
counts from the mean arrival of the port's clock at the block's registers,
with ``sg13g2_buf_4`` driving every input and 20 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 34 14 38 14

   * - ports
     - clock
     - outside the block
     - min delay
   * - west: ``in_valid``, ``in_sop``, ``in_data``
     - smp_clk
     - 45% of the period (17.31 ns)
     - 0
   * - east: ``out_valid``, ``out_sop``, ``out_data``, ``out_irq``
     - core_clk
     - 3.4 ns
     - 0
   * - south: ``scan_in``, ``scan_en``, ``scan_mode``, ``scan_out``, ``bist_*``
     - core_clk, smp_clk
     - 50% of the period (4.27 ns and 19.23 ns, 20 ns in shift)
     - 0
   * - ``core_rst_n``, ``smp_rst_n``
     - asynchronous
     - one core period to the synchronizers (8.547 ns, 40 ns in shift)
     - none

``scan_in[7]`` and ``scan_out[7]`` belong to the sample clock, and ``scan_en``
has a budget on both clocks. The resets have no removal check, since the
synchronizers clear without a clock edge.

The models give the block's own wire behind each pin as the pin's
capacitance. Every data input leads to a single buffer or delay cell, and at
the slow corner none loads the chip's driver with more than 0.015 pF
(``scan_en``). The wire behind some outputs is long. The east outputs carry
up to 0.366 pF behind the pin (``out_data[10]``), and the edges leaving the
east pins are therefore slow. At 20 fF the models give output transitions up
to 1.47 ns at the slow corner (``out_data[30]``, seven outputs above 1 ns)
and 0.50 ns at the fast one, which the chip's capture registers must accept.
These figures are read from run 19's timing models.

Timing models
-------------

Each timing model was written from the routed database with that corner's
parasitics and the functional constraints, in a session with that corner
alone, without the constraints' driving cells and output loads. It holds for
each data input a setup and a hold value against its clock pins (setup alone
for the resets), for each output a clock-to-output table against the load at
the pin, and for each clock pin the minimum and maximum insertion delay. The functional constraints leave
``scan_en`` and ``bist_mode`` free, so the models also time the test ports.

The model leaves out what follows, and ``make check-model`` compares each
model with timing of the routed database at its corner under the block's
sign-off conditions (the constraints' driver on every data input, 20 fF on
every output, 5% derates) at every port. The tolerance of each comparison is
the sum of the terms.

=====================================  =============================================================
left out of the model                  tolerance term
=====================================  =============================================================
derates                                d / (1 - d) of the database's clock latency plus data delay
                                       (d = 0.05), since the database's delays are scaled by 1 + d
                                       late and 1 - d early
input slew                             s / 0.6 at an input whose 20-80% slew at the pin is s, the time
                                       the ramp takes over the whole swing
output load on the block's own wire    the wire delay from the output's last driver to the pin, since
                                       the model lumps that wire into the pin capacitance
clock reconvergence                    none, since every arc starts or ends at a port and no launch
                                       and capture path share a branch inside the block
early clock-to-output                  none beyond the derate term, since the early arrival is
                                       compared with the model's single table
=====================================  =============================================================

Both files give ns to five decimals, so 0.02 ps is added for rounding.

On run 19's layout ``make check-model`` compared 201 values at each corner.
Each column gives the largest difference of its kind against that
comparison's tolerance, in ns.

=======  ===========  ===========  ===========  ===========  ===========  ===========  ======
corner   setup        hold         late out     early out    clock max    clock min    result
=======  ===========  ===========  ===========  ===========  ===========  ===========  ======
slow     0.233/0.262  0.188/0.269  0.240/0.265  0.160/0.161  0.159/0.176  0.073/0.073  pass
typical  0.310/0.353  0.118/0.168  0.150/0.166  0.110/0.110  0.106/0.117  0.047/0.047  pass
fast     0.096/0.110  0.081/0.113  0.086/0.095  0.095/0.096  0.075/0.083  0.033/0.033  pass
=======  ===========  ===========  ===========  ===========  ===========  ===========  ======

The models have a single clock-to-output table, taken from the late path, so
a chip that times hold against the block's outputs must allow for an early
arrival shorter than the table. On run 19's layout it is shorter by up to
0.226 ns at the slow corner, 0.141 ns at the typical and 0.095 ns at the
fast one (``scan_out[6]`` each time). Setup and hold values are scalars, so
they do not follow the chip's input slew. The largest slew term belongs to
``scan_en``, whose slew at the pin is 0.041 ns at the slow corner.

Resets
------

``core_rst_n`` and ``smp_rst_n`` are active low and asserted asynchronously.
Each is released through a two-stage synchronizer in its own domain, and
each must stay low for at least 4 cycles of ``smp_clk`` (153.8 ns). No clock
edge is needed while a reset is low. After power-up both resets are held low
together. After their release the west words at the first two ``smp_clk``
edges after the later of the two rises are dropped, and the next packet must
start with a header. A reset does not clear the coefficient table, so the
table must be loaded after power-up and after every memory test. The effect
of each reset is given in "Sadr-EQ interface", section "Resets".

Memory test
-----------

The memory test runs March C- on all seven macros at once at the core clock,
with ``scan_mode`` low. From release 1.1 on, a test started with ``scan_mode``
high never reaches the macros and sets every bit of ``bist_fail``.

#. Raise ``bist_mode``. West words are dropped and ``out_valid`` stays low.
#. Raise ``bist_start``, whose rising level starts the test. The bench
   raises it 20 core cycles after ``bist_mode``.
#. Wait for ``bist_done``, about 43.8 us after ``bist_start`` at 8.547 ns.
   The exact count of core edges is given in "Sadr-EQ interface", section
   "Memory test".
#. Read ``bist_fail[6:0]``, one sticky bit per macro in the order given in
   "Sadr-EQ interface", section "Memory test".
#. Lower ``bist_mode``. ``bist_fail`` is clear after the 13th core clock
   edge that samples it low.
#. Apply a core reset and load the coefficient table. A core reset and a
   table load must follow every rise of ``bist_mode``, with or without a test.

Scan
----

Every flip-flop is a scan flip-flop, and the block has eight chains stitched
by placement. ``scan_mode`` high bypasses the reset synchronizers, so both
resets reach every register from their pins, and ``scan_en`` selects shift
and enables every clock gate. Both clock pins run at 40 ns (25 MHz) in shift.

=====  ==========  ===========  ============  =============
chain  clock       scan in      scan out      flip-flops
=====  ==========  ===========  ============  =============
0      core_clk    scan_in[0]   scan_out[0]   1,251
1      core_clk    scan_in[1]   scan_out[1]   1,250
2      core_clk    scan_in[2]   scan_out[2]   1,251
3      core_clk    scan_in[3]   scan_out[3]   1,250
4      core_clk    scan_in[4]   scan_out[4]   1,251
5      core_clk    scan_in[5]   scan_out[5]   1,250
6      core_clk    scan_in[6]   scan_out[6]   1,251
7      smp_clk     scan_in[7]   scan_out[7]   323
=====  ==========  ===========  ============  =============

The lengths are those of the scan shift simulation (``make scan-sim``) on
run 26's final database, 9,077 flip-flops in all. Releases 1.0 and 1.1 have
318 on chain 7 and 9,072 in all (run 19). A load or unload of every chain takes 1,251 shifts.

The tester keeps ``scan_mode`` static within a test and runs the scan test as
follows.

#. Stop both clocks, hold ``core_rst_n`` and ``smp_rst_n`` low, keep
   ``bist_mode`` low, and raise ``scan_mode``.
#. Release both resets. Shift with ``scan_en`` high and capture with
   ``scan_en`` low, both clocks at 40 ns and every rising edge of
   ``smp_clk`` a quarter period (10 ns) after one of ``core_clk``, as the
   scan shift simulation runs them. The chip's test patterns must keep this
   order. The two clocks must never rise together in a capture, because
   with the insertion delays under "Clocks" a sample flip-flop would launch
   1 to 2.2 ns before the core flip-flop that captures it.
#. Stop both clocks, hold both resets low, and lower ``scan_mode``.
#. Release both resets, which ends the core reset that must follow scan
   test, and load the coefficient table, since shift writes the macros at
   random through their functional port.

From release 1.1 on, ``A_BIST_EN`` of every macro is held low while
``scan_mode`` is high, so no pattern can switch a macro between its ports
beside an access, which the SRAM datasheet forbids. Release 1.0 lacks this
hold, and its scan patterns can break that rule.

Antenna diodes and fill
-----------------------

The abstract carries no antenna values. None of the 50 input pins has an
antenna diode on its net inside the block (run 19). Each leads to one gate,
a buffer or a delay cell (``sg13g2_dlygate4sd3_1`` on 41 inputs), which the
chip's router cannot see, so the chip must protect every input, for example
with an ``sg13g2_antennanp`` beside each input pin. Every output is driven by
a buffer inside the block (``sg13g2_buf_1`` to ``sg13g2_buf_8``, run 19),
whose diffusion protects the chip's wire.

In run 19 the block's free row sites hold filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``), and no decap cells. It holds no metal or active fill, and
the sign-off DRC deck did not check density in run 19, so density over the
block is left to the chip's fill.

Estimates
---------

The figures that rest on typical-only or abstract views are estimates:

- The slow and fast parasitics are the typical extraction with wire
  capacitance scaled by 1.12 and 0.88 and resistance unchanged, so every slow
  and fast figure above rests on the typical extraction.
- The SRAM macros enter extraction and routing as abstracts, so wiring
  inside them and coupling to it are not extracted.
- The fast SRAM models are characterized at -55 C and the cells at -40 C.
- Power (43.0 mW, run 26) and the IR drop rest on the typical corner and
  the bench's workload.
- The timing models are estimates within the tolerances above, and the
  models' arcs assume sharp edges at every input.
- The SRAM abstracts carry no antenna values, so the diodes beside SRAM pins
  were added by rule rather than by a ratio check.
