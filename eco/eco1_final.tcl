# ECO 1, last session: the routed nets' wiring copied into the edited database, then fill, the ECO's database,
# DEF and netlist, extraction, timing and the ECO's figures.
source $::env(FLOW_DIR)/backend.tcl
source $::env(RESULTS_DIR)/10_eco1_edit.tcl
source $::env(RESULTS_DIR)/10_eco1_routed.tcl
source $::env(ECO1_DIR)/eco1_wires.tcl
open_corners 10_eco1_edit.odb
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A net's statement in the NETS section of a DEF, by name.
proc def_net_statement {text name} {
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < $start} {
    error "eco1: the routed DEF has no NETS section"
  }
  set found ""
  foreach line [split [string range $text $start $end] \n] {
    if {$found eq "" && [regexp {^\s*-\s+(\S+)} $line -> def_name] && [string map {\\ {}} $def_name] eq $name} {
      set found $line
    } elseif {$found ne ""} {
      append found \n $line
    }
    if {$found ne "" && [regexp {;\s*$} $line]} {
      return $found
    }
  }
  error "eco1: $name is not in the routed DEF"
}

# The wiring of one DEF statement as a wire of the net. The router writes each path as a layer, one or two
# points, and a via or a RECT patch; anything else in it stops the stage.
proc copy_routing {net statement} {
  set tech $::tech
  set block $::block
  set parts [regexp -all -inline -indices {\+ ROUTED} $statement]
  if {[llength $parts] != 1} {
    error "eco1: [$net getName] has [llength $parts] ROUTED parts in the routed DEF"
  }
  set routing [string range $statement [expr {[lindex $parts 0 1] + 1}] end]
  if {![regexp {^(.*);\s*$} $routing -> routing] || [string first + $routing] >= 0} {
    error "eco1: unparsed routing of [$net getName]: $routing"
  }
  set tokens [regexp -all -inline {\S+} $routing]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set paths 0
  set index 0
  while {$index < [llength $tokens]} {
    if {$index > 0} {
      if {[lindex $tokens $index] ne "NEW"} {
        error "eco1: unparsed routing of [$net getName] at [lrange $tokens $index $index+5]"
      }
      incr index
    }
    set layer [$tech findLayer [lindex $tokens $index]]
    if {$layer eq "NULL"} {
      error "eco1: unknown layer [lindex $tokens $index] in the routing of [$net getName]"
    }
    incr index
    $encoder newPath $layer ROUTED
    incr paths
    set last_x ""
    set last_y ""
    while {$index < [llength $tokens] && [lindex $tokens $index] ne "NEW"} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        # a point, with an optional extension of the wire's end beyond it
        set close [lsearch -start $index -exact $tokens ")"]
        set values [lrange $tokens $index+1 $close-1]
        if {$close < 0 || [llength $values] ni {2 3}} {
          error "eco1: unparsed point in the routing of [$net getName] at [lrange $tokens $index $index+4]"
        }
        lassign $values point_x point_y extension
        if {$point_x eq "*"} {
          set point_x $last_x
        }
        if {$point_y eq "*"} {
          set point_y $last_y
        }
        if {![string is integer -strict $point_x] || ![string is integer -strict $point_y] ||
            ($extension ne "" && ![string is integer -strict $extension])} {
          error "eco1: unparsed point in the routing of [$net getName] at [lrange $tokens $index $close]"
        }
        if {$extension eq ""} {
          $encoder addPoint $point_x $point_y
        } else {
          $encoder addPoint $point_x $point_y $extension
        }
        set last_x $point_x
        set last_y $point_y
        set index [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens $index+1 $index+6] open x1 y1 x2 y2 close
        if {$open ne "(" || $close ne ")" || $last_x eq ""} {
          error "eco1: unparsed patch in the routing of [$net getName] at [lrange $tokens $index $index+6]"
        }
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 7
      } else {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "eco1: unknown via or keyword $token in the routing of [$net getName]"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
  return $paths
}

set source [open $::env(RESULTS_DIR)/10_eco1_routed.def]
set routed [read $source]
close $source
foreach name $::eco1_rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    error "eco1: $name already has wires in the edited database"
  }
  set paths [copy_routing $net [def_net_statement $routed $name]]
  set shapes [eco1_wire_shapes $net]
  if {$shapes ne [dict get $::eco1_routed_shapes $name]} {
    error "eco1: the copy of $name differs from its routed wiring"
  }
  puts "eco1: $name routed, $paths paths, [llength $shapes] shapes"
}

if {[check_antennas -report_file $::env(REPORTS_DIR)/10_eco1_antennas.rpt]} {
  error "10_eco1: antenna violations"
}
if {![design_is_routed]} {
  error "10_eco1: some nets are not routed"
}
write_final 10_eco1
report_extracted 10_eco1
report_classes 10_eco1

puts "eco1: [llength $::eco1_added] cells added: [join [lmap name $::eco1_added {
  list $name [[[$block findInst $name] getMaster] getName]}] {, }]"
puts "eco1: [llength $::eco1_rerouted] nets rerouted: [join $::eco1_rerouted {, }]"

# scan_mode is constant by case analysis in every mode, so neither repair nor sign-off sees its slew
unset_case_analysis [get_ports scan_mode]
foreach name $::eco1_scan_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![is_diode $iterm] && ![$iterm isOutputSignal]} {
      report_slews [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_slews [get_pins $::eco1_gate/X]
set report $::env(REPORTS_DIR)/10_eco1_free_scan_mode.txt
report_check_types -max_slew -max_capacitance -violators > $report
set source [open $report]
set text [read $source]
close $source
puts $text
if {[string match *VIOLATED* $text]} {
  error "eco1: slew or capacitance over a limit with scan_mode free"
}
