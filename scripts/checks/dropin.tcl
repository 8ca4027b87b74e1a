# a parent that holds dfe_top from its abstract and timing view alone, timed at one corner
proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  foreach file $::env($name) {
    if {![file exists $file]} {
      puts "FAIL: $name names $file, which does not exist"
      exit 1
    }
  }
  return $::env($name)
}

set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef [required CHECK_BLOCK_LEF]
foreach name [list AO_RVT_${corner}_nldm_211120 INVBUF_RVT_${corner}_nldm_220122 OA_RVT_${corner}_nldm_211120 \
                SIMPLE_RVT_${corner}_nldm_211120] {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz
}
read_liberty [required CHECK_BLOCK_LIBERTY]

# The abstract's pins stand where the integration notes put them: samples, scan and the core clock and reset
# on the south edge on M3, soft outputs on the north edge on M3, the ring in on the west and out on the east on M4.
set sides {
  rx_* {south M3} scan_* {south M3} core_* {south M3} fec_* {north M3}
  ring_in_* {west M4} ring_clk {west M4} ring_rst_n {west M4} ring_out_* {east M4}
}
set master [[ord::get_db] findMaster dfe_top]
if {$master eq "NULL"} {
  puts "FAIL: the abstract holds no dfe_top"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set failures 0
set ports {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern place} $sides {
    if {[string match $pattern $name]} {
      set expected $place
      break
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] <= 0} {
        lappend found [list south $layer]
      } elseif {[$box yMax] >= $height} {
        lappend found [list north $layer]
      } elseif {[$box xMin] <= 0} {
        lappend found [list west $layer]
      } elseif {[$box xMax] >= $width} {
        lappend found [list east $layer]
      } else {
        lappend found [list inside $layer]
      }
    }
  }
  if {$expected eq "" || [lsort -unique $found] ne [list $expected]} {
    puts "FAIL: pin $name of the abstract is at [join [lsort -unique $found] {, }], not at [expr {$expected eq {} ? {a known place} : $expected}]"
    incr failures
  }
  dict set ports $name [string tolower [$mterm getIoType]]
}
puts "dropin: [dict size $ports] signal pins in the abstract"

# parent netlist: one port for each pin of the block, of the same name, buses kept whole
set buses {}
dict for {name direction} $ports {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set netlist $::env(CHECK_WORK)/dropin_parent.v
set channel [open $netlist w]
puts $channel "module dropin_parent ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $channel "  [dict get $directions $base] $range$base;"
}
puts $channel "  dfe_top u_block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design dropin_parent

# The block stands 5.04 um inside the parent's outline, on the M3 and M4 track grids, and each parent port
# faces its pin across that margin.
set margin 5.04
set block [ord::get_db_block]
set units [$block getDefUnits]
set outline [list [expr {$width / double($units) + 2 * $margin}] [expr {$height / double($units) + 2 * $margin}]]
initialize_floorplan -die_area [list 0 0 {*}$outline] -core_area [list 0 0 {*}$outline] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set instance [$block findInst u_block]
$instance setOrigin [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$instance setPlacementStatus FIRM
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {($margin * $units + ([$box xMin] + [$box xMax]) / 2.0) / $units}]
  set y [expr {($margin * $units + ([$box yMin] + [$box yMax]) / 2.0) / $units}]
  if {[$box yMin] <= 0} {
    set y 0.036
  } elseif {[$box yMax] >= $height} {
    set y [expr {[lindex $outline 1] - 0.036}]
  } elseif {[$box xMin] <= 0} {
    set x 0.036
  } else {
    set x [expr {[lindex $outline 0] - 0.036}]
  }
  set size [expr {$layer eq "M3" ? {0.018 0.072} : {0.072 0.024}}]
  place_pin -pin_name [$mterm getName] -layer $layer -location [list $x $y] -pin_size $size
}
source $platform/setRC.tcl
estimate_parasitics -placement

# the block's constraints as its parent reads them, with the parent's clocks propagated through to its pins
set dfe_top_corner $corner
set dfe_top_pin(core_clk) [get_pins u_block/core_clk]
set dfe_top_pin(ring_clk) [get_pins u_block/ring_clk]
read_sdc [required CHECK_SDC]
set_propagated_clock [all_clocks]

source [file dirname [info script]]/dropin_ports.tcl
write_port_slacks $::env(CHECK_PORTS) $corner

# the late clock-to-output delay of every output, which bounds how far its hold can read off
set out [open $::env(CHECK_PORTS) a]
foreach pin [get_pins -of_objects [get_cells u_block] -filter "direction == output"] {
  set delay [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  puts $out [format "%s delay %.1f" [string range [get_full_name $pin] [string length u_block/] end] $delay]
}
close $out
if {$failures} {
  exit 1
}
