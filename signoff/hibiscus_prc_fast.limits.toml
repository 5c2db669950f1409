# hibiscus_prc sign-off limits, 1.6 GHz grade

kind = "block"
kit = "asap7"

# twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each SRAM counted at 3 mW
[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 3.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.270]

# east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]

# north and south pass-through
[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [0.0, 0.240]

[[timing.port]]
name = "south_*"
modes = ["func"]
output_ns = [0.0, 0.240]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# workload run of the testbench
[[goal]]
figure = "bench_vector_interval_cycles"
max = 24

[[goal]]
figure = "bench_latency_cycles"
max = 88

# outline at 64% starting utilisation of the frozen netlist, 2:1
[[goal]]
figure = "die_area_um2"
max = 26250

# beam rate of the workload run at this grade's period
[[goal]]
figure = "beam_rate_msps"
value = "1000.0 / (period_ns * bench_vector_interval_cycles)"
min = 66.6
