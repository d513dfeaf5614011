set period 740.7
set cfg_period 10000

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# configuration clock, asynchronous to clk
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# memories
# The memory views are typical only, so their own delays take twice the derate of the cells around them.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports {in_valid in_data[*] out_valid out_data[*]}]
set_load 5 [get_ports {rst_n cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}]
set_load 5 [get_ports {scan_en scan_in[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cfg_clock [at_mean_arrival cfg_clk]

# samples in at the west edge
set_input_delay {*}$core_clock -max 300 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {in_valid in_data[*]}]

# results out at the east edge
set_output_delay {*}$core_clock -max 330 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_valid out_data[*]}]

# register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_clock -max 5000 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 5000 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# scan chains
# Chains 0 to 15 run through the tiles on clk, chain 16 through the cfg_clk registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max [expr {0.30 * $period}] [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max [expr {0.30 * $period}] [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_clock -max [expr {0.30 * $cfg_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_clock -max [expr {0.30 * $cfg_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {scan_out[16]}]

# scan enable
set_input_delay {*}$core_clock -max [expr {0.30 * $period}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

if {![info exists ::env(SCAN_EN_FREE)]} {
    # Case analysis: scan_en is held at 0 in functional mode. It switches only around a shift, and the shift mode,
    # which leaves it free, times its paths to every scan flop and clock gate at the shift period.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The layout flow exports SCAN_EN_FREE to leave scan_en open, so that the chains and the scan_en tree get their
    # hold repair. Setup from scan_en at the functional period is cut, because scan_en never switches while the
    # core runs at that period, and repair would otherwise size the tree for a transition that never happens.
    set_false_path -setup -from [get_ports scan_en] \
        -comment "layout only: scan_en switches only in shift, which is timed at its own period"

    # The cfg_clk registers take scan_en across from clk, where a hold check relates unrelated edges.
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks cfg_clk] \
        -comment "layout only: scan enable into the cfg_clk registers, no hold check across clocks"
}

# resets
# rst_n and cfg_rst_n are asynchronous at their pins and clear only the first two stages of their reset
# synchronizers, whose release follows the domain's clock. Each is bounded to one core period.
set reset_pins [get_ports {rst_n cfg_rst_n}]
set_max_delay $period -ignore_clock_latency -from $reset_pins \
    -comment "asynchronous resets into their synchronizers, bounded in length"
set_false_path -hold -from $reset_pins \
    -comment "asynchronous resets into their synchronizers, no removal check"

# register port crossings
# The request and both acknowledge and ready flags pass two-flop synchronizers. The held address, write flag and data
# are stable while the synchronized request is high, and the core's read data while its acknowledge is, so each is
# captured only behind its synchronizer. Every crossing is bounded to one core period, well inside the two
# destination cycles of the synchronizer that qualifies it, and takes no hold check.
set request [get_cells u_port_cfg.request_q*]
set request_sync [get_cells u_port_core.u_request_sync.first_q*]
set held [get_cells u_port_cfg.held_*]
set flags [get_cells {u_port_core.acknowledge_q* u_port_core.ready_q*}]
set flag_syncs [get_cells {u_port_cfg.u_acknowledge_sync.first_q* u_port_cfg.u_ready_sync.first_q*}]
set core_read_data [get_cells u_port_core.read_data_q*]
set cfg_read_data [get_cells u_port_cfg.rdata_q*]

set_max_delay $period -ignore_clock_latency -from $request -to $request_sync \
    -comment "request into the core's two-flop synchronizer"
set_false_path -hold -from $request -to $request_sync \
    -comment "request into the core's two-flop synchronizer"
set_max_delay $period -ignore_clock_latency -from $held -to [get_clocks clk] \
    -comment "held access, read by the core behind the synchronized request"
set_false_path -hold -from $held -to [get_clocks clk] \
    -comment "held access, read by the core behind the synchronized request"
set_max_delay $period -ignore_clock_latency -from $flags -to $flag_syncs \
    -comment "acknowledge and ready into the cfg_clk synchronizers"
set_false_path -hold -from $flags -to $flag_syncs \
    -comment "acknowledge and ready into the cfg_clk synchronizers"
set_max_delay $period -ignore_clock_latency -from $core_read_data -to $cfg_read_data \
    -comment "read data, taken behind the synchronized acknowledge"
set_false_path -hold -from $core_read_data -to $cfg_read_data \
    -comment "read data, taken behind the synchronized acknowledge"
