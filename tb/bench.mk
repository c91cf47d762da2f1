BENCH_BUILD := build/bench
BENCH_PERIOD_NS := 8.547
BENCH_RUNS := test=workload test=registers test=table test=training,seed=2 test=status_flood,seed=3 \
	test=core_reset,seed=4 test=sample_reset,seed=5 test=stale_fifo test=reset_min,seed=6 \
	test=bist,seed=7,stuck_macro=all test=overrun,seed=8 test=scan_reset,seed=9,then=bist_scan_mode
BENCH_LANES := 6 12
BENCH_LANES_RUNS := test=workload test=training,seed=2

# the kit's array model, behind the macro models of tb/models
BENCH_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_RTL = $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	2>/dev/null || echo rtl/*.sv))
BENCH_TB := tb/sadr_eq_tb.sv
BENCH_PKG := tb/sadr_macro_pkg.sv
BENCH_MODELS := $(wildcard tb/models/*.v tb/models/*.sv)
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -j 4 +define+FUNCTIONAL \
	--top-module sadr_eq_tb

# runs every plusargs set of $$runs on the binary in $$dir, from the project root
BENCH_LOOP = failed=0; all=$$(date +%s.%N); \
	for run in $$runs; do \
		log=$$dir/$$(echo $$run | tr '=,' '-_').log; \
		start=$$(date +%s.%N); \
		$$dir/obj/Vsadr_eq_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -v '^- ' $$log | tail -n 1 || true); \
		printf '%-28s %6.2f s  %s\n' "$$run" "$$seconds" "$$verdict"; \
		grep '^FIGURE' $$log | sed 's/^/    /' || true; \
		if [ "$$verdict" != "BENCH PASS" ]; then \
			grep -m 5 -E '^(ERROR|BENCH FAIL)' $$log | sed 's/^/    /' || true; \
			failed=1; \
		fi; \
	done; \
	printf '%-28s %6.2f s\n' "all runs" "$$(echo "$$(date +%s.%N) - $$all" | bc)"; \
	[ $$failed = 0 ]

.PHONY: bench bench-lanes bench-negative

$(BENCH_BUILD)/default/obj/Vsadr_eq_tb: $(BENCH_TB) $(BENCH_PKG) $(BENCH_MODELS) $(BENCH_RTL)
	@[ -n "$(BENCH_RTL)" ] || { echo "bench: no RTL files in design.json or rtl/"; exit 1; }
	@mkdir -p $(BENCH_BUILD)/default
	$(BENCH_VERILATOR) -Mdir $(BENCH_BUILD)/default/obj $(BENCH_RTL) $(BENCH_SRAM) $(BENCH_MODELS) $(BENCH_PKG) $(BENCH_TB) \
		> $(BENCH_BUILD)/default/build.log 2>&1 || { tail -n 30 $(BENCH_BUILD)/default/build.log; exit 1; }

bench: $(BENCH_BUILD)/default/obj/Vsadr_eq_tb
	@dir=$(BENCH_BUILD)/default; runs="$(BENCH_RUNS)"; $(BENCH_LOOP)

bench-negative: $(BENCH_BUILD)/default/obj/Vsadr_eq_tb
	@echo "bench-negative: a stuck bit in macro 4 that the bench expects in macro 5 must fail"
	$< +test=bist +seed=7 +stuck_macro=4 +stuck_expect=5 +period_ns=$(BENCH_PERIOD_NS) \
		> $(BENCH_BUILD)/default/negative.log 2>&1 || true
	grep -q "^BENCH FAIL" $(BENCH_BUILD)/default/negative.log
	grep -m 1 "bist_fail 0010000, where only 0100000 may be set" $(BENCH_BUILD)/default/negative.log
	@echo "bench-negative: training that stays active in the cycle at its end must fail the training run"
	rm -rf $(BENCH_BUILD)/train_end && mkdir -p $(BENCH_BUILD)/train_end/rtl
	cp $(BENCH_RTL) $(BENCH_BUILD)/train_end/rtl/
	sed -i "s/^\(      train_active <= .*\)cycle_next < 11'(TRAIN_END);/\1cycle_next <= 11'(TRAIN_END);/" \
		$(BENCH_BUILD)/train_end/rtl/sadr_sequencer.sv
	grep -q "train_active <= .*cycle_next <= 11'(TRAIN_END);" $(BENCH_BUILD)/train_end/rtl/sadr_sequencer.sv
	$(BENCH_VERILATOR) -Mdir $(BENCH_BUILD)/train_end/obj $(addprefix $(BENCH_BUILD)/train_end/rtl/,$(notdir $(BENCH_RTL))) \
		$(BENCH_SRAM) $(BENCH_MODELS) $(BENCH_PKG) $(BENCH_TB) > $(BENCH_BUILD)/train_end/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_BUILD)/train_end/build.log; exit 1; }
	$(BENCH_BUILD)/train_end/obj/Vsadr_eq_tb +test=training +seed=2 +period_ns=$(BENCH_PERIOD_NS) \
		> $(BENCH_BUILD)/train_end/negative.log 2>&1 || true
	grep -q "^BENCH FAIL" $(BENCH_BUILD)/train_end/negative.log
	grep -m 1 "status answer 30.....6: out_valid 1 out_sop 0 out_data 00000000, expected" $(BENCH_BUILD)/train_end/negative.log

# Verilator sets parameters of the top module only, and the top is the bench: the bench
# gets LANES for its end of training, and a build copy of it the override on its dut instance
bench-lanes:
	@[ -n "$(BENCH_RTL)" ] || { echo "bench-lanes: no RTL files in design.json or rtl/"; exit 1; }
	@for lanes in $(BENCH_LANES); do \
		dir=$(BENCH_BUILD)/lanes$$lanes; \
		mkdir -p $$dir; \
		sed "s/^  sadr_eq dut (/  sadr_eq #(.LANES($$lanes)) dut (/" $(BENCH_TB) > $$dir/sadr_eq_tb.sv; \
		grep -q "LANES($$lanes)) dut" $$dir/sadr_eq_tb.sv || { echo "bench-lanes: dut instance not found"; exit 1; }; \
		$(BENCH_VERILATOR) -GLANES=$$lanes -Mdir $$dir/obj $(BENCH_RTL) $(BENCH_SRAM) $(BENCH_MODELS) $(BENCH_PKG) \
			$$dir/sadr_eq_tb.sv > $$dir/build.log 2>&1 || { tail -n 30 $$dir/build.log; exit 1; }; \
		echo "LANES = $$lanes"; \
		runs="$(BENCH_LANES_RUNS)"; $(BENCH_LOOP) || exit 1; \
		for run in $(BENCH_LANES_RUNS); do \
			grep -q "^- LANES $$lanes," $$dir/$$(echo $$run | tr '=,' '-_').log || \
				{ echo "bench-lanes: the $$run log does not name LANES $$lanes"; exit 1; }; \
		done; \
	done
