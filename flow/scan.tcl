source $::env(FLOW_DIR)/open.tcl
open_stage 2_floorplan.odb

# every flop becomes a scan flop here, since scan_replace crashes once the grid is built
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# shift enable to every scan flop now; chains are stitched by location after placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp_* [$master getName]]} {
    continue
  }
  if {![string match sg13g2_sdf* [$master getName]]} {
    error "scan: [$inst getName] is a [$master getName], not a scan flop"
  }
  [$inst findITerm SCE] connect $scan_enable
  incr flops
}
puts "scan: $flops scan flops on [$scan_enable getName]"

write_db $::env(RESULTS_DIR)/3_scan.odb
