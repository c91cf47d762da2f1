SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := ci-flow
.DELETE_ON_ERROR:

# every stage at one pinned count, since runs repeat exactly only at a fixed count
NUM_CORES ?= 12
PYTHON ?= python3
OPENROAD ?= openroad
export TMPDIR ?= /tmp

BUILD ?= build
RELEASE_DIR ?= $(BUILD)/release
FLOW_BUILD ?= $(BUILD)/flow
RTL_DIR ?= rtl
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))

RESULTS := $(FLOW_BUILD)/results
REPORTS := $(FLOW_BUILD)/reports
LOGS := $(FLOW_BUILD)/logs
STAMPS := $(FLOW_BUILD)/stamps
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/sadr_eq/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# settings by stage
LANES ?=
MACRO_HALO ?= 20
MIN_ROUTING_LAYER ?= Metal2
MAX_ROUTING_LAYER ?= Metal5
PLACE_DENSITY ?= 0.62
SCAN_CHAINS ?= 0

-include $(RELEASE_DIR)/memories.mk
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MEMORY_SLOW_LIBS)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MEMORY_FAST_LIBS)

STAGE_ENV = RESULTS_DIR=$(abspath $(RESULTS)) REPORTS_DIR=$(abspath $(REPORTS)) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_DIR=$(abspath flow) SDC_FILE=$(abspath flow/sadr_eq_func.sdc) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  MACRO_HALO=$(MACRO_HALO) PLACE_DENSITY=$(PLACE_DENSITY) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) SCAN_CHAINS=$(SCAN_CHAINS) \
  QT_QPA_PLATFORM=offscreen
STAGE = env $(STAGE_ENV) $(OPENROAD) -no_init -exit -threads $(NUM_CORES)
TIMED = start=$$(date +%s); trap 'echo "$@: $$(( $$(date +%s) - start )) s"' EXIT;
# a constraint that matches nothing is only a warning in the timer, so the log is searched for it
CHECK_LOG = ! grep -E '^\[WARNING STA-[0-9]+\].*(not found|matches nothing)' $(1)

.PHONY: release check-release synth floorplan floorplan-negative scan pdn place check-place check-floorplan check-floorplan-negative ci-flow early ci clean-flow FORCE
FORCE:

$(RESULTS) $(REPORTS) $(LOGS) $(STAMPS) $(RELEASE_DIR):
	mkdir -p $@

# release

$(RELEASE_DIR)/stamp: FORCE | $(RELEASE_DIR)
	@$(PYTHON) flow/stamp.py $@ --var PDK_ROOT=$(PDK_ROOT) flow/release_setup.py $(RTL)

$(RELEASE_DIR)/memories.mk $(RELEASE_DIR)/shapes.txt &: $(RELEASE_DIR)/stamp
	$(PYTHON) flow/release_setup.py --out $(RELEASE_DIR) $(RTL)
	touch $(RELEASE_DIR)/memories.mk $(RELEASE_DIR)/shapes.txt

release: $(RELEASE_DIR)/memories.mk
	$(PYTHON) flow/check_shapes.py --release $(RELEASE_DIR)/shapes.txt $(RTL)

check-release: release
	@echo "check-release: a design that uses the withdrawn shape must fail"
	! $(PYTHON) flow/check_shapes.py --release $(RELEASE_DIR)/shapes.txt tests/cases/withdrawn_shape.sv

# synthesis

$(STAMPS)/synth: FORCE | $(STAMPS)
	@$(PYTHON) flow/stamp.py $@ --var LANES=$(LANES) $(RTL) flow/config.mk $(RELEASE_DIR)/memories.mk

$(RESULTS)/1_synth.odb: $(STAMPS)/synth $(RELEASE_DIR)/memories.mk | $(RESULTS) $(REPORTS) $(LOGS)
	@$(TIMED) \
	rm -rf $(ORFS_WORK); \
	env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  RELEASE_DIR=$(abspath $(RELEASE_DIR)) RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(NUM_CORES) LANES=$(LANES) synth \
	  > $(LOGS)/1_synth.log 2>&1 || { tail -40 $(LOGS)/1_synth.log; exit 1; }; \
	cp $(ORFS_RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v; \
	cp $(ORFS_RESULTS)/1_synth.odb $(RESULTS)/1_synth.odb; \
	$(STAGE) flow/unit_cells.tcl 2>&1 | tee $(LOGS)/1_units.log; \
	$(call CHECK_LOG,$(ORFS_WORK)/logs/ihp-sg13g2/sadr_eq/base/1_synth.log)

synth: release $(RESULTS)/1_synth.odb

# own stages, each from the previous database

$(STAMPS)/floorplan: FORCE | $(STAMPS)
	@$(PYTHON) flow/stamp.py $@ --var MACRO_HALO=$(MACRO_HALO) \
	  flow/floorplan.tcl flow/open.tcl flow/sadr_eq_func.sdc

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan | $(LOGS)
	@$(TIMED) $(STAGE) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log; $(call CHECK_LOG,$(LOGS)/2_floorplan.log)

# the frozen outline must refuse a netlist that fills it outside 51% to 53%
floorplan-negative: synth
	@echo "floorplan-negative: the netlist without its training array must be refused"
	mkdir -p $(BUILD)/floorplan_negative
	ln -sf $(abspath $(RESULTS))/1_synth.odb $(BUILD)/floorplan_negative/1_synth.odb
	! env $(STAGE_ENV) TAMPER=$(abspath tests/cases/floorplan_small_netlist.tcl) RESULTS_DIR=$(abspath $(BUILD))/floorplan_negative \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) flow/floorplan.tcl > $(LOGS)/2_floorplan_negative.log 2>&1
	grep -q "floorplan: starting utilization .* lies outside 51% to 53%" $(LOGS)/2_floorplan_negative.log

$(STAMPS)/scan: FORCE | $(STAMPS)
	@$(PYTHON) flow/stamp.py $@ flow/scan.tcl flow/open.tcl

$(RESULTS)/3_scan.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/scan | $(LOGS)
	@$(TIMED) $(STAGE) flow/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log; $(call CHECK_LOG,$(LOGS)/3_scan.log)

$(STAMPS)/pdn: FORCE | $(STAMPS)
	@$(PYTHON) flow/stamp.py $@ flow/pdn.tcl flow/open.tcl

$(RESULTS)/4_pdn.odb: $(RESULTS)/3_scan.odb $(STAMPS)/pdn | $(LOGS)
	@$(TIMED) $(STAGE) flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log; $(call CHECK_LOG,$(LOGS)/4_pdn.log)

$(STAMPS)/place: FORCE | $(STAMPS)
	@$(PYTHON) flow/stamp.py $@ --var PLACE_DENSITY=$(PLACE_DENSITY) --var MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  --var MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) flow/place.tcl flow/open.tcl flow/sadr_eq_func.sdc

$(RESULTS)/5_place.odb: $(RESULTS)/4_pdn.odb $(STAMPS)/place | $(LOGS)
	@$(TIMED) $(STAGE) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log; $(call CHECK_LOG,$(LOGS)/5_place.log)

$(REPORTS)/5_place.png: $(RESULTS)/5_place.odb flow/image.tcl
	$(STAGE) flow/image.tcl > $(LOGS)/5_image.log 2>&1

check-place: place
	$(STAGE) flow/check_place.tcl 2>&1 | tee $(LOGS)/check_place.log

floorplan: synth $(RESULTS)/2_floorplan.odb
scan: floorplan $(RESULTS)/3_scan.odb
pdn: scan $(RESULTS)/4_pdn.odb
place: pdn $(RESULTS)/5_place.odb $(REPORTS)/5_place.png

# floorplan and scan targets on the placed database

check-floorplan: place
	$(STAGE) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan-negative: place
	@echo "check-floorplan-negative: a mirrored sample bank and a pin on the north edge must fail"
	! TAMPER=$(abspath tests/cases/floorplan_tampered.tcl) $(STAGE) scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_negative.log 2>&1
	grep "check_floorplan: FAIL" $(LOGS)/check_floorplan_negative.log
	grep -q "u_sample_bank0/u_macro is MX, not R0" $(LOGS)/check_floorplan_negative.log
	grep -q "pin in_valid is on the north edge" $(LOGS)/check_floorplan_negative.log

ci-flow: check-release check-place check-floorplan check-floorplan-negative floorplan-negative

early: place
	signoff run signoff/sadr_eq.toml --early $(RESULTS)/5_place.odb --out $(BUILD)/signoff/early

ci:
	bash scripts/ci.sh

# reference model and unit benches

cases:
	$(PYTHON) model/gen_cases.py tests/cases
	$(PYTHON) tests/cases/gen_quiet.py

check-cases:
	$(PYTHON) model/gen_cases.py $(BUILD)/cases > /dev/null
	for name in table.hex bursts.hex expected.hex cases.txt; do cmp $(BUILD)/cases/$$name tests/cases/$$name; done

unit:
	bash tests/unit/run.sh

# mutant 32 proved equivalent, and a false assertion that must fail
formal:
	mkdir -p $(BUILD)/formal
	sby -f -d $(BUILD)/formal/proof tests/formal/round_end.sby proof > $(BUILD)/formal/proof.log
	tail -n 1 $(BUILD)/formal/proof.log
	! sby -f -d $(BUILD)/formal/negative tests/formal/round_end.sby negative > $(BUILD)/formal/negative.log
	grep "DONE (FAIL" $(BUILD)/formal/negative.log

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs $(FLOW_BUILD)/stamps $(ORFS_WORK)

-include tb/bench.mk
-include tests/unit/unit.mk
-include flow/backend.mk
-include scripts/checks.mk
-include scripts/layout.mk

# Every level from a clean checkout to GDS, then the sign-off command and, beside it, the project's own checks,
# which read the same final database and take a few threads each.
.PHONY: signoff

signoff: check-release check-floorplan eco views
	status=0; \
	$(MAKE) signoff-run SIGNOFF_JOBS=12 & run=$$!; \
	$(PYTHON) flow/check_shapes.py --release $(RELEASE_DIR)/shapes.txt $(RESULTS)/$(FINAL_STAGE).odb || status=1; \
	$(MAKE) reset-sim reset-sim-negative RESET_NETLIST=$(RESULTS)/$(FINAL_STAGE).v || status=1; \
	$(MAKE) scan-sim scan-sim-negative SCAN_NETLIST=$(RESULTS)/$(FINAL_STAGE).odb || status=1; \
	$(MAKE) measure-layout measure-layout-negative || status=1; \
	$(MAKE) check-abstract check-abstract-negative || status=1; \
	$(MAKE) check-model check-model-negative || status=1; \
	wait $$run || status=1; \
	exit $$status
