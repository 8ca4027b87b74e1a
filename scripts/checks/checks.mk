# the project's own checks, beside sign-off; each prints FIGURE lines and fails on a miss
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD := $(BUILD)/checks
CHECKS_THREADS ?= 2

include tools/checks.mk

CHECKS_PACKAGES := $(sort $(wildcard rtl/*/*_pkg.sv))
CHECKS_RTL := $(CHECKS_PACKAGES) $(filter-out $(CHECKS_PACKAGES),$(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv)))
CHECKS_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_CLOCK_GATE_MODEL := $(CHECKS_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECKS_SRAM_MODEL := tb/models/fakeram7_256x32.sv

.PHONY: check-reset-4state

# four-state reset: no control output unknown once each reset has acted
RESET_X_BUILD := $(CHECKS_BUILD)/reset_x
RESET_X_PLUSARGS ?=

check-reset-4state:
	mkdir -p $(RESET_X_BUILD)
	printf '%s\n' $(CHECKS_RTL) $(CHECKS_SRAM_MODEL) $(CHECKS_CLOCK_GATE_MODEL) tests/reset_x_tb.sv > $(RESET_X_BUILD)/files.f
	$(call check_simulation,$(RESET_X_BUILD)/files.f,reset_x_tb,$(RESET_X_BUILD)/run.log,$(RESET_X_PLUSARGS)); \
	  status=$$?; grep -E '^(FIGURE|unknown|ERROR|reset check)' $(RESET_X_BUILD)/run.log; \
	  [ $$status -eq 0 ] && grep -qx 'FIGURE reset_unknown_outputs 0' $(RESET_X_BUILD)/run.log
