set period 10000

# core clock at the shift rate
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports {results_out[*] west_sample_out[*] east_sample_out[*] west_power_out[*] east_power_out[*]}]
set_load 5 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at 30% of the shift period
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.30 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
