source $::env(FLOW_DIR)/backend.tcl
open_corners 8_final.odb

# this layout's own extracted parasitics, one set per corner, as the finishing stage wrote them
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/8_final_$corner.spef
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the inputs that count against Liberty's fanout limit: antenna diodes are only capacitance
proc fanout_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_buffer {inst} {
  return [expr {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# The tree builder leaves the root buffer of some gated branches driving 16 buffers against Liberty's fanout
# limit of 8. Such a buffer is cloned: the loads are cut along the longer side of their spread into groups of
# 8 at most, the buffer keeps the group nearest to it, and each other group gets a copy of the buffer at its
# centre, fed from the same net. No level is added, so the branch's arrival barely moves.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set index 0
  foreach net [$block getNets] {
    set loads [fanout_loads $net]
    if {[$net getSigType] ne "CLOCK" || [llength $loads] <= $limit} {
      continue
    }
    set driver [driver_of $net]
    if {![is_clock_buffer $driver]} {
      error "eco: clock net [$net getName] drives [llength $loads] inputs from a cell that is not a tree buffer"
    }
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
    set count [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $count - 1) / $count}]
    set groups {}
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      lappend groups [lmap entry [lrange $sorted $first [expr {$first + $size - 1}]] {lindex $entry 0}]
    }
    lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
    set nearest [lindex [lsort -real -index 1 [lmap group $groups {
      lassign [centre $group] x y
      list $group [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }]] 0 0]
    set input [[$driver findITerm A] getNet]
    set rule [$net getNonDefaultRule]
    foreach group $groups {
      if {$group eq $nearest} {
        continue
      }
      set clone [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_$index]
      set branch [odb::dbNet_create $block clknet_eco_$index]
      $branch setSigType CLOCK
      if {$rule ne "NULL"} {
        $branch setNonDefaultRule $rule
      }
      [$clone findITerm A] connect $input
      [$clone findITerm X] connect $branch
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      lassign [centre $group] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      puts "eco: [$driver getName] keeps [llength $nearest] of [llength $loads] loads, [$clone getName] takes [llength $group]"
      incr index
    }
    if {[llength [fanout_loads $input]] > $limit} {
      error "eco: [$input getName] now drives [llength [fanout_loads $input]] inputs"
    }
  }
  puts "eco: $index clock buffers cloned"
}

# A register that the tree hung on a trunk net far from its driver gets a slow clock edge. It gets a leaf
# buffer of its own beside it, fed from that net: the net's fanout is unchanged, and the register is then
# clocked about one buffer after the trunk, as the leaves around it are.
proc buffer_slow_clock_sinks {slew} {
  set block [ord::get_db_block]
  set index 0
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set before [get_property $pin slew_max]
    if {![[$inst getMaster] isSequential] || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || $before <= $slew} {
      continue
    }
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {![is_clock_buffer $driver]} {
      error "eco: [$inst getName]/CLK is driven by a cell that is not a tree buffer"
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_sink_$index]
    set leaf [odb::dbNet_create $block clknet_eco_sink_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $iterm disconnect
    $iterm connect $leaf
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s/CLK at %.3f ns on %s gets %s" [$inst getName] $before [$net getName] \
      [$buffer getName]]
    incr index
  }
  puts "eco: $index register clock pins buffered"
}

# Slew and capacitance misses, as the timer lists them on the extracted parasitics at each corner. Repair's
# own buffering cannot see wires on the nets that it creates, and chose one-drive buffers for long wires, so each
# miss gets a sized buffer by rule: an output that drives too much capacitance, or an input whose slow edge
# comes from a weak driver, gets a buffer of drive 8 beside the driver that takes all its loads; an input with
# a tighter limit of its own (an SRAM pin) gets a buffer of drive 4 beside it that takes that input alone.
proc design_rule_misses {} {
  # An SRAM output may drive 64 fF (its Liberty views), and the reroute around the ECO's cells moved some by a
  # few fF through coupling, so those outputs are held here to 90% of that.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set_max_capacitance 0.0576 [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  set misses {}
  foreach corner {slow fast} {
    set report $::env(REPORTS_DIR)/9_eco_rules_$corner.txt
    report_check_types -max_slew -max_capacitance -violators -corner $corner > $report
    set source [open $report]
    set kind ""
    foreach line [split [read $source] \n] {
      if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
        continue
      }
      if {[string match *VIOLATED* $line]} {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name limit value] || $kind eq ""} {
          error "eco: cannot read '$line' in $report"
        }
        dict set misses $name [list $kind $limit]
      }
    }
    close $source
  }
  return $misses
}

proc repair_rule_misses {} {
  set block [ord::get_db_block]
  set done {}
  set index 0
  dict for {name entry} [design_rule_misses] {
    lassign $entry kind limit
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: clock net [$net getName] misses its $kind limit at $name"
    }
    if {$kind eq "slew" && [$iterm isInputSignal] && $limit < 2.0} {
      lassign [$iterm getAvgXY] found x y
      set cell sg13g2_buf_4
      set loads [list $name]
    } else {
      if {[dict exists $done [$net getName]]} {
        continue
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        error "eco: [$net getName] has no driver"
      }
      lassign [$driver getAvgXY] found x y
      set cell sg13g2_buf_8
      set loads {}
    }
    set net_name [$net getName]
    dict set done $net_name 1
    set arguments [list -buffer_cell $cell -net [get_nets -of_objects $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_rule_$index -net_name eco_rule_net_$index]
    if {[llength $loads]} {
      # with one load pin, the net is taken from that pin
      set arguments [lreplace $arguments 2 3]
      lappend arguments -load_pins [list $pin]
    }
    insert_buffer {*}$arguments
    puts "eco: $kind miss at $name ($limit): $cell on $net_name[expr {[llength $loads] ? " before that input" : ""}]"
    incr index
  }
  puts "eco: $index buffers for slew and capacitance"
}

remove_fillers
global_route -start_incremental
split_clock_fanout 8
# 0.14 ns at the slow corner is about 0.12 ns at the typical one, under the sharp-edge limit of 0.15 ns there
buffer_slow_clock_sinks 0.14
repair_rule_misses
# Nets that the repair touches lose their extracted wires until they are routed again, so setup is repaired
# with 0.1 ns in hand: with 0.02, a path judged at +0.071 ns after two pin swaps read -0.026 ns once routed.
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -verbose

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
# fill cells were taken out before the repair, so the count is of cells that were not there before it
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
