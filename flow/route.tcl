source $::env(FLOW_DIR)/backend.tcl

# Routing runs in two sessions: global routing with its repairs, which is judged before the long detailed run,
# and detailed routing from the guides saved with the database.
if {$::env(ROUTE_STEP) eq "global"} {
  open_corners 6_cts.odb
  read_constraints

  # Metal2 and Metal3 carry the pin access and most short nets, so the router sees less of them and spreads the
  # long nets onto Metal4 and Metal5.
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15

  global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/7_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage 7_grt_start

  # electrical and timing repair on the routed estimate, with the guides of changed nets routed again
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.08 -repair_tns 100 -verbose
  detailed_placement
  global_route -end_incremental -allow_congestion

  # The incremental router leaves overflow that it can't rip up around the new buffers, so the whole design is
  # routed again, which takes under two minutes.
  global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/7_congestion_repair.rpt -verbose

  # diodes where the routed guides break the antenna ratio
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  global_connect
  check_placement -verbose

  estimate_parasitics -global_routing
  report_stage 7_grt
  write_db $::env(RESULTS_DIR)/7_grt.odb
  exit
}

open_corners 7_grt.odb
read_constraints
if {![grt::have_routes]} {
  error "route: 7_grt.odb holds no global routes"
}
route_detail 7_route
write_db $::env(RESULTS_DIR)/7_route.odb
