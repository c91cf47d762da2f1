LAYOUT_DB ?= $(RESULTS)/$(FINAL_STAGE).odb
LAYOUT_BUILD ?= $(BUILD)/checks/measure_layout
LAYOUT_SPEF_SLOW ?= $(wildcard $(basename $(LAYOUT_DB))_slow.spef)
LAYOUT_SPEF_FAST ?= $(wildcard $(basename $(LAYOUT_DB))_fast.spef)
MEASURE_LAYOUT = env $(STAGE_ENV) $(OPENROAD) -no_init -exit -threads 4 scripts/measure_layout.tcl

.PHONY: measure-layout measure-layout-negative

measure-layout:
	@mkdir -p $(LAYOUT_BUILD)
	LAYOUT_DB=$(abspath $(LAYOUT_DB)) SPEF_SLOW=$(abspath $(LAYOUT_SPEF_SLOW)) SPEF_FAST=$(abspath $(LAYOUT_SPEF_FAST)) \
	  $(MEASURE_LAYOUT) 2>&1 | tee $(LAYOUT_BUILD)/measure_layout.log

# The tampered copy has no parasitics of its own, so it is measured on placement estimates.
measure-layout-negative:
	@echo "measure-layout-negative: a core without rows and a late, an open, an unplaced and an undriven register clock must fail"
	@mkdir -p $(LAYOUT_BUILD)
	env LAYOUT_DB=$(abspath $(LAYOUT_DB)) TAMPERED_DB=$(abspath $(LAYOUT_BUILD)/tampered.odb) \
	  $(OPENROAD) -no_init -exit -threads 4 tests/cases/layout_tampered.tcl > $(LAYOUT_BUILD)/tamper.log 2>&1
	! LAYOUT_DB=$(abspath $(LAYOUT_BUILD)/tampered.odb) SPEF_SLOW= SPEF_FAST= $(MEASURE_LAYOUT) \
	  > $(LAYOUT_BUILD)/measure_layout_negative.log 2>&1
	grep "measure_layout: FAIL" $(LAYOUT_BUILD)/measure_layout_negative.log
	grep -q "the core holds no rows" $(LAYOUT_BUILD)/measure_layout_negative.log
	grep -q "skew at port registers .* is over the limit" $(LAYOUT_BUILD)/measure_layout_negative.log
	grep -q "clock pins have no clock arrival" $(LAYOUT_BUILD)/measure_layout_negative.log
	grep -q "clock net sinks are unplaced" $(LAYOUT_BUILD)/measure_layout_negative.log
	grep -q "clock nets have no driver" $(LAYOUT_BUILD)/measure_layout_negative.log
