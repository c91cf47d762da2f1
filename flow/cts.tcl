source $::env(FLOW_DIR)/backend.tcl
open_corners 5_stitch.odb
read_sdc $::env(SDC_FILE)
remove_buffer_chains

set block [ord::get_db_block]

# The SRAM clock pins leave the net for the tree build and are hung on the register tree after it, so that the
# builder makes no macro tree of its own, which would clock them well ahead of their registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "cts: [$inst getName]/$pin is not connected"
    }
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# Liberty limits every net to a fanout of 8, so leaf clusters hold 8 sinks at most, and the trunk is buffered
# every 200 um.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -buf_list sg13g2_buf_16 -root_buf sg13g2_buf_16 -repair_clock_nets

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the parent net of the nearest ungated
# register leaf, so that it is clocked at the level of the registers around it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $registers == [llength [$net getITerms]] - 1 && [ungated $net core_clk]} {
    lappend leaves $driver
  }
}

set micron [$block getDbUnitsPerMicron]
set index 0
# by instance name, since object handles are addresses and change from run to run
foreach name [lsort -unique [lmap entry $macro_clocks {[[lindex $entry 0] getInst] getName}]] {
  set macro [$block findInst $name]
  lassign [[$macro findITerm A_CLK] getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} {
      continue
    }
    lassign [[$leaf findITerm X] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf for [$macro getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK A_BIST_CLK} {
    [$macro findITerm $pin] connect $net
  }
  # just outside the halo below the clock pins, then legalized
  set box [$macro getBBox]
  set y_place [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? $y - 25 * $micron : $y + 22 * $micron}]
  $buffer setLocation [expr {$x - $x % (48 * $micron / 100)}] $y_place
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s from %s, leaf %s %.0f um from its pins" [$macro getName] [$parent getName] [$best getName] \
    [expr {$best_distance / $micron}]]
  incr index
}
detailed_placement

# port budgets from the built tree
estimate_parasitics -placement
read_constraints
report_clock_skew -setup
report_clock_latency
report_stage 6_cts_tree

# setup at the slow corner, hold at both, with margin for extraction
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
remove_buffer_chains
repair_timing -hold -hold_margin 0.08 -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_stage 6_cts

write_db $::env(RESULTS_DIR)/6_cts.odb
