module sadr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic released;

  sadr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_in_n),
    .d(1'b1),
    .q(released)
  );

  // scan test drives every reset from the port
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
