module sadr_sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        swap,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_hold,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  logic        write_bank;
  logic        read_bank;
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;

  // the arriving burst goes to write_bank, the schedule reads the other one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      read_bank <= 1'b1;
      rd_data <= '0;
    end else begin
      write_bank <= write_bank ^ swap;
      read_bank <= ~write_bank;
      rd_data <= read_bank ? bank1_rdata : bank0_rdata;
    end
  end

  sadr_sram_512x64 u_sample_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .men(write_bank ? rd_en : wr_en),
    .wen(~write_bank & wr_en),
    .ren(write_bank & rd_en),
    .addr(write_bank ? rd_addr : wr_addr),
    .wdata(wr_data),
    .rdata(bank0_rdata),
    .bist_en(bist_en),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  sadr_sram_512x64 u_sample_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .men(write_bank ? wr_en : rd_en),
    .wen(write_bank & wr_en),
    .ren(~write_bank & rd_en),
    .addr(write_bank ? wr_addr : rd_addr),
    .wdata(wr_data),
    .rdata(bank1_rdata),
    .bist_en(bist_en),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

endmodule
