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

.PHONY: check-reset-4state check-slvt check-floorplan-figures check-bitslice check-bad-inputs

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

# The floorplan checks of the tile and top flows already measure starting utilization, channel widths and column
# occupancy, so they are run here and only the lines of those figures are read. Their other items are judged by
# the flows' own checks, and a report without the figure's line fails.
CHECKS_TILE_FLOORPLAN_DEF ?= build/tile/dfe_tile_floorplan.def
CHECKS_TILE_SETTINGS ?= build/tile/dfe_tile_floorplan.settings
CHECKS_TOP_TILE_LEF ?= $(firstword $(wildcard build/tile/views/dfe_tile.lef) build/top/tile_views/dfe_tile.lef)
START_UTILIZATION_PCT := 58
PLAIN_CHANNEL_LIMIT_UM := 10
BITSLICE_LEAST_PCT := 95

# tile floorplan check: settings, floorplan layout, placed or routed layout, report
tile_floorplan_report = mkdir -p $(dir $(4)); TILE_SETTINGS=$(1) TILE_FLOORPLAN_DEF=$(2) TILE_PLACED_DEF=$(3) FLOW_HOME=$(FLOW_HOME) \
	openroad -threads $(CHECKS_THREADS) -exit -no_splash scripts/check_tile_floorplan.tcl > $(4) 2>&1 || true

# top floorplan check: layout, tile abstract, report
top_floorplan_report = mkdir -p $(dir $(3)); TOP_DEF=$(1) TOP_TILE_LEF=$(2) TOP_FLOW_CONFIG=flow/dfe_top/config.mk FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl > $(3) 2>&1 || true

check-floorplan-figures:
	$(call tile_floorplan_report,$(CHECKS_TILE_SETTINGS),$(CHECKS_TILE_FLOORPLAN_DEF),$(CHECKS_TILE_DEF),$(CHECKS_BUILD)/floorplan/tile.log)
	$(call top_floorplan_report,$(CHECKS_TOP_DEF),$(CHECKS_TOP_TILE_LEF),$(CHECKS_BUILD)/floorplan/top.log)
	python3 scripts/checks/floorplan_figures.py utilization $(CHECKS_BUILD)/floorplan/tile.log \
	  --target $(START_UTILIZATION_PCT) --tolerance 1
	python3 scripts/checks/floorplan_figures.py channels $(CHECKS_BUILD)/floorplan/top.log --limit $(PLAIN_CHANNEL_LIMIT_UM) --count 3

# datapath registers in their symbol column, on the routed tile once it exists
check-bitslice:
	$(call tile_floorplan_report,$(CHECKS_TILE_SETTINGS),$(CHECKS_TILE_FLOORPLAN_DEF),$(CHECKS_TILE_DEF),$(CHECKS_BUILD)/bitslice/tile.log)
	python3 scripts/checks/floorplan_figures.py columns $(CHECKS_BUILD)/bitslice/tile.log --least $(BITSLICE_LEAST_PCT)

# every check on an input that it must refuse: each must print its figure and fail
must_refuse = mkdir -p $(CHECKS_BUILD)/bad; ! $(1) > $(CHECKS_BUILD)/bad/$(2).log 2>&1 \
	&& grep -m1 '^FIGURE' $(CHECKS_BUILD)/bad/$(2).log | sed 's/$$/ (refused as it must be)/'

check-bad-inputs:
	$(call must_refuse,$(MAKE) -s -f scripts/checks/checks.mk check-reset-4state RESET_X_PLUSARGS=+no_core_reset,reset)
	$(call must_refuse,python3 scripts/checks/slvt_share.py --limit $(SLVT_LIMIT_PCT) case=tests/cases/slvt_heavy.def,slvt)
	$(call tile_floorplan_report,tests/cases/tile_off_column.settings,tests/cases/tile_off_column.def,tests/cases/tile_off_column.def,$(CHECKS_BUILD)/bad/tile.log)
	$(call must_refuse,python3 scripts/checks/floorplan_figures.py utilization $(CHECKS_BUILD)/bad/tile.log --target $(START_UTILIZATION_PCT) --tolerance 1,utilization)
	$(call must_refuse,python3 scripts/checks/floorplan_figures.py columns $(CHECKS_BUILD)/bad/tile.log --least $(BITSLICE_LEAST_PCT),bitslice)
	$(call top_floorplan_report,tests/cases/top_wide_channel.def,tests/cases/top_tile_block.lef,$(CHECKS_BUILD)/bad/top.log)
	$(call must_refuse,python3 scripts/checks/floorplan_figures.py channels $(CHECKS_BUILD)/bad/top.log --limit $(PLAIN_CHANNEL_LIMIT_UM) --count 3,channels)
