`timescale 1ns/1ps

module tb_sadr_training;

  localparam int RECORD = 332;
  localparam int TABLE = 512;
  localparam int VARIANTS = 3;

  function automatic int lanes_of(input int v);
    return v == 0 ? 6 : (v == 1 ? 8 : 12);
  endfunction

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] start = '0;
  logic [2:0] tsc = '0;

  always #4 clk = ~clk;

  logic [63:0] vectors [0:20000];
  logic [63:0] bank [0:319];
  int          errors = 0;
  int          records;
  int          base;
  logic [2:0]  run;

  logic [VARIANTS-1:0]        busy;
  logic [VARIANTS-1:0][2:0]   tau;
  logic [VARIANTS-1:0][159:0] h0;
  logic [VARIANTS-1:0][159:0] h1;
  logic [VARIANTS-1:0][11:0]  w11;
  logic [VARIANTS-1:0][11:0]  w01_re;
  logic [VARIANTS-1:0][11:0]  w01_im;
  logic [VARIANTS-1:0][51:0]  midamble;
  logic [VARIANTS-1:0]        smp_rd_en;
  logic [VARIANTS-1:0][8:0]   smp_rd_addr;
  logic [VARIANTS-1:0]        tbl_rd_en;
  logic [VARIANTS-1:0][8:0]   tbl_rd_addr;

  for (genvar v = 0; v < VARIANTS; v++) begin : g_dut
    localparam int LANES = v == 0 ? 6 : (v == 1 ? 8 : 12);
    logic [63:0] smp_rd_data;
    logic [63:0] tbl_rd_data;
    logic [63:0] bank_out;

    sadr_training #(
      .LANES(LANES)
    ) u_training (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .start(start[v]),
      .tsc(tsc),
      .smp_rd_en(smp_rd_en[v]),
      .smp_rd_addr(smp_rd_addr[v]),
      .smp_rd_data(smp_rd_data),
      .tbl_rd_en(tbl_rd_en[v]),
      .tbl_rd_addr(tbl_rd_addr[v]),
      .tbl_rd_data(tbl_rd_data),
      .tau(tau[v]),
      .h0(h0[v]),
      .h1(h1[v]),
      .w11(w11[v]),
      .w01_re(w01_re[v]),
      .w01_im(w01_im[v]),
      .midamble(midamble[v]),
      .busy(busy[v])
    );

    // sample buffer: bank output one edge after the address, data register one later
    always @(posedge clk) begin
      if (smp_rd_en[v]) begin
        bank_out <= smp_rd_addr[v] < 9'd320 ? bank[smp_rd_addr[v]] : {64{1'bx}};
      end
      smp_rd_data <= bank_out;
    end

    RM_IHPSG13_1P_512x64_c2_bm_bist u_table (
      .A_CLK(clk),
      .A_MEN(tbl_rd_en[v]),
      .A_WEN(1'b0),
      .A_REN(tbl_rd_en[v]),
      .A_ADDR(tbl_rd_addr[v]),
      .A_DIN(64'd0),
      .A_DLY(1'b1),
      .A_DOUT(tbl_rd_data),
      .A_BM({64{1'b1}}),
      .A_BIST_CLK(clk),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(9'd0),
      .A_BIST_DIN(64'd0),
      .A_BIST_BM({64{1'b1}})
    );
  end

  task automatic load_table();
    for (int a = 0; a < TABLE; a = a + 1) begin
      g_dut[0].u_table.i_SRAM_1P_behavioral_bm_bist.memory[a] = vectors[1 + a];
      g_dut[1].u_table.i_SRAM_1P_behavioral_bm_bist.memory[a] = vectors[1 + a];
      g_dut[2].u_table.i_SRAM_1P_behavioral_bm_bist.memory[a] = vectors[1 + a];
    end
  endtask

  task automatic check(input int record, input int v);
    logic [159:0] expected_h0;
    logic [159:0] expected_h1;
    expected_h0 = {vectors[base + 324][31:0], vectors[base + 323], vectors[base + 322]};
    expected_h1 = {vectors[base + 327][31:0], vectors[base + 326], vectors[base + 325]};
    if (tau[v] !== vectors[base + 321][2:0] || h0[v] !== expected_h0 || h1[v] !== expected_h1 ||
        w11[v] !== vectors[base + 328][11:0] || w01_re[v] !== vectors[base + 329][11:0] ||
        w01_im[v] !== vectors[base + 330][11:0] || midamble[v] !== vectors[base + 331][51:0]) begin
      errors++;
      $display("record %0d lanes %0d: tau %0d/%0d w11 %03x/%03x w01 %03x %03x/%03x %03x h0 %s h1 %s midamble %s",
               record, lanes_of(v), tau[v], vectors[base + 321][2:0], w11[v], vectors[base + 328][11:0],
               w01_re[v], w01_im[v], vectors[base + 329][11:0], vectors[base + 330][11:0],
               h0[v] === expected_h0 ? "ok" : "differs", h1[v] === expected_h1 ? "ok" : "differs",
               midamble[v] === vectors[base + 331][51:0] ? "ok" : "differs");
    end
  endtask

  // reads only while busy, and only inside the observation window
  always @(posedge clk) begin
    for (int v = 0; v < VARIANTS; v++) begin
      if ((smp_rd_en[v] || tbl_rd_en[v]) && !busy[v] && !start[v]) begin
        errors++;
        $display("lanes %0d reads while idle", lanes_of(v));
      end
      if (smp_rd_en[v] && (smp_rd_addr[v] < 9'd142 || smp_rd_addr[v] > 9'd184)) begin
        errors++;
        $display("lanes %0d reads sample word %0d", lanes_of(v), smp_rd_addr[v]);
      end
    end
  end

  int cycles [VARIANTS];
  int longest [VARIANTS] = '{0, 0, 0};
  int limit [VARIANTS];

  initial begin
    $readmemh(vectors_file(), vectors, 0, vector_words() - 1);
    records = int'(vectors[0]);
    load_table();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int record = 0; record < records; record++) begin
      base = 1 + TABLE + record * RECORD;
      for (int w = 0; w < 320; w++) begin
        bank[w] = vectors[base + 1 + w];
      end
      tsc <= vectors[base][2:0];
      // every record at 8 lanes, the marked ones at 6 and 12 as well
      run = vectors[base][8] ? 3'b111 : 3'b010;
      start <= run;
      @(posedge clk);
      start <= '0;
      for (int v = 0; v < VARIANTS; v++) begin
        cycles[v] = 0;
        limit[v] = 72 * ((96 + lanes_of(v) - 1) / lanes_of(v)) + 64;
      end
      do begin
        @(posedge clk);
        for (int v = 0; v < VARIANTS; v++) begin
          if (busy[v]) cycles[v]++;
        end
      end while (busy != '0);
      for (int v = 0; v < VARIANTS; v++) begin
        if (cycles[v] > limit[v]) begin
          errors++;
          $display("record %0d lanes %0d busy for %0d cycles, limit %0d", record, lanes_of(v), cycles[v], limit[v]);
        end
        if (run[v]) check(record, v);
        if (cycles[v] > longest[v]) longest[v] = cycles[v];
      end
      repeat (record % 4) @(posedge clk);
    end
    $display("training: %0d records, longest busy %0d/%0d/%0d cycles at 6/8/12 lanes against %0d/%0d/%0d, %0d errors",
             records, longest[0], longest[1], longest[2], limit[0], limit[1], limit[2], errors);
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
    if (!$value$plusargs("vectors=%s", name)) name = "training.hex";
    return name;
  endfunction

endmodule
