source $::env(FLOW_DIR)/backend.tcl
open_corners 7_route.odb
read_constraints

write_final 8_final
report_extracted 8_final
