module sadr_eq #(
  parameter int LANES = 6
) (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic [31:0] in_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        out_valid,
  output logic        out_sop,
  output logic [31:0] out_data,
  output logic        out_irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // scan inputs are connected when the chains are stitched
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [6:0]  bist_fail
);

  logic rst_n;
  // verilator lint_off SYNCASYNCNET
  // the core domain samples the sample reset to order it ahead of the cleared write pointer
  logic smp_domain_rst_n;
  // verilator lint_on SYNCASYNCNET

  logic        test_mode;
  logic        bist_en;
  logic        bist_hold;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  // the macros' A_BIST_EN is held low while scan_mode is high, so that a
  // shifted or captured pattern cannot change it beside a memory access
  logic        bist_en_macro;

  logic        sample_wr_en;
  logic [8:0]  sample_wr_addr;
  logic [63:0] sample_wr_data;
  logic        bank_swap;
  logic        sample_rd_en;
  logic [8:0]  sample_rd_addr;
  logic [63:0] sample_rd_data;

  logic        burst_end;
  logic [7:0]  burst_tag;
  logic [2:0]  burst_tsc;
  logic        cmd_write;
  logic        cmd_read;
  logic [7:0]  cmd_addr;
  logic [7:0]  cmd_tag;
  logic [31:0] cmd_data;
  logic        fifo_error;
  logic        length_error;
  logic        request_error;

  logic        train_start;
  logic        white_start;
  logic        rsse_start;
  logic        packet_start;
  logic        train_active;
  logic        train_done;
  logic        table_to_training;
  logic        buffers_to_whitening;
  logic        buffers_to_packer;
  logic [7:0]  schedule_tag;
  logic [2:0]  schedule_tsc;

  logic        train_smp_rd_en;
  logic [8:0]  train_smp_rd_addr;
  logic        train_tbl_rd_en;
  logic [8:0]  train_tbl_rd_addr;
  logic [2:0]  tau;
  logic [159:0] h0;
  logic [159:0] h1;
  logic [11:0] w11;
  logic [11:0] w01_re;
  logic [11:0] w01_im;
  // verilator lint_off UNUSEDSIGNAL
  // the estimators start from the four symbols at each end
  logic [51:0] midamble;
  // verilator lint_on UNUSEDSIGNAL

  logic        white_smp_rd_en;
  logic [8:0]  white_smp_rd_addr;
  logic        left_wr_en;
  logic [7:0]  left_addr;
  logic [15:0] left_data;
  logic        right_wr_en;
  logic [7:0]  right_addr;
  logic [15:0] right_data;
  logic [63:0] rho;

  logic        rsse_left_buf_men;
  logic        rsse_left_buf_wen;
  logic        rsse_left_buf_ren;
  logic [7:0]  rsse_left_buf_addr;
  logic [15:0] rsse_left_buf_wdata;
  logic        rsse_left_sv_men;
  logic        rsse_left_sv_wen;
  logic        rsse_left_sv_ren;
  logic [5:0]  rsse_left_sv_addr;
  logic [63:0] rsse_left_sv_wdata;
  logic [63:0] survivor_left_rdata;

  logic        rsse_right_buf_men;
  logic        rsse_right_buf_wen;
  logic        rsse_right_buf_ren;
  logic [7:0]  rsse_right_buf_addr;
  logic [15:0] rsse_right_buf_wdata;
  logic        rsse_right_sv_men;
  logic        rsse_right_sv_wen;
  logic        rsse_right_sv_ren;
  logic [5:0]  rsse_right_sv_addr;
  logic [63:0] rsse_right_sv_wdata;
  logic [63:0] survivor_right_rdata;

  logic        regmap_tbl_men;
  logic        regmap_tbl_wen;
  logic        regmap_tbl_ren;
  logic [8:0]  regmap_tbl_addr;
  logic [63:0] regmap_tbl_wdata;
  logic        coef_men;
  logic        coef_wen;
  logic        coef_ren;
  logic [8:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic [63:0] coef_rdata;

  logic        answer_push;
  logic [7:0]  answer_tag;
  logic [7:0]  answer_addr;
  logic [31:0] answer_data;
  logic        answer_full;
  logic [2:0]  last_tau;
  logic        burst_sent;
  logic        packer_rd_en;
  logic [7:0]  packer_rd_addr;

  logic        white_left_men;
  logic        white_left_wen;
  logic        white_left_ren;
  logic [7:0]  white_left_addr;
  logic [15:0] white_left_wdata;
  logic [15:0] white_left_rdata;
  logic        white_right_men;
  logic        white_right_wen;
  logic        white_right_ren;
  logic [7:0]  white_right_addr;
  logic [15:0] white_right_wdata;
  logic [15:0] white_right_rdata;

  // verilator lint_off UNUSEDSIGNAL
  // the schedule is fixed, so the busy flags are for the units' own use
  logic        train_busy;
  logic        white_busy;
  logic        rsse_left_busy;
  logic        rsse_right_busy;
  // verilator lint_on UNUSEDSIGNAL

  // resets
  sadr_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  sadr_reset_sync u_smp_rst_sync (
    .clk(smp_clk),
    .rst_in_n(smp_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(smp_domain_rst_n)
  );

  assign scan_out = '0;

  // input crossing and packet split
  sadr_input u_input (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_domain_rst_n),
    .in_valid(in_valid),
    .in_sop(in_sop),
    .in_data(in_data),
    .clk(core_clk),
    .rst_n(rst_n),
    .core_rst_port_n(core_rst_n),
    .test_mode(test_mode),
    .wr_en(sample_wr_en),
    .wr_addr(sample_wr_addr),
    .wr_data(sample_wr_data),
    .swap(bank_swap),
    .burst_end(burst_end),
    .burst_tag(burst_tag),
    .burst_tsc(burst_tsc),
    .cmd_write(cmd_write),
    .cmd_read(cmd_read),
    .cmd_addr(cmd_addr),
    .cmd_tag(cmd_tag),
    .cmd_data(cmd_data),
    .fifo_error(fifo_error),
    .length_error(length_error),
    .request_error(request_error)
  );

  // sample banks, read by training then whitening
  assign sample_rd_en = train_smp_rd_en | white_smp_rd_en;
  assign sample_rd_addr = (train_smp_rd_en ? train_smp_rd_addr : 9'd0)
                        | (white_smp_rd_en ? white_smp_rd_addr : 9'd0);

  sadr_sample_buffer u_sample_buffer (
    .clk(core_clk),
    .rst_n(rst_n),
    .wr_en(sample_wr_en),
    .wr_addr(sample_wr_addr),
    .wr_data(sample_wr_data),
    .swap(bank_swap),
    .rd_en(sample_rd_en),
    .rd_addr(sample_rd_addr),
    .rd_data(sample_rd_data),
    .bist_en(bist_en_macro),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1:0])
  );

  // burst schedule
  sadr_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .burst_end(burst_end),
    .burst_tag(burst_tag),
    .burst_tsc(burst_tsc),
    .train_start(train_start),
    .white_start(white_start),
    .rsse_start(rsse_start),
    .packet_start(packet_start),
    .train_active(train_active),
    .train_done(train_done),
    .table_to_training(table_to_training),
    .buffers_to_whitening(buffers_to_whitening),
    .buffers_to_packer(buffers_to_packer),
    .tag(schedule_tag),
    .tsc(schedule_tsc)
  );

  // coefficient table, owned by training during its stage
  always_comb begin
    if (table_to_training) begin
      coef_men = train_tbl_rd_en;
      coef_wen = 1'b0;
      coef_ren = train_tbl_rd_en;
      coef_addr = train_tbl_rd_addr;
      coef_wdata = regmap_tbl_wdata;
    end else begin
      coef_men = regmap_tbl_men;
      coef_wen = regmap_tbl_wen;
      coef_ren = regmap_tbl_ren;
      coef_addr = regmap_tbl_addr;
      coef_wdata = regmap_tbl_wdata;
    end
  end

  sadr_sram_512x64 u_coef_table (
    .clk(core_clk),
    .rst_n(rst_n),
    .men(coef_men),
    .wen(coef_wen),
    .ren(coef_ren),
    .addr(coef_addr),
    .wdata(coef_wdata),
    .rdata(coef_rdata),
    .bist_en(bist_en_macro),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  // training array
  sadr_training #(
    .LANES(LANES)
  ) u_training (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(train_start),
    .tsc(schedule_tsc),
    .smp_rd_en(train_smp_rd_en),
    .smp_rd_addr(train_smp_rd_addr),
    .smp_rd_data(sample_rd_data),
    .tbl_rd_en(train_tbl_rd_en),
    .tbl_rd_addr(train_tbl_rd_addr),
    .tbl_rd_data(coef_rdata),
    .tau(tau),
    .h0(h0),
    .h1(h1),
    .w11(w11),
    .w01_re(w01_re),
    .w01_im(w01_im),
    .midamble(midamble),
    .busy(train_busy)
  );

  // whitening filter
  sadr_whitening u_whitening (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(white_start),
    .tau(tau),
    .h0(h0),
    .h1(h1),
    .w11(w11),
    .w01_re(w01_re),
    .w01_im(w01_im),
    .smp_rd_en(white_smp_rd_en),
    .smp_rd_addr(white_smp_rd_addr),
    .smp_rd_data(sample_rd_data),
    .left_wr_en(left_wr_en),
    .left_addr(left_addr),
    .left_data(left_data),
    .right_wr_en(right_wr_en),
    .right_addr(right_addr),
    .right_data(right_data),
    .rho(rho),
    .busy(white_busy)
  );

  // symbol buffers, owned by whitening, then the estimators, then the packer
  always_comb begin
    if (buffers_to_whitening) begin
      white_left_men = left_wr_en;
      white_left_wen = left_wr_en;
      white_left_ren = 1'b0;
      white_left_addr = left_addr;
      white_left_wdata = left_data;
      white_right_men = right_wr_en;
      white_right_wen = right_wr_en;
      white_right_ren = 1'b0;
      white_right_addr = right_addr;
      white_right_wdata = right_data;
    end else if (buffers_to_packer) begin
      white_left_men = packer_rd_en;
      white_left_wen = 1'b0;
      white_left_ren = packer_rd_en;
      white_left_addr = packer_rd_addr;
      white_left_wdata = rsse_left_buf_wdata;
      white_right_men = packer_rd_en;
      white_right_wen = 1'b0;
      white_right_ren = packer_rd_en;
      white_right_addr = packer_rd_addr;
      white_right_wdata = rsse_right_buf_wdata;
    end else begin
      white_left_men = rsse_left_buf_men;
      white_left_wen = rsse_left_buf_wen;
      white_left_ren = rsse_left_buf_ren;
      white_left_addr = rsse_left_buf_addr;
      white_left_wdata = rsse_left_buf_wdata;
      white_right_men = rsse_right_buf_men;
      white_right_wen = rsse_right_buf_wen;
      white_right_ren = rsse_right_buf_ren;
      white_right_addr = rsse_right_buf_addr;
      white_right_wdata = rsse_right_buf_wdata;
    end
  end

  sadr_sram_256x16 u_white_left (
    .clk(core_clk),
    .rst_n(rst_n),
    .men(white_left_men),
    .wen(white_left_wen),
    .ren(white_left_ren),
    .addr(white_left_addr),
    .wdata(white_left_wdata),
    .rdata(white_left_rdata),
    .bist_en(bist_en_macro),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3])
  );

  sadr_sram_256x16 u_white_right (
    .clk(core_clk),
    .rst_n(rst_n),
    .men(white_right_men),
    .wen(white_right_wen),
    .ren(white_right_ren),
    .addr(white_right_addr),
    .wdata(white_right_wdata),
    .rdata(white_right_rdata),
    .bist_en(bist_en_macro),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[4])
  );

  // sequence estimators, the left one runs backward in time
  sadr_rsse #(
    .REVERSE(1'b1)
  ) u_rsse_left (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(rsse_start),
    .rho(rho),
    .history(midamble[7:0]),
    .buf_men(rsse_left_buf_men),
    .buf_wen(rsse_left_buf_wen),
    .buf_ren(rsse_left_buf_ren),
    .buf_addr(rsse_left_buf_addr),
    .buf_wdata(rsse_left_buf_wdata),
    .buf_rdata(white_left_rdata),
    .sv_men(rsse_left_sv_men),
    .sv_wen(rsse_left_sv_wen),
    .sv_ren(rsse_left_sv_ren),
    .sv_addr(rsse_left_sv_addr),
    .sv_wdata(rsse_left_sv_wdata),
    .sv_rdata(survivor_left_rdata),
    .busy(rsse_left_busy)
  );

  sadr_rsse #(
    .REVERSE(1'b0)
  ) u_rsse_right (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(rsse_start),
    .rho(rho),
    .history({midamble[45:44], midamble[47:46], midamble[49:48], midamble[51:50]}),
    .buf_men(rsse_right_buf_men),
    .buf_wen(rsse_right_buf_wen),
    .buf_ren(rsse_right_buf_ren),
    .buf_addr(rsse_right_buf_addr),
    .buf_wdata(rsse_right_buf_wdata),
    .buf_rdata(white_right_rdata),
    .sv_men(rsse_right_sv_men),
    .sv_wen(rsse_right_sv_wen),
    .sv_ren(rsse_right_sv_ren),
    .sv_addr(rsse_right_sv_addr),
    .sv_wdata(rsse_right_sv_wdata),
    .sv_rdata(survivor_right_rdata),
    .busy(rsse_right_busy)
  );

  sadr_sram_64x64 u_survivor_left (
    .clk(core_clk),
    .rst_n(rst_n),
    .men(rsse_left_sv_men),
    .wen(rsse_left_sv_wen),
    .ren(rsse_left_sv_ren),
    .addr(rsse_left_sv_addr),
    .wdata(rsse_left_sv_wdata),
    .rdata(survivor_left_rdata),
    .bist_en(bist_en_macro),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5])
  );

  sadr_sram_64x64 u_survivor_right (
    .clk(core_clk),
    .rst_n(rst_n),
    .men(rsse_right_sv_men),
    .wen(rsse_right_sv_wen),
    .ren(rsse_right_sv_ren),
    .addr(rsse_right_sv_addr),
    .wdata(rsse_right_sv_wdata),
    .rdata(survivor_right_rdata),
    .bist_en(bist_en_macro),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[6])
  );

  // register map
  sadr_regmap u_regmap (
    .clk(core_clk),
    .rst_n(rst_n),
    .cmd_write(cmd_write),
    .cmd_read(cmd_read),
    .cmd_addr(cmd_addr),
    .cmd_tag(cmd_tag),
    .cmd_data(cmd_data),
    .fifo_error(fifo_error),
    .length_error(length_error),
    .request_error(request_error),
    .train_active(train_active),
    .train_done(train_done),
    .tau(tau),
    .burst_sent(burst_sent),
    .tbl_men(regmap_tbl_men),
    .tbl_wen(regmap_tbl_wen),
    .tbl_ren(regmap_tbl_ren),
    .tbl_addr(regmap_tbl_addr),
    .tbl_wdata(regmap_tbl_wdata),
    .tbl_rdata(coef_rdata),
    .answer_push(answer_push),
    .answer_tag(answer_tag),
    .answer_addr(answer_addr),
    .answer_data(answer_data),
    .answer_full(answer_full),
    .last_tau(last_tau),
    .irq(out_irq)
  );

  // east stream
  sadr_packer u_packer (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .packet_start(packet_start),
    .tag(schedule_tag),
    .tsc(schedule_tsc),
    .tau(last_tau),
    .answer_push(answer_push),
    .answer_tag(answer_tag),
    .answer_addr(answer_addr),
    .answer_data(answer_data),
    .answer_full(answer_full),
    .rd_en(packer_rd_en),
    .rd_addr(packer_rd_addr),
    .left_rdata(white_left_rdata),
    .right_rdata(white_right_rdata),
    .burst_sent(burst_sent),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_data(out_data)
  );

  // memory test
  assign bist_en_macro = bist_en & ~scan_mode;

  sadr_mbist u_mbist (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .test_mode(test_mode),
    .bist_en(bist_en),
    .bist_hold(bist_hold),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_done(bist_done)
  );

endmodule
