TOP_BUILD = build/top
TOP_PACKAGES = $(sort $(wildcard rtl/common/*_pkg.sv)) $(sort $(wildcard rtl/top/*_pkg.sv))
TOP_RTL_FILES ?= $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)))
TOP_TILE_LEF ?= build/tile/views/dfe_tile.lef
TOP_TILE_LIB ?= build/tile/views/dfe_tile_slow.lib
TOP_TILE_FAST_LIB ?= build/tile/views/dfe_tile_fast.lib
TOP_SDC = constraints/dfe_top.sdc
TOP_NETLIST = $(TOP_BUILD)/synth/dfe_top.v
TOP_CTS_HOOKS = $(addprefix flow/dfe_top/,clock_trunk.tcl clock_balance.tcl cts_repair.tcl)
TOP_HOOKS = $(filter-out $(TOP_CTS_HOOKS),$(wildcard flow/dfe_top/*.tcl)) flow/dfe_top/config.mk
TOP_WORK = $(abspath $(TOP_BUILD)/orfs)
TOP_RESULTS = $(TOP_WORK)/results/asap7/dfe_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/dfe_top/base

# The platform's list of barred cells is set again here, since it would overwrite one in the design's settings.
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/dfe_top/config.mk) \
  WORK_HOME=$(TOP_WORK) OPENROAD_EXE=$(TOP_LAYOUT_EXE) NUM_CORES=4 \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_LIB=$(abspath $(TOP_TILE_LIB)) \
  TOP_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) TOP_HOLD_REPAIR_OPTIONS='$(TOP_HOLD_REPAIR_OPTIONS)' \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

.PHONY: top-synth top-floorplan top-place top-check top-cts top-route top-eco top-eco-weak-cell top-final top-gds top-signoff \
  top-signoff-timing

top-synth: $(TOP_NETLIST)

# Each stage follows the content of its inputs (flow/stamps.mk). The clock tree's own scripts restart the flow
# at the tree; every other setting, the netlist and the tile's views restart it at the floorplan.
$(eval $(call stamp_rule,top-synth,$(TOP_RTL_FILES) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_LEF) tools/synth_top.tcl))
$(eval $(call stamp_rule,top-layout,$(TOP_NETLIST) $(TOP_SDC) $(TOP_HOOKS) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB)))
$(eval $(call stamp_rule,top-cts,$(TOP_CTS_HOOKS) tools/top.mk))

$(TOP_NETLIST): $(call stamp,top-synth)
	mkdir -p $(TOP_BUILD)/synth
	TOP_SYNTH_DIR=$(TOP_BUILD)/synth TOP_RTL_FILES="$(TOP_RTL_FILES)" TOP_SDC=$(TOP_SDC) \
	  TOP_TILE_LIB=$(TOP_TILE_LIB) TOP_TILE_LEF=$(TOP_TILE_LEF) \
	  $(TOP_SYNTHESIS) > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|^cells|^registers|^worst' $(TOP_BUILD)/synth/synth.log

top-floorplan: $(TOP_BUILD)/floorplan.done

$(TOP_BUILD)/floorplan.done: $(call stamp,top-layout)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	touch $@

top-place: $(TOP_BUILD)/place.done

$(TOP_BUILD)/place.done: $(TOP_BUILD)/floorplan.done
	$(TOP_FLOW) do-place
	touch $@

top-check: $(TOP_BUILD)/place.done
	TOP_DEF=$(TOP_RESULTS)/3_place.def TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_FLOW_CONFIG=flow/dfe_top/config.mk \
	  openroad -exit -no_init scripts/check_top_floorplan.tcl

top-cts: $(TOP_BUILD)/cts.done

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/place.done $(call stamp,top-cts)
	$(TOP_FLOW) do-cts
	touch $@

# routing, saved after global and after detailed routing
top-route: $(TOP_BUILD)/route.done

$(TOP_BUILD)/grt.done: $(TOP_BUILD)/cts.done
	$(TOP_FLOW) do-grt
	touch $@

$(TOP_BUILD)/route.done: $(TOP_BUILD)/grt.done
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ECO on the routed database: repeaters of their own for output ports at the end of a deep buffer tree, and delay
# cells at the SRAM inputs that the routes leave under the ECO's hold margin.
# It reads the filled route and writes the database that the final stage reads, so that a change of its own
# settings redoes only this stage and the final one.
include flow/dfe_top/eco/settings.mk
TOP_ECO_INPUTS = flow/dfe_top/eco/sram_hold.tcl flow/dfe_top/eco/output_drivers.tcl flow/dfe_top/eco/settings.mk flow/dfe_tile/stage_report.tcl
$(eval $(call stamp_rule,top-eco,$(TOP_ECO_INPUTS)))

top-eco: $(TOP_BUILD)/eco.done

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/route.done $(call stamp,top-eco)
	rm -f $(TOP_RESULTS)/5_4_eco.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/dfe_top/eco/sram_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco $(TOP_ECO_SETTINGS)
	@test -f $(TOP_RESULTS)/5_4_eco.odb || { echo "top-eco: the ECO wrote no database"; exit 1; }
	grep -E '^(sram_hold|output_drivers|eco:|\[WARNING FLW-000[123])' $(TOP_WORK)/logs/asap7/dfe_top/base/5_4_eco.log
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	touch $@

# The ECO's slew and capacitance guard must stop the stage when its cell is too weak for an SRAM pin: HB1xp67,
# which drove 22 SRAM inputs at 0.46 ns against 0.32 ns at sign-off. Run on a routed top; it writes a log of its
# own and no database.
top-eco-weak-cell: $(TOP_BUILD)/route.done
	! $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/dfe_top/eco/sram_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco_weak_cell \
	  $(TOP_ECO_SETTINGS) TOP_ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R > $(TOP_BUILD)/eco_weak_cell.log 2>&1
	grep -q 'slew or capacitance faults at the new cells' $(TOP_BUILD)/eco_weak_cell.log \
	  || { echo "FAIL: the ECO did not stop on its guard with HB1xp67"; exit 1; }
	grep -E 'FLW-0003|^eco:' $(TOP_BUILD)/eco_weak_cell.log | head -5
	@echo "top-eco-weak-cell: the ECO refused HB1xp67, as it must"

# final database, netlist and GDS for sign-off
TOP_FINAL = $(TOP_BUILD)/final
TOP_TILE_GDS ?= build/tile/final/dfe_tile.gds

top-final: $(TOP_BUILD)/final.done

$(TOP_BUILD)/final.done: $(TOP_BUILD)/eco.done
	$(TOP_FLOW) do-finish
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/dfe_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/dfe_top.v
	touch $@

top-gds: $(TOP_BUILD)/final.done
	@test -f $(TOP_TILE_GDS) || { echo "top-gds: the tile's GDS $(TOP_TILE_GDS) does not exist yet"; exit 1; }
	$(TOP_FLOW) do-gds TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS))
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/dfe_top.gds

# timing between layouts, and the whole sign-off of the routed top, whose figures go to runs/signoff.csv
TOP_SIGNOFF_TIMING = slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics

top-signoff-timing:
	signoff run signoff/dfe_top.toml -j 4 --only $(TOP_SIGNOFF_TIMING) --out build/signoff/top-timing

top-signoff: $(TOP_BUILD)/final.done
	signoff run signoff/dfe_top.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/top-full
