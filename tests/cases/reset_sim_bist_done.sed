# bist_done loses its reset value, the first assignment in sadr_mbist.sv
0,/bist_done <= 1'b0;/{/bist_done <= 1'b0;/d}
