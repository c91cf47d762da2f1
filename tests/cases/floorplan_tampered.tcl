# sample bank 0 mirrored, so its pins face the north edge, and in_valid moved to the north edge
set block [ord::get_db_block]
set bank0 [$block findInst u_sample_buffer/u_sample_bank0/u_macro]
$bank0 setPlacementStatus PLACED
$bank0 setOrient MX
set die [$block getDieArea]
place_pin -pin_name in_valid -layer Metal2 -pin_size {0.3 0.9} \
  -location [list 100.32 [expr {[ord::dbu_to_microns [$die yMax]] - 0.45}]]
