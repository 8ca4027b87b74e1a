# idle power with clock gates held open, as four mutants that change no output leave them, through the power
# check's own flow on edited copies of the routed netlists
GATE_POWER_BUILD := $(CHECKS_BUILD)/gate-power
GATE_TILE_NETLIST := $(CHECKS_TILE_SIGNOFF)/layout/final.v
GATE_TOP_NETLIST := $(CHECKS_TOP_SIGNOFF)/layout/final.v
GATE_ROOT_CELLS := $(addsuffix .u_cell,u_gate_front u_gate_middle u_gate_back u_gate_reestimation)
GATE_ROOT_COUNT := 4
GATE_MUTANT := python3 scripts/checks/gate_mutant.py

.PHONY: check-gate-mutant-power check-gate-mutant-bad-input gate-power-variant

# The edits are made in the tile's netlist, which every lane uses, so each holds the gates open in all eight
# tiles. A mutant of one lane's tile raises the block's idle power by one tile's rise.
# root gates: enable high, as the tile's loading term with cfg_load held high (tile mutant 90) and the
# re-estimation's active term with s8_valid_q held high (top mutant 98) leave it
$(GATE_POWER_BUILD)/root-gates/layout_tile.v: $(GATE_TILE_NETLIST) scripts/checks/gate_mutant.py
	mkdir -p $(@D)
	$(GATE_MUTANT) --module dfe_tile --pin ENA --cells $(GATE_ROOT_CELLS) --expect $(GATE_ROOT_COUNT) \
	  --label root_gates $< $@

# copy gate 3: enable high, as its enable stuck at 1 leaves it (tile mutant 14)
$(GATE_POWER_BUILD)/copy-gate-3/layout_tile.v: $(GATE_TILE_NETLIST) scripts/checks/gate_mutant.py
	mkdir -p $(@D)
	$(GATE_MUTANT) --module dfe_tile --pin ENA --cells u_gate_copy3.u_cell --expect 1 --label copy_gate_3 $< $@

# copy gate 6: test enable high, as scan_en stuck at 1 at that pin leaves it (top mutant 14)
$(GATE_POWER_BUILD)/copy-gate-6/layout_tile.v: $(GATE_TILE_NETLIST) scripts/checks/gate_mutant.py
	mkdir -p $(@D)
	$(GATE_MUTANT) --module dfe_tile --pin SE --cells u_gate_copy6.u_cell --expect 1 --label copy_gate_6 $< $@

# one variant through the power check's workload and idle runs: name, tile netlist
gate_power = $(MAKE) -s -f scripts/checks/checks.mk -f scripts/checks/gate_power.mk gate-power-variant SHELL=$(SHELL) \
	POWER_BUILD=$(GATE_POWER_BUILD)/$(1) POWER_TILE_NETLIST=$(2) POWER_TOP_NETLIST=$(GATE_TOP_NETLIST) \
	POWER_TILE_SPEF=$(CHECKS_TILE_SIGNOFF)/parasitics/TT.spef POWER_TOP_SPEF=$(CHECKS_TOP_SIGNOFF)/parasitics/TT.spef \
	&& touch $(GATE_POWER_BUILD)/$(1)/power.done

gate-power-variant: $(POWER_BENCH) $(SEQ_COPIES)
	@echo "netlists $(POWER_TOP_NETLIST) and $(POWER_TILE_NETLIST)"
	$(call run_power,workload,$(POWER_BUILD)/workload)
	$(call run_power,idle,$(POWER_BUILD)/idle)

GATE_POWER_INPUTS := $(GATE_TOP_NETLIST) scripts/checks/power.tcl scripts/checks/flat_design.tcl \
	tests/power/power_harness.cpp tb/dfe_tb.sv

$(GATE_POWER_BUILD)/unmutated/power.done: $(GATE_TILE_NETLIST) $(GATE_POWER_INPUTS)
	$(call gate_power,unmutated,$<)

$(GATE_POWER_BUILD)/%/power.done: $(GATE_POWER_BUILD)/%/layout_tile.v $(GATE_POWER_INPUTS)
	$(call gate_power,$*,$<)

GATE_VARIANTS := unmutated root-gates copy-gate-3 copy-gate-6

check-gate-mutant-power: $(foreach variant,$(GATE_VARIANTS),$(GATE_POWER_BUILD)/$(variant)/power.done)
	python3 scripts/checks/gate_power.py --limit $(POWER_LIMIT_PCT) --tiles 8 \
	  $(foreach variant,$(GATE_VARIANTS),$(variant)=$(GATE_POWER_BUILD)/$(variant))

# the tile's edit on a netlist without the tile must tie nothing and fail
check-gate-mutant-bad-input:
	$(call must_refuse,$(GATE_MUTANT) --module dfe_tile --pin ENA --cells $(GATE_ROOT_CELLS) \
	  --expect $(GATE_ROOT_COUNT) --label bad_input $(GATE_TOP_NETLIST) $(CHECKS_BUILD)/bad/gate_tile.v,gate-power)
