proc open_stage {database} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/$database
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc $::env(SDC_FILE)
}
