read_db $::env(RESULTS_DIR)/5_place.odb
save_image -resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 1600.0}] \
  $::env(REPORTS_DIR)/5_place.png
