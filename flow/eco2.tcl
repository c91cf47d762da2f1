# Second ECO round on the routed database of the first. The first round's reroute moved some wires, so a few
# pins ended over their limits that had been under them when it read its misses; and ports that meet logic were
# never buffered. This round reads the first round's own extraction, mends every pin within a margin of its
# limit, gives each such port a buffer, repairs setup and hold, and routes again only the nets that it touched.
source $::env(FLOW_DIR)/backend.tcl
open_corners 9_eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/9_eco_$corner.spef
}
read_constraints
report_stage 10_eco2_start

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

proc is_diode {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}
proc is_buffer_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
proc microns {x y} {
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A point just inside the core, nearest to a point on the die's edge
proc inside_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set step [ord::microns_to_dbu 2.0]
  set x [expr {min(max($x, [$core xMin] + $step), [$core xMax] - $step)}]
  set y [expr {min(max($y, [$core yMin] + $step), [$core yMax] - $step)}]
  return [list $x $y]
}

# Every port that switches gets a buffer of its own between it and the logic: an input whose net reaches
# anything but one buffer (antenna diodes aside), and an output whose net is driven by anything but a buffer
# that drives the port alone. The buffer stands at the port's pin.
proc buffer_ports {} {
  set block [ord::get_db_block]
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
      if {![is_diode $iterm]} {
        lappend cells [$iterm getInst]
      }
    }
    if {[llength $cells] == 1 && [is_buffer_cell [lindex $cells 0]]} {
      continue
    }
    set name [$bterm getName]
    lassign [$bterm getFirstPinLocation] found x y
    set location [microns {*}[inside_core $x $y]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $name] -location $location \
        -buffer_name eco2_port_$index -net_name eco2_port_net_$index
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_ports $name]] -location $location \
        -buffer_name eco2_port_$index -net_name eco2_port_net_$index
    } else {
      error "eco2: port $name is [$bterm getIoType]"
    }
    puts "eco2: port $name ([$bterm getIoType]) met [llength $cells] cells: buffered"
    incr index
  }
  puts "eco2: $index ports buffered"
}

# Pins within a margin of their slew or capacitance limit, from the timer's own list of the pins with the least
# slack at each corner, judged here by the ratio of value to limit. SRAM pins are held to a wider margin than
# cells: rerouting other nets moved SRAM output nets by up to 14.4 fF (coefficient table A_DOUT[6], 58.6 to 73.0
# fF in a trial of this round, a net that the trial did not touch), so an SRAM pin counts from 70% of its limit.
proc near_misses {margin macro_margin} {
  set misses {}
  foreach corner {slow fast} {
    set report $::env(REPORTS_DIR)/10_eco2_rules_$corner.txt
    report_check_types -max_slew -max_capacitance -max_count 2000 -digits 5 -corner $corner > $report
    set source [open $report]
    set kind ""
    set last {}
    foreach line [split [read $source] \n] {
      if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
        continue
      }
      if {[regexp {\((MET|VIOLATED)\)} $line]} {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit value slack] ||
            $kind eq ""} {
          error "eco2: cannot read '$line' in $report"
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          error "eco2: no pin $name"
        }
        set wanted [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? $macro_margin : $margin}]
        # the widest slack at which a pin of this list could still be near its limit
        set reach [expr {(1 - $wanted) * $limit}]
        if {![dict exists $last $kind] || $reach > [lindex [dict get $last $kind] 1]} {
          dict set last $kind [list $slack $reach]
        } else {
          dict set last $kind [list $slack [lindex [dict get $last $kind] 1]]
        }
        if {$value > $wanted * $limit && ![dict exists $misses $name]} {
          dict set misses $name [list $kind $limit $value $corner]
        }
      }
    }
    close $source
    # each list is cut by slack: it is whole only if its last pin has more slack than any near miss could have
    foreach kind {slew capacitance} {
      if {![dict exists $last $kind]} {
        error "eco2: no $kind list in $report"
      }
      lassign [dict get $last $kind] slack reach
      if {$slack <= $reach} {
        error "eco2: the $kind list in $report ends at slack $slack, within $reach of a limit"
      }
    }
  }
  return $misses
}

# A diode is small (1.44 um), and is set into the free stretch of row nearest to the pin that it serves, within
# reach, so that the legalizer leaves it there.
proc place_in_gap {inst x y reach} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  set near {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMax] > $y - $reach - $height && [$other_box yMin] < $y + $reach + $height &&
        [$other_box xMax] > $x - $reach && [$other_box xMin] < $x + $reach} {
      lappend near [list [$other_box xMin] [$other_box xMax] [$other_box yMin] [$other_box yMax]]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y + $height / 2 - $y) > $reach} {
      continue
    }
    set low [expr {max([$box xMin], $x - $reach)}]
    set high [expr {min([$box xMax], $x + $reach)}]
    if {$high - $low < $width} {
      continue
    }
    set taken {}
    foreach box_near $near {
      lassign $box_near x_min x_max y_min y_max
      if {$y_min < $row_y + $height && $y_max > $row_y && $x_max > $low && $x_min < $high} {
        lappend taken [list $x_min $x_max]
      }
    }
    set site [[$row getSite] getWidth]
    set start $low
    foreach stretch [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
      lassign $stretch taken_low taken_high
      # the free stretch from start to taken_low, on the row's site grid
      set origin [$box xMin]
      set first [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($taken_low - $width - $origin) / $site) * $site}]
      if {$last >= $first} {
        set want [expr {$x - $width / 2}]
        set at [expr {$origin + (($want - $origin) / $site) * $site}]
        set at [expr {min(max($at, $first), $last)}]
        set cost [expr {abs($at + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $at $row_y [$row getOrient]]
        }
      }
      set start [expr {max($start, $taken_high)}]
    }
  }
  if {$best eq ""} {
    error "eco2: no free stretch of row within [ord::dbu_to_microns $reach] um for [$inst getName]"
  }
  lassign $best cost at row_y orient
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
  return [ord::dbu_to_microns $cost]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco2: [$net getName] has no driver"
}

# Each near miss is mended by rule:
# - a net on an SRAM pin (an output near its capacitance limit, an input near its slew limit) is routed again at
#   twice the spacing of each layer. Two thirds of such a net's capacitance is coupling to its neighbours (sample
#   bank 0's A_DOUT[50]: 38 of 58 fF in the first round's extraction), and its wire runs 150 to 250 um through
#   the rows between the sample banks, which are 86% full beside the upper data pins: buffers meant to stand
#   beside those pins were legalized up to 180 um away, and pinning them there pushed other SRAM buffers and
#   the coefficient table's clock buffer up to 230 um aside. Spacing changes no cell.
# - any other pin: a buffer of drive 8 beside the net's driver takes all its loads.
create_ndr -name sram_pin_spacing -spacing *2
set respaced {}
proc repair_near_misses {margin macro_margin} {
  set block [ord::get_db_block]
  set done {}
  set index 0
  dict for {name entry} [near_misses $margin $macro_margin] {
    lassign $entry kind limit value corner
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco2: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      error "eco2: clock net [$net getName] is near its $kind limit at $name"
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr sram_pin_spacing -net [$net getName]
        lappend ::respaced $net
        puts [format "eco2: %s %.4f of %.4f at %s (%s): net %s at double spacing" $kind $value $limit $name $corner \
          [$net getName]]
      }
      continue
    }
    if {[dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    lassign [[driver_iterm $net] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -location [microns $x $y] \
      -buffer_name eco2_rule_$index -net_name eco2_rule_net_$index
    puts [format "eco2: %s %.4f of %.4f at %s (%s): sg13g2_buf_8" $kind $value $limit $name $corner]
    incr index
  }
  puts "eco2: $index buffers and [llength $::respaced] SRAM pin nets at double spacing"
}

# The SRAM abstracts carry no antenna values, so the routing stage put a diode beside each SRAM input and each
# gate that an SRAM drives. Buffers put on those nets since (here, by the first ECO round, or by repair) split
# some of them into a net with a diode and a net with none: each SRAM pin net that has no diode gets one beside
# each such pin, set into the nearest free stretch of row. Nets from tie cells are left alone, as the routing
# stage left them.
proc protect_macro_nets {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set driver ""
      set diodes 0
      set gates {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {[is_diode $other]} {
          incr diodes
        } elseif {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          lappend gates $other
        }
      }
      if {$diodes || ($driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]])} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } elseif {[$iterm isOutputSignal]} {
        set targets $gates
      } else {
        continue
      }
      foreach target $targets {
        lassign [$target getAvgXY] found x y
        set inst [odb::dbInst_create $block $diode "eco2_macro_diode_$count"]
        [$inst findITerm A] connect $net
        set distance [place_in_gap $inst $x $y [ord::microns_to_dbu 100]]
        puts [format "eco2: diode for %s/%s on %s, %.1f um from it" [[$target getInst] getName] \
          [[$target getMTerm] getName] [$net getName] $distance]
        incr count
      }
    }
  }
  puts "eco2: $count diodes for SRAM pins"
}

remove_fillers
global_route -start_incremental
buffer_ports
repair_near_misses 0.92 0.70
report_stage 10_eco2_edits
# Nets that repair touches lose their extracted wires until they are routed again, so setup keeps 0.05 ns in
# hand; hold was met by 0.034 ns, and is repaired only where the edits above took it under 0.02 ns. Pins are not
# swapped: on the one failing path a swap of two pins was judged at +0.07 ns on the old wires, in the first ECO
# round and in a trial of this one, and read -0.026 ns once the swapped nets were routed again. Sizing keeps the
# wires, so its gain is judged on them.
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.02 -repair_tns 100 -skip_pin_swap -verbose
protect_macro_nets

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
set wanted {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
dict for {name location} $wanted {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x y
  puts [format "eco2: %s legalized %.1f um from where it was put" $name \
    [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]]
}

# the wires of every net whose pins changed or moved are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [connections $net] ||
                     $net in $respaced}]
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    if {$changed || ![dict exists $before_cells $cell] ||
        [dict get $before_cells $cell] ne [placement_of [$iterm getInst]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco2: [dict size $wanted] cells added, $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/10_eco2_congestion.rpt

route_detail 10_eco2
write_final 10_eco2
report_extracted 10_eco2
