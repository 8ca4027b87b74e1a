# synthesis, place and route, equivalence
SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck

# tile synthesis: output folder, constraints, sources
TILE_SYNTHESIS_SCRIPT := tools/synth_tile.tcl
tile_synthesis = $(SYNTHESIS) --run-record $(1)/run.json $(TILE_SYNTHESIS_SCRIPT) $(1) $(2) $(3) > $(1)/log.txt 2>&1 \
	|| { tail -30 $(1)/log.txt; exit 1; }

# tile equivalence: working folder, netlist, synthesis stages, sources
# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder with
# its inputs one folder below.
TILE_EQUIVALENCE_JOB := tools/eqcheck_tile.yaml
TILE_LIBERTY = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))
define tile_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTHESIS) ref --top dfe_tile $(addprefix --lib ,$(TILE_LIBERTY)) --remove-port scan_out --findings $(1)/findings.txt \
		-o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	tclsh tools/eqcheck_tile.tcl $(2) $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config $(realpath $(TILE_EQUIVALENCE_JOB)) > log.txt 2>&1 \
		|| { tail -20 log.txt; exit 1; }
	tail -2 $(1)/log.txt
endef

# tile clock tree bounds, in the router's own options
# The builder spends skew on timing unless a limit bounds it. The values are the tile's settings, which the
# flow's make reads.
TILE_TREE_OPTIONS := -max_skew $$(TILE_TREE_SKEW) -max_slew $$(TILE_TREE_SLEW)

# tile hold repair, in the router's own options
# Without it the router's hold repair also pads ends that already meet the margin, which on the tile took 809
# hold buffers on the routed tile where 5 ends missed it.
TILE_HOLD_REPAIR_OPTIONS := -hold_missed_only
