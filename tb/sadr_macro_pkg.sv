package sadr_macro_pkg;
  bit checks_on = 1'b0;
  bit stuck_armed = 1'b0;
  int stuck_macro = -1;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;
  int stuck_placed = 0;
  bit bist_en_low = 1'b0;
  int bist_en_low_edges [7] = '{default: 0};
endpackage
