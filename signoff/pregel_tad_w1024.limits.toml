kind = "block"
kit = "ihp-sg13g2"

# 1,024-wedge derivative: ceiling, twice its estimate of 34,000 cells
cells = 68000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# sample clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# register-port clock, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# scan shift, every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# front-end samples, beside the preamplifier
[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 3.3]

# heater code, beside the preamplifier
[[timing.port]]
name = "heater_*"
modes = ["func"]
output_ns = [0.0, 3.75]

# servo demodulator
[[timing.port]]
name = "servo_*"
modes = ["func"]
input_ns = [0.0, 4.5]

# event records to the servo processor
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# register port, on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# drive and load of every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

[[goal]]
figure = "bench_asperity_latency_cycles"
max = 20.0

# outline frozen with the RTL: a 2,458.56 x 1,648.08 um die around a 2,438.40 x 1,625.40 um core
[[goal]]
figure = "die_area_um2"
max = 4051930
