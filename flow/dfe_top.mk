TOP_BUILD = build/top
TOP_PACKAGES = $(sort $(wildcard rtl/common/*_pkg.sv)) $(sort $(wildcard rtl/top/*_pkg.sv))
TOP_RTL_FILES ?= $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)))
TOP_TILE_LEF ?= build/tile/views/dfe_tile.lef
TOP_TILE_LIB ?= build/tile/views/dfe_tile_slow.lib
TOP_SDC = constraints/dfe_top.sdc
TOP_NETLIST = $(TOP_BUILD)/synth/dfe_top.v
TOP_HOOKS = $(wildcard flow/dfe_top/*.tcl) flow/dfe_top/config.mk
TOP_WORK = $(abspath $(TOP_BUILD)/orfs)
TOP_RESULTS = $(TOP_WORK)/results/asap7/dfe_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/dfe_top/base

# The platform's list of barred cells is set again here, since it would overwrite one in the design's settings.
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/dfe_top/config.mk) \
  WORK_HOME=$(TOP_WORK) OPENROAD_EXE=$(TOP_LAYOUT_EXE) NUM_CORES=4 \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_LIB=$(abspath $(TOP_TILE_LIB)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

.PHONY: top-synth top-floorplan top-place top-check

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL_FILES) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_LEF) tools/synth_top.tcl
	mkdir -p $(TOP_BUILD)/synth
	TOP_SYNTH_DIR=$(TOP_BUILD)/synth TOP_RTL_FILES="$(TOP_RTL_FILES)" TOP_SDC=$(TOP_SDC) \
	  TOP_TILE_LIB=$(TOP_TILE_LIB) TOP_TILE_LEF=$(TOP_TILE_LEF) \
	  $(TOP_SYNTHESIS) > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|^cells|^registers|^worst' $(TOP_BUILD)/synth/synth.log

top-floorplan: $(TOP_BUILD)/floorplan.done

$(TOP_BUILD)/floorplan.done: $(TOP_NETLIST) $(TOP_HOOKS) $(TOP_TILE_LEF) $(TOP_TILE_LIB)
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
