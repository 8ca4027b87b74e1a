set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(TOP_SYNTH_DIR)

# libraries at SS, LVT first so that it gives the flops
foreach vt {L R} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $::env(TOP_TILE_LIB)
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $::env(TOP_TILE_LEF)
read_lef -library $platform/lef/fakeram7_256x32.lef

# The platform's own bars, DFFHQx4, which has no scan twin, and RVT flops, since LVT gives the registers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* DFFHQN*_ASAP7_75t_R}

read_rtl -top dfe_top {*}$::env(TOP_RTL_FILES)

# registers as written, for the sign-off comparison with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

set_thread_count 4
synthesize
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/dfe_top.v
