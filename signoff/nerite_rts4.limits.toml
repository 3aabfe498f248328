# Nerite-RTS four-channel sign-off limits

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 50,000 of four channels
cells = 100000

[limits]
# 3% per rail at 1.25 times peak power. Static drop is linear in current,
# so the same limit at the peak workload's own power is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Specified SRAM power at one access per cycle, on top of Liberty's own figure
macro_mw = { fakeram_256x128 = 2.5, fakeregfile_64x64 = 0.6 }

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# DAC stream, outputs and ready input: 65% of the core period outside
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

# Chirp trigger: 40% of the core period outside
[[timing.port]]
name = ["chirp_trigger"]
modes = ["func"]
input_ns = [0.0, 0.377]

# Host stream: 45% of the host period outside
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

# Throughput of the sustained workload: 512 samples every 5,427 cycles at 943 ps
[[goal]]
figure = "bench_dac_msps"
min = 100.0

# Trigger to first sample at the port, constant
[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 6

[[goal]]
figure = "trigger_latency_spread"
value = "bench_max_trigger_latency_cycles - bench_min_trigger_latency_cycles"
max = 0

# Outline fixed at the first global placement of the four-channel netlist:
# die 241.542 x 162.540 um (core 237.222 x 158.220 um, about 3:2, 52%
# utilization at global placement)
[[goal]]
figure = "die_area_um2"
min = 39225
max = 39295
