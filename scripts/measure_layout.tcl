source $::env(FLOW_DIR)/backend.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc ns {value} {
  return [format %.3f $value]
}

# open_corners reads its database from RESULTS_DIR
set database [file normalize $::env(LAYOUT_DB)]
if {![file isfile $database]} {
  error "measure_layout: no database at $database"
}
set ::env(RESULTS_DIR) [file dirname $database]
open_corners [file tail $database]
set block [ord::get_db_block]

# parasitics
set spef_slow [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : ""}]
if {$spef_slow eq "" && $spef_fast eq ""} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif {$spef_slow eq "" || $spef_fast eq ""} {
  error "measure_layout: SPEF_SLOW and SPEF_FAST must be given together"
} else {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  set parasitics "from [file tail $spef_slow] and [file tail $spef_fast]"
}
puts "measure_layout: [file tail $database], parasitics $parasitics"

# the functional mode as sign-off reads it, with scan shift and memory test off
set ::SIGNOFF_MODE 1
read_constraints

# utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$core xMax] && [$box xMax] > [$core xMin] && [$box yMin] < [$core yMax] && [$box yMax] > [$core yMin]} {
    incr rows
  }
}
set free_area [expr {$core_area - $macro_area}]
if {$rows == 0} {
  fail "the core holds no rows"
}
if {$cell_area <= 0 || $free_area <= 0} {
  fail [format "no utilization, standard cells %.1f um2 in %.1f um2 of core outside the macros" $cell_area $free_area]
} else {
  puts [format "measure_layout: utilization %.1f%%, standard cells without fill %.0f um2 in %.0f um2 of core outside the macros (%.0f um2 of macros), %d rows" \
    [expr {100.0 * $cell_area / $free_area}] $cell_area $free_area $macro_area $rows]
}

# clock pins: registers, then SRAMs
set registers {}
foreach pin [sta::all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict set registers [[$iterm getInst] getName] $pin
  }
}
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term {A_CLK A_BIST_CLK} {
    set pin [get_pins -quiet [$inst getName]/$term]
    if {$pin eq ""} {
      fail "[$inst getName] has no $term pin"
      continue
    }
    dict set memories [$inst getName]/$term $pin
  }
}
puts "measure_layout: [dict size $registers] register clock pins, [dict size $memories] SRAM clock pins"
if {![dict size $registers]} {
  fail "no registers found"
}

# clock nets: every sink placed, every net driven
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] $net
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] $net
  }
}
foreach pin [concat [dict values $registers] [dict values $memories]] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set clock_nets [$net getName] $net
  }
}
set unplaced {}
set undriven {}
dict for {name net} $clock_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal] && ![[$iterm getInst] isPlaced]} {
      lappend unplaced [$iterm getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {!$drivers} {
    lappend undriven $name
  }
}
puts "measure_layout: [dict size $clock_nets] clock nets, [llength $unplaced] unplaced sinks, [llength $undriven] undriven nets"
if {[llength $unplaced]} {
  fail "[llength $unplaced] clock net sinks are unplaced: [lrange $unplaced 0 4]"
}
if {[llength $undriven]} {
  fail "[llength $undriven] clock nets have no driver: [lrange $undriven 0 4]"
}

# Arrival of each clock's rising source edge at a pin, late, at one corner. The arrival report is the only
# place where the timer gives a pin's arrival by corner, so its lines are parsed, and a line that does not
# parse stops the run. A line without a clock is the timer's default arrival on an unclocked pin.
proc arrivals {pin scene} {
  sta::redirect_string_begin
  sta::report_arrival_wrt_clks $pin [sta::find_scene $scene] 0 4
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^ r \S+:\S+ f \S+:\S+$} $line]} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge - rise - fall]} {
      error "measure_layout: cannot parse arrival line '$line' of [get_full_name $pin]"
    }
    if {$edge ne "^"} {
      continue
    }
    foreach value [list $rise $fall] {
      if {[string is double -strict $value]} {
        dict set found $clock $value
      }
    }
  }
  return $found
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  fail "the constraints define no clock"
}
set missing {}
foreach scene {slow fast} {
  foreach group {registers memories} {
    dict for {name pin} [set $group] {
      set found [arrivals $pin $scene]
      if {![dict size $found]} {
        lappend missing [get_full_name $pin]
      }
      dict for {clock time} $found {
        dict set arrival($scene,$group,$clock) $name $time
      }
    }
  }
}
set missing [lsort -unique $missing]
if {[llength $missing]} {
  fail "[llength $missing] clock pins have no clock arrival: [lrange $missing 0 4]"
}

# registers facing the ports, with no register between
set facing {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $registers $name]} {
      dict set facing $name 1
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {[dict exists $registers $name] && [dict get $registers $name] eq $pin} {
    dict set facing $name 1
  }
}
puts "measure_layout: [dict size $facing] registers face the ports"

# insertion delay and skew, per clock and corner
proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
proc mean {times} {
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [expr {$sum / [llength $times]}]
}
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {0.1 * $period}]
  foreach scene {slow fast} {
    if {![info exists arrival($scene,registers,$clock)]} {
      fail "$clock reaches no register at the $scene corner"
      continue
    }
    foreach group {registers memories} label {registers SRAMs} {
      if {![info exists arrival($scene,$group,$clock)]} {
        continue
      }
      set times [dict values $arrival($scene,$group,$clock)]
      puts "measure_layout: $clock $scene insertion at $label min [ns [tcl::mathfunc::min {*}$times]]\
        mean [ns [mean $times]] max [ns [tcl::mathfunc::max {*}$times]] ns,\
        [llength $times] pins"
    }

    set times {}
    dict for {name time} $arrival($scene,registers,$clock) {
      if {[dict exists $facing $name]} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      fail "$clock has no port registers at the $scene corner"
      continue
    }
    set skew [spread $times]
    puts "measure_layout: $clock $scene skew at port registers [ns $skew] ns over [llength $times] registers, limit [ns $limit] ns"
    if {$skew > $limit} {
      fail "$clock $scene skew at port registers [ns $skew] ns is over the limit of [ns $limit] ns"
    }
    puts "measure_layout: $clock $scene global skew [ns [spread [dict values $arrival($scene,registers,$clock)]]] ns"
  }
}

foreach failure $failures {
  puts "measure_layout: FAIL $failure"
}
if {[llength $failures]} {
  puts "measure_layout: FAIL"
  exit 1
}
puts "measure_layout: PASS"
