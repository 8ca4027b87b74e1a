# ECO on the routed top: hold cells at the SRAM inputs, from extracted parasitics
#
# The top's hold repair runs on global routes and pads only the ends that miss its margin, so an SRAM input
# can leave the flow a few picoseconds above zero. Flat timing of the extracted block read the lane-3 history
# SRAM's addr_in[4] 5.5 ps worse than the flow had it, and -0.5 ps at FF (clean run of release 1.1 at 6c97490,
# own flat timing check). This stage extracts the routed top, finds every SRAM input whose hold slack is under
# the ECO's margin, and puts delay cells in front of it, while its setup slack allows one; only the new cells
# are placed, the nets that they cut are routed again, and the fill is placed again around them. The stage
# fails on a route fault left anywhere; an input that stays under the margin is warned of and left to the flat
# timing check. Before the SRAM rounds, output_drivers.tcl gives each output port at the end of a deep buffer
# tree a repeater chain of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FASTROUTE_TCL)

# the committed constraints, with the port budgets counted from the built tree, as after the tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set margin $::env(TOP_ECO_SRAM_HOLD_MARGIN)
set setup_floor $::env(TOP_ECO_SETUP_FLOOR)
set cell_name $::env(TOP_ECO_HOLD_CELL)
set cell_delay $::env(TOP_ECO_HOLD_CELL_DELAY)
set rounds $::env(TOP_ECO_ROUNDS)
set sram_master fakeram7_256x32

define_process_corner -ext_model_index 0 X
proc extract {tag} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
if {[llength $srams] != 8} {
  error "sram_hold: [llength $srams] instances of $sram_master, not 8"
}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
utl::report "sram_hold: [llength $sram_inputs] SRAM inputs, margin $margin ps"

# worst slack of each SRAM input under a bound, min or max over both corners, by pin name
proc slacks {pins delay bound} {
  set result [dict create]
  foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $bound] {
    set end [get_property $path endpoint]
    set pin [get_full_name $end]
    set ::pin_objects($pin) $end
    set slack [get_property $path slack]
    if {![dict exists $result $pin] || $slack < [dict get $result $pin]} {
      dict set result $pin $slack
    }
  }
  return $result
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

# output ports at the end of a deep buffer tree first, so that the SRAM rounds extract the final routes
source $::env(TOP_FLOW_DIR)/eco/output_drivers.tcl

if {[get_lib_cells -quiet */$cell_name] eq ""} {
  error "sram_hold: no library cell $cell_name"
}
set added 0
set failed 0
for {set round 1} {$round <= $rounds} {incr round} {
  extract round$round
  set holds [slacks $sram_inputs min $margin]
  utl::report "sram_hold: round $round, [dict size $holds] SRAM inputs under the margin"
  if {[dict size $holds] == 0} {
    break
  }
  if {$round == $rounds} {
    set failed [dict size $holds]
    dict for {pin hold} $holds {
      utl::warn FLW 2 [format "sram_hold: %s still at %.1f ps of hold after the ECO" $pin $hold]
    }
    break
  }
  set setups [slacks [dict keys $holds] max 1e6]

  set pins_before [net_pins $block]
  set inst_before [dict create]
  foreach inst [$block getInsts] {
    dict set inst_before [$inst getName] 1
  }
  remove_fillers
  global_route -start_incremental
  foreach pin [lsort [dict keys $holds]] {
    set hold [dict get $holds $pin]
    set setup [expr {[dict exists $setups $pin] ? [dict get $setups $pin] : 1e6}]
    set count [expr {int(ceil(($margin - $hold) / $cell_delay))}]
    # each cell costs about three times its fast delay at the slow corner
    set room [expr {int(floor(($setup - $setup_floor) / (3.0 * $cell_delay)))}]
    if {$room < $count} {
      utl::warn FLW 1 [format "sram_hold: %s, hold %.1f ps, setup %.1f ps: room for %d of %d cells" \
        $pin $hold $setup [expr {max($room, 0)}] $count]
      set count [expr {max($room, 0)}]
    }
    utl::report [format "sram_hold: %s, hold %.1f ps, setup %.1f ps, %d cells" $pin $hold $setup $count]
    set sta_pin $::pin_objects($pin)
    set iterm [sta::sta_to_db_pin $sta_pin]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set dbu [$block getDbUnitsPerMicron]
    for {set k 0} {$k < $count} {incr k} {
      incr added
      insert_buffer -buffer_cell $cell_name -load_pins [list $sta_pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_sram_hold_$added -net_name eco_sram_hold_net_$added
    }
  }

  # only the new cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $inst_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set now [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {(![dict exists $pins_before $name] || [dict get $pins_before $name] ne $now) && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::report "sram_hold: round $round, $added cells in all, $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# no route fault anywhere after the ECO
set check $::env(REPORTS_DIR)/5_4_eco_faults.rpt
drt::check_drc -output_file $check
set in [open $check]
set faults [llength [regexp -all -inline {bbox = } [read $in]]]
close $in
utl::report "eco: $added SRAM hold cells and $port_added port repeaters, $faults route faults"

# slew and capacitance at every new cell's output, against the constraints' limits
set electrical 0
foreach inst [$block getInsts] {
  if {![string match eco_sram_hold_* [$inst getName]] && ![string match eco_port_driver_* [$inst getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    foreach check {max_slew max_capacitance} {
      with_output_to_variable text {report_check_types -$check -violators}
      if {[string first [get_full_name $pin] $text] >= 0} {
        utl::warn FLW 3 "eco: [get_full_name $pin] breaks its $check limit"
        incr electrical
      }
    }
  }
}
utl::report "eco: $electrical slew or capacitance faults at the new cells"

source $::env(TOP_FLOW_DIR)/../dfe_tile/stage_report.tcl
stage_report 5_4_eco
if {$faults > 0} {
  error "eco: $faults route faults after the ECO, in $check"
}
if {$electrical > 0} {
  error "eco: $electrical slew or capacitance faults at the new cells"
}
# An input still under the margin is left to the flat timing check, which judges it; the log lists it.
utl::report "sram_hold: $failed SRAM inputs under the margin after the ECO"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
