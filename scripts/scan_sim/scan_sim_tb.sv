`timescale 1ns / 1ps

package scan_sim_pkg;
  localparam int REPORT_LIMIT = 5;

  string phase = "load 1";
  int macros = 0;
  int macro_edges [$];
  int changes = 0;
  int high_edges = 0;
endpackage

// A_BIST_EN rules at every clock edge of one macro
module scan_sim_macro_rules (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_BIST_MEN,
  input wire A_BIST_EN
);
  string macro;
  int index;
  int dots = 0;
  int edges = 0;
  logic bist_en_last;
  logic men_last;
  logic bist_men_last;

  // the rules are bound into the macro's model, so the macro is two names up
  initial begin
    macro = $sformatf("%m");
    for (int i = macro.len() - 1; i >= 0; i--) begin
      if (macro[i] == ".") begin
        dots++;
        if (dots == 2) begin
          macro = macro.substr(0, i - 1);
          break;
        end
      end
    end
    index = scan_sim_pkg::macros;
    scan_sim_pkg::macros++;
    scan_sim_pkg::macro_edges.push_back(0);
  end

  // The low rule judges every edge, the datasheet rule every edge after the first. A change counts only with
  // an enable known high at one of its two edges, so that an X-to-value change out of the power-up state
  // before any enable is known is no datasheet violation; Verilator has no X and starts every flop at zero, one
  // legal power-up state. A_BIST_EN must be a known low at every edge, as the gate in sadr_eq holds it low from
  // scan_mode alone.
  always @(posedge A_CLK) begin
    edges++;
    scan_sim_pkg::macro_edges[index] = edges;
    if (edges > 1 && A_BIST_EN !== bist_en_last
        && (men_last === 1'b1 || bist_men_last === 1'b1 || A_MEN === 1'b1 || A_BIST_MEN === 1'b1)) begin
      scan_sim_pkg::changes++;
      if (scan_sim_pkg::changes <= scan_sim_pkg::REPORT_LIMIT) begin
        $display("scan_sim: datasheet rule: %s A_BIST_EN %b to %b from edge %0d to %0d, A_MEN %b %b, A_BIST_MEN %b %b (%0.3f ns, %s)",
                 macro, bist_en_last, A_BIST_EN, edges - 1, edges, men_last, A_MEN, bist_men_last, A_BIST_MEN,
                 $realtime, scan_sim_pkg::phase);
      end
    end
    if (A_BIST_EN !== 1'b0) begin
      scan_sim_pkg::high_edges++;
      if (scan_sim_pkg::high_edges <= scan_sim_pkg::REPORT_LIMIT) begin
        $display("scan_sim: low rule: %s A_BIST_EN %b at edge %0d (%0.3f ns, %s)", macro, A_BIST_EN, edges,
                 $realtime, scan_sim_pkg::phase);
      end
    end
    bist_en_last = A_BIST_EN;
    men_last = A_MEN;
    bist_men_last = A_BIST_MEN;
  end
endmodule

bind sadr_sram_model scan_sim_macro_rules macro_rules (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_BIST_MEN(A_BIST_MEN),
  .A_BIST_EN(A_BIST_EN)
);

module scan_sim_tb;

  localparam int CHAINS = 8;
  localparam int SMP_CHAIN = 7;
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

  // the macro models' pin rule, armed before the first clock edge
  initial sadr_macro_pkg::checks_on = 1'b1;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int seed = 1;
  int loads = 4;
  int longest = 0;
  int cycles = 0;
  bit setup_failed = 1'b0;
  bit completed = 1'b0;

  // one shift of one chain: the bit driven ahead of shift edge k is at scan_out ahead of edge k + length
  task automatic shift_bit(input int chain, input int edge_index, input bit check);
    logic sampled = scan_out[chain];
    if (check && edge_index >= length[chain] && sampled !== (pattern[chain][edge_index - length[chain]] ^ invert[chain])) begin
      errors[chain]++;
      if (errors[chain] <= REPORT_LIMIT) begin
        $display("scan_sim: chain %0d bit %0d expected %b got %b", chain, edge_index - length[chain],
                 pattern[chain][edge_index - length[chain]] ^ invert[chain], sampled);
      end
    end
    scan_in[chain] = pattern[chain][edge_index];
  endtask

  // every chain shifts on every cycle, the core chains at the core clock's falling edge and the
  // sample chain a quarter period later, so that all loads end together ahead of a capture
  task automatic shift(input int load, input int shifts, input bit check);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].delete();
      for (int k = 0; k < shifts; k++) begin
        pattern[chain].push_back(1'($urandom));
      end
    end
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      @(negedge core_clk);
      cycles++;
      scan_en = 1'b1;
      scan_sim_pkg::phase = $sformatf("load %0d", load);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != SMP_CHAIN) begin
          shift_bit(chain, edge_index, check);
        end
      end
      @(negedge smp_clk);
      shift_bit(SMP_CHAIN, edge_index, check);
    end
  endtask

  // scan_en low over one rising edge of each clock
  task automatic capture(input int load);
    @(negedge core_clk);
    cycles++;
    scan_en = 1'b0;
    scan_sim_pkg::phase = $sformatf("capture %0d", load);
    @(negedge smp_clk);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("loads=%d", loads));
    void'($urandom(seed));
    if (loads < 1) begin
      $display("scan_sim: loads must be at least 1");
      setup_failed = 1'b1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan_sim: no length for chain %0d", chain);
        setup_failed = 1'b1;
      end
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        invert[chain] = value[0];
      end
      errors[chain] = 0;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // loads and captures
    // A captured state cannot be predicted without the logic, so only the last load is compared as it
    // shifts, over twice the longest chain; the loads ahead of it set the states the captures start from.
    if (!setup_failed) begin
      for (int load = 1; load <= loads; load++) begin
        if (load < loads) begin
          shift(load, longest, 1'b0);
        end else begin
          shift(load, 2 * longest + EXTRA_BITS, 1'b1);
          for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_sim: chain %0d length %0d shifts %0d errors %0d", chain, length[chain],
                     2 * longest + EXTRA_BITS, errors[chain]);
          end
        end
        capture(load);
      end
      @(negedge core_clk);
      completed = 1'b1;
    end
    $finish;
  end

  // verdict, also when a macro model ends the run at its first violation
  final begin
    bit failed;
    int fewest;
    failed = setup_failed || !completed || scan_sim_pkg::changes != 0 || scan_sim_pkg::high_edges != 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failed |= errors[chain] != 0;
    end
    if (!completed && !setup_failed) begin
      $display("scan_sim: run ended in %s at %0.3f ns, before the chains were unloaded", scan_sim_pkg::phase, $realtime);
    end

    // every macro clocked in every shift and capture cycle, or the rules judged too little
    fewest = scan_sim_pkg::macros == 0 ? 0 : scan_sim_pkg::macro_edges[0];
    foreach (scan_sim_pkg::macro_edges[m]) begin
      fewest = scan_sim_pkg::macro_edges[m] < fewest ? scan_sim_pkg::macro_edges[m] : fewest;
    end
    if (completed && fewest < cycles) begin
      $display("scan_sim: a macro saw %0d clock edges in %0d shift and capture cycles", fewest, cycles);
      failed = 1'b1;
    end
    $display("scan_sim: macros %0d fewest edges %0d changes next to an access %0d edges with A_BIST_EN high %0d",
             scan_sim_pkg::macros, fewest, scan_sim_pkg::changes, scan_sim_pkg::high_edges);
    if (failed) begin
      $display("SCAN_SIM FAIL");
    end else begin
      $display("SCAN_SIM PASS");
    end
  end

endmodule
