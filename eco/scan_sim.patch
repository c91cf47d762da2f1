--- a/scripts/scan_sim/scan_sim.py
+++ b/scripts/scan_sim/scan_sim.py
@@ -10,13 +10,17 @@
 import time
 from pathlib import Path
 
-ROOT = Path(__file__).resolve().parents[2]
+# The bench files come from the tree that holds this script, which may be the patched copy in the build
+# folder; paths on the command line are taken from the current directory, the project root under make.
+SOURCE = Path(__file__).resolve().parents[2]
 HERE = Path(__file__).resolve().parent
 TOP = "sadr_eq"
 CHAINS = 8
 SMP_CHAIN = 7
 BROKEN_CHAIN = 3
-MODEL_DIR = ROOT / "tb" / "models"
+MODEL_DIR = SOURCE / "tb" / "models"
+MACRO_MODELS = MODEL_DIR / "sadr_sram_models.sv"
+MACRO_PACKAGE = SOURCE / "tb" / "sadr_macro_pkg.sv"
 REPORT_LIMIT = 10
 
 
@@ -27,7 +31,7 @@
 def run(command, log, timeout):
     start = time.time()
     with open(log, "w") as out:
-        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
+        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
         try:
             process.wait(timeout=timeout)
         except subprocess.TimeoutExpired:
@@ -333,11 +337,14 @@
     parser.add_argument("--out", default="build/scan_sim")
     parser.add_argument("--negative", action="store_true", help="break one chain link and expect the check to fail")
     parser.add_argument("--seed", type=int, default=1)
+    parser.add_argument("--loads", type=int, default=4, help="chain loads, each followed by a capture")
     parser.add_argument("--timeout", type=int, default=1500)
     arguments = parser.parse_args()
     started = time.time()
 
-    out = (ROOT / arguments.out).resolve()
+    if arguments.loads < 1:
+        raise CheckError("--loads must be at least 1")
+    out = Path(arguments.out).resolve()
     out.mkdir(parents=True, exist_ok=True)
     for tool in ("yosys", "verilator"):
         if shutil.which(tool) is None:
@@ -347,8 +354,9 @@
         raise CheckError("PDK_ROOT is not set")
     stdcell_lib = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
     sram_dir = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram"
-    netlist_file = (ROOT / arguments.netlist).resolve()
-    for path in (stdcell_lib, sram_dir, netlist_file):
+    core_model = sram_dir / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
+    netlist_file = Path(arguments.netlist).resolve()
+    for path in (stdcell_lib, sram_dir, core_model, MACRO_MODELS, MACRO_PACKAGE, netlist_file):
         if not path.exists():
             raise CheckError(f"{path} not found")
     sram_libs = sorted(str(path) for path in (sram_dir / "lib").glob("RM_IHPSG13_*_typ_1p20V_25C.lib"))
@@ -411,29 +419,36 @@
         f"read_liberty -ignore_miss_func {stdcell_lib}",
         f"write_verilog -noattr {out / 'cells.v'}",
     ]), out / "cells.out", arguments.timeout)
+    # the macros are the bench's models over the kit's array, which carry the A_BIST_EN pin rule
     modelled = set(re.findall(r"^module (\w+)", (out / "cells.v").read_text(), flags=re.M))
+    macro_types = set(re.findall(r"^module (\w+)", MACRO_MODELS.read_text(), flags=re.M))
     used = {cell["type"] for cell in netlist.cells.values()}
-    models = []
+    macros = sum(cell["type"].startswith("RM_") for cell in netlist.cells.values())
+    models = [MACRO_MODELS, core_model]
+    missing = []
     for cell_type in sorted(used - modelled):
         if cell_type.startswith("RM_"):
-            models.append(sram_dir / "verilog" / f"{cell_type}.v")
-        else:
+            if cell_type not in macro_types:
+                missing.append(f"{cell_type} in {MACRO_MODELS}")
+        elif (MODEL_DIR / f"{cell_type}.v").exists():
             models.append(MODEL_DIR / f"{cell_type}.v")
-    if any(cell_type.startswith("RM_IHPSG13_1P") for cell_type in used):
-        models.append(sram_dir / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
-    missing = [str(path) for path in models if not path.exists()]
+        else:
+            missing.append(str(MODEL_DIR / f"{cell_type}.v"))
     if missing:
         raise CheckError("no simulation model: " + ", ".join(missing))
+    if not macros:
+        raise CheckError("the netlist holds no macro, so the A_BIST_EN rules would judge nothing")
 
     # shift simulation
     if any(not chain["flops"] for chain in chains):
         raise CheckError("a chain without flops cannot be shifted")
-    seconds = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
-                   "+define+FUNCTIONAL", "--top-module", "scan_sim_tb", "-Mdir", str(out / "obj"),
-                   str(HERE / "scan_sim_tb.sv"), str(simulated), str(out / "cells.v")] + [str(path) for path in models],
+    seconds = run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
+                   "-Wno-style", "-j", "4", "+define+FUNCTIONAL", "--top-module", "scan_sim_tb", "-Mdir", str(out / "obj"),
+                   str(MACRO_PACKAGE), str(HERE / "scan_sim_tb.sv"), str(simulated), str(out / "cells.v")]
+                  + [str(path) for path in models],
                   out / "build.log", arguments.timeout)
     print(f"scan_sim: Verilator build in {seconds:.0f} s")
-    plusargs = [f"+seed={arguments.seed}"]
+    plusargs = [f"+seed={arguments.seed}", f"+loads={arguments.loads}"]
     for chain in chains:
         plusargs += [f"+length{chain['index']}={len(chain['flops'])}", f"+invert{chain['index']}={int(chain['inverted'])}"]
     seconds = run([str(out / "obj" / "Vscan_sim_tb")] + plusargs, out / "sim.log", arguments.timeout)
@@ -441,12 +456,21 @@
 
     verdict = None
     shifted = {}
+    rules = None
+    stops = []
     unparsed = []
     for line in (out / "sim.log").read_text(errors="replace").splitlines():
         match = re.match(r"scan_sim: chain (\d+) length (\d+) shifts (\d+) errors (\d+)$", line)
+        summary = re.match(r"scan_sim: macros (\d+) fewest edges (\d+) changes next to an access (\d+) "
+                           r"edges with A_BIST_EN high (\d+)$", line)
         if match:
             shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(4)))
             print(line)
+        elif summary:
+            rules = tuple(int(group) for group in summary.groups())
+        elif line.startswith("BENCH FAIL: "):
+            stops.append(line)
+            print(f"scan_sim: macro model: {line}")
         elif line in ("SCAN_SIM PASS", "SCAN_SIM FAIL"):
             verdict = line
         elif line.startswith("scan_sim: "):
@@ -455,22 +479,51 @@
             unparsed.append(line)
     if unparsed:
         raise CheckError(f"unexpected simulator output in {out / 'sim.log'}: {unparsed[0]!r}")
-    if verdict is None or sorted(shifted) != list(range(CHAINS)):
+    unloaded = sorted(shifted) == list(range(CHAINS))
+    if verdict is None or rules is None or not (unloaded or stops):
         raise CheckError(f"the simulation did not finish, see {out / 'sim.log'}")
     for chain in chains:
-        if shifted[chain["index"]][0] != len(chain["flops"]):
+        if chain["index"] in shifted and shifted[chain["index"]][0] != len(chain["flops"]):
             raise CheckError(f"chain {chain['index']} was simulated at the wrong length")
 
+    # the bench's datasheet rule repeats the macro models' one, which ends the run at its first violation
+    watched, fewest, changes, high_edges = rules
+    if watched != macros:
+        raise CheckError(f"the A_BIST_EN rules watched {watched} of the netlist's {macros} macros")
+    if bool(stops) != bool(changes):
+        raise CheckError(f"the bench saw {changes} A_BIST_EN changes next to an access where the macro models "
+                         f"stopped the run {len(stops)} times, see {out / 'sim.log'}")
+
     failed_chains = [index for index, (_, errors) in shifted.items() if errors]
-    passed = verdict == "SCAN_SIM PASS" and not failed_chains and not problems
+    reasons = []
+    if problems:
+        reasons.append(f"{len(problems)} chain problems")
+    if failed_chains:
+        reasons.append(f"shift errors on chains {failed_chains}")
+    if not unloaded:
+        reasons.append("the run ended before the chains were unloaded")
+    elif fewest < (arguments.loads + 1) * max(len(chain["flops"]) for chain in chains):
+        reasons.append(f"a macro saw only {fewest} clock edges, too few for the rules to judge the run")
+    if changes:
+        reasons.append(f"A_BIST_EN changed next to an access at {changes} macro clock edges (datasheet rule)")
+    if high_edges:
+        reasons.append(f"A_BIST_EN high at {high_edges} macro clock edges (held low in scan mode)")
+    if verdict != "SCAN_SIM PASS" and not reasons:
+        reasons.append(f"the bench ended {verdict}")
+    passed = not reasons
     print(f"scan_sim: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops on chains, "
-          f"{len(problems)} problems, shift errors on chains {failed_chains or 'none'}, {time.time() - started:.0f} s")
+          f"{len(problems)} problems, shift errors on chains {failed_chains or 'none'}"
+          f"{'' if unloaded else ' (not unloaded)'}, {macros} macros with at least {fewest} clock edges, A_BIST_EN "
+          f"changes next to an access {changes}, edges with A_BIST_EN high {high_edges}, {time.time() - started:.0f} s")
 
     if arguments.negative:
         caught = BROKEN_CHAIN in failed_chains and any(f"chain {BROKEN_CHAIN} is broken" in problem for problem in problems)
-        print("scan_sim: negative run " + ("failed as expected" if caught else "was not caught"))
+        if caught:
+            print("scan_sim: negative run failed as expected")
+        else:
+            print("scan_sim: negative run was not caught" + ("" if unloaded else ", as it ended before the unload"))
         return 0 if caught and not passed else 1
-    print("scan_sim: PASS" if passed else "scan_sim: FAIL")
+    print("scan_sim: PASS" if passed else "scan_sim: FAIL, " + "; ".join(reasons))
     return 0 if passed else 1
 
 
--- a/scripts/scan_sim/scan_sim_tb.sv
+++ b/scripts/scan_sim/scan_sim_tb.sv
@@ -1,8 +1,88 @@
 `timescale 1ns / 1ps
 
+package scan_sim_pkg;
+  localparam int REPORT_LIMIT = 5;
+
+  string phase = "load 1";
+  int macros = 0;
+  int macro_edges [$];
+  int changes = 0;
+  int high_edges = 0;
+endpackage
+
+// A_BIST_EN rules at every clock edge of one macro
+module scan_sim_macro_rules (
+  input wire A_CLK,
+  input wire A_MEN,
+  input wire A_BIST_MEN,
+  input wire A_BIST_EN
+);
+  string macro;
+  int index;
+  int dots = 0;
+  int edges = 0;
+  logic bist_en_last;
+  logic men_last;
+  logic bist_men_last;
+
+  // the rules are bound into the macro's model, so the macro is two names up
+  initial begin
+    macro = $sformatf("%m");
+    for (int i = macro.len() - 1; i >= 0; i--) begin
+      if (macro[i] == ".") begin
+        dots++;
+        if (dots == 2) begin
+          macro = macro.substr(0, i - 1);
+          break;
+        end
+      end
+    end
+    index = scan_sim_pkg::macros;
+    scan_sim_pkg::macros++;
+    scan_sim_pkg::macro_edges.push_back(0);
+  end
+
+  // The low rule judges every edge, the datasheet rule every edge after the first. A change counts only with
+  // an enable known high at one of its two edges, so that an X-to-value change out of the power-up state
+  // before any enable is known is no datasheet violation; Verilator has no X and starts every flop at zero, one
+  // legal power-up state. A_BIST_EN must be a known low at every edge, as the ECO's gate holds it low from
+  // scan_mode alone.
+  always @(posedge A_CLK) begin
+    edges++;
+    scan_sim_pkg::macro_edges[index] = edges;
+    if (edges > 1 && A_BIST_EN !== bist_en_last
+        && (men_last === 1'b1 || bist_men_last === 1'b1 || A_MEN === 1'b1 || A_BIST_MEN === 1'b1)) begin
+      scan_sim_pkg::changes++;
+      if (scan_sim_pkg::changes <= scan_sim_pkg::REPORT_LIMIT) begin
+        $display("scan_sim: datasheet rule: %s A_BIST_EN %b to %b from edge %0d to %0d, A_MEN %b %b, A_BIST_MEN %b %b (%0.3f ns, %s)",
+                 macro, bist_en_last, A_BIST_EN, edges - 1, edges, men_last, A_MEN, bist_men_last, A_BIST_MEN,
+                 $realtime, scan_sim_pkg::phase);
+      end
+    end
+    if (A_BIST_EN !== 1'b0) begin
+      scan_sim_pkg::high_edges++;
+      if (scan_sim_pkg::high_edges <= scan_sim_pkg::REPORT_LIMIT) begin
+        $display("scan_sim: low rule: %s A_BIST_EN %b at edge %0d (%0.3f ns, %s)", macro, A_BIST_EN, edges,
+                 $realtime, scan_sim_pkg::phase);
+      end
+    end
+    bist_en_last = A_BIST_EN;
+    men_last = A_MEN;
+    bist_men_last = A_BIST_MEN;
+  end
+endmodule
+
+bind sadr_sram_model scan_sim_macro_rules macro_rules (
+  .A_CLK(A_CLK),
+  .A_MEN(A_MEN),
+  .A_BIST_MEN(A_BIST_MEN),
+  .A_BIST_EN(A_BIST_EN)
+);
+
 module scan_sim_tb;
 
   localparam int CHAINS = 8;
+  localparam int SMP_CHAIN = 7;
   localparam int EXTRA_BITS = 16;
   localparam int REPORT_LIMIT = 5;
   localparam real SHIFT_PERIOD = 40.0;
@@ -46,76 +126,137 @@
     forever #(SHIFT_PERIOD / 2) smp_clk = ~smp_clk;
   end
 
+  // the macro models' pin rule, armed before the first clock edge
+  initial sadr_macro_pkg::checks_on = 1'b1;
+
   int length [CHAINS];
   bit invert [CHAINS];
   bit pattern [CHAINS][$];
   int errors [CHAINS];
   int seed = 1;
+  int loads = 4;
+  int longest = 0;
+  int cycles = 0;
+  bit setup_failed = 1'b0;
+  bit completed = 1'b0;
+
+  // one shift of one chain: the bit driven ahead of shift edge k is at scan_out ahead of edge k + length
+  task automatic shift_bit(input int chain, input int edge_index, input bit check);
+    logic sampled = scan_out[chain];
+    if (check && edge_index >= length[chain] && sampled !== (pattern[chain][edge_index - length[chain]] ^ invert[chain])) begin
+      errors[chain]++;
+      if (errors[chain] <= REPORT_LIMIT) begin
+        $display("scan_sim: chain %0d bit %0d expected %b got %b", chain, edge_index - length[chain],
+                 pattern[chain][edge_index - length[chain]] ^ invert[chain], sampled);
+      end
+    end
+    scan_in[chain] = pattern[chain][edge_index];
+  endtask
 
-  // the bit driven ahead of shift edge k must be at scan_out ahead of edge k + length
-  task automatic shift_chain(input int chain, input bit on_smp_clk);
-    int shifts = 2 * length[chain] + EXTRA_BITS;
-    logic sampled;
+  // every chain shifts on every cycle, the core chains at the core clock's falling edge and the
+  // sample chain a quarter period later, so that all loads end together ahead of a capture
+  task automatic shift(input int load, input int shifts, input bit check);
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      pattern[chain].delete();
+      for (int k = 0; k < shifts; k++) begin
+        pattern[chain].push_back(1'($urandom));
+      end
+    end
     for (int edge_index = 0; edge_index < shifts; edge_index++) begin
-      if (on_smp_clk) begin
-        @(negedge smp_clk);
-      end else begin
-        @(negedge core_clk);
-      end
-      sampled = scan_out[chain];
-      if (edge_index >= length[chain] && sampled !== (pattern[chain][edge_index - length[chain]] ^ invert[chain])) begin
-        errors[chain]++;
-        if (errors[chain] <= REPORT_LIMIT) begin
-          $display("scan_sim: chain %0d bit %0d expected %b got %b", chain, edge_index - length[chain],
-                   pattern[chain][edge_index - length[chain]] ^ invert[chain], sampled);
+      @(negedge core_clk);
+      cycles++;
+      scan_en = 1'b1;
+      scan_sim_pkg::phase = $sformatf("load %0d", load);
+      for (int chain = 0; chain < CHAINS; chain++) begin
+        if (chain != SMP_CHAIN) begin
+          shift_bit(chain, edge_index, check);
         end
       end
-      scan_in[chain] = pattern[chain][edge_index];
+      @(negedge smp_clk);
+      shift_bit(SMP_CHAIN, edge_index, check);
     end
-    $display("scan_sim: chain %0d length %0d shifts %0d errors %0d", chain, length[chain], shifts, errors[chain]);
+  endtask
+
+  // scan_en low over one rising edge of each clock
+  task automatic capture(input int load);
+    @(negedge core_clk);
+    cycles++;
+    scan_en = 1'b0;
+    scan_sim_pkg::phase = $sformatf("capture %0d", load);
+    @(negedge smp_clk);
   endtask
 
   initial begin
-    bit failed = 1'b0;
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("loads=%d", loads));
     void'($urandom(seed));
+    if (loads < 1) begin
+      $display("scan_sim: loads must be at least 1");
+      setup_failed = 1'b1;
+    end
     for (int chain = 0; chain < CHAINS; chain++) begin
       int value = 0;
       if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
         $display("scan_sim: no length for chain %0d", chain);
-        failed = 1'b1;
+        setup_failed = 1'b1;
       end
       if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
         invert[chain] = value[0];
       end
       errors[chain] = 0;
-      for (int k = 0; k < 2 * length[chain] + EXTRA_BITS; k++) begin
-        pattern[chain].push_back(1'($urandom));
-      end
+      longest = length[chain] > longest ? length[chain] : longest;
     end
 
-    if (!failed) begin
-      fork
-        shift_chain(0, 1'b0);
-        shift_chain(1, 1'b0);
-        shift_chain(2, 1'b0);
-        shift_chain(3, 1'b0);
-        shift_chain(4, 1'b0);
-        shift_chain(5, 1'b0);
-        shift_chain(6, 1'b0);
-        shift_chain(7, 1'b1);
-      join
-      for (int chain = 0; chain < CHAINS; chain++) begin
-        failed |= errors[chain] != 0;
+    // loads and captures
+    // A captured state cannot be predicted without the logic, so only the last load is compared as it
+    // shifts, over twice the longest chain; the loads ahead of it set the states the captures start from.
+    if (!setup_failed) begin
+      for (int load = 1; load <= loads; load++) begin
+        if (load < loads) begin
+          shift(load, longest, 1'b0);
+        end else begin
+          shift(load, 2 * longest + EXTRA_BITS, 1'b1);
+          for (int chain = 0; chain < CHAINS; chain++) begin
+            $display("scan_sim: chain %0d length %0d shifts %0d errors %0d", chain, length[chain],
+                     2 * longest + EXTRA_BITS, errors[chain]);
+          end
+        end
+        capture(load);
       end
+      @(negedge core_clk);
+      completed = 1'b1;
+    end
+    $finish;
+  end
+
+  // verdict, also when a macro model ends the run at its first violation
+  final begin
+    bit failed;
+    int fewest;
+    failed = setup_failed || !completed || scan_sim_pkg::changes != 0 || scan_sim_pkg::high_edges != 0;
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      failed |= errors[chain] != 0;
+    end
+    if (!completed && !setup_failed) begin
+      $display("scan_sim: run ended in %s at %0.3f ns, before the chains were unloaded", scan_sim_pkg::phase, $realtime);
     end
 
+    // every macro clocked in every shift and capture cycle, or the rules judged too little
+    fewest = scan_sim_pkg::macros == 0 ? 0 : scan_sim_pkg::macro_edges[0];
+    foreach (scan_sim_pkg::macro_edges[m]) begin
+      fewest = scan_sim_pkg::macro_edges[m] < fewest ? scan_sim_pkg::macro_edges[m] : fewest;
+    end
+    if (completed && fewest < cycles) begin
+      $display("scan_sim: a macro saw %0d clock edges in %0d shift and capture cycles", fewest, cycles);
+      failed = 1'b1;
+    end
+    $display("scan_sim: macros %0d fewest edges %0d changes next to an access %0d edges with A_BIST_EN high %0d",
+             scan_sim_pkg::macros, fewest, scan_sim_pkg::changes, scan_sim_pkg::high_edges);
     if (failed) begin
       $display("SCAN_SIM FAIL");
     end else begin
       $display("SCAN_SIM PASS");
     end
-    $finish;
   end
 
 endmodule
