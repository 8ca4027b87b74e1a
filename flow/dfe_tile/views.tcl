# abstract and one corner's timing view of the tile, from a DEF, one corner a session
# With VIEW_SPEF the DEF is the routed tile: its tree is timed as built, on extracted parasitics.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set role $::env(VIEW_ROLE)
set out $::env(VIEW_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      if {[string match *250407* $file]} {
        continue
      }
      read_liberty $file
    }
  }
}

read_def $::env(VIEW_DEF)
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $::env(VIEW_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name dfe_tile_$role $out/dfe_tile_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/dfe_tile.lef
}
