# hand-off of the routed block to the chip's owner, in build/handoff, and the check that it drops in
FLOW_HOME ?= /opt/orfs/flow
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TOP_FINAL ?= build/top/final
HANDOFF_TILE_FINAL ?= build/tile/final
HANDOFF_TILE_VIEWS := $(HANDOFF_WORK)/tile_views
HANDOFF_TOP_SIGNOFF ?= build/signoff/top-full
HANDOFF_TILE_SIGNOFF ?= build/signoff/tile-full
HANDOFF_SDC_func := constraints/dfe_top.sdc
HANDOFF_SDC_shift := constraints/dfe_top_shift.sdc
HANDOFF_SOURCE = the routed layouts of sign-off runs $(notdir $(HANDOFF_TOP_SIGNOFF)) and $(notdir $(HANDOFF_TILE_SIGNOFF)), \
	make handoff at commit $(shell git describe --always --dirty 2>/dev/null)

# The power check writes a log for the full-load run and one for idle, each with report_power's group table
# of the whole block and the power of each of the eight tiles (report_power -instances rows, or the check's
# own 'tile NAME: TOTAL mW' lines). Name them here, full load first.
HANDOFF_POWER_LOGS ?= $(POWER_BUILD)/workload.power.log $(POWER_BUILD)/idle.power.log

HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS := SS TT FF
role_SS := slow
role_TT := typical
role_FF := fast
corner_slow := SS
corner_typical := TT
corner_fast := FF

HANDOFF_GDS := $(HANDOFF)/gds/dfe_top.gds
HANDOFF_LEF := $(HANDOFF)/lef/dfe_top.lef
HANDOFF_LIBERTIES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/dfe_top_$(role_$(corner)).lib)
HANDOFF_NETLIST := $(HANDOFF)/netlist/dfe_top.v
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/dfe_top_$(corner).spef $(HANDOFF)/spef/dfe_tile_$(corner).spef)
HANDOFF_SDCS := $(HANDOFF)/sdc/dfe_top_func.sdc $(HANDOFF)/sdc/dfe_top_shift.sdc
HANDOFF_POWER := $(HANDOFF)/power/dfe_top_power.txt

# clock ports and the ports that a set_max_delay bounds, as the block's own constraints name them
HANDOFF_CLOCK_PORTS := $(shell sed -n 's/^create_clock .*\[get_ports \([a-z_]*\)\]$$/\1/p' $(HANDOFF_SDC_func))
HANDOFF_BOUNDED_PORTS := $(shell sed -n 's/^set_max_delay .*-from \[get_ports \([a-z_]*\)\]$$/\1/p' $(HANDOFF_SDC_func))

.PHONY: handoff handoff-views check-dropin check-dropin-wrong-view

handoff: handoff-views $(HANDOFF_POWER)
	cd $(HANDOFF) && find . -path ./work -prune -o -type f ! -name MANIFEST -print | sort | xargs md5sum > MANIFEST
	@echo "handoff: $$(grep -c . $(HANDOFF)/MANIFEST) files in $(HANDOFF), listed with their checksums in MANIFEST"

handoff-views: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTIES) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

# The top's final GDS already holds the tiles' layout. The kit has no layout of the SRAM, which stays an empty
# cell that the chip's own GDS must fill.
$(HANDOFF_GDS): $(HANDOFF_TOP_FINAL)/dfe_top.gds scripts/handoff/gds_contents.py
	mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/handoff/gds_contents.py --top dfe_top --tile dfe_tile --tiles 8 \
	  --black-box fakeram7_256x32 --black-boxes 8 \
	  --width $$(awk '$$1 == "DIEAREA" { print $$7 / 1000; exit }' $(HANDOFF_TOP_FINAL)/dfe_top.def) \
	  --height $$(awk '$$1 == "DIEAREA" { print $$8 / 1000; exit }' $(HANDOFF_TOP_FINAL)/dfe_top.def) \
	  $< > $(@D)/contents.txt || { cat $(@D)/contents.txt; exit 1; }
	cat $(@D)/contents.txt
	cp $< $@

$(HANDOFF_LEF): $(HANDOFF_TOP_FINAL)/dfe_top.def $(HANDOFF_TILE_VIEWS)/dfe_tile.lef scripts/handoff/abstract.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_TOP_DEF=$< HANDOFF_TILE_LEF=$(HANDOFF_TILE_VIEWS)/dfe_tile.lef HANDOFF_LEF=$@.part \
	  HANDOFF_PIN_TABLE=$(@D)/dfe_top_pins.csv HANDOFF_CLOCK_PORTS="$(HANDOFF_CLOCK_PORTS)" FLOW_HOME=$(FLOW_HOME) \
	  openroad -threads 4 -exit -no_splash scripts/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep -E '^(pins|supply|outline)' $(HANDOFF_WORK)/abstract.log
	mv $@.part $@

# The tile's views are written again from the routed tile, as the tile's flow writes them, so that the top's
# views never rest on the placed tile's estimates that the tile's own views folder holds between layouts.
$(HANDOFF_TILE_VIEWS)/dfe_tile_views.sdc: constraints/dfe_tile.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF_TILE_VIEWS)/dfe_tile_%.lib: $(HANDOFF_TILE_FINAL)/dfe_tile.def $(HANDOFF_TILE_FINAL)/dfe_tile.spef \
	  $(HANDOFF_TILE_VIEWS)/dfe_tile_views.sdc flow/dfe_tile/views.tcl
	VIEW_ROLE=$* VIEW_CORNER=$(corner_$*) VIEW_DIR=$(HANDOFF_TILE_VIEWS) VIEW_DEF=$(HANDOFF_TILE_FINAL)/dfe_tile.def \
	  VIEW_SPEF=$(HANDOFF_TILE_FINAL)/dfe_tile.spef VIEW_SDC=$(HANDOFF_TILE_VIEWS)/dfe_tile_views.sdc FLOW_HOME=$(FLOW_HOME) \
	  openroad -threads 4 -exit -no_splash flow/dfe_tile/views.tcl > $(HANDOFF_TILE_VIEWS)/$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_TILE_VIEWS)/$*.log; exit 1; }

$(HANDOFF_TILE_VIEWS)/dfe_tile.lef: $(HANDOFF_TILE_VIEWS)/dfe_tile_slow.lib
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/dfe_tile_$(role_$(corner)).lib)

# run-time copies of the kit's flop views without the clock gate's enable condition, as the checks use them
HANDOFF_SEQ_COPIES := $(foreach vt,LVT RVT SLVT,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
seq_copy = mkdir -p $(@D); sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
$(HANDOFF_WORK)/liberty/%.lib: $(HANDOFF_PLATFORM)/lib/NLDM/%.lib
	$(seq_copy)

# The views are written from the functional constraints without their driving cells, which the writer would
# count into every arc, without their loads, which it would count into the output arcs next to its own load
# axis, and without the mode's case analysis, so that the scan ports keep their arcs too.
$(HANDOFF_WORK)/dfe_top_views.sdc: $(HANDOFF_SDC_func)
	mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_load $< > $@

$(HANDOFF)/lib/dfe_top_%.lib: $(HANDOFF_WORK)/dfe_top_views.sdc $(HANDOFF_SEQ_COPIES) scripts/handoff/liberty.tcl \
	  $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TILE_VIEWS)/dfe_tile_%.lib
	mkdir -p $(@D) $(HANDOFF_WORK)/figures
	HANDOFF_CORNER=$(corner_$*) HANDOFF_ROLE=$* HANDOFF_SEQ_LIBRARIES=$(HANDOFF_WORK)/liberty \
	  HANDOFF_TILE_LIB=$(HANDOFF_TILE_VIEWS)/dfe_tile_$*.lib HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_SIGNOFF)/layout/final.v \
	  HANDOFF_TOP_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner_$*).spef HANDOFF_SDC=$(HANDOFF_WORK)/dfe_top_views.sdc \
	  HANDOFF_BOUNDED_PORTS="$(HANDOFF_BOUNDED_PORTS)" HANDOFF_FIGURES_DIR=$(HANDOFF_WORK)/figures \
	  HANDOFF_LIBERTY=$@.part HANDOFF_SOURCE="$(HANDOFF_SOURCE)" FLOW_HOME=$(FLOW_HOME) \
	  sta -no_splash -exit scripts/handoff/liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/liberty_$*.log; exit 1; }
	grep -E '^(FIGURE|liberty)' $(HANDOFF_WORK)/liberty_$*.log
	mv $@.part $@

# both levels in one file, the tile as its own module, named as in the parasitics below
$(HANDOFF_NETLIST): $(HANDOFF_TILE_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SIGNOFF)/layout/final.v
	mkdir -p $(@D)
	{ cat $(HANDOFF_TILE_SIGNOFF)/layout/final.v; echo; cat $(HANDOFF_TOP_SIGNOFF)/layout/final.v; } > $@.part
	test "$$(grep -c '^module ' $@.part)" = 2 && grep -q '^module dfe_tile ' $@.part && grep -q '^module dfe_top ' $@.part \
	  || { echo "FAIL: the netlist does not hold dfe_tile and dfe_top once each"; exit 1; }
	mv $@.part $@

# parasitics as the sign-off runs extracted them, each level at each corner
$(HANDOFF)/spef/dfe_top_%.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/spef/dfe_tile_%.spef: $(HANDOFF_TILE_SIGNOFF)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sdc/dfe_top_%.sdc: $(HANDOFF_LIBERTIES) scripts/handoff/sdc.tcl
	mkdir -p $(@D)
	tclsh scripts/handoff/sdc.tcl $(HANDOFF_SDC_$*) $* $(HANDOFF_WORK)/figures $@.part "$(HANDOFF_SOURCE)"
	mv $@.part $@

$(HANDOFF_POWER): $(HANDOFF_POWER_LOGS) scripts/handoff/power.py
	mkdir -p $(@D)
	python3 scripts/handoff/power.py --tiles 8 --source "the power check's logs $(HANDOFF_POWER_LOGS)" \
	  --output $@ $(HANDOFF_POWER_LOGS)

# A missing power log fails here with its name, before any figure is written.
HANDOFF_MISSING_POWER_LOGS = $(filter-out $(wildcard $(HANDOFF_POWER_LOGS)),$(HANDOFF_POWER_LOGS))
$(if $(HANDOFF_MISSING_POWER_LOGS),$(HANDOFF_MISSING_POWER_LOGS)):
	@echo "FAIL: no power log $@; run the power check first, or name its full-load and idle logs in HANDOFF_POWER_LOGS"
	@exit 1

# drop-in: a parent that holds the block from its abstract and timing views alone, against the routed block's
# own flat timing at the same ports (Indus-DFE integration notes, section Drop-in check, derive the bounds)
DROPIN := build/checks/dropin
DROPIN_CORNERS := SS FF
# Largest difference from the routed block without derates at a port, and the share of an output's
# clock-to-output delay that its hold may read optimistic on top, since the view's arcs are the late path.
DROPIN_BOUND_PS_SS := 25
DROPIN_BOUND_PS_FF := 15
DROPIN_EARLY_SHARE := 0.04

# The flat sessions keep copies of their own, so that a new hand-off does not time the block again.
DROPIN_SEQ_COPIES := $(patsubst $(HANDOFF_WORK)/%,$(DROPIN)/%,$(HANDOFF_SEQ_COPIES))
$(DROPIN)/liberty/%.lib: $(HANDOFF_PLATFORM)/lib/NLDM/%.lib
	$(seq_copy)

# flat session of the routed block: corner, report, report without derates
dropin_flat = mkdir -p $(DROPIN); CHECK_CORNER=$(1) CHECK_MODE=func CHECK_SDC=$(HANDOFF_SDC_func) \
	CHECK_TOP_NETLIST=$(HANDOFF_TOP_SIGNOFF)/layout/final.v CHECK_TILE_NETLIST=$(HANDOFF_TILE_SIGNOFF)/layout/final.v \
	CHECK_TOP_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(1).spef CHECK_TILE_SPEF=$(HANDOFF_TILE_SIGNOFF)/parasitics/$(1).spef \
	CHECK_SEQ_LIBRARIES=$(DROPIN)/liberty CHECK_PORTS=$(2).part CHECK_NOMINAL_PORTS=$(3) FLOW_HOME=$(FLOW_HOME) \
	sta -no_splash -exit scripts/checks/dropin_flat.tcl > $(2).log 2>&1 || { grep -E '^(FAIL|Error)' $(2).log; exit 1; }; \
	mv $(2).part $(2)

# parent session: corner, abstract, timing view, report
dropin_parent = mkdir -p $(DROPIN); CHECK_CORNER=$(1) CHECK_BLOCK_LEF=$(2) CHECK_BLOCK_LIBERTY=$(3) \
	CHECK_SDC=$(HANDOFF)/sdc/dfe_top_func.sdc CHECK_WORK=$(DROPIN) CHECK_PORTS=$(4).part FLOW_HOME=$(FLOW_HOME) \
	openroad -threads 1 -exit -no_splash scripts/checks/dropin.tcl > $(4).log 2>&1; status=$$?; \
	grep -E '^(FAIL|Error|dropin)' $(4).log; [ $$status -eq 0 ] && mv $(4).part $(4)

# Ports that the functional constraints hold by case analysis (scan_en) are left out of the comparison, since
# a constant port's slack has no meaning in that mode.
DROPIN_CONSTANT_PORTS := $(shell sed -n 's/^ *set_case_analysis [01] \[get_ports \([a-z_]*\)\]$$/\1/p' $(HANDOFF_SDC_func))

# comparison: corner, parent report
dropin_compare = python3 scripts/checks/dropin_compare.py --corner $(1) --bound $(DROPIN_BOUND_PS_$(1)) --early $(DROPIN_EARLY_SHARE) \
	$(addprefix --constant ,$(DROPIN_CONSTANT_PORTS)) $(DROPIN)/flat-$(1).ports $(DROPIN)/nominal-$(1).ports $(2)

$(DROPIN)/flat-%.ports: $(DROPIN_SEQ_COPIES) $(HANDOFF_SDC_func) $(HANDOFF_TOP_SIGNOFF)/layout/final.v \
	  $(HANDOFF_TILE_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef $(HANDOFF_TILE_SIGNOFF)/parasitics/%.spef \
	  scripts/checks/flat_design.tcl scripts/checks/dropin_flat.tcl scripts/checks/dropin_ports.tcl
	$(call dropin_flat,$*,$@,$(DROPIN)/nominal-$*.ports)

$(DROPIN)/parent-%.ports: $(HANDOFF_LEF) $(HANDOFF_LIBERTIES) $(HANDOFF)/sdc/dfe_top_func.sdc scripts/checks/dropin.tcl \
	  scripts/checks/dropin_ports.tcl
	$(call dropin_parent,$*,$(HANDOFF_LEF),$(HANDOFF)/lib/dfe_top_$(role_$*).lib,$@)

check-dropin: $(foreach corner,$(DROPIN_CORNERS),$(DROPIN)/flat-$(corner).ports $(DROPIN)/parent-$(corner).ports)
	failed=0; $(foreach corner,$(DROPIN_CORNERS),echo "=== $(corner)"; \
	  $(call dropin_compare,$(corner),$(DROPIN)/parent-$(corner).ports) || failed=1;) \
	exit $$failed

# The same parent on two wrong views at SS, each of which must fail: the timing view without the arcs of one
# sample bit, and the abstract with one soft-output pin moved to the south edge.
DROPIN_WRONG := $(DROPIN)/wrong
DROPIN_WRONG_ARC := rx_data[100]
DROPIN_WRONG_PIN := fec_data[0]

check-dropin-wrong-view: $(DROPIN)/flat-SS.ports $(HANDOFF_LEF) $(HANDOFF)/lib/dfe_top_slow.lib $(HANDOFF)/sdc/dfe_top_func.sdc
	mkdir -p $(DROPIN_WRONG)
	python3 scripts/checks/dropin_wrong_view.py liberty '$(DROPIN_WRONG_ARC)' $(HANDOFF)/lib/dfe_top_slow.lib $(DROPIN_WRONG)/dfe_top_slow.lib
	python3 scripts/checks/dropin_wrong_view.py lef '$(DROPIN_WRONG_PIN)' $(HANDOFF_LEF) $(DROPIN_WRONG)/dfe_top.lef
	! ( $(call dropin_parent,SS,$(HANDOFF_LEF),$(DROPIN_WRONG)/dfe_top_slow.lib,$(DROPIN_WRONG)/arc.ports) && \
	  $(call dropin_compare,SS,$(DROPIN_WRONG)/arc.ports) ) > $(DROPIN_WRONG)/arc.log 2>&1
	grep -qF 'FAIL: $(DROPIN_WRONG_ARC) ' $(DROPIN_WRONG)/arc.log || { echo "FAIL: the wrong view was not refused for its fault"; exit 1; }
	grep -F 'FAIL: $(DROPIN_WRONG_ARC) ' $(DROPIN_WRONG)/arc.log | sed 's/$$/ (refused as it must be)/'
	! ( $(call dropin_parent,SS,$(DROPIN_WRONG)/dfe_top.lef,$(HANDOFF)/lib/dfe_top_slow.lib,$(DROPIN_WRONG)/pin.ports) ) \
	  > $(DROPIN_WRONG)/pin.log 2>&1
	grep -qF 'FAIL: pin $(DROPIN_WRONG_PIN) ' $(DROPIN_WRONG)/pin.log || { echo "FAIL: the wrong view was not refused for its fault"; exit 1; }
	grep -F 'FAIL: pin $(DROPIN_WRONG_PIN) ' $(DROPIN_WRONG)/pin.log | sed 's/$$/ (refused as it must be)/'
