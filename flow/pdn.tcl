source $::env(FLOW_DIR)/open.tcl
open_stage 3_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails under TopMetal1 straps north-south, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 37.8 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM supply pins run north-south on Metal4, so Metal5 straps east-west cross every macro. Metal5 stays
# out of the core grid: parallel to the rails it joins nothing there, and pdngen then fails to repair the
# channels beside the macros.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net, and a Metal5 via on every SRAM supply pin
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

set vias {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        dict lappend vias $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set reached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$iterm getNet] getName]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set found 0
      foreach via [dict get $vias $net] {
        lassign $via x0 y0 x1 y1
        if {$x0 >= [$rect xMin] && $x1 <= [$rect xMax] && $y0 >= [$rect yMin] && $y1 <= [$rect yMax]} {
          set found 1
          break
        }
      }
      if {!$found} {
        error "pdn: a [$layer getName] shape of [$inst getName]/[[$iterm getMTerm] getName] has no via from Metal5"
      }
      incr reached
    }
  }
}
puts "pdn: $reached SRAM supply shapes reached from Metal5"

write_db $::env(RESULTS_DIR)/4_pdn.odb
