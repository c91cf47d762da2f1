source $::env(FLOW_DIR)/open.tcl
open_stage 5_place.odb
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# legal rows and macros
with_output_to_variable placement {
  check_placement -verbose
}
if {[regexp -nocase {violation|error} $placement]} {
  lappend failures "check_placement: [string trim $placement]"
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] lies outside the core"
  }
}

# every supply pin reached
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

# every endpoint constrained; scan inputs wait for the chains while none are stitched
with_output_to_variable clocking {
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $clocking] ne ""} {
  lappend failures [string trim $clocking]
}
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
set waiting 0
foreach line [split $unconstrained \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning:* $pin]} {
    continue
  }
  set inst [$block findInst [string map {\[ \\[ \] \\]} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
  if {$::env(SCAN_CHAINS) == 0 && [string match */SCD $pin] && $inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr waiting
  } else {
    lappend failures "unconstrained endpoint $pin"
  }
}
puts "check_place: $waiting scan inputs wait for the chains to be stitched"

foreach failure $failures {
  puts "check_place: $failure"
}
if {[llength $failures]} {
  error "check_place: [llength $failures] failures"
}
puts "check_place: PASS"
