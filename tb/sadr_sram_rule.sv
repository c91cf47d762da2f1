module sadr_sram_rule (
  input logic clk,
  input logic armed,
  input logic bist_en,
  input logic men,
  input logic bist_men
);
  logic bist_en_last = 1'b0;
  logic access_last = 1'b0;
  bit seen = 1'b0;

  // the macro needs both enables low at the edges either side of an
  // A_BIST_EN change, judged from the first reset on
  always @(posedge clk) begin
    if (armed && seen && bist_en !== bist_en_last && (access_last || men || bist_men)) begin
      $display("BENCH FAIL: %m: A_BIST_EN changed to %b next to an access at %0.3f ns", bist_en, $realtime);
      $finish;
    end
    bist_en_last <= bist_en;
    access_last <= men | bist_men;
    seen <= armed;
  end
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sadr_sram_rule u_sram_rule (
  .clk(A_CLK),
  .armed(sadr_eq_tb.checks_on),
  .bist_en(A_BIST_EN),
  .men(A_MEN),
  .bist_men(A_BIST_MEN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist sadr_sram_rule u_sram_rule (
  .clk(A_CLK),
  .armed(sadr_eq_tb.checks_on),
  .bist_en(A_BIST_EN),
  .men(A_MEN),
  .bist_men(A_BIST_MEN)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist sadr_sram_rule u_sram_rule (
  .clk(A_CLK),
  .armed(sadr_eq_tb.checks_on),
  .bist_en(A_BIST_EN),
  .men(A_MEN),
  .bist_men(A_BIST_MEN)
);
