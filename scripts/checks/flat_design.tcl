# the block flat across its levels, at one corner: both netlists, each level's parasitics, the top's constraints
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

# cells at the corner (SS, FF or TT); the flops and clock gates come from CHECK_SEQ_LIBRARIES
set corner $::env(CHECK_CORNER)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library/asap7sc7p5t_$name
  }
  read_liberty [required CHECK_SEQ_LIBRARIES]/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $library/fakeram7_256x32.lib

# netlists
read_verilog [required CHECK_TILE_NETLIST]
read_verilog [required CHECK_TOP_NETLIST]
link_design dfe_top

set tiles [get_cells -filter "ref_name == dfe_tile" *]
if {[llength $tiles] == 0} {
  puts "FAIL: the top holds no dfe_tile instance"
  exit 1
}
puts "flat: [llength $tiles] tiles at the $corner corner, [llength [get_cells -hierarchical *]] instances"

# parasitics of the top, then of each tile where it stands; only the power check may go without them, on a
# netlist that has no clock tree yet
set routed [expr {![info exists ::flat_unrouted] || ([info exists ::env(CHECK_TOP_SPEF)] && $::env(CHECK_TOP_SPEF) ne "")}]
if {$routed} {
  read_spef [required CHECK_TOP_SPEF]
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] [required CHECK_TILE_SPEF]
  }
} else {
  puts "note: no parasitics, and the clock tree is ideal"
}

# constraints as sign-off reads them
set ::clock_tree_built $routed
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::env(SIGNOFF_CORNER) $corner
read_sdc [required CHECK_SDC]
if {$routed} {
  set_propagated_clock [all_clocks]
}
