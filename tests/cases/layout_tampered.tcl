# a copy of the layout without rows and with four clock faults at the registers behind the east and memory
# test ports: out_valid clocked late through four delay cells, out_sop with its clock pin open, out_irq
# unplaced, and the leaf net of bist_done without its driver
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc register_at {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "layout_tampered: no register drives $port"
}

set late [register_at out_valid]
set open [register_at out_sop]
set unplaced [register_at out_irq]
set leaf [[[register_at bist_done] findITerm CLK] getNet]
foreach inst [list $late $unplaced] {
  if {[[$inst findITerm CLK] getNet] eq $leaf} {
    error "layout_tampered: [$inst getName] shares the leaf net of bist_done"
  }
}

# late clock
set clock [$late findITerm CLK]
set net [$clock getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$late getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  set cell [odb::dbInst_create $block $master tampered_delay_$stage]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block tampered_clock_$stage]
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
$clock disconnect
$clock connect $net

# open clock pin, unplaced register, undriven leaf
[$open findITerm CLK] disconnect
$unplaced setPlacementStatus NONE
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

puts "layout_tampered: no rows, [$late getName] late, [$open getName] open, [$unplaced getName] unplaced, [$leaf getName] undriven"
write_db $::env(TAMPERED_DB)
