# The tile's own insertion at the slow corner, midway between the earliest and the latest of its registers as
# its timing view gives them. A view of the placed tile has no tree, and its figure is then the unbuffered
# net's; the tile's budget stands in until the routed tile's view exists.
set ::clock_tile_insertion $::env(TOP_TILE_INSERTION_BUDGET)
set ::clock_tile_view_has_tree 0
set view [open $::env(TOP_TILE_LIB)]
set text [read $view]
close $view
set figures {}
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach kind {min max} {
  if {[regexp [string map [list KIND $kind] $pattern] $text -> figure]} {
    dict set figures $kind $figure
  }
}
if {[dict exists $figures max]} {
  set latest [dict get $figures max]
  set earliest [expr {[dict exists $figures min] ? [dict get $figures min] : $latest}]
  if {$earliest > 0 && $latest <= $::env(TOP_TILE_INSERTION_BUDGET)} {
    set ::clock_tile_insertion [expr {($earliest + $latest) / 2}]
    set ::clock_tile_view_has_tree 1
  }
  puts [format "clock: tile view gives %.1f to %.1f ps of insertion, balancing to %.1f ps" $earliest $latest $::clock_tile_insertion]
}

# a group's aim over its tile's registers: what the estimate reads too slow below the south or the north taps
proc clock_lead {key} {
  return [expr {[string match north* $key] ? $::env(TOP_CLOCK_NORTH_LEAD) : $::env(TOP_CLOCK_SOUTH_LEAD)}]
}

proc clock_mean_arrival {instances} {
  set total 0.0
  foreach name $instances {
    set total [expr {$total + [get_property [get_pins "$name/CLK"] arrival_max_rise]}]
  }
  return [expr {$total / [llength $instances]}]
}

# Each tap gets delay buffers in front of it until its registers' mean arrival meets that of its tile's
# registers: the tile's clock pin plus the tile's own insertion. The first round fills half of each gap, which
# gives each tap's delay a buffer; later rounds fill the rest to the nearest buffer.
set block [ord::get_db_block]
set delay_master $::env(TOP_CLOCK_DELAY_CELL)
set ::clock_balance {}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {key tap} $::clock_taps {
    lassign $tap lane name registers input
    set target [expr {[get_property [get_pins [dict get $::clock_tile_pins $lane]] arrival_max_rise] + $::clock_tile_insertion \
      + [clock_lead $key]}]
    set mean [clock_mean_arrival $registers]
    if {$round == 1} {
      set count [expr {int(floor(($target - $mean) / 2.0 / $::env(TOP_CLOCK_DELAY_STEP)))}]
    } else {
      lassign [dict get $::clock_balance $key] last_mean last_count
      set step [expr {$last_count > 0 ? ($mean - $last_mean) / $last_count : $::env(TOP_CLOCK_DELAY_STEP)}]
      set count [expr {int(floor(($target - $mean) / $step + 0.5))}]
    }
    set count [expr {max($count, 0)}]
    dict set ::clock_balance $key [list $mean $count]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    unset_dont_touch $name
    for {set index 0} {$index < $count} {incr index} {
      set delay [insert_buffer -buffer_cell $delay_master -load_pins [get_pins "$name/$input"] -location $location \
        -buffer_name "clock_${key}_delay" -net_name "clock_${key}_delay_net"]
      set_dont_touch $delay
      incr added
    }
    set_dont_touch $name
  }
  puts "clock: balance round $round added $added delay buffers"
  if {$added == 0} {
    break
  }
}

# Each SRAM gets a clock buffer of its own beside its clock pin, fed by the net in front of the leaf that clocks
# the nearest register of its controller: the SRAM is then clocked one buffer down from there, as those
# registers are, and its pin and the wire across the escape gap load no register leaf. Hung on that leaf itself,
# they raised the slew at its registers over the limit. No SRAM has a row beside its clock pin, at its north end, so
# its buffer stands in the south strip and drives up to 85 um of wire: a BUFx4 there took 65 ps and gave the SRAM
# a slew of 115 ps at SS, and the SRAMs of lanes 5 and 7 then came 30 to 50 ps after every register. The buffer
# takes the strong cell of its own setting.
set dbu [$block getDefUnits]
foreach entry $::clock_sram_pins {
  lassign $entry lane sram
  set sram_pin [$sram findITerm clk]
  set box [$sram_pin getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set best ""
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "g_lane\[$lane\].u_hist." $name] != 0 || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf [[$inst findITerm CLK] getNet]
    }
  }
  set feed $leaf
  foreach pin [$leaf getITerms] {
    if {[$pin isOutputSignal]} {
      set feed [[[$pin getInst] findITerm A] getNet]
    }
  }
  set output [clock_buffer "clock_sram$lane" [[ord::get_db] findMaster $::env(TOP_CLOCK_SRAM_CELL)] [expr {double($pin_x) / $dbu - 2.0}] \
    [expr {double($pin_y) / $dbu}] $feed]
  $sram_pin connect $output
  set_dont_touch "clock_sram$lane"
  puts "clock: SRAM of lane $lane on its own buffer, fed from [$feed getName] in front of [$leaf getName]"
}
detailed_placement

estimate_parasitics -placement
dict for {key tap} $::clock_groups {
  lassign $tap lane name registers
  set target [expr {[get_property [get_pins [dict get $::clock_tile_pins $lane]] arrival_max_rise] + $::clock_tile_insertion \
    + [clock_lead $key]}]
  set arrivals [lmap register $registers { get_property [get_pins "$register/CLK"] arrival_max_rise }]
  puts [format "clock: tap %-12s target %6.1f ps, registers %6.1f to %6.1f ps" $key $target \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
