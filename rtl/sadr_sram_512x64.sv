module sadr_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_hold,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        test_men;
  logic        test_wen;
  logic        test_ren;
  logic [8:0]  test_addr;
  logic        test_data;
  logic        check;
  logic        expected;
  logic [63:0] read_data;
  logic        compare;
  logic        compare_data;

  // local test stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_men <= 1'b0;
      test_wen <= 1'b0;
      test_ren <= 1'b0;
      test_addr <= '0;
      test_data <= 1'b0;
      check <= 1'b0;
      expected <= 1'b0;
    end else begin
      test_men <= bist_men;
      test_wen <= bist_wen;
      test_ren <= bist_ren;
      test_addr <= bist_addr;
      test_data <= bist_data;
      check <= test_men & test_ren;
      expected <= test_data;
    end
  end

  // read data register at the macro pins, held at zero outside a test read so
  // that functional reads do not toggle it, and compared in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      compare <= 1'b0;
      compare_data <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      read_data <= rdata & {64{check}};
      compare <= check;
      compare_data <= expected;
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (compare && read_data != {64{compare_data}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men & ~bist_hold),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(test_men),
    .A_BIST_WEN(test_wen),
    .A_BIST_REN(test_ren),
    .A_BIST_ADDR(test_addr),
    .A_BIST_DIN({64{test_data}}),
    .A_BIST_BM({64{1'b1}})
  );

endmodule
