# ECO 1, routing: the nets that eco/eco1.tcl changed are routed with every other net held as it is.
#
# The detailed router works over the whole design and moves the wires of neighbours of the nets that it routes
# (233 other nets in a trial on the database itself), and it crashed when other nets were held in a session
# read from the database. So this is a scratch session read from the edited DEF: every other signal net is
# made special, its wires turned into special wires, which the routers neither route nor move but route
# around. Only the routed nets' wiring leaves this session: eco/eco1_final.tcl copies it from the DEF written
# here into the edited database, in which every other net keeps release 1.0's wires. (A database built from
# the DEF would lose the netlist's hierarchy.)

source $::env(RESULTS_DIR)/10_eco1_edit.tcl

foreach lef $::env(ECO1_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/10_eco1_edit.def
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach name $::eco1_rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "eco1_route: $name is missing or still has wires"
  }
}

# every other signal net held: its wires become special wires of the same shapes
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $::eco1_rerouted} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] via_x via_y
          odb::dbSBox_create $swire $via $via_x $via_y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco1_route: $held nets held ($shapes shapes as special wires), [llength $::eco1_rerouted] to route: $::eco1_rerouted"

global_route -congestion_report_file $::env(REPORTS_DIR)/10_eco1_congestion.rpt
set drc_report $::env(REPORTS_DIR)/10_eco1_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "eco1_route: the detailed router left violations, listed in $drc_report"
}
foreach name $::eco1_rerouted {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "eco1_route: $name has no wires"
  }
  if {[check_antennas -net $name]} {
    error "eco1_route: $name breaks the antenna rule"
  }
}
# the routed nets' wiring, which eco/eco1_final.tcl copies into the edited database, and each net's shapes
source $::env(ECO1_DIR)/eco1_wires.tcl
write_def $::env(RESULTS_DIR)/10_eco1_routed.def
set facts [open $::env(RESULTS_DIR)/10_eco1_routed.tcl w]
puts $facts "# written by eco/eco1_route.tcl"
foreach name $::eco1_rerouted {
  puts $facts [list dict set ::eco1_routed_shapes $name [eco1_wire_shapes [$block findNet $name]]]
}
close $facts
puts "eco1_route: [llength $::eco1_rerouted] nets routed"
