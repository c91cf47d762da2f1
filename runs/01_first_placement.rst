Run 01: first synthesis and placement
=====================================

Commit 6f1d9d7 (RTL of c7563b7), ``make ci-flow`` at ``NUM_CORES=4``, ``LANES`` = 8
for the synthesis count and the placement. Slow corner (1.08 V, 125 C), 5%
derates, 0.26 ns setup uncertainty, ideal clocks.

Cells per unit at the first synthesis (ABC buffers, 5,349 of them, not
included):

================  ======  =====  ===========
unit              cells   flops  area (um2)
================  ======  =====  ===========
u_training        33,046  4,629  495,935
u_whitening       24,762    898  267,247
u_rsse_left       14,038    759  157,938
u_rsse_right      14,065    759  158,110
u_packer           4,242    834   69,223
u_input            3,503    653   57,444
u_regmap           1,766    381   30,723
others             1,904    291   27,636
total             97,326  9,204  1,264,256
================  ======  =====  ===========

The design is three times the planned 32,000 cells. Every ``LANES`` setting is
above the plan, so ``LANES`` = 6, the nearest, was chosen (about 8,000 cells
less). The excess lies in the arithmetic that the plan fixes: the training array
has a 16 x 16 multiplier and two 40-bit accumulators a lane plus the reduction
unit, the whitening filter forms 20 real products a cycle, and each estimator has
32 path metric adds, 24 compares and the per-survivor terms. The locked planned
size is 64,000 cells, and sign-off allows 1.5 times that.

At 52% starting utilization the core is 2,692.3 x 1,349.5 um (die 2,712.5 x
1,372.1 um), against about 2,100 x 1,050 um in the plan.

Placement::

    worst slack max -1.637
    tns max -317.077
    Design area 2183027 um^2 60% utilization.

=========================================  ==========================================  =======
start                                      end                                         slack
=========================================  ==========================================  =======
u_rsse_left/g_state[4].u_acs/metric[0]     u_rsse_left/sv_wdata[4]                     -1.64
u_rsse_right/g_state[2].u_acs/metric[1]    u_rsse_right/g_state[4].u_acs/metric[12]    -1.60
u_rsse_left/g_state[4].u_acs/metric[1]     u_rsse_left/g_state[3].u_acs/u[11]          -1.37
=========================================  ==========================================  =======

Diagnosis: the add-compare-select loop runs the candidate add, the pair compare,
a mux, the full 16-bit final compare and the select in series, and the
reliability and next per-survivor terms hang after the final compare. An earlier
run (RTL of about 05:34) also showed the wrappers' BIST compare on raw ``A_DOUT``
(-0.79 ns in ``u_sample_bank1``) and the table read into the register map's
answer (-0.23 ns). The sample read (+0.35 ns) and the table read into training
(+0.59 ns) met.

Fix that followed: the loop is rebuilt in the RTL with the compares working on
precomputed differences, and the BIST compare and the table answer get a
register at the macro pins.

Not run: clock tree, routing, hold, the fast corner.
