`timescale 1ns/1ps

module tb_sadr_rsse;

  localparam int RECORD = 175;
  localparam int DEADLINE = 142;
  localparam int STEP_DEADLINE = 70;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  start = '0;
  logic [63:0] rho = '0;
  logic [7:0]  history = '0;

  logic [1:0]       buf_men;
  logic [1:0]       buf_wen;
  logic [1:0]       buf_ren;
  logic [1:0][7:0]  buf_addr;
  logic [1:0][15:0] buf_wdata;
  logic [1:0][15:0] buf_rdata;
  logic [1:0]       sv_men;
  logic [1:0]       sv_wen;
  logic [1:0]       sv_ren;
  logic [1:0][5:0]  sv_addr;
  logic [1:0][63:0] sv_wdata;
  logic [1:0][63:0] sv_rdata;
  logic [1:0]       busy;

  always #4 clk = ~clk;

  // one estimator of each direction, each with its own buffer and survivor memory
  for (genvar r = 0; r < 2; r++) begin : g_dut
    sadr_rsse #(
      .REVERSE(r[0])
    ) u_rsse (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .start(start[r]),
      .rho(rho),
      .history(history),
      .buf_men(buf_men[r]),
      .buf_wen(buf_wen[r]),
      .buf_ren(buf_ren[r]),
      .buf_addr(buf_addr[r]),
      .buf_wdata(buf_wdata[r]),
      .buf_rdata(buf_rdata[r]),
      .sv_men(sv_men[r]),
      .sv_wen(sv_wen[r]),
      .sv_ren(sv_ren[r]),
      .sv_addr(sv_addr[r]),
      .sv_wdata(sv_wdata[r]),
      .sv_rdata(sv_rdata[r]),
      .busy(busy[r])
    );

    RM_IHPSG13_1P_256x16_c2_bm_bist u_buffer (
      .A_CLK(clk),
      .A_MEN(buf_men[r]),
      .A_WEN(buf_wen[r]),
      .A_REN(buf_ren[r]),
      .A_ADDR(buf_addr[r]),
      .A_DIN(buf_wdata[r]),
      .A_DLY(1'b1),
      .A_DOUT(buf_rdata[r]),
      .A_BM({16{1'b1}}),
      .A_BIST_CLK(clk),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(8'd0),
      .A_BIST_DIN(16'd0),
      .A_BIST_BM({16{1'b1}})
    );

    RM_IHPSG13_1P_64x64_c2_bm_bist u_survivor (
      .A_CLK(clk),
      .A_MEN(sv_men[r]),
      .A_WEN(sv_wen[r]),
      .A_REN(sv_ren[r]),
      .A_ADDR(sv_addr[r]),
      .A_DIN(sv_wdata[r]),
      .A_DLY(1'b1),
      .A_DOUT(sv_rdata[r]),
      .A_BM({64{1'b1}}),
      .A_BIST_CLK(clk),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(6'd0),
      .A_BIST_DIN(64'd0),
      .A_BIST_BM({64{1'b1}})
    );
  end

  logic [63:0] vectors [0:20000];
  logic [15:0] buffer_image [0:255];
  int          errors = 0;
  int          records;
  int          base;
  int          reverse;
  int          cycles;
  int          last_survivor_write;
  int          last_buffer_write;

  task automatic load(input int r);
    for (int a = 0; a < 256; a++) begin
      buffer_image[a] = 16'hDEAD ^ a[15:0];
    end
    for (int j = 0; j < 64; j++) begin
      buffer_image[j] = vectors[base + 3 + j][15:0];
    end
    for (int a = 0; a < 256; a++) begin
      if (r == 0) begin
        g_dut[0].u_buffer.i_SRAM_1P_behavioral_bm_bist.memory[a] = buffer_image[a];
      end else begin
        g_dut[1].u_buffer.i_SRAM_1P_behavioral_bm_bist.memory[a] = buffer_image[a];
      end
    end
    for (int a = 0; a < 64; a++) begin
      if (r == 0) begin
        g_dut[0].u_survivor.i_SRAM_1P_behavioral_bm_bist.memory[a] = {64{1'bx}};
      end else begin
        g_dut[1].u_survivor.i_SRAM_1P_behavioral_bm_bist.memory[a] = {64{1'bx}};
      end
    end
  endtask

  task automatic check(input int record, input int r);
    logic [63:0] got;
    logic [15:0] word;
    for (int j = 0; j < 64; j++) begin
      got = r == 0 ? g_dut[0].u_survivor.i_SRAM_1P_behavioral_bm_bist.memory[j]
                   : g_dut[1].u_survivor.i_SRAM_1P_behavioral_bm_bist.memory[j];
      if (got !== vectors[base + 67 + j]) begin
        errors++;
        if (errors < 20) $display("record %0d survivor %0d got %016x expected %016x", record, j, got, vectors[base + 67 + j]);
      end
    end
    for (int a = 0; a < 256; a++) begin
      word = r == 0 ? g_dut[0].u_buffer.i_SRAM_1P_behavioral_bm_bist.memory[a]
                    : g_dut[1].u_buffer.i_SRAM_1P_behavioral_bm_bist.memory[a];
      if (a >= 128 && a < 172) begin
        if (word !== vectors[base + 131 + a - 128][15:0]) begin
          errors++;
          if (errors < 20) $display("record %0d soft word %0d got %04x expected %04x", record, a - 128, word, vectors[base + 131 + a - 128][15:0]);
        end
      end else if (word !== buffer_image[a]) begin
        errors++;
        if (errors < 20) $display("record %0d buffer address %0d overwritten", record, a);
      end
    end
  endtask

  // memory traffic outside the burst is an error
  always @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (!busy[r] && (buf_men[r] || sv_men[r])) begin
        errors++;
        $display("estimator %0d accesses memory while idle", r);
      end
    end
  end

  initial begin
    $readmemh(vectors_file(), vectors, 0, vector_words() - 1);
    records = int'(vectors[0]);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int record = 0; record < records; record++) begin
      base = 1 + record * RECORD;
      reverse = int'(vectors[base]);
      load(reverse);
      rho <= vectors[base + 1];
      history <= vectors[base + 2][7:0];
      @(posedge clk);
      start[reverse] <= 1'b1;
      @(posedge clk);
      start <= '0;
      cycles = 0;
      last_survivor_write = 0;
      last_buffer_write = 0;
      do begin
        @(posedge clk);
        cycles++;
        if (sv_men[reverse] && sv_wen[reverse]) last_survivor_write = cycles;
        if (buf_men[reverse] && buf_wen[reverse]) last_buffer_write = cycles;
      end while (busy[reverse]);
      if (last_survivor_write > STEP_DEADLINE || last_buffer_write > DEADLINE) begin
        errors++;
        $display("record %0d late: survivor %0d buffer %0d", record, last_survivor_write, last_buffer_write);
      end
      repeat (record % 3) @(posedge clk);
      check(record, reverse);
    end
    $display("rsse: %0d records, last survivor write at %0d, last soft write at %0d, %0d errors",
             records, last_survivor_write, last_buffer_write, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  function automatic int vector_words();
    int words;
    if (!$value$plusargs("words=%d", words)) words = 1;
    return words;
  endfunction

  function automatic string vectors_file();
    string name;
    if (!$value$plusargs("vectors=%s", name)) name = "rsse.hex";
    return name;
  endfunction

endmodule
