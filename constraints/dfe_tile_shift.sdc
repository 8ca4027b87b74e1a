source /opt/signoff/sdc.tcl

set period 10000

# core clock at the shift rate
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

# Scan shift mode holds the scan enable high, so every chain shifts and the test enables of the clock gates
# keep the gated branches running.
set_case_analysis 1 [get_ports scan_en]

# port budgets
# The same share of the period as in the functional mode, because the same top registers face every port.
set outside [at_mean_arrival core_clk]
set budget [expr {0.22 * $period}]
set inputs [get_ports {rst_n in_* cfg_* scan_in*}]
set outputs [get_ports {out_* hist_* stat_* scan_out*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
