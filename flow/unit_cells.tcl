source $::env(FLOW_DIR)/open.tcl
open_stage 1_synth.odb

# cells by top-level instance; ABC's buffers are counted apart since the floorplan removes them
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set columns {cells flops gates buffers macros area}
array set count {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  if {![info exists count($unit,cells)]} {
    foreach column $columns {
      set count($unit,$column) 0
    }
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr count($unit,macros)
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    incr count($unit,buffers)
  } else {
    incr count($unit,cells)
    set count($unit,area) [expr {$count($unit,area) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[string match sg13g2_slgcp_* [$master getName]]} {
      incr count($unit,gates)
    } elseif {[$master isSequential]} {
      incr count($unit,flops)
    }
  }
}

set units [lsort -unique [lmap key [array names count *,cells] {lindex [split $key ,] 0}]]
set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-18s %8s %8s %6s %8s %7s %10s" unit {*}$columns]
foreach column $columns {
  set total($column) 0
}
foreach unit $units {
  set row {}
  foreach column $columns {
    lappend row $count($unit,$column)
    set total($column) [expr {$total($column) + $count($unit,$column)}]
  }
  puts $report [format "%-18s %8d %8d %6d %8d %7d %10.0f" $unit {*}$row]
}
puts $report [format "%-18s %8d %8d %6d %8d %7d %10.0f" total {*}[lmap column $columns {set total($column)}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/synth_units.txt]
