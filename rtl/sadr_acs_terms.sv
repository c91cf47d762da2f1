module sadr_acs_terms (
  input  logic [9:0]       base_u,
  input  logic [9:0]       base_v,
  input  logic [3:0][9:0]  pred_tail_u,
  input  logic [3:0][9:0]  pred_tail_v,
  output logic [3:0][11:0] next_u,
  output logic [3:0][11:0] next_v
);

  logic [11:0] base_u_wide;
  logic [11:0] base_v_wide;

  assign base_u_wide = {{2{base_u[9]}}, base_u};
  assign base_v_wide = {{2{base_v[9]}}, base_v};

  // U and V of every candidate, for the select after the final compare
  for (genvar c = 0; c < 4; c++) begin : g_term
    assign next_u[c] = base_u_wide - {pred_tail_u[c][9], pred_tail_u[c], 1'b0};
    assign next_v[c] = base_v_wide - {pred_tail_v[c][9], pred_tail_v[c], 1'b0};
  end

endmodule
