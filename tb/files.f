rtl/dbp_pkg.sv
rtl/dbp_buffer_ram.sv
rtl/dbp_clock_gate.sv
rtl/dbp_profile_ram.sv
rtl/dbp_reset_sync.sv
rtl/dbp_sync.sv
rtl/dbp_tile.sv
rtl/dbp_tile_delay.sv
rtl/dbp_tile_edge.sv
rtl/dbp_tile_filter.sv
rtl/dbp_tile_power.sv
rtl/dbp_tile_requantize.sv
rtl/dbp_tile_rotation.sv
rtl/dbp_tile_smooth.sv
rtl/dbp_top.sv
rtl/dbp_top_buffer.sv
rtl/dbp_top_feeder.sv
rtl/dbp_top_flow.sv
rtl/dbp_top_input.sv
rtl/dbp_top_output.sv
rtl/dbp_top_port_cfg.sv
rtl/dbp_top_port_core.sv
rtl/dbp_top_profile.sv
macros/fakeregfile_128x64.sv
macros/fakeram7_128x64.sv
tb/dbp_bench_pkg.sv
tb/dbp_tb.sv
