kind = "block"
kit = "asap7"

# one position per tile: twice the estimate of 11,000 cells of the top's own (half of the two-position top's 22,000)
cells = 22000

# 2.0% of the 3% rail budget is the top's, from the bumps to the tile pins
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power taken on the bench's workload, functional mode, typical corner
[power]
mode = "func"
corner = "TT"
workload = "test=workload,seed=1"
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# scan ports, clocks and resets in func, every port in shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# port to port with the buffer empty: two edges to the buffer read, then 24
[[goal]]
figure = "bench_latency_cycles"
max = 26

# eight narrower subcarriers of about 8.5 GBd at 1.25 samples per symbol, per polarization
[[goal]]
figure = "bench_throughput_msps"
min = 10625
