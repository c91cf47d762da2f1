Run 10: driving cells in the hand-off timing views
==================================================

The timing views (``sadr_eq_slow.lib``, ``sadr_eq_typ.lib``,
``sadr_eq_fast.lib``) are written by ``write_timing_model`` from the functional
constraints, which give every input port an ``sg13g2_buf_4`` driver. The views
script then set ``set_drive 0`` on the inputs to take the board's driver out of
the model. A timer session on one ``sg13g2_buf_1`` between two ports (slow corner, 20 fF
output load) shows that this does not happen: with a driving cell set, ``set_drive 0`` leaves the input slew and the driver's
delay as they were::

    set_driving_cell -lib_cell sg13g2_buf_4 [get_ports a]
       0.032    0.003    0.003 ^ a (in)
    set_drive 0 [get_ports a]
       0.032    0.003    0.003 ^ a (in)

The timer has no command that removes a driving cell. On the block, the
driver on ``core_clk`` drives the wire to the root of the clock tree, so its
delay entered every clock arc of the views of runs 06 to 08.

Fix. ``flow/views.tcl`` reads a copy of the constraints without their
``set_driving_cell`` line and deletes the copy after reading it; ``set_load 0``
on the outputs stays, since a later ``set_load`` does replace the earlier one.

Run 06's ``10_eco2.odb`` and parasitics, slow and fast views written again
with the fixed script (``VIEW=slow`` and ``VIEW=fast`` of ``flow/views.tcl``,
4 threads), compared arc by arc with the views that ``make views`` wrote for
run 06 (first table value of each arc, new less old, in ns)::

    corner  arc                  arcs  min      median   max
    fast    rising_edge          51    -0.080   -0.080   -0.032
    fast    hold_rising          46    -0.068   -0.025   +0.013
    fast    setup_rising         49    -0.013   +0.025   +0.072
    slow    rising_edge          51    -0.299   -0.299   -0.102
    slow    hold_rising          46    -0.256   -0.077   +0.063
    slow    setup_rising         49    -0.063   +0.077   +0.273

The old views gave clock-to-output up to 80 ps (fast) and 299 ps (slow)
longer than the block has from an ideal clock at its pin, so a top that read
them would have seen the block's outputs change later, and its hold at the
block's outputs better, than they are. The block's own sign-off is not
affected: it times the layout with the constraints as written.

Here the typical view was not written. Run 11 then ran ``make views`` as a
whole with the fixed script on the layout of runs 07 and 08. The views in run
06's build folder are still the old ones.
