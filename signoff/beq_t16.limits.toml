# The 16-tap derivative at 144 MHz: every target of the specification, in its own outline.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.944

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 27.778
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# PORTS
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "dwl_*"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 13.9]
output_ns = [0.0, 13.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_dwell_symbols"
min = 4000

[[goal]]
figure = "cycles_per_symbol"
value = "bench_dwell_cycles / bench_dwell_symbols"
max = 8.0

# OUTLINE
# Fixed at RTL freeze from the 52% starting utilization at 3:2: die 1,732.80 x 1,164.24 um.
[[goal]]
figure = "die_area_um2"
max = 2017396
