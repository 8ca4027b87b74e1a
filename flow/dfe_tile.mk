FLOW_HOME ?= /opt/orfs/flow

TILE_BUILD := build/tile
TILE_RTL ?= rtl/common/dfe_pkg.sv $(filter-out rtl/common/dfe_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/tile/*.sv)
TILE_SDC := constraints/dfe_tile.sdc
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/dfe_tile.v
TILE_WORK := $(abspath $(TILE_BUILD)/orfs)
TILE_RESULTS := $(TILE_WORK)/results/asap7/dfe_tile/base
TILE_PLACED_DEF := $(TILE_BUILD)/dfe_tile_placed.def
TILE_FLOORPLAN_DEF := $(TILE_BUILD)/dfe_tile_floorplan.def
TILE_SETTINGS := $(TILE_BUILD)/dfe_tile_floorplan.settings

# The platform sets its barred cells over any design setting, so they are given here. Every flop is an LVT
# scan flop, which repair may size.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL

TILE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/dfe_tile/config.mk) \
	WORK_HOME=$(TILE_WORK) \
	OPENROAD_EXE=$(ROUTER) \
	DONT_USE_CELLS='$(TILE_DONT_USE)' \
	SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) \
	-o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

.PHONY: tile-synth tile-floorplan tile-place tile-equivalence tile-check

tile-synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) $(TILE_SYNTHESIS_SCRIPT)
	mkdir -p $(TILE_SYNTH)
	$(call tile_synthesis,$(TILE_SYNTH),$(TILE_SDC),$(TILE_RTL))

# a new netlist, constraint or flow setting starts the layout afresh
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST) $(TILE_SDC) $(wildcard flow/dfe_tile/*)
	rm -rf $(TILE_WORK)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $@
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc

tile-floorplan: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_FLOW) floorplan

tile-place: tile-floorplan
	$(TILE_FLOW) place
	cp $(TILE_RESULTS)/3_5_place_dp.def $(TILE_PLACED_DEF)
	cp $(TILE_RESULTS)/2_floorplan.def $(TILE_FLOORPLAN_DEF)
	cp $(TILE_RESULTS)/2_floorplan.settings $(TILE_SETTINGS)

tile-equivalence: tile-place
	$(call tile_equivalence,$(TILE_BUILD)/equivalence,$(TILE_RESULTS)/3_5_place_dp.v,$(TILE_SYNTH)/stages,$(TILE_RTL))

tile-check: tile-place
	@TILE_SETTINGS=$(TILE_SETTINGS) TILE_FLOORPLAN_DEF=$(TILE_FLOORPLAN_DEF) TILE_PLACED_DEF=$(TILE_PLACED_DEF) \
		openroad -threads 4 -exit -no_splash scripts/check_tile_floorplan.tcl > $(TILE_BUILD)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|note|tile floorplan check)' $(TILE_BUILD)/check_floorplan.log; \
		[ $$status -eq 0 ] && grep -q '^tile floorplan check: all passed' $(TILE_BUILD)/check_floorplan.log

# views of the placed tile for the top's synthesis and early checks, until the routed tile writes its own
# The constraints lose their driving cells here, because the timing model would count them into every arc.
TILE_VIEW_DIR := $(TILE_BUILD)/views
.PHONY: tile-views
tile-views: $(TILE_VIEW_DIR)/dfe_tile_slow.lib

$(TILE_VIEW_DIR)/dfe_tile_slow.lib: $(TILE_PLACED_DEF) flow/dfe_tile/views.tcl $(TILE_SDC)
	mkdir -p $(TILE_VIEW_DIR)
	grep -v set_driving_cell $(TILE_SDC) > $(TILE_VIEW_DIR)/dfe_tile_views.sdc
	for view in slow:SS typical:TT fast:FF; do \
		VIEW_ROLE=$${view%%:*} VIEW_CORNER=$${view##*:} VIEW_DIR=$(TILE_VIEW_DIR) VIEW_DEF=$(TILE_PLACED_DEF) \
		VIEW_SDC=$(TILE_VIEW_DIR)/dfe_tile_views.sdc openroad -threads 4 -exit -no_splash flow/dfe_tile/views.tcl \
			> $(TILE_VIEW_DIR)/$${view%%:*}.log 2>&1 || { tail -20 $(TILE_VIEW_DIR)/$${view%%:*}.log; exit 1; }; \
	done
