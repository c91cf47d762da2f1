module sadr_acs_difference (
  input  logic [3:0][15:0] candidate,
  output logic [3:0][15:0] difference
);

  // candidate 2 or 3 less candidate 0 or 1, minus one, indexed {upper, lower}
  assign difference[0] = candidate[2] + ~candidate[0];
  assign difference[1] = candidate[2] + ~candidate[1];
  assign difference[2] = candidate[3] + ~candidate[0];
  assign difference[3] = candidate[3] + ~candidate[1];

endmodule
