set period 740.7

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# Case analysis: scan_en is held at 0 by the top in functional mode, and the shift mode times its paths at the shift
# period. The layout flow exports SCAN_EN_FREE to leave it open, so that the chains' hold and the scan_en tree are
# repaired together with the functional paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports {results_out[*] west_sample_out[*] east_sample_out[*] west_power_out[*] east_power_out[*]}]
set_load 5 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast from the spine centre
# The tile keeps 55% of the period. The clock gates take enable on their own, earlier clock, which the propagated
# tree charges to this budget.
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {enable profile[*]}]
set_input_delay {*}$outside -min 0 [get_ports {enable profile[*]}]

# feeder
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {samples_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {samples_in[*]}]

# results to the east edge
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {results_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {results_out[*]}]

# neighbour links
set_input_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {west_sample_in[*] east_sample_in[*] west_power_in[*] east_power_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {west_sample_in[*] east_sample_in[*] west_power_in[*] east_power_in[*]}]
set_output_delay {*}$outside -max [expr {0.80 * $period}] [get_ports {west_sample_out[*] east_sample_out[*] west_power_out[*] east_power_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {west_sample_out[*] east_sample_out[*] west_power_out[*] east_power_out[*]}]

# seam straps
# The straps are tied at the top and never change, but every tile gets other values, so case analysis can't hold them
# and a false path would need a proof. They are timed as ordinary inputs with a tenth of the period outside, which
# covers the tie cells beside the pins and the channel wire.
set_input_delay {*}$outside -max [expr {0.10 * $period}] [get_ports {west_seam[*] east_seam[*]}]
set_input_delay {*}$outside -min 0 [get_ports {west_seam[*] east_seam[*]}]

# scan ports
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
