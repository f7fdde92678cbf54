# The low-power implementation of the 160 MHz grade: every target of the specification, with the core clock at 6.25 ns, and the power on the sustained workload.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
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
# The outline of release 1.0, fixed at its RTL freeze: die 1,646.88 x 1,107.54 um.
[[goal]]
figure = "die_area_um2"
max = 1823986

# POWER
# At most 28.5 mW on the sustained workload at the typical corner, 15% under the 33.53 mW of
# release 2.2.
[[goal]]
figure = "power_mw"
max = 28.5
