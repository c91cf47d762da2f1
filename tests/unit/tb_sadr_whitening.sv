`timescale 1ns/1ps

module tb_sadr_whitening;

  localparam int RECORD = 459;
  localparam int DEADLINE = 167;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [2:0]   tau = '0;
  logic [159:0] h0 = '0;
  logic [159:0] h1 = '0;
  logic [11:0]  w11 = '0;
  logic [11:0]  w01_re = '0;
  logic [11:0]  w01_im = '0;

  logic         smp_rd_en;
  logic [8:0]   smp_rd_addr;
  logic [63:0]  smp_rd_data;
  logic [63:0]  bank_out;
  logic         left_wr_en;
  logic [7:0]   left_addr;
  logic [15:0]  left_data;
  logic         right_wr_en;
  logic [7:0]   right_addr;
  logic [15:0]  right_data;
  logic [63:0]  rho;
  logic         busy;

  always #4 clk = ~clk;

  sadr_whitening u_whitening (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .tau(tau),
    .h0(h0),
    .h1(h1),
    .w11(w11),
    .w01_re(w01_re),
    .w01_im(w01_im),
    .smp_rd_en(smp_rd_en),
    .smp_rd_addr(smp_rd_addr),
    .smp_rd_data(smp_rd_data),
    .left_wr_en(left_wr_en),
    .left_addr(left_addr),
    .left_data(left_data),
    .right_wr_en(right_wr_en),
    .right_addr(right_addr),
    .right_data(right_data),
    .rho(rho),
    .busy(busy)
  );

  logic [63:0] vectors [0:20000];
  logic [63:0] bank [0:319];
  logic [15:0] left [0:255];
  logic [15:0] right [0:255];
  int          errors = 0;
  int          records;
  int          base;
  int          cycles;
  int          last_write;
  int          writes;

  // sample buffer: bank output one edge after the address, data register one later
  always @(posedge clk) begin
    if (smp_rd_en) begin
      bank_out <= smp_rd_addr < 9'd320 ? bank[smp_rd_addr] : {64{1'bx}};
    end
    smp_rd_data <= bank_out;
  end

  // symbol buffers, every write counted
  always @(posedge clk) begin
    if (left_wr_en) begin
      left[left_addr] <= left_data;
      writes++;
      last_write = cycles;
    end
    if (right_wr_en) begin
      right[right_addr] <= right_data;
      writes++;
      last_write = cycles;
    end
    if ((left_wr_en || right_wr_en || smp_rd_en) && !busy) begin
      errors++;
      $display("access while idle");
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
      for (int w = 0; w < 320; w++) begin
        bank[w] = vectors[base + 10 + w];
      end
      for (int a = 0; a < 256; a++) begin
        left[a] = 16'hDEAD;
        right[a] = 16'hDEAD;
      end
      tau <= vectors[base][2:0];
      h0 <= {vectors[base + 3][31:0], vectors[base + 2], vectors[base + 1]};
      h1 <= {vectors[base + 6][31:0], vectors[base + 5], vectors[base + 4]};
      w11 <= vectors[base + 7][11:0];
      w01_re <= vectors[base + 8][11:0];
      w01_im <= vectors[base + 9][11:0];
      @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      cycles = 0;
      writes = 0;
      do begin
        @(posedge clk);
        cycles++;
      end while (busy);
      @(posedge clk);
      if (rho !== vectors[base + 330]) begin
        errors++;
        $display("record %0d rho %016x expected %016x", record, rho, vectors[base + 330]);
      end
      for (int j = 0; j < 64; j++) begin
        if (left[j] !== vectors[base + 331 + j][15:0] || right[j] !== vectors[base + 395 + j][15:0]) begin
          errors++;
          if (errors < 20) $display("record %0d j %0d left %04x/%04x right %04x/%04x", record, j, left[j],
                                    vectors[base + 331 + j][15:0], right[j], vectors[base + 395 + j][15:0]);
        end
      end
      if (writes != 128 || last_write > DEADLINE) begin
        errors++;
        $display("record %0d: %0d writes, last at %0d", record, writes, last_write);
      end
    end
    $display("whitening: %0d records, last write %0d cycles after start, %0d errors", records, last_write, errors);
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
    if (!$value$plusargs("vectors=%s", name)) name = "whitening.hex";
    return name;
  endfunction

endmodule
