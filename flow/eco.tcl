source $::env(FLOW_DIR)/backend.tcl
open_corners 8_final.odb

# this layout's own extracted parasitics, one set per corner, as the finishing stage wrote them
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/8_final_$corner.spef
}
read_constraints
report_stage 9_eco_start
report_classes 9_eco_start

# cells and connections before the repair
set block [ord::get_db_block]
proc placement_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc connections {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [placement_of $inst]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [connections $net]
  }
}

# Slew and capacitance on the extracted wires. Global routing repairs with margins taken from how far the
# extraction strays from its estimate, so this list is meant to be empty; a pin that still stands over 97% of a
# limit (90% at an SRAM pin, whose reroute around new cells moved its load by a few fF in run 13) gets a sized
# buffer by rule, and the stage prints how many, so that a miss of the routing stage shows in the log. An input
# with a limit of its own under 2 ns (an SRAM pin) gets a drive-4 buffer beside it that takes that input alone;
# any other miss gets a drive-8 buffer beside the net's driver that takes all its loads. Repair's own buffering
# is not used here: it cannot see wires on the nets that it creates.
proc repair_rule_misses {} {
  set done {}
  set index 0
  dict for {name entry} [near_limits 9_eco_start_electrical 0.97 0.90] {
    lassign $entry kind limit value corner
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco: $name is a port, which stitching buffers"
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: clock net [$net getName] is at $value against its $kind limit $limit at $name"
    }
    set net_name [$net getName]
    if {$kind eq "slew" && [$iterm isInputSignal] && $limit < 2.0} {
      lassign [$iterm getAvgXY] found x y
      set arguments [list -buffer_cell sg13g2_buf_4 -load_pins [list $pin]]
      set where "before that input"
    } else {
      if {[dict exists $done $net_name]} {
        continue
      }
      dict set done $net_name 1
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        error "eco: $net_name has no driver"
      }
      lassign [$driver getAvgXY] found x y
      set arguments [list -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin]]
      set where "beside its driver"
    }
    insert_buffer {*}$arguments -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_rule_$index -net_name eco_rule_net_$index
    puts "eco: $kind at $name $value against $limit ($corner): [lindex $arguments 1] on $net_name $where"
    incr index
  }
  puts "eco: $index buffers for slew and capacitance"
}
remove_fillers
global_route -start_incremental
repair_rule_misses

# Setup and hold on the extracted wires. Nets that repair touches lose their extracted wires until they are
# routed again, so setup keeps 0.05 ns in hand. Pins are not swapped: a swap judged at +0.07 ns on the old wires
# read -0.026 ns once the swapped nets were routed again (runs 05 and 06). Sizing keeps the wires.
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.02 -repair_tns 100 -skip_pin_swap -verbose

# A buffer that repair puts on an SRAM pin net splits it, and the part without the routing stage's diode gets one
# beside each SRAM input or gate that it reaches, since the SRAM abstracts carry no antenna values.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      continue
    }
    set targets {}
    set protected 0
    foreach other [$net getITerms] {
      if {[is_diode $other]} {
        set protected 1
      } elseif {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
        lappend targets $other
      }
    }
    if {$protected} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } elseif {![$iterm isOutputSignal]} {
      continue
    }
    foreach target $targets {
      set box [$target getBBox]
      set inst [odb::dbInst_create $block $diode eco_diode_$diodes]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr diodes
    }
  }
}
puts "eco: $diodes diodes for SRAM pin nets that repair split"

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

# the wires of every net whose pins changed or moved are routed again, once
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [connections $net]}]
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    if {$changed || ![dict exists $before_cells $cell] || [dict get $before_cells $cell] ne [placement_of [$iterm getInst]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/9_eco_congestion.rpt

route_detail 9_eco
write_final 9_eco
report_extracted 9_eco
report_classes 9_eco
