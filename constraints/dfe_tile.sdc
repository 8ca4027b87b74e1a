source /opt/signoff/sdc.tcl

set period 903.5

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Every tile port meets a top register within about 20 um, so the top's part of each path is a register's
# clock-to-output or setup time and one short wire. 22% of the period (199 ps) covers it with room to spare.
set outside [at_mean_arrival core_clk]
set budget [expr {0.22 * $period}]
set inputs [get_ports {rst_n in_* cfg_* scan_en scan_in*}]
set outputs [get_ports {out_* hist_* stat_* scan_out*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
