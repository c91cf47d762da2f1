proc open_corners {database} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::env(RESULTS_DIR)/$database
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Sign-off extracts wire capacitance 12% above nominal at the slow corner and 12% below at the fast one, so the
  # platform's layer values are scaled the same way here.
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      foreach {corner scale} {slow 1.12 fast 0.88} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      }
    }
  }
  close $rc

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# the constraints, with port budgets from the tree once it is built
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Repair can string dozens of single-load rebuffer cells in series on a path and then fail on it. Such chains
# are taken out ahead of the next repair. Taking out buffers once global routes exist crashes the router, so this
# runs before global routing only.
proc is_rebuffer {inst} {
  return [string match rebuffer* [lindex [split [$inst getName] /] end]]
}

proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_rebuffer $inst]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [llength [$output getBTerms]]} {
      continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[is_rebuffer [lindex $loads 0]] || ($driver ne "" && [is_rebuffer $driver])} {
      lappend chained [sta::find_instance [$inst getName]]
    }
  }
  puts "remove_buffer_chains: [llength $chained] buffers"
  # an empty list would take out every buffer, the clock tree too
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

proc slack {corner delay kind} {
  set scene [sta::find_scene $corner]
  if {$kind eq "worst"} {
    return [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
  }
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
}

proc report_stage {name} {
  set report $::env(REPORTS_DIR)/${name}_timing.txt
  file delete $report
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 >> $report
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  foreach corner {slow fast} {
    puts [format "%s: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $name $corner \
      [slack $corner max worst] [slack $corner max total] [slack $corner min worst] [slack $corner min total]]
  }
  report_design_area
}

# detailed routing, and a new round for each round of antenna diodes, since rerouted wires can break the ratio again
proc route_detail {name} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$arguments
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    global_connect
    detailed_route {*}$arguments
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.rpt
  if {![design_is_routed]} {
    error "$name: some nets are not routed"
  }
}

# Decap cells break Metal1 spacing (M1.b) beside some cells, so the rows are filled with plain fill cells. The
# database and DEF are written before extraction, which drops the router's patches.
proc write_final {name} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog $::env(RESULTS_DIR)/$name.v

  set die [[ord::get_db_block] getDieArea]
  save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}] $::env(REPORTS_DIR)/$name.png
}

# timing on extracted wires, with the capacitance spread that sign-off gives each corner
proc report_extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  set source [open $spef]
  set text [read $source]
  close $source
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set copy $::env(RESULTS_DIR)/${name}_$corner.spef
    set target [open $copy w]
    puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $target
    read_spef -corner $corner $copy
  }
  report_clock_skew -setup
  report_stage $name
}
