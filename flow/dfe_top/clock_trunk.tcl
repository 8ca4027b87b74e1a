source $::env(TOP_FLOW_DIR)/geometry.tcl

set ::clock_trunk_master [[ord::get_db] findMaster $::env(TOP_CLOCK_TRUNK_CELL)]
set ::clock_tap_master [[ord::get_db] findMaster $::env(TOP_CLOCK_TAP_CELL)]
set ::clock_keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::clock_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a clock buffer at a point clear of the keep-outs, driving a new net
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set margin [ord::microns_to_dbu 0.54]
  foreach area $::clock_keepouts {
    lassign $area xlo ylo xhi yhi
    if {$x > $xlo && $x < $xhi && $y > $ylo && $y < $yhi} {
      set x [expr {$x - $xlo < $xhi - $x ? $xlo - $margin : $xhi + $margin}]
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# a wire from one point to another, with repeaters so that no piece is longer than the limit
proc clock_wire {name from to input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set pieces [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::env(TOP_CLOCK_REPEATER_DISTANCE)))}]
  set net $input
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set share [expr {double($piece) / $pieces}]
    set net [clock_buffer "${name}_repeater$piece" $::clock_trunk_master \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return $net
}

# tiles and SRAMs by instance path
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_tile$} $name -> lane]} {
    dict set tiles $lane $inst
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_hist\.u_sram\.u_macro$} $name -> lane]} {
    dict set srams $lane $inst
  }
}

# The SRAMs come off the clock here and join the register tree after it is built, so that the tree builder does
# not balance them with the tiles.
set ::clock_sram_pins {}
dict for {lane inst} $srams {
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend ::clock_sram_pins [list $lane $inst]
}

# H-tree in the south strip, one leaf under the clock pin of each tile
set trunk_y [expr {$south_strip / 2}]
set leaf_y [expr {$tile_y - 2.16}]
set leaves {}
for {set k 0} {$k < 8} {incr k} {
  set pin [[dict get $tiles $k] findITerm core_clk]
  lappend leaves [expr {double([[$pin getBBox] xCenter]) / $dbu}]
}
set clock_net [$block findNet core_clk]
set root_x [expr {([lindex $leaves 0] + [lindex $leaves 7]) / 2}]
set level_nets [list [clock_buffer clock_root $::clock_trunk_master $root_x $trunk_y $clock_net]]
set level_points [list $root_x]
set span 4
while {$span >= 1} {
  set next_nets {}
  set next_points {}
  foreach net $level_nets x $level_points {
    set index [llength $next_points]
    foreach side {0 1} {
      set first [expr {($index + $side) * $span}]
      set child_x [expr {([lindex $leaves $first] + [lindex $leaves [expr {$first + $span - 1}]]) / 2}]
      set name "clock_h${span}_[expr {$index + $side}]"
      set wire [clock_wire $name [list $x $trunk_y] [list $child_x $trunk_y] $net]
      set parent_net([expr {$index + $side}]) $net
      lappend next_nets [clock_buffer $name $::clock_trunk_master $child_x $trunk_y $wire]
      lappend next_points $child_x
    }
  }
  set level_nets $next_nets
  set level_points $next_points
  set span [expr {$span / 2}]
}

# Each leaf drives its tile's clock pin, and through taps the top's registers of that lane. The taps start
# without delay; the balance after the tree adds buffers until the registers meet the tile's own.
set north_y [expr {$tile_y + $tile_height + 1.08}]
set ::clock_taps {}
set ::clock_tile_pins {}
set ::clock_tap_nets {}
for {set k 0} {$k < 8} {incr k} {
  set x [lindex $leaves $k]
  set leaf [lindex $level_nets $k]
  set tile_pin [[dict get $tiles $k] findITerm core_clk]
  dict set ::clock_tile_pins $k "[[dict get $tiles $k] getName]/core_clk"
  $tile_pin disconnect
  $tile_pin connect $leaf

  # The north strip's spur crosses the tile on the top routing layer, unbuffered, and starts one level up the
  # H-tree, since it is the longest branch. The output feeder's clock gate hangs on the spur's end and takes its
  # delay in front of its own pin.
  set spur [clock_buffer "clock_spur$k" $::clock_trunk_master [expr {$x + 1.0}] $leaf_y $parent_net($k)]
  set north [clock_buffer "clock_north$k" $::clock_trunk_master $x $north_y $spur]
  set tap_net(north_gate$k) $north
  foreach {group stem y} [list south_free $leaf [expr {$leaf_y - 1.08}] south_gate $leaf [expr {$leaf_y - 2.16}] \
      north_free $north [expr {$north_y + 0.54}]] {
    set tap [clock_buffer "clock_${group}$k" $::clock_tap_master $x $y $stem]
    dict set ::clock_taps "$group$k" [list $k "clock_${group}$k" {}]
    lappend ::clock_tap_nets [$tap getName]
    set tap_net($group$k) $tap
  }
}

# The clock gates of the feeders drive 336 and 384 registers each, so they take the strongest plain gate.
set gate_master [[ord::get_db] findMaster $::env(TOP_CLOCK_GATE_CELL)]
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# every other sink of the core clock to its lane's tap, by strip, and the clock gates to their own taps
set north_bottom [ord::microns_to_dbu [expr {$tile_y + $tile_height / 2}]]
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[string match clock_root* [$inst getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  lassign [$inst getLocation] x y
  if {![regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
    set lane 0
    for {set k 1} {$k < 8} {incr k} {
      if {abs([ord::microns_to_dbu [lindex $leaves $k]] - $x) < abs([ord::microns_to_dbu [lindex $leaves $lane]] - $x)} {
        set lane $k
      }
    }
  }
  set strip [expr {$y >= $north_bottom ? "north" : "south"}]
  set kind free
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set kind gate
    set strip [expr {[regexp {\.u_out_feeder\.} $name] ? "north" : "south"}]
  }
  $pin disconnect
  $pin connect $tap_net(${strip}_${kind}$lane)
}

# registers behind each tap, for the balance after the tree; the north clock gates only for the report
set ::clock_groups $::clock_taps
for {set k 0} {$k < 8} {incr k} {
  dict set ::clock_groups "north_gate$k" [list $k "clock_north$k" {}]
}
dict for {key tap} $::clock_groups {
  lassign $tap lane name
  set registers {}
  set nets [list [$block findNet "${name}_net"]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[$pin isOutputSignal]} {
        continue
      }
      if {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
        lappend ::clock_tap_nets [[[$inst findITerm GCLK] getNet] getName]
      } elseif {[[$pin getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]
      }
    }
  }
  dict set ::clock_groups $key [list $lane $name $registers]
  if {[dict exists $::clock_taps $key]} {
    dict set ::clock_taps $key [list $lane $name $registers A]
  } else {
    foreach pin [[$block findNet "${name}_net"] getITerms] {
      if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
        dict set ::clock_taps $key [list $lane [[$pin getInst] getName] $registers CLK]
      }
    }
  }
  puts [format "clock: tap %-12s lane %d, %4d registers" $key $lane [llength $registers]]
}

foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
global_connect

# The tree builder builds below the taps and on the ring clock. The trunk above them stays as placed.
lappend ::clock_tap_nets ring_clk
set ::env(CTS_ARGS) [list -clk_nets $::clock_tap_nets -max_skew $::env(TOP_CLOCK_MAX_SKEW) \
  -max_sink_slew $::env(TOP_CLOCK_SINK_SLEW) -repair_clock_nets]
