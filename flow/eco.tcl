source $::env(FLOW_DIR)/backend.tcl
open_corners 8_final.odb

# sign-off's own parasitics of this layout, one set per corner
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(SIGNOFF_OUT)/parasitics/$name.spef
}
read_constraints
report_stage 9_eco_start

# cells and connections before the repair
set block [ord::get_db_block]
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc connections {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [connections $net]
  }
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 0.02 -hold_margin 0.05 -repair_tns 100 -verbose

# Only new and resized cells move: every other cell is locked while the rows are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name] &&
      [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# the wires of every net whose pins changed or moved are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [connections $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [$inst getName]
    if {$changed || ![dict exists $before_cells $cell] ||
        [dict get $before_cells $cell] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before_cells]}] cells added, $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/9_eco_congestion.rpt

route_detail 9_eco
write_final 9_eco
report_extracted 9_eco
