`timescale 1ns / 1fs

module reset_sim_tb;

  localparam real CORE_PERIOD = 8.547;
  localparam real SMP_PERIOD = 38.462;
  localparam int RESET_SMP_CYCLES = 4;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic        core_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        smp_rst_n = 1'b1;
  logic        out_valid;
  logic        out_sop;
  logic [31:0] out_data;
  logic        out_irq;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic [6:0]  bist_fail;

  sadr_eq dut (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .in_valid(1'b0),
    .in_sop(1'b0),
    .in_data(32'd0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_data(out_data),
    .out_irq(out_irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // the sample clock starts 3.1 ns late, away from the core clock's edges
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(SMP_PERIOD / 2) smp_clk = ~smp_clk;
  end

  // output checks
  logic checking = 1'b0;
  int samples = 0;
  int control_unknown = 0;
  int data_unknown_idle = 0;
  int data_unknown_valid = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if (^{out_valid, out_sop, out_irq, bist_done, bist_fail, scan_out} === 1'bx) begin
        control_unknown++;
        if (control_unknown <= REPORT_LIMIT) begin
          $display("reset_sim: unknown control output at %0.3f ns: out_valid=%b out_sop=%b out_irq=%b bist_done=%b bist_fail=%b scan_out=%b",
                   $realtime, out_valid, out_sop, out_irq, bist_done, bist_fail, scan_out);
        end
      end
      if (^out_data === 1'bx) begin
        if (out_valid === 1'b0) begin
          data_unknown_idle++;
        end else begin
          data_unknown_valid++;
        end
      end
    end
  end

  // registers start unknown, so some control output must be unknown before the reset
  logic unknown_at_start;

  initial begin
    #15;
    unknown_at_start = ^{out_valid, out_sop, out_irq, bist_done, bist_fail, scan_out} === 1'bx;
    $display("reset_sim: control outputs before reset: %b %b %b %b %b %b",
             out_valid, out_sop, out_irq, bist_done, bist_fail, scan_out);
  end

  // resets
  initial begin
    #20;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    #(RESET_SMP_CYCLES * SMP_PERIOD + 1.0);
    checking = 1'b1;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    $display("reset_sim: resets released at %0.3f ns", $realtime);

    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    $display("reset_sim: %0d samples, %0d with an unknown control output", samples, control_unknown);
    $display("reset_sim: out_data unknown in %0d samples with out_valid low, %0d with out_valid not low",
             data_unknown_idle, data_unknown_valid);
    if (!unknown_at_start) begin
      $display("reset_sim: no control output was unknown before the reset, so the start state was not unknown");
    end
    if (unknown_at_start && samples >= RUN_CORE_CYCLES && control_unknown == 0 && data_unknown_valid == 0) begin
      $display("RESET_SIM PASS");
    end else begin
      $display("RESET_SIM FAIL");
    end
    $finish;
  end

endmodule
