FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
RELEASE_DIR ?= $(PROJECT_DIR)/build/release
RTL_DIR ?= $(PROJECT_DIR)/rtl

include $(RELEASE_DIR)/memories.mk

export DESIGN_NAME = sadr_eq
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(FLOW_DIR)/sadr_eq_func.sdc
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# release macros
export ADDITIONAL_LEFS = $(MEMORY_LEFS)
export ADDITIONAL_LIBS = $(MEMORY_SLOW_LIBS)
export ADDITIONAL_SLOW_LIBS = $(MEMORY_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(MEMORY_FAST_LIBS)
export ADDITIONAL_TYP_LIBS = $(MEMORY_TYP_LIBS)
export ADDITIONAL_GDS = $(MEMORY_GDS)

# synthesis
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8547
export REMOVE_ABC_BUFFERS = 1
