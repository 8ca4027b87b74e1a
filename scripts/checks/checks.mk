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

.PHONY: check-reset-4state check-slvt check-bad-inputs

# latest layouts: the routed one once it exists, else the placed one
CHECKS_TILE_DEF ?= $(firstword $(wildcard build/tile/final/dfe_tile.def) build/tile/dfe_tile_placed.def)
CHECKS_TOP_DEF ?= $(firstword $(wildcard build/top/final/dfe_top.def) build/top/orfs/results/asap7/dfe_top/base/3_place.def)

# four-state reset: no control output unknown once each reset has acted
RESET_X_BUILD := $(CHECKS_BUILD)/reset_x
RESET_X_PLUSARGS ?=

check-reset-4state:
	mkdir -p $(RESET_X_BUILD)
	printf '%s\n' $(CHECKS_RTL) $(CHECKS_SRAM_MODEL) $(CHECKS_CLOCK_GATE_MODEL) tests/reset_x_tb.sv > $(RESET_X_BUILD)/files.f
	$(call check_simulation,$(RESET_X_BUILD)/files.f,reset_x_tb,$(RESET_X_BUILD)/run.log,$(RESET_X_PLUSARGS)); \
	  status=$$?; grep -E '^(FIGURE|unknown|ERROR|reset check)' $(RESET_X_BUILD)/run.log; \
	  [ $$status -eq 0 ] && grep -qx 'FIGURE reset_unknown_outputs 0' $(RESET_X_BUILD)/run.log

# SLVT share of each level's standard cells
SLVT_LIMIT_PCT := 35

check-slvt:
	python3 scripts/checks/slvt_share.py --limit $(SLVT_LIMIT_PCT) dfe_tile=$(CHECKS_TILE_DEF) dfe_top=$(CHECKS_TOP_DEF)

# every check on an input that it must refuse
check-bad-inputs:
	! $(MAKE) -s -f scripts/checks/checks.mk check-reset-4state RESET_X_PLUSARGS=+no_core_reset
	! python3 scripts/checks/slvt_share.py --limit $(SLVT_LIMIT_PCT) case=tests/cases/slvt_heavy.def
