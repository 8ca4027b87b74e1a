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

$(eval $(call stamp_rule,tile-synth,$(TILE_RTL) $(TILE_SDC) $(TILE_SYNTHESIS_SCRIPT)))
$(TILE_NETLIST): $(call stamp,tile-synth)
	mkdir -p $(TILE_SYNTH)
	$(call tile_synthesis,$(TILE_SYNTH),$(TILE_SDC),$(TILE_RTL))

# a new netlist, constraint or placement setting starts the layout afresh
TILE_PLACE_SETTINGS := $(addprefix flow/dfe_tile/,config.mk outline.tcl pins.tcl scan_swap.tcl pdn.tcl floorplan_view.tcl \
	columns.tcl scan_chains.tcl repair.tcl placed.tcl)
$(eval $(call stamp_rule,tile-layout,$(TILE_NETLIST) $(TILE_SDC) $(TILE_PLACE_SETTINGS)))
$(TILE_RESULTS)/1_2_yosys.v: $(call stamp,tile-layout)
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

# clock tree, routing and the final layout, each stage from the saved one before it
# A stage runs again when the content of its own settings changed after its database was saved, and the flow
# then redoes every later stage.
TILE_LATE_FLOW = $(TILE_FLOW) TILE_STAGE=late TILE_TREE_OPTIONS='$(TILE_TREE_OPTIONS)' TILE_HOLD_REPAIR_OPTIONS='$(TILE_HOLD_REPAIR_OPTIONS)'
TILE_LOGS := $(TILE_WORK)/logs/asap7/dfe_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/dfe_tile/base
TILE_CTS_SETTINGS := $(addprefix flow/dfe_tile/,post_place.mk clock_roots.tcl clock_repair.tcl stage_report.tcl) tools/tools.mk
TILE_ROUTE_SETTINGS := $(addprefix flow/dfe_tile/,route.mk routing_layers.tcl global_routed.tcl routed_repair.tcl)
TILE_FILL_SETTINGS := flow/dfe_tile/route_faults.tcl
TILE_FINAL_SETTINGS := flow/dfe_tile/final_figures.tcl
TILE_FINAL := $(TILE_BUILD)/final
TILE_FINAL_DEF := $(TILE_FINAL)/dfe_tile.def

# result to rebuild, stamp of the settings it follows
tile_stale = if [ -n "$$(find $(call stamp,$(2)) -newer $(TILE_RESULTS)/$(1) 2>/dev/null)" ]; then rm -f $(TILE_RESULTS)/$(1); fi
$(eval $(call stamp_rule,tile-cts,$(TILE_CTS_SETTINGS)))
$(eval $(call stamp_rule,tile-route,$(TILE_ROUTE_SETTINGS)))
$(eval $(call stamp_rule,tile-fill,$(TILE_FILL_SETTINGS)))
$(eval $(call stamp_rule,tile-final,$(TILE_FINAL_SETTINGS)))

.PHONY: tile-cts tile-route tile-final tile-gds tile-views-final tile-signoff

tile-cts: tile-place $(call stamp,tile-cts)
	$(call tile_stale,4_1_cts.odb,tile-cts)
	$(TILE_LATE_FLOW) cts

tile-route: tile-cts $(call stamp,tile-route) $(call stamp,tile-fill)
	$(call tile_stale,5_1_grt.odb,tile-route)
	$(call tile_stale,5_3_fillcell.odb,tile-fill)
	$(TILE_LATE_FLOW) route

tile-final: tile-route $(call stamp,tile-final)
	$(call tile_stale,6_1_fill.odb,tile-final)
	$(TILE_LATE_FLOW) $(TILE_LOGS)/6_report.log
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL_DEF)
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/dfe_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(TILE_FINAL)/dfe_tile.spef

tile-gds: tile-final
	$(TILE_LATE_FLOW) gds
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/dfe_tile.gds

# views of the placed tile for the top's synthesis and early checks, until the routed tile writes its own
# The constraints lose their driving cells here, because the timing model would count them into every arc.
TILE_VIEW_DIR := $(TILE_BUILD)/views
.PHONY: tile-views
tile-views: $(TILE_VIEW_DIR)/dfe_tile_slow.lib

# views: layout, parasitics or empty for the placed tile's estimates
define tile_views
	mkdir -p $(TILE_VIEW_DIR)
	grep -v set_driving_cell $(TILE_SDC) > $(TILE_VIEW_DIR)/dfe_tile_views.sdc
	for view in slow:SS typical:TT fast:FF; do \
		VIEW_ROLE=$${view%%:*} VIEW_CORNER=$${view##*:} VIEW_DIR=$(TILE_VIEW_DIR) VIEW_DEF=$(1) $(if $(2),VIEW_SPEF=$(2)) \
		VIEW_SDC=$(TILE_VIEW_DIR)/dfe_tile_views.sdc openroad -threads 8 -exit -no_splash flow/dfe_tile/views.tcl \
			> $(TILE_VIEW_DIR)/$${view%%:*}.log 2>&1 || { tail -20 $(TILE_VIEW_DIR)/$${view%%:*}.log; exit 1; }; \
	done
endef

$(eval $(call stamp_rule,tile-views,$(TILE_PLACED_DEF) flow/dfe_tile/views.tcl $(TILE_SDC)))
$(TILE_VIEW_DIR)/dfe_tile_slow.lib: $(call stamp,tile-views)
	$(call tile_views,$(TILE_PLACED_DEF))

# views of the routed tile, which replace those of the placed one
tile-views-final: tile-final
	$(call tile_views,$(TILE_FINAL_DEF),$(TILE_FINAL)/dfe_tile.spef)

# sign-off of the routed tile: the timing group between layouts, then the whole run
TILE_SIGNOFF_TIMING := slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics
.PHONY: tile-signoff-timing
tile-signoff-timing: tile-gds
	signoff run signoff/dfe_tile.toml -j 8 --only $(TILE_SIGNOFF_TIMING) --out build/signoff/tile-timing

TILE_SIGNOFF_RUN = signoff run signoff/dfe_tile.toml -j 6 $(SIGNOFF_FLAGS) --out build/signoff/tile-full
tile-signoff: tile-gds tile-views-final
	$(TILE_SIGNOFF_RUN)

# the same run on the layout and views already built, which rewrites none of the tile's files while the top reads them
.PHONY: tile-signoff-built
tile-signoff-built:
	$(TILE_SIGNOFF_RUN)
