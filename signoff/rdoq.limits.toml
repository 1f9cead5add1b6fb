# Rapakivi-RDOQ limits, from the specification's targets.
kind = "block"
kit = "asap7"
cells = 300000                   # ceiling: twice the planned 150,000 cells at three lanes,
                                 # corrected from 48,000 by the synthesis of the frozen RTL

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "M7"                 # signals and clocks on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram_256x128 = 7.0 }

# Clocks: compute at 1.1 GHz, ring at 100 MHz, both at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# West edge: transform adjacent
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# East edge: entropy coder farther away, out_ready included
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# North edge: rate ring and status
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift: every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency, printed by the workload run of the testbench
[[goal]]
figure = "bench_tu_cycles"       # interval between 32x32 TUs back to back, all three modes
max = 1040

[[goal]]
figure = "bench_latency_cycles"  # last input beat to first output beat of a 32x32 TU, unstalled
max = 2150

# Outline: rectangular, 2.2:1 along west-east
[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.15
max = 2.25

# Outline at RTL freeze: 52% starting utilization, 356.9 x 162.0 um
[[goal]]
figure = "die_area_um2"
max = 58000
