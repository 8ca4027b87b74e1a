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

.PHONY: check-reset-4state check-slvt check-floorplan-figures check-bitslice check-scan-shift check-power-ratio check-clock-tree check-flat-timing check-bad-inputs

# latest layouts: the routed one once it exists, else the placed one
CHECKS_TILE_DEF ?= $(firstword $(wildcard build/tile/final/dfe_tile.def) build/tile/dfe_tile_placed.def)
CHECKS_TILE_SIGNOFF ?= build/signoff/tile-full
CHECKS_TOP_SIGNOFF ?= build/signoff/top-full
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

# run-time copies of the sequential Liberty, read by the power, clock tree and flat timing sessions
# They stand ahead of the rules that need them, since make expands a rule's prerequisites as it reads it.
CHECKS_SEQ_LIBRARIES := $(CHECKS_BUILD)/liberty
# The kit's clock gate times its clock arc only under an enable condition, which can leave the registers behind a
# gate untimed, so the run-time copies drop that condition, as sign-off does.
SEQ_COPIES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT,$(CHECKS_SEQ_LIBRARIES)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(CHECKS_SEQ_LIBRARIES)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
.PHONY: check-libraries
check-libraries: $(SEQ_COPIES)

# idle against full-load power of the standard cells, from the bench's workload and idle runs on the netlists:
# the routed ones with their typical parasitics once sign-off has run, else the synthesized ones with an ideal clock
POWER_BUILD := $(CHECKS_BUILD)/power
POWER_LIMIT_PCT := 15
POWER_ROUTED := $(and $(wildcard $(CHECKS_TOP_SIGNOFF)/layout/final.v),$(wildcard $(CHECKS_TILE_SIGNOFF)/layout/final.v))
POWER_TOP_NETLIST ?= $(if $(POWER_ROUTED),$(CHECKS_TOP_SIGNOFF)/layout/final.v,build/top/synth/dfe_top.v)
POWER_TILE_NETLIST ?= $(if $(POWER_ROUTED),$(CHECKS_TILE_SIGNOFF)/layout/final.v,build/tile/synth/dfe_tile.v)
POWER_TOP_SPEF ?= $(if $(POWER_ROUTED),$(CHECKS_TOP_SIGNOFF)/parasitics/TT.spef)
POWER_TILE_SPEF ?= $(if $(POWER_ROUTED),$(CHECKS_TILE_SIGNOFF)/parasitics/TT.spef)
POWER_BENCH := $(POWER_BUILD)/obj/Vbench
# the device in the activity file, below the harness's own top instance
POWER_SCOPE := bench/dfe_tb/dut

$(POWER_BUILD)/top.v: $(POWER_TOP_NETLIST)
	$(call simulation_netlist,$<,$@)

$(POWER_BUILD)/tile.v: $(POWER_TILE_NETLIST)
	$(call simulation_netlist,$<,$@)

# the bench as sign-off builds it, with a harness that writes the activity of a window
$(POWER_BENCH): $(POWER_BUILD)/top.v $(POWER_BUILD)/tile.v tb/dfe_tb.sv tests/power/power_harness.cpp
	cd $(POWER_BUILD) && $(CHECKS_VERILATOR) --cc --exe --build --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
	  --top-module dfe_tb --prefix Vbench -Mdir obj --hierarchical $(abspath tests/tile_block.vlt) top.v tile.v \
	  $(abspath $(CHECKS_SRAM_MODEL) tb/dfe_tb.sv tests/power/power_harness.cpp) $(CHECKS_CELL_SOURCES) > build.log 2>&1 \
	  || { grep -m5 '%Error' build.log; exit 1; }

# power of one run: name, log
run_power = $(POWER_BENCH) +test=$(1) +vectors=$(BUILD)/vectors +verilator+rand+reset+2 +verilator+seed+1 > $(2).bench.log 2>&1; \
	{ grep -qx 'BENCH PASS' $(2).bench.log && ! grep -q 'BENCH FAIL' $(2).bench.log; } \
	  || { tail -3 $(2).bench.log; echo "FAIL: the $(1) run fails on the netlist"; exit 1; }; \
	from=$$(sed -n 's/^FIGURE $(1)_from_ns //p' $(2).bench.log); to=$$(sed -n 's/^FIGURE $(1)_to_ns //p' $(2).bench.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "FAIL: the $(1) run names no power window"; exit 1; }; \
	echo "$(1): activity from $$from to $$to ns"; \
	$(POWER_BENCH) +test=$(1) +vectors=$(BUILD)/vectors +verilator+rand+reset+2 +verilator+seed+1 +power_saif=$(2).saif \
	  +power_from_ns=$$from +power_to_ns=$$to > $(2).trace.log 2>&1 || { tail -3 $(2).trace.log; exit 1; }; \
	CHECK_CORNER=TT CHECK_MODE=func CHECK_SDC=$(MODE_SDC_func) CHECK_TOP_NETLIST=$(POWER_TOP_NETLIST) \
	  CHECK_TILE_NETLIST=$(POWER_TILE_NETLIST) CHECK_TOP_SPEF=$(POWER_TOP_SPEF) CHECK_TILE_SPEF=$(POWER_TILE_SPEF) \
	  CHECK_ACTIVITY=$(2).saif CHECK_ACTIVITY_SCOPE=$(POWER_SCOPE) CHECK_RUN=$(1) CHECK_SEQ_LIBRARIES=$(CHECKS_SEQ_LIBRARIES) \
	  FLOW_HOME=$(FLOW_HOME) $(FLAT_TIMER) scripts/checks/power.tcl > $(2).power.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|FAIL|Error)' $(2).power.log; [ $$status -eq 0 ]

check-power-ratio: $(POWER_BENCH) $(SEQ_COPIES)
	@test -f $(BUILD)/vectors/workload.meta.hex || { echo "FAIL: no bench vectors under $(BUILD)/vectors"; exit 1; }
	@echo "netlists $(POWER_TOP_NETLIST) and $(POWER_TILE_NETLIST)"
	$(call run_power,workload,$(POWER_BUILD)/workload)
	$(call run_power,idle,$(POWER_BUILD)/idle)
	python3 scripts/checks/power_ratio.py --limit $(POWER_LIMIT_PCT) $(POWER_BUILD)/workload.power.log $(POWER_BUILD)/idle.power.log

# The clock tree and flat timing read each level's netlist and extracted parasitics from its sign-off run.
CHECKS_TIMER ?= sta -no_splash -exit
# flat sessions of 750,000 instances, power included, in the router's timer where the tools name one
FLAT_TIMER ?= $(CHECKS_TIMER)
INSERTION_LIMIT_PS := 595
SKEW_LIMIT_PS := 100


# flat session: script, corner, mode, constraints, netlists and parasitics, report
flat_session = mkdir -p $(dir $(6)); CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_SDC=$(4) $(5) CHECK_REPORT=$(6).txt \
	CHECK_SEQ_LIBRARIES=$(CHECKS_SEQ_LIBRARIES) CHECK_INSERTION_PS=$(INSERTION_LIMIT_PS) CHECK_SKEW_PS=$(SKEW_LIMIT_PS) \
	FLOW_HOME=$(FLOW_HOME) $(FLAT_TIMER) scripts/checks/$(1).tcl > $(6).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|FAIL|pass|flat)' $(6).log; [ $$status -eq 0 ] && grep -q '^pass' $(6).log

# each level's netlist and parasitics; the corner is the shell's
FLAT_LEVELS = CHECK_TOP_NETLIST=$(CHECKS_TOP_SIGNOFF)/layout/final.v CHECK_TILE_NETLIST=$(CHECKS_TILE_SIGNOFF)/layout/final.v \
	CHECK_TOP_SPEF=$(CHECKS_TOP_SIGNOFF)/parasitics/$$corner.spef CHECK_TILE_SPEF=$(CHECKS_TILE_SIGNOFF)/parasitics/$$corner.spef
MODE_SDC_func := constraints/dfe_top.sdc
MODE_SDC_shift := constraints/dfe_top_shift.sdc

# insertion from core_clk and skew over every register of the block, at the slow and fast corners
check-clock-tree: $(SEQ_COPIES)
	failed=0; for corner in SS FF; do \
	  $(call flat_session,clock_tree,$$corner,func,$(MODE_SDC_func),$(FLAT_LEVELS),$(CHECKS_BUILD)/clock/$$corner) || failed=1; \
	done; exit $$failed

# setup and hold across the hierarchy in both modes
check-flat-timing: $(SEQ_COPIES)
	failed=0; for mode in func shift; do for corner in SS FF; do \
	  sdc=$(MODE_SDC_func); [ $$mode = shift ] && sdc=$(MODE_SDC_shift); \
	  $(call flat_session,flat_timing,$$corner,$$mode,$$sdc,$(FLAT_LEVELS),$(CHECKS_BUILD)/flat/$$mode-$$corner) || failed=1; \
	done; done; exit $$failed

# every check on an input that it must refuse: each must print its figure and fail
# the hand-made netlists, parasitics and reports are written by tests/check_fixtures.py
FIXTURES := $(CHECKS_BUILD)/fixtures
SKEWED_LEVELS := CHECK_TOP_NETLIST=$(FIXTURES)/clock_top_skewed.v CHECK_TILE_NETLIST=$(FIXTURES)/clock_tile.v \
	CHECK_TOP_SPEF=$(FIXTURES)/clock_top_skewed.spef CHECK_TILE_SPEF=$(FIXTURES)/clock_tile.spef
BALANCED_LEVELS := CHECK_TOP_NETLIST=$(FIXTURES)/clock_top_balanced.v CHECK_TILE_NETLIST=$(FIXTURES)/clock_tile.v \
	CHECK_TOP_SPEF=$(FIXTURES)/clock_top_balanced.spef CHECK_TILE_SPEF=$(FIXTURES)/clock_tile.spef
must_refuse = mkdir -p $(CHECKS_BUILD)/bad; ! ( $(1) ) > $(CHECKS_BUILD)/bad/$(2).log 2>&1 \
	&& { grep -q '^FIGURE' $(CHECKS_BUILD)/bad/$(2).log || { echo "FAIL: bad input $(2) was refused without its figure"; false; }; } \
	&& grep '^FIGURE' $(CHECKS_BUILD)/bad/$(2).log | sed 's/$$/ (refused as it must be)/'

check-bad-inputs: $(SEQ_COPIES)
	python3 tests/check_fixtures.py $(FIXTURES)
	$(call must_refuse,$(MAKE) -s -f scripts/checks/checks.mk check-reset-4state RESET_X_PLUSARGS=+no_core_reset,reset)
	$(call must_refuse,python3 scripts/checks/slvt_share.py --limit $(SLVT_LIMIT_PCT) case=tests/cases/slvt_heavy.def,slvt)
	$(call tile_floorplan_report,tests/cases/tile_off_column.settings,tests/cases/tile_off_column.def,tests/cases/tile_off_column.def,$(CHECKS_BUILD)/bad/tile.log)
	$(call must_refuse,python3 scripts/checks/floorplan_figures.py utilization $(CHECKS_BUILD)/bad/tile.log --target $(START_UTILIZATION_PCT) --tolerance 1,utilization)
	$(call must_refuse,python3 scripts/checks/floorplan_figures.py columns $(CHECKS_BUILD)/bad/tile.log --least $(BITSLICE_LEAST_PCT),bitslice)
	$(call top_floorplan_report,tests/cases/top_wide_channel.def,tests/cases/top_tile_block.lef,$(CHECKS_BUILD)/bad/top.log)
	$(call must_refuse,python3 scripts/checks/floorplan_figures.py channels $(CHECKS_BUILD)/bad/top.log --limit $(PLAIN_CHANNEL_LIMIT_UM) --count 3,channels)
	$(call simulation_netlist,$(FIXTURES)/scan_broken_tile.v,$(CHECKS_BUILD)/bad/scan/netlist.v)
	$(call must_refuse,$(call scan_flush,$(CHECKS_BUILD)/bad/scan,4,tests/scan/scan_dut_tile.sv,$(CHECKS_BUILD)/bad/scan/netlist.v,12),scan)
	$(call must_refuse,python3 scripts/checks/power_ratio.py --limit $(POWER_LIMIT_PCT) $(FIXTURES)/power_full_load.log \
	  $(FIXTURES)/power_idle_high.log,power)
	$(call must_refuse,python3 scripts/checks/power_ratio.py --limit $(POWER_LIMIT_PCT) $(FIXTURES)/power_block_only.log \
	  $(FIXTURES)/power_idle_low.log,power-levels)
	$(call must_refuse,CHECK_CORNER=TT CHECK_MODE=func CHECK_SDC=tests/cases/clock_fixture.sdc $(BALANCED_LEVELS) \
	  CHECK_ACTIVITY=$(FIXTURES)/power_activity.saif CHECK_ACTIVITY_SCOPE=dfe_tb/dut CHECK_RUN=fixture \
	  CHECK_SEQ_LIBRARIES=$(CHECKS_SEQ_LIBRARIES) FLOW_HOME=$(FLOW_HOME) $(FLAT_TIMER) scripts/checks/power.tcl,power-scope)
	$(call must_refuse,CHECK_CORNER=TT CHECK_MODE=func CHECK_SDC=tests/cases/clock_fixture.sdc $(BALANCED_LEVELS) \
	  CHECK_ACTIVITY=$(FIXTURES)/power_activity.saif CHECK_ACTIVITY_SCOPE=$(POWER_SCOPE) CHECK_RUN=fixture \
	  CHECK_SEQ_LIBRARIES=$(CHECKS_SEQ_LIBRARIES) FLOW_HOME=$(FLOW_HOME) $(FLAT_TIMER) scripts/checks/power.tcl,power-share)
	$(call must_refuse,$(call flat_session,clock_tree,SS,func,tests/cases/clock_fixture.sdc,$(SKEWED_LEVELS),$(CHECKS_BUILD)/bad/clock/SS),clock)
	$(call must_refuse,$(call flat_session,flat_timing,FF,func,tests/cases/clock_fixture.sdc,$(SKEWED_LEVELS),$(CHECKS_BUILD)/bad/flat/FF),flat)
