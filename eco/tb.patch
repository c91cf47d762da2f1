diff -ruN a/tb/models/sadr_sram_models.sv b/tb/models/sadr_sram_models.sv
--- a/tb/models/sadr_sram_models.sv
+++ b/tb/models/sadr_sram_models.sv
@@ -91,6 +91,18 @@
     access_last <= A_MEN | A_BIST_MEN;
     seen <= sadr_macro_pkg::checks_on;
   end
+
+  // A_BIST_EN low at every edge while the bench asks for it, with the edges
+  // counted per macro so that the bench sees that every macro was checked
+  always @(posedge A_CLK)
+    if (sadr_macro_pkg::bist_en_low) begin
+      if (A_BIST_EN !== 1'b0) begin
+        $display("BENCH FAIL: %m: A_BIST_EN is %b at %0.3f ns, where it must stay low", A_BIST_EN, $realtime);
+        $finish;
+      end
+      if (index >= 0)
+        sadr_macro_pkg::bist_en_low_edges[index]++;
+    end
 endmodule
 
 module RM_IHPSG13_1P_512x64_c2_bm_bist (
diff -ruN a/tb/sadr_eq_tb.sv b/tb/sadr_eq_tb.sv
--- a/tb/sadr_eq_tb.sv
+++ b/tb/sadr_eq_tb.sv
@@ -31,6 +31,10 @@
   localparam int BIST_CLEAR = 16;
   localparam int SMP_RESET_SEEN = 3;
 
+  // the controller's leave sequence clears the fail bits at this core edge
+  // after bist_mode falls, counting the first edge that samples it low as one
+  localparam int BIST_CLEAR_EDGE = 13;
+
   // traffic after a reset that is not itself about the first access starts
   // this many sample cycles after the release
   localparam int SETTLE_SMP_CYCLES = 8;
@@ -115,6 +119,7 @@
 
   // run set-up
   string test_name;
+  string then_name;
   int unsigned seed;
   real core_period_ns;
   longint core_period_fs;
@@ -2489,6 +2494,107 @@
     drain_answers();
   endtask
 
+  // with scan_mode high the march does not reach the macros, whose A_BIST_EN
+  // must stay low, and each wrapper compares the word that its macro last read
+  // and still holds with both march values, so every fail bit is set; two
+  // bursts and a table read give every macro such a word before the test
+  task automatic run_bist_scan_mode();
+    int b;
+    int c;
+    int word_address;
+    int cleared;
+    longint start;
+    longint started;
+    longint window_start;
+    longint window_edges;
+    power_up();
+    b = random_range(0, CASES - 1);
+    c = (b + random_range(1, CASES - 1)) % CASES;
+    load_code(code_of(b));
+    load_code(code_of(c));
+    drain_answers();
+
+    // a functional read at every macro, both sample banks included
+    send_burst(b);
+    send_burst(c);
+    wait_quiet();
+    word_address = 64 * code_of(b) + random_range(0, 53);
+    table_read_word(word_address);
+    drain_answers();
+
+    // scan_mode rises while both resets are low
+    start = async_time(now_fs() + 1000);
+    fork
+      reset(1'b1, 1'b1);
+      begin
+        wait_until_fs(async_time(start + longint'(random_range(1, 3 * int'(SMP_PERIOD_NS))) * 1_000_000));
+        scan_mode = 1'b1;
+        sadr_macro_pkg::bist_en_low_edges = '{default: 0};
+        sadr_macro_pkg::bist_en_low = 1'b1;
+        window_start = core_cycle;
+      end
+    join
+    expect_clear_registers();
+    drain_answers();
+
+    // memory test
+    set_bist_mode(1'b1);
+    core_cycles(20);
+    fail_expected = '1;
+    pulse_bist_start(2);
+    started = core_cycle;
+    while (bist_done !== 1'b1 && core_cycle < started + 400_000)
+      @(posedge core_clk);
+    if (bist_done !== 1'b1)
+      fail("memory test in scan_mode did not finish");
+    $display("memory test in scan_mode took %0d cycles, bist_fail %b", core_cycle - started, bist_fail);
+    core_cycles(20);
+
+    // fail bits held until the clear edge
+    set_bist_mode(1'b0);
+    cleared = 0;
+    for (int edge_count = 1; edge_count <= BIST_CLEAR && cleared == 0; edge_count++) begin
+      @(negedge core_clk);
+      if (bist_fail === 7'd0)
+        cleared = edge_count;
+      else if (bist_fail !== fail_expected)
+        fail($sformatf("bist_fail %b at core edge %0d after bist_mode fell", bist_fail, edge_count));
+    end
+    if (cleared == 0)
+      fail($sformatf("bist_fail still set %0d core edges after bist_mode fell", BIST_CLEAR));
+    else if (cleared != BIST_CLEAR_EDGE)
+      fail($sformatf("bist_fail cleared at core edge %0d after bist_mode fell, expected %0d", cleared, BIST_CLEAR_EDGE));
+    else
+      $display("bist_fail cleared at core edge %0d after bist_mode fell", cleared);
+    fail_expected = '0;
+
+    // scan_mode falls while both resets are low
+    start = async_time(now_fs() + 1000);
+    fork
+      reset(1'b1, 1'b1);
+      begin
+        wait_until_fs(async_time(start + longint'(random_range(1, 3 * int'(SMP_PERIOD_NS))) * 1_000_000));
+        sadr_macro_pkg::bist_en_low = 1'b0;
+        scan_mode = 1'b0;
+        window_edges = core_cycle - window_start;
+      end
+    join
+    foreach (sadr_macro_pkg::bist_en_low_edges[m])
+      if (sadr_macro_pkg::bist_en_low_edges[m] != window_edges)
+        fail($sformatf("macro %0d checked A_BIST_EN at %0d of %0d core edges in scan_mode", m,
+                       sadr_macro_pkg::bist_en_low_edges[m], window_edges));
+    $display("A_BIST_EN low at all seven macros for %0d core edges in scan_mode", window_edges);
+    expect_clear_registers();
+
+    // the table kept its words, then a table load and a burst
+    table_read_word(word_address);
+    drain_answers();
+    load_code(code_of(b));
+    send_burst(b);
+    wait_quiet();
+    cfg_read_expect(A_STATUS, status_after(1, b));
+  endtask
+
   // figures and verdict
   bit figures_printed = 1'b0;
 
@@ -2569,11 +2675,24 @@
       "bist": run_bist();
       "overrun": run_overrun();
       "scan_reset": run_scan_reset();
+      "bist_scan_mode": run_bist_scan_mode();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish;
       end
     endcase
+
+    // a second run in the same simulation, since sign-off takes twelve runs at most
+    if ($value$plusargs("then=%s", then_name)) begin
+      wait_quiet();
+      $display("then test %s", then_name);
+      if (then_name == "bist_scan_mode")
+        run_bist_scan_mode();
+      else begin
+        $display("BENCH FAIL: unknown test %s", then_name);
+        $finish;
+      end
+    end
     finish_run();
   end
 
diff -ruN a/tb/sadr_macro_pkg.sv b/tb/sadr_macro_pkg.sv
--- a/tb/sadr_macro_pkg.sv
+++ b/tb/sadr_macro_pkg.sv
@@ -5,4 +5,6 @@
   int stuck_bit = 0;
   bit stuck_value = 1'b0;
   int stuck_placed = 0;
+  bit bist_en_low = 1'b0;
+  int bist_en_low_edges [7] = '{default: 0};
 endpackage
