set views $::env(VIEWS_DIR)
set database $::env(RESULTS_DIR)/$::env(FINAL_STAGE).odb
set view $::env(VIEW)

# Each timing view is written in a session with its corner alone, since with several corners loaded a fast view
# takes the slow corner's clock-to-output and hides hold misses at the top.
if {$view in {slow typ fast}} {
  foreach lib $::env([string toupper $view]_LIBS) {
    read_liberty $lib
  }
  read_db $database
  read_spef $views/sadr_eq_$view.spef

  # The chip's drivers and loads replace the constraints' own, which would otherwise be counted into every arc.
  # The timer has no command that removes a driving cell, and set_drive does not override one, so the
  # constraints are read from a copy without their set_driving_cell lines.
  set source [open $::env(SDC_FILE)]
  set text [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
  close $source
  set copy [open $views/sadr_eq_${view}_view.sdc w]
  puts -nonewline $copy $text
  close $copy
  set ::clock_tree_built 1
  read_sdc $views/sadr_eq_${view}_view.sdc
  file delete $views/sadr_eq_${view}_view.sdc
  set_propagated_clock [all_clocks]
  set_load 0 [all_outputs]
  write_timing_model -library_name sadr_eq_$view -cell_name sadr_eq $views/sadr_eq_$view.lib
  report_checks -path_delay min_max -format end -group_path_count 3 > $views/sadr_eq_$view.timing.txt
  exit
}

# each mode's constraints as the timer reads them on the built tree, at the slow corner
if {$view in {func shift bist}} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_db $database
  read_spef $views/sadr_eq_slow.spef
  set ::clock_tree_built 1
  read_sdc [file join [file dirname $::env(SDC_FILE)] sadr_eq_$view.sdc]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/sadr_eq_$view.sdc
  exit
}

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# abstract and netlists
write_abstract_lef -bloat_occupied_layers $views/sadr_eq.lef
write_verilog $views/sadr_eq.v
write_verilog -include_pwr_gnd $views/sadr_eq_power.v

# parasitics with the capacitance spread of each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/sadr_eq_typ.spef
set source [open $views/sadr_eq_typ.spef]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set target [open $views/sadr_eq_$corner.spef w]
  puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $target
}

# pin order by edge, south to north on the upright edges and west to east on the south edge
set die [$block getDieArea]
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$x - [$die xMin] < 1000} {
    lappend pins [list west $y [$term getName] $layer $x $y]
  } elseif {[$die xMax] - $x < 1000} {
    lappend pins [list east $y [$term getName] $layer $x $y]
  } elseif {$y - [$die yMin] < 1000} {
    lappend pins [list south $x [$term getName] $layer $x $y]
  } else {
    lappend pins [list north $x [$term getName] $layer $x $y]
  }
}
set order [open $views/sadr_eq_pins.csv w]
puts $order "edge,index,pin,layer,x_um,y_um"
foreach edge {west east south north} {
  set index 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin side position name layer x y
    puts $order [format "%s,%d,%s,%s,%.3f,%.3f" $edge $index $name $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
  }
}
close $order
