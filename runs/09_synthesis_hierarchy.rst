Run 09: synthesis hierarchy against the size bar
================================================

The size check is the one sign-off check still open: 113,190 logic cells
against the 96,000 that the bar allows (1.5 times the planned 64,000). The flow
synthesizes with every module kept as a level of hierarchy, so synthesis can
neither share logic nor drop an unread output across a module boundary. Run 09
measured how many cells that costs, and what dissolving the boundaries costs in
timing, to find whether a synthesis setting alone can bring the count under the
bar.

Each attempt is commit 06dd4b8 in a scratch work tree and build folder, with
only ``flow/config.mk`` changed. Attempts B and C ran ``make check-place
check-floorplan`` and then ``make build/flow/results/7_grt.odb`` at
``NUM_CORES=4``, C2 ran ``make check-place`` at 3, D the first two targets at 4,
and A only the flow's synthesis target in a folder of its own.
Where modules were dissolved, ``SYNTH_CANONICALIZE_TCL`` named a Yosys script
that sets ``keep_hierarchy`` on the modules that stay, and
``SYNTH_MINIMUM_KEEP_SIZE = 100000000`` kept the flow's own ``keep_hierarchy``
pass from adding any. Attempt C's script, which gave the same netlist when
written as a list of the modules that stay::

    setattr -mod -set keep_hierarchy 1 sadr_eq
    setattr -mod -set keep_hierarchy 1 sadr_input* sadr_sample_buffer* sadr_training$* sadr_whitening* sadr_rsse*
    setattr -mod -set keep_hierarchy 1 sadr_packer* sadr_regmap* sadr_sequencer* sadr_mbist*
    setattr -mod -set keep_hierarchy 1 sadr_sram_* sadr_clock_gate* sadr_sync* sadr_reset_sync*

Attempt B's script also kept ``sadr_acs_difference*`` and ``sadr_acs_terms*``,
and C2's kept ``sadr_acs_difference*`` alone.

Attempts
--------

====  ======================================================  =============  ==================  ==========  ==================  ===========
name  hierarchy kept                                          logic cells    placement WNS/TNS   tree WNS    global route        fast hold
====  ======================================================  =============  ==================  ==========  ==================  ===========
--    every module (runs 02 and 04)                           113,190        -0.008 / -0.008     +0.016      -0.166 / -2.03      +0.054
A     every module, constants across boundaries               112,252 (1)    not run
B     units, wrappers, ACS difference and terms               101,250        -0.041 / -0.096     -0.040      -0.262 / -11.85     -0.064
C     units and wrappers only                                 93,856         -0.129 / -1.880     +0.052      -0.555 / -93.9 (2)  --
C2    units, wrappers, ACS difference                         95,616         -0.500 / -14.42     not run
D     none (``SYNTH_HIERARCHICAL = 0``)                       91,388 (3)     floorplan stopped
====  ======================================================  =============  ==================  ==========  ==================  ===========

Logic cells are the sign-off size check's figure (``signoff run --only size``
on each attempt's ``1_synth.v``) except (1), counted from Yosys's statistics
without buffers and ties (the same count gives 113,193 for the kept
hierarchy), and (3), from the flow's unit table. Slack is in ns at the slow
corner, hold at the fast corner, both in the flow's own estimate. (2) is the
timing repair's table at global route when the stage was stopped by hand after
4,460 repair iterations. WNS had moved by 3 ps since iteration 1,940 (-0.558
ns), and the stage's own closing report was not reached.

What the boundaries hold
------------------------

Attempt B, against the kept hierarchy, per unit: whitening filter 21,570
against 27,080 logic cells, training array 27,570 against 31,112, each
estimator 19,735 against 21,134, the rest unchanged. C dissolves the two ACS
submodules as well and takes each estimator to 15,948. Flat synthesis (D)
saves little more than C but names every cell as one escaped word
(``u_coef_table\/...``), so no instance path of the constraints, the
floorplan script or the sign-off settings matches::

    Error: floorplan.tcl, 72 floorplan: 0 macros match *u_sample_bank0/*

What they cost
--------------

The boundaries that hold the most cells are the ones that fix the structure of
the timing-critical datapaths. In B the estimator's loop, built from ``sadr_acs``
and its two submodules, becomes the worst path at global route::

    u_rsse_right/g_state[6].u_acs.metric[1] -> u_rsse_right/sv_wdata[57]   -0.262
    u_rsse_left/g_state[2].u_acs.metric[1]  -> u_rsse_left/g_state[7].u_acs.v[1]   -0.261
    u_training/g_lane[0].u_lane.select_y[2] -> u_training/g_lane[0].u_lane.product[29]   -0.211

With the ACS terms module dissolved (C and C2), synthesis shares the four U
and four V subtractors of each state behind the candidate select, which puts a
subtract after the final compare, the structure that the RTL keeps out of the
loop. The repair after global routing stalled at -0.555 ns, with the U and V
registers of the estimators and the training lanes' product registers (their
carry-select adders dissolved into the lane) at the top. Run 04 went from
-0.166 ns at global route to +0.017 ns after extraction, and its ECO rounds
mend slew, capacitance and a few clock pins, not a loop 0.4 ns short, so C was
not routed further.

Outcome
-------

No synthesis setting tried here meets both the size bar and the clock:
attempt B keeps most of the timing and misses the bar by 5,250 cells, and
attempt C meets the bar by 2,144 cells and misses the clock by over half a
nanosecond at global route. The flow keeps every module, as in runs 04 to 08,
and size stays open in the pending list with these figures. Closing it needs
fewer cells in the RTL of the training array or the whitening filter, whose
datapaths compute every product in parallel, within the burst schedule.

Not run: detailed routing, extraction or sign-off of any attempt; attempt A
past synthesis; the equivalence and gate-level checks on the attempts'
netlists.
