source $::env(FLOW_DIR)/backend.tcl
open_corners 9_eco.odb

# release 1.0's extracted parasitics, one set per corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/9_eco_$corner.spef
}
read_constraints
report_stage 10_eco1_start
report_classes 10_eco1_start

set block [ord::get_db_block]
proc placement_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc connections {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: [$inst getName] has no output"
}

# start state, to find what the change touches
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

# the A_BIST_EN pins and the one register behind them
set bist_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bist_pins [$inst findITerm A_BIST_EN]
  }
}
if {[llength $bist_pins] != 7} {
  error "eco1: [llength $bist_pins] macros, not 7"
}
set register ""
foreach pin $bist_pins {
  set driver [driver_of [$pin getNet]]
  while {$driver ne "" && [is_buffer $driver]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || ($register ne "" && $driver ne $register)} {
    error "eco1: [[$pin getInst] getName]/A_BIST_EN is not driven from the same register as the others"
  }
  set register $driver
}
set bist_en [[output_of $register] getNet]
puts "eco1: A_BIST_EN of 7 macros from [$register getName] ([[$register getMaster] getName]), net [$bist_en getName]"

# The gate takes the loads of the register's net that reach only A_BIST_EN pins and their diodes, through
# buffers. The controller's own gates and the next scan flip-flop stay on the register.
proc reaches_bist_pins_only {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[[$iterm getMTerm] getName] eq "A_BIST_EN"}]
  }
  if {[is_diode $iterm]} {
    return 1
  }
  if {![is_buffer $inst]} {
    return 0
  }
  foreach load [[[output_of $inst] getNet] getITerms] {
    if {[$load isInputSignal] && ![reaches_bist_pins_only $load]} {
      return 0
    }
  }
  return 1
}
set moved {}
set kept {}
foreach iterm [$bist_en getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[reaches_bist_pins_only $iterm]} {
    lappend moved $iterm
  } else {
    lappend kept $iterm
  }
}
set reached 0
proc count_reached {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  if {![is_buffer $inst]} {
    return 0
  }
  set total 0
  foreach load [[[output_of $inst] getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr total [count_reached $load]
    }
  }
  return $total
}
foreach iterm $moved {
  incr reached [count_reached $iterm]
}
if {$reached != 7} {
  error "eco1: the loads to move reach $reached A_BIST_EN pins, not 7"
}
puts "eco1: [llength $moved] loads move behind the gate, [llength $kept] stay on [$bist_en getName]"

# scan_mode from its port buffer, and its inverse from the nearest inverter on that net (the reset
# synchronizers' bypass has two), since a gate of the and type drives the A_BIST_EN tree as strongly as the
# register did, where an and-not gate (sg13g2_nor2b_2) gave 1.44 ns at the coefficient table's pin
set port [$block findBTerm scan_mode]
set port_loads [fanout_loads [$port getNet]]
if {[llength $port_loads] != 1 || ![is_buffer [[lindex $port_loads 0] getInst]]} {
  error "eco1: scan_mode does not meet a single port buffer"
}
set scan_mode [[output_of [[lindex $port_loads 0] getInst]] getNet]
lassign [$register getLocation] x y
set inverse ""
set nearest ""
foreach iterm [fanout_loads $scan_mode] {
  set inst [$iterm getInst]
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] inverter_x inverter_y
  set distance [expr {abs($inverter_x - $x) + abs($inverter_y - $y)}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set inverse [[output_of $inst] getNet]
  }
}
if {$inverse eq ""} {
  error "eco1: no inverter on [$scan_mode getName]"
}
if {[llength [fanout_loads $inverse]] >= 8} {
  error "eco1: [$inverse getName] already has [llength [fanout_loads $inverse]] loads"
}
puts "eco1: scan_mode inverse from [[driver_of $inverse] getName] ([expr {$nearest / 1000.0}] um from the register)"

remove_fillers

# the gate, A_BIST_EN = bist_en & ~scan_mode, beside the register
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_2] eco1_bist_en_gate]
set gated [odb::dbNet_create $block eco1_bist_en_macro]
$gate setLocation $x $y
$gate setPlacementStatus PLACED
[$gate findITerm A] connect $bist_en
[$gate findITerm B] connect $inverse
[$gate findITerm X] connect $gated
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $gated
}
puts "eco1: [$inverse getName] has [llength [fanout_loads $inverse]] loads"

# A macro pin that now sits on the new net takes its diode along, or gets one beside it.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach iterm [$gated getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set pin_box [$iterm getBBox]
  set protected 0
  foreach other [$gated getITerms] {
    if {[is_diode $other]} {
      set protected 1
    }
  }
  if {!$protected} {
    set inst [odb::dbInst_create $block $diode eco1_diode_$diodes]
    $inst setLocation [$pin_box xMin] [$pin_box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $gated
    incr diodes
  }
}
puts "eco1: $diodes new diodes"

# The router keeps every other net's wires as they are (eco/eco1_route.tcl), so the gate goes to the free site
# nearest the register over which no other net has a Metal1 or Metal2 wire or a via onto either; its pins on
# Metal1 are then reachable. At the nearest free site of all, held Metal2 wires shorted two of its pins.
set width [[$gate getMaster] getWidth]
set reach_x [ord::microns_to_dbu 60]
set reach_y [ord::microns_to_dbu 40]
set window [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
set low_layers [list [[ord::get_db_tech] findLayer Metal1] [[ord::get_db_tech] findLayer Metal2]]
proc box_meets {box window} {
  lassign $box x1 y1 x2 y2
  lassign $window left bottom right top
  return [expr {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top}]
}
set blockages {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $net eq $bist_en || $net eq $inverse || $net eq $gated} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set low [expr {[$via getBottomLayer] in $low_layers || [$via getTopLayer] in $low_layers}]
      } else {
        set low [expr {[$shape getTechLayer] in $low_layers}]
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$low && [box_meets $box $window]} {
        lappend blockages $box
      }
    }
  }
}
set occupied {}
foreach inst [$block getInsts] {
  if {$inst eq $gate} {
    continue
  }
  set box [$inst getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[box_meets $box $window]} {
    lappend occupied $box
  }
}
proc clear_of {boxes window} {
  foreach box $boxes {
    if {[box_meets $box $window]} {
      return 0
    }
  }
  return 1
}
set best ""
set margin [ord::microns_to_dbu 0.2]
lassign $window x1 y1 x2 y2
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_box [$row getBBox]
  set top [$row_box yMax]
  if {$row_y < $y1 || $top > $y2} {
    continue
  }
  set row_window [list $x1 $row_y $x2 $top]
  set row_occupied [lmap box $occupied {expr {[box_meets $box $row_window] ? [list $box] : [continue]}}]
  set row_occupied [concat {*}$row_occupied]
  set wide_window [list $x1 [expr {$row_y - $margin}] $x2 [expr {$top + $margin}]]
  set row_blockages [lmap box $blockages {expr {[box_meets $box $wide_window] ? [list $box] : [continue]}}]
  set row_blockages [concat {*}$row_blockages]
  set site [$row getSpacing]
  for {set site_x [expr {max($row_x, $row_x + (($x1 - $row_x) / $site) * $site)}]} \
      {$site_x + $width <= min($x2, [$row_box xMax])} {incr site_x $site} {
    set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} {
      continue
    }
    if {[clear_of $row_occupied [list $site_x $row_y [expr {$site_x + $width}] $top]] &&
        [clear_of $row_blockages [list [expr {$site_x - $margin}] [expr {$row_y - $margin}] \
          [expr {$site_x + $width + $margin}] [expr {$top + $margin}]]]} {
      set best [list $distance $site_x $row_y [$row getOrient]]
    }
  }
}
if {$best eq ""} {
  error "eco1: no free site within reach of the register is clear of other nets' Metal1 and Metal2"
}
lassign $best distance site_x site_y orient
$gate setOrient $orient
$gate setLocation $site_x $site_y
puts "eco1: gate site [expr {$distance / 1000.0}] um from the register, [llength $blockages] Metal1 and Metal2 shapes of other nets near it"

# only new cells move: every start cell is locked while the rows are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    if {[dict get $before_cells $name] ne [placement_of $inst]} {
      error "eco1: start cell $name moved"
    }
  } else {
    puts "eco1: added $name [placement_of $inst]"
    lappend added $name
  }
}
if {[lsearch -exact $added [$gate getName]] < 0 || [lindex [placement_of $gate] 1] != $site_x ||
    [lindex [placement_of $gate] 2] != $site_y} {
  error "eco1: the gate left its site"
}

# every net whose pins changed loses its wires, to be routed again by eco/eco1_route.tcl
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [connections $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
puts "eco1: nets to route again: $rerouted"

# the edited database for the routing session, and what the later sessions need to know of the edit
write_db $::env(RESULTS_DIR)/10_eco1_edit.odb
write_def $::env(RESULTS_DIR)/10_eco1_edit.def
set facts [open $::env(RESULTS_DIR)/10_eco1_edit.tcl w]
puts $facts "# written by eco/eco1.tcl"
puts $facts [list set ::eco1_rerouted $rerouted]
puts $facts [list set ::eco1_added $added]
puts $facts [list set ::eco1_gate [$gate getName]]
puts $facts [list set ::eco1_scan_nets [list [[$port getNet] getName] [$scan_mode getName] [$inverse getName]]]
close $facts
