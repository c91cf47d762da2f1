`timescale 1ns / 1ps

module scan_sim_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 16;
  localparam int REPORT_LIMIT = 5;
  localparam real SHIFT_PERIOD = 40.0;

  logic             core_clk = 1'b0;
  logic             smp_clk = 1'b0;
  logic             scan_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic             bist_mode = 1'b0;
  logic             rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  sadr_eq dut (
    .smp_clk(smp_clk),
    .smp_rst_n(rst_n),
    .in_valid(1'b0),
    .in_sop(1'b0),
    .in_data(32'd0),
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .out_valid(),
    .out_sop(),
    .out_data(),
    .out_irq(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail()
  );

  // the sample clock runs a quarter period behind, so that no two edges coincide
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) smp_clk = ~smp_clk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int seed = 1;

  // the bit driven ahead of shift edge k must be at scan_out ahead of edge k + length
  task automatic shift_chain(input int chain, input bit on_smp_clk);
    int shifts = 2 * length[chain] + EXTRA_BITS;
    logic sampled;
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      if (on_smp_clk) begin
        @(negedge smp_clk);
      end else begin
        @(negedge core_clk);
      end
      sampled = scan_out[chain];
      if (edge_index >= length[chain] && sampled !== (pattern[chain][edge_index - length[chain]] ^ invert[chain])) begin
        errors[chain]++;
        if (errors[chain] <= REPORT_LIMIT) begin
          $display("scan_sim: chain %0d bit %0d expected %b got %b", chain, edge_index - length[chain],
                   pattern[chain][edge_index - length[chain]] ^ invert[chain], sampled);
        end
      end
      scan_in[chain] = pattern[chain][edge_index];
    end
    $display("scan_sim: chain %0d length %0d shifts %0d errors %0d", chain, length[chain], shifts, errors[chain]);
  endtask

  initial begin
    bit failed = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan_sim: no length for chain %0d", chain);
        failed = 1'b1;
      end
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        invert[chain] = value[0];
      end
      errors[chain] = 0;
      for (int k = 0; k < 2 * length[chain] + EXTRA_BITS; k++) begin
        pattern[chain].push_back(1'($urandom));
      end
    end

    if (!failed) begin
      fork
        shift_chain(0, 1'b0);
        shift_chain(1, 1'b0);
        shift_chain(2, 1'b0);
        shift_chain(3, 1'b0);
        shift_chain(4, 1'b0);
        shift_chain(5, 1'b0);
        shift_chain(6, 1'b0);
        shift_chain(7, 1'b1);
      join
      for (int chain = 0; chain < CHAINS; chain++) begin
        failed |= errors[chain] != 0;
      end
    end

    if (failed) begin
      $display("SCAN_SIM FAIL");
    end else begin
      $display("SCAN_SIM PASS");
    end
    $finish;
  end

endmodule
