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

.PHONY: check-reset-4state check-slvt check-floorplan-figures check-bitslice check-scan-shift check-bad-inputs

# latest layouts: the routed one once it exists, else the placed one
CHECKS_TILE_DEF ?= $(firstword $(wildcard build/tile/final/dfe_tile.def) build/tile/dfe_tile_placed.def)
CHECKS_TILE_SIGNOFF ?= build/signoff/dfe_tile
CHECKS_TOP_SIGNOFF ?= build/signoff/dfe_top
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

# scan shift through every chain of the stitched tile and top, from netlists written from their layouts
SCAN_BUILD := $(CHECKS_BUILD)/scan
CHECKS_PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECKS_CELL_SOURCES := $(addprefix $(CHECKS_CELL_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(abspath tests/cells/sdfh_model.sv tests/cells/dffhqn_model.sv)
CHECKS_VERILATOR := verilator -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --build-jobs $(CHECKS_THREADS)

# layout to netlist: DEF, more LEFs, netlist
layout_netlist = mkdir -p $(dir $(3)); CHECK_DEF=$(1) CHECK_LEFS="$(2)" CHECK_NETLIST=$(3) FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -no_splash scripts/checks/write_netlist.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }

# The kit models only its RVT cells, so LVT and SLVT cells simulate as their RVT twins, and the flops take the
# models under tests/cells, because the kit's flop tables race behind a clock gate in a zero-delay run.
simulation_netlist = mkdir -p $(dir $(2)); sed -E 's/\bSDFHx[0-9]+_ASAP7_75t_(R|L|SL)\b/sdfh_model/; \
	s/\bDFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)\b/dffhqn_model/; s/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/' $(1) > $(2)
flop_count = grep -cE '^\s*(sdfh_model|dffhqn_model) ' $(abspath $(1))

# scan flush: folder, chains, wrapper, netlists, expected flops, more options
scan_flush = cd $(1) && $(CHECKS_VERILATOR) --binary --timing -GCHAINS=$(2) --top-module scan_shift_tb -Mdir obj $(6) \
	$(abspath $(4) $(3) tests/scan/scan_shift_tb.sv) $(CHECKS_CELL_SOURCES) > build.log 2>&1 || { grep -m5 '%Error' build.log; exit 1; }; \
	./obj/Vscan_shift_tb +flops=$(5) +verilator+rand+reset+2 +verilator+seed+1 > run.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|chain .* never)|Error' run.log; [ $$status -eq 0 ] && grep -q '^FIGURE scan_chains_intact $(2)$$' run.log

$(SCAN_BUILD)/tile/netlist.v: $(CHECKS_TILE_DEF) scripts/checks/write_netlist.tcl
	$(call layout_netlist,$<,,$(@D)/layout.v)
	$(call simulation_netlist,$(@D)/layout.v,$@)

$(SCAN_BUILD)/top/netlist.v: $(CHECKS_TOP_DEF) $(CHECKS_TOP_TILE_LEF) scripts/checks/write_netlist.tcl
	$(call layout_netlist,$<,$(CHECKS_PLATFORM_LEF)/fakeram7_256x32.lef $(CHECKS_TOP_TILE_LEF),$(@D)/layout.v)
	$(call simulation_netlist,$(@D)/layout.v,$@)

check-scan-shift: $(SCAN_BUILD)/tile/netlist.v $(SCAN_BUILD)/top/netlist.v
	@echo "tile alone, from $(CHECKS_TILE_DEF)"
	$(call scan_flush,$(SCAN_BUILD)/tile,4,tests/scan/scan_dut_tile.sv,$(SCAN_BUILD)/tile/netlist.v,$$($(call flop_count,$(SCAN_BUILD)/tile/netlist.v)))
	@echo "top with its tiles, from $(CHECKS_TOP_DEF)"
	tiles=$$(grep -cE '^\s*dfe_tile ' $(SCAN_BUILD)/top/netlist.v); \
	  flops=$$(( $$($(call flop_count,$(SCAN_BUILD)/top/netlist.v)) + tiles * $$($(call flop_count,$(SCAN_BUILD)/tile/netlist.v)) )); \
	  $(call scan_flush,$(SCAN_BUILD)/top,36,tests/scan/scan_dut_top.sv,$(SCAN_BUILD)/top/netlist.v $(SCAN_BUILD)/tile/netlist.v \
	    $(CHECKS_SRAM_MODEL),$$flops,--hierarchical $(abspath tests/tile_block.vlt))

# every check on an input that it must refuse: each must print its figure and fail
must_refuse = mkdir -p $(CHECKS_BUILD)/bad; ! ( $(1) ) > $(CHECKS_BUILD)/bad/$(2).log 2>&1 \
	&& grep '^FIGURE' $(CHECKS_BUILD)/bad/$(2).log | sed 's/$$/ (refused as it must be)/'

check-bad-inputs:
	$(call must_refuse,$(MAKE) -s -f scripts/checks/checks.mk check-reset-4state RESET_X_PLUSARGS=+no_core_reset,reset)
	$(call must_refuse,python3 scripts/checks/slvt_share.py --limit $(SLVT_LIMIT_PCT) case=tests/cases/slvt_heavy.def,slvt)
	$(call tile_floorplan_report,tests/cases/tile_off_column.settings,tests/cases/tile_off_column.def,tests/cases/tile_off_column.def,$(CHECKS_BUILD)/bad/tile.log)
	$(call must_refuse,python3 scripts/checks/floorplan_figures.py utilization $(CHECKS_BUILD)/bad/tile.log --target $(START_UTILIZATION_PCT) --tolerance 1,utilization)
	$(call must_refuse,python3 scripts/checks/floorplan_figures.py columns $(CHECKS_BUILD)/bad/tile.log --least $(BITSLICE_LEAST_PCT),bitslice)
	$(call top_floorplan_report,tests/cases/top_wide_channel.def,tests/cases/top_tile_block.lef,$(CHECKS_BUILD)/bad/top.log)
	$(call must_refuse,python3 scripts/checks/floorplan_figures.py channels $(CHECKS_BUILD)/bad/top.log --limit $(PLAIN_CHANNEL_LIMIT_UM) --count 3,channels)
	$(call simulation_netlist,tests/cases/scan_broken_tile.v,$(CHECKS_BUILD)/bad/scan/netlist.v)
	$(call must_refuse,$(call scan_flush,$(CHECKS_BUILD)/bad/scan,4,tests/scan/scan_dut_tile.sv,$(CHECKS_BUILD)/bad/scan/netlist.v,12),scan)
