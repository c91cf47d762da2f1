source $::env(FLOW_DIR)/backend.tcl

# The SRAM abstracts carry no antenna values, so the router's check sees neither the gate area of an SRAM input
# nor the wire that reaches a gate from an SRAM output. Each such input and each gate that an SRAM drives gets a
# diode beside it before global routing; nets from tie cells are left alone, since the tie's diffusion serves.
proc protect_macro_pins {} {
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
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } elseif {[$iterm isOutputSignal]} {
        set targets {}
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
            lappend targets $other
          }
        }
      } else {
        continue
      }
      foreach target $targets {
        set box [$target getBBox]
        set inst [odb::dbInst_create $block $diode "macro_diode_$count"]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr count
      }
    }
  }
  puts "protect_macro_pins: $count diodes"
  global_connect
  detailed_placement
}

# Routing runs in two sessions: global routing with its repairs, which is judged before the long detailed run,
# and detailed routing from the guides saved with the database.
if {$::env(ROUTE_STEP) eq "global"} {
  open_corners 6_cts.odb
  read_constraints

  # Metal2 and Metal3 carry the pin access and most short nets, so the router sees less of them and spreads the
  # long nets onto Metal4 and Metal5.
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15

  global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/7_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage 7_grt_start

  # Electrical and timing repair on the routed estimate, with the guides of changed nets routed again. The
  # extraction of the routed wires differs from this estimate net by net: on run 18's final database it was 0.79
  # to 1.44 times the estimate's capacitance at cell pins (5% to 95%) and up to 2 times on the nets through the
  # channel between the sample banks, where coupling is most of the load. Every pin that went over a limit there
  # had stood at 53% to 103% of its capacitance limit and 64% to 88% of its slew limit on the finished guides, so
  # repair keeps 45% of capacitance and 40% of slew in hand (with 10%, 26 slow pins went over).
  global_route -start_incremental
  repair_design -slew_margin 40 -cap_margin 45
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.08 -repair_tns 100 -verbose
  detailed_placement
  global_route -end_incremental -allow_congestion

  # diodes for the SRAM pins, once repair has put its buffers on their nets
  protect_macro_pins

  # The incremental router leaves overflow that it can't rip up around the new buffers, so the whole design is
  # routed again, which takes under two minutes.
  global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/7_congestion_repair.rpt -verbose

  # diodes where the routed guides break the antenna ratio
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  global_connect
  check_placement -verbose

  estimate_parasitics -global_routing

  # An SRAM pin net from 70% of its slew or capacitance limit on the routed estimate gets twice the spacing of
  # each layer for detailed routing. Two thirds of such a net's capacitance is coupling (sample bank 0's
  # A_DOUT[50]: 38 of 58 fF once extracted), and the rows beside the upper data pins of the sample banks are 86%
  # full, so a buffer meant to stand at such a pin is legalized 130 to 180 um away. Spacing changes no cell. Set
  # before global routing, the rule overflowed the channel between the sample banks (256 nets from 60%, 145 from
  # 70%), and the global router took it off one net every 50 rounds, so it is set on the finished guides.
  create_ndr -name sram_pin_spacing -spacing *2
  set respaced 0
  dict for {pin entry} [near_limits 7_grt_sram 1.0 0.70] {
    set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
    if {[lindex $entry 4] && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr sram_pin_spacing -net [$net getName]
      incr respaced
    }
  }
  puts "route: $respaced SRAM pin nets at twice the spacing"

  report_stage 7_grt
  report_classes 7_grt
  write_db $::env(RESULTS_DIR)/7_grt.odb
  exit
}

open_corners 7_grt.odb
read_constraints
if {![grt::have_routes]} {
  error "route: 7_grt.odb holds no global routes"
}
route_detail 7_route
write_db $::env(RESULTS_DIR)/7_route.odb
