# ECO 1 (release 1.1): A_BIST_EN of every macro held low while scan_mode is high.
# Release 1.0's RTL, bench and flow scripts stay as they are; the changes are the patches in eco/, applied here
# to a copy in the build folder.

ECO1_BUILD ?= $(BUILD)/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src eco1 eco1-synth eco1-bench eco1-bench-negative eco1-scan-sim eco1-scan-sim-negative eco1-scan-sim-release eco1-copy-views

# the patched copy of rtl/, tb/ and the scan shift simulation, made again when a patch or a patched file changes
$(ECO1_SRC)/stamp: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/models/* scripts/scan_sim/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/scripts
	cp -r rtl tb $(ECO1_SRC)/
	cp -r scripts/scan_sim $(ECO1_SRC)/scripts/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

eco1-src: $(ECO1_SRC)/stamp

# the ECO stage, on release 1.0's final database: the edit (eco/eco1.tcl), the routing of the changed nets with
# every other net held, in a session of its own read from the edited DEF (eco/eco1_route.tcl), and the routed
# nets' wiring copied into the edited database, fill, extraction and the figures (eco/eco1_final.tcl)
ECO1_SCRIPTS = eco/eco1.tcl eco/eco1_route.tcl eco/eco1_final.tcl eco/eco1_wires.tcl
# the libraries of the routing session, which reads a DEF
ECO1_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MEMORY_LEFS)
$(BACKEND_STAMPS)/eco1: FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO1_SCRIPTS) flow/backend.tcl

$(BACKEND_RESULTS)/10_eco1.odb $(BACKEND_RESULTS)/10_eco1.def &: $(BACKEND_RESULTS)/9_eco.odb $(BACKEND_STAMPS)/eco1
	$(BACKEND_STAGE) eco/eco1.tcl 2>&1 | tee $(BACKEND_LOGS)/10_eco1.log; $(call CHECK_LOG,$(BACKEND_LOGS)/10_eco1.log)
	$(call BACKEND_STAGE,ECO1_LEFS="$(ECO1_LEFS)" ECO1_DIR=$(abspath eco)) eco/eco1_route.tcl 2>&1 | tee $(BACKEND_LOGS)/10_eco1_route.log
	$(call BACKEND_STAGE,ECO1_DIR=$(abspath eco)) eco/eco1_final.tcl 2>&1 | tee $(BACKEND_LOGS)/10_eco1_final.log; $(call CHECK_LOG,$(BACKEND_LOGS)/10_eco1_final.log)

eco1: $(BACKEND_RESULTS)/10_eco1.gds

# synthesis of the patched RTL in a build folder of its own, for equivalence against the ECO's netlist
eco1-synth: $(ECO1_SRC)/stamp
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO1_BUILD)/flow RELEASE_DIR=$(ECO1_BUILD)/release RTL_DIR=$(ECO1_SRC)/rtl

# the bench on the patched RTL, and the patched bench on release 1.0's RTL, where the memory test in scan_mode
# must fail on A_BIST_EN
comma := ,
ECO1_BENCH_RUNS = $(subst test=scan_reset$(comma)seed=9,test=scan_reset$(comma)seed=9$(comma)then=bist_scan_mode,$(BENCH_RUNS))

eco1-bench: $(ECO1_SRC)/stamp
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO1_BUILD)/bench BENCH_RTL="$$(echo $(ECO1_SRC)/rtl/*.sv)" \
	  BENCH_TB=$(ECO1_SRC)/tb/sadr_eq_tb.sv BENCH_PKG=$(ECO1_SRC)/tb/sadr_macro_pkg.sv \
	  BENCH_MODELS="$$(echo $(ECO1_SRC)/tb/models/*.v $(ECO1_SRC)/tb/models/*.sv)" BENCH_RUNS="$(ECO1_BENCH_RUNS)"

eco1-bench-negative: $(ECO1_SRC)/stamp
	@echo "eco1-bench-negative: the memory test in scan_mode on release 1.0's RTL must fail on A_BIST_EN"
	@mkdir -p $(ECO1_BUILD)/bench_negative
	$(BENCH_VERILATOR) -Mdir $(ECO1_BUILD)/bench_negative/obj $(RTL) $(BENCH_SRAM) \
	  $$(echo $(ECO1_SRC)/tb/models/*.v $(ECO1_SRC)/tb/models/*.sv) $(ECO1_SRC)/tb/sadr_macro_pkg.sv \
	  $(ECO1_SRC)/tb/sadr_eq_tb.sv > $(ECO1_BUILD)/bench_negative/build.log 2>&1 || { tail -n 30 $(ECO1_BUILD)/bench_negative/build.log; exit 1; }
	$(ECO1_BUILD)/bench_negative/obj/Vsadr_eq_tb +test=bist_scan_mode +seed=10 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(ECO1_BUILD)/bench_negative/run.log 2>&1 || true
	grep -q "^BENCH FAIL" $(ECO1_BUILD)/bench_negative/run.log
	grep -m 1 "A_BIST_EN is 1 at .* where it must stay low" $(ECO1_BUILD)/bench_negative/run.log

# The scan shift simulation of the patch arms the macros' pin rule and captures after every load. It must pass
# on the ECO's database, break on a chain with a link tied low, and fail on release 1.0's database on the
# datasheet rule itself, naming a macro.
ECO1_SCAN_SIM = $(PYTHON) $(ECO1_SRC)/scripts/scan_sim/scan_sim.py

eco1-scan-sim: $(ECO1_SRC)/stamp
	$(ECO1_SCAN_SIM) $(RESULTS)/10_eco1.odb --out $(CHECKS_BUILD)/scan_sim/eco1

eco1-scan-sim-negative: $(ECO1_SRC)/stamp
	@echo "eco1-scan-sim-negative: a chain with one link tied low must fail"
	$(ECO1_SCAN_SIM) $(RESULTS)/10_eco1.odb --out $(CHECKS_BUILD)/scan_sim/eco1_negative --negative

eco1-scan-sim-release: $(ECO1_SRC)/stamp
	@echo "eco1-scan-sim-release: release 1.0's database must fail on the datasheet rule at a named macro"
	@mkdir -p $(CHECKS_BUILD)/scan_sim
	! $(ECO1_SCAN_SIM) $(RESULTS)/9_eco.odb --out $(CHECKS_BUILD)/scan_sim/release10 \
	  > $(CHECKS_BUILD)/scan_sim/release10.log 2>&1
	grep -m 1 "datasheet rule: .*/u_macro A_BIST_EN . to . from edge" $(CHECKS_BUILD)/scan_sim/release10.log

# the ECO's text views, committed beside release 1.0's
eco1-copy-views:
	@for name in $(TEXT_VIEWS); do \
	  test -s $(FLOW_BUILD)/views_eco1/$$name || { echo "eco1-copy-views: $(FLOW_BUILD)/views_eco1/$$name is missing"; exit 1; }; \
	done
	mkdir -p views/eco1
	cp $(addprefix $(FLOW_BUILD)/views_eco1/,$(TEXT_VIEWS)) views/eco1/
