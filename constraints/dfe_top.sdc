source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 903.5 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its arcs take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# functional mode
# Sign-off holds the scan enable low here. The flow leaves it free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports fec_*]
set_load 5 [get_ports ring_out_*]
set_load 5 [get_ports scan_out*]

# samples and soft outputs
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 360 [get_ports rx_*]
set_input_delay {*}$core_outside -min 0 [get_ports rx_*]
set_output_delay {*}$core_outside -max 450 [get_ports fec_*]
set_output_delay {*}$core_outside -min 0 [get_ports fec_*]

# control ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan ports
# Chain 3 holds the ring-domain registers, the other chains the core domain's. The chain ports carry no
# functional data and each chain runs the length of its strip, so in this mode they take only a tenth of
# their clock's period, and the shift mode holds them to their budget.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain != 3} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
  }
}
# The scan enable is static in both sign-off modes, so in the flow it only orders the repair of its tree.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 90 [get_ports $core_chain_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_outside -max 90 [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$ring_outside -max 1000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_outside -max 1000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[3]}]

# resets
# Each reset port reaches only its own two-stage synchronizer, so its path is bounded instead of timed to a clock.
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 600 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# Every crossing enters a two-stage synchronizer or is data held still by the four-phase request, so it is bounded
# to one core period and has no hold check.
set_max_delay 903.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 903.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
