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
global_route -start_incremental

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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    if {[dict get $before_cells $name] ne [placement_of $inst]} {
      error "eco1: start cell $name moved"
    }
  } else {
    puts "eco1: added $name [placement_of $inst]"
  }
}

# every net whose pins changed is routed again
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/10_eco1_congestion.rpt

route_detail 10_eco1
write_final 10_eco1
report_extracted 10_eco1
report_classes 10_eco1

# cells added and nets rerouted, against the start database
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] && ![string match FILLER_* $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  }
}
puts "eco1: [llength $added] cells added: [join $added {, }]"
puts "eco1: [llength $rerouted] nets rerouted: [join $rerouted {, }]"

# scan_mode is constant by case analysis in every mode, so neither repair nor sign-off sees its slew
unset_case_analysis [get_ports scan_mode]
foreach net [list [$port getNet] $scan_mode $inverse] {
  foreach iterm [$net getITerms] {
    if {![is_diode $iterm] && ![$iterm isOutputSignal]} {
      report_slews [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_slews [get_pins [$gate getName]/X]
set report $::env(REPORTS_DIR)/10_eco1_free_scan_mode.txt
report_check_types -max_slew -max_capacitance -violators > $report
set source [open $report]
set text [read $source]
close $source
puts $text
if {[string match *VIOLATED* $text]} {
  error "eco1: slew or capacitance over a limit with scan_mode free"
}
