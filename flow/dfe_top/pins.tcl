source $::env(TOP_FLOW_DIR)/geometry.tcl

# South and north pins stand on M3 and west and east pins on M4, below the grid's M5 and M6 straps. A pin that
# finds its track taken moves to the nearest free one.
namespace eval ::top_pins {
  variable taken {}
}
set ::top_pins::die_width $die_width
set ::top_pins::die_height $die_height
set ::top_pins::tile_master $tile_master
proc ::top_pins::place {port edge position} {
  variable taken
  variable die_width
  variable die_height
  if {$edge in {south north}} {
    lassign {M3 0.036 0.009 {0.018 0.072}} layer pitch offset size
  } else {
    lassign {M4 0.048 0.012 {0.072 0.024}} layer pitch offset size
  }
  set index [expr {round(($position - $offset) / $pitch)}]
  set step 0
  while {[dict exists $taken $edge,[expr {$index + $step}]]} {
    set step [expr {$step > 0 ? -$step : 1 - $step}]
  }
  incr index $step
  dict set taken $edge,$index 1
  set track [expr {$offset + $index * $pitch}]
  switch $edge {
    south { set location [list $track 0.036] }
    north { set location [list $track [expr {$die_height - 0.036}]] }
    west { set location [list 0.036 $track] }
    east { set location [list [expr {$die_width - 0.036}] $track] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
}

proc ::top_pins::tile_pin_x {pin} {
  variable tile_master
  set box [[$tile_master findMTerm $pin] getBBox]
  return [expr {double([$box xCenter]) / [[ord::get_db_block] getDefUnits]}]
}

# samples under their tile column, soft outputs over it, each tile's chains under it
for {set k 0} {$k < 8} {incr k} {
  set x0 [lindex $tile_x $k]
  for {set bit 0} {$bit < 336} {incr bit} {
    ::top_pins::place "rx_data\[[expr {336 * $k + $bit}]\]" south [expr {$x0 + [::top_pins::tile_pin_x "in_data\[$bit\]"]}]
  }
  ::top_pins::place "rx_valid\[$k\]" south [expr {$x0 + [::top_pins::tile_pin_x in_valid]}]
  for {set bit 0} {$bit < 384} {incr bit} {
    ::top_pins::place "fec_data\[[expr {384 * $k + $bit}]\]" north [expr {$x0 + [::top_pins::tile_pin_x "out_data\[$bit\]"]}]
  }
  ::top_pins::place "fec_valid\[$k\]" north [expr {$x0 + [::top_pins::tile_pin_x out_valid]}]
  for {set chain 0} {$chain < 4} {incr chain} {
    set top_chain [expr {4 * $k + 4 + $chain}]
    ::top_pins::place "scan_in\[$top_chain\]" south [expr {$x0 + [::top_pins::tile_pin_x "scan_in\[$chain\]"]}]
    ::top_pins::place "scan_out\[$top_chain\]" south [expr {$x0 + [::top_pins::tile_pin_x "scan_out\[$chain\]"]}]
  }
}

# core clock and reset at the centre of the south edge, with the scan enable
set centre [expr {$die_width / 2}]
::top_pins::place core_clk south $centre
::top_pins::place core_rst_n south [expr {$centre + 0.72}]
::top_pins::place scan_en south [expr {$centre - 0.72}]
::top_pins::place fec_reset_done north $centre

# The top's chains run west to east, so each input sits at the west end of its stretch of the south edge
# and each output at the east end: chain 0 from the west corner to the centre, chain 1 from the centre to
# the east corner, chains 2 and 3 from corner to corner.
set west_end [expr {[lindex $tile_x 0] / 2}]
set east_end [expr {($die_width + [lindex $tile_x 7] + $tile_width) / 2}]
::top_pins::place "scan_in\[0\]" south $west_end
::top_pins::place "scan_out\[0\]" south [expr {$centre - 2.16}]
::top_pins::place "scan_in\[1\]" south [expr {$centre + 2.16}]
::top_pins::place "scan_out\[1\]" south $east_end
for {set chain 2} {$chain < 4} {incr chain} {
  ::top_pins::place "scan_in\[$chain\]" south [expr {$west_end + 0.72 * ($chain - 1)}]
  ::top_pins::place "scan_out\[$chain\]" south [expr {$east_end + 0.72 * ($chain - 1)}]
}

# ring in at the west and out at the east, level with the south strip
set y 1.0
foreach port {ring_clk ring_rst_n ring_in_valid} {
  ::top_pins::place $port west $y
  set y [expr {$y + 0.24}]
}
for {set bit 0} {$bit < 48} {incr bit} {
  ::top_pins::place "ring_in_data\[$bit\]" west $y
  set y [expr {$y + 0.24}]
}
set y 1.0
foreach port {ring_out_valid ring_out_reset_done} {
  ::top_pins::place $port east $y
  set y [expr {$y + 0.24}]
}
for {set bit 0} {$bit < 48} {incr bit} {
  ::top_pins::place "ring_out_data\[$bit\]" east $y
  set y [expr {$y + 0.24}]
}
