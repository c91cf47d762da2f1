Runs
====

One row per run that decided something. ``signoff.csv`` holds the figures of
run 20's layout (equal to run 19's) under ``sadr_eq``, and those of run 22's
ECO layout under ``sadr_eq_eco1``, each written by ``signoff run --record
--only`` on that run's build folder; ``make signoff`` and ``--release`` do
not record. Slack at the slow corner in ns; hold at the fast corner; overflow
from global routing; DRC from the sign-off deck.

===  ==========  ===============  =======  ========  ======  ========  =====  =================  ===================
run  commit      stage reached    WNS      TNS       hold    overflow  DRC    cell area (um2)    record
===  ==========  ===============  =======  ========  ======  ========  =====  =================  ===================
01   6f1d9d7     placement        -1.637   -317.1    --      --        --     2,183,027 (60%)    01_first_placement
02   0d3a405     placement        -0.008   -0.008    --      --        --     2,220,518 (58%)    02_loop_rebuilt
03   0d3a405     global route     -0.51    --        0.072   0 first   --     --                 03_clock_tree_and_global_route
04   f2bb163     GDS, sign-off    -0.045   -0.062    -0.034  0         clean  2,358,615 (61%)    04_first_full_pass
05   b0b5145     ECO, sign-off    -0.025   -0.025    0.034   0         clean  2,360,346 (61%)    05_eco
06   e6a5721     ECO 2, sign-off  0.091    0.000     0.030   0         clean  2,360,910 (61%)    06_eco2
07   6e9f6fd     rebuild, ECO     0.033    0.000     0.034   0         --     2,360,513 (61%)    07_clean_rebuild
08   614a415     rebuild, ECO 2   0.096    0.000     0.033   0         clean  2,361,232 (61%)    08_rebuild_eco2
09   06dd4b8     global route     -0.262   -11.85    -0.064  0         --     2,281,708 (62%)    09_synthesis_hierarchy
10   38b8c14     timing views     --       --        --      --        --     --                 10_timing_views
11   346a8b2     sign-off, views  0.096    0.000     0.033   0         clean  2,361,232 (61%)    11_signoff_views_fix
12   3fe0adb     bench, mutants   --       --        --      --        --     --                 12_mutant_survivors
13   8f303f0     clean, sign-off  0.103    0.000     0.030   0         clean  2,360,611 (61%)    13_clean_rebuild_by_name
14   5feb72c     bench, mutants   --       --        --      --        --     --                 14_random_start
15   ca41b42     bench, mutants   --       --        --      --        --     --                 15_mutant_113
16   870e4d9     bench, mutants   --       --        --      --        --     --                 16_bench_faults
17   4858bcc     views, checks    --       --        --      --        --     --                 17_views
18   d6bc2c6     ECO, GDS         0.125    0.000     0.047   0         --     2,349,355 (61%)    18_one_round_flow
19   2db3a78     clean, sign-off  0.060    0.000     0.056   0         clean  2,353,250 (61%)    19_margins_at_global_route
20   ea37bc8     release 1.0      0.060    0.000     0.056   0         clean  2,353,250 (61%)    20_release
21   760f2f7     ECO 1, sign-off  0.060    0.000     0.056   --        clean  2,353,261 (61%)    21_eco1
22   8c5cf4e     ECO 1, figures   0.060    0.000     0.056   --        --     2,353,261 (61%)    22_eco1_held_nets
23   8c5cf4e     clean, stopped   --       --        --      0         --     2,353,261 (61%)    23_release_1_1_build
24   958e1a7     release 1.1      0.060    0.000     0.056   0         clean  2,353,261 (61%)    24_release_1_1
25   34a8b42     release 1.1      0.060    0.000     0.056   0         clean  2,353,261 (61%)    25_release_1_1_signoff
26   3dc7976     sign-off, rel.   0.080    0.000     0.025   0         clean  2,352,365 (61%)    26_reset_mends
27   def3013     clean, sign-off  0.080    0.000     0.025   0         clean  2,352,365 (61%)    27_current_source_signoff
28   dc2a7a4     clean, sign-off  0.080    0.000     0.025   0         clean  2,352,365 (61%)    28_exact_training_end
===  ==========  ===============  =======  ========  ======  ========  =====  =================  ===================
