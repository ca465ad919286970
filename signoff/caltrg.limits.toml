# Kuopio-CALTRG sign-off limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"

# Estimated at about 31,000 cells; this ceiling is twice the estimate
cells = 62000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = ["clk", "clk_i"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["axi_clk", "axi_clk_i"]
modes = ["func"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Front-end stream, west
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Readout stream, east
[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Trigger outputs, east; the word crosses the die
[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# AXI4-Lite, north
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Clocks, resets and test ports in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Every port in scan shift, from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and trigger latency, from the bench
[[goal]]
figure = "bench_event_interval_cycles"
max = 48

[[goal]]
figure = "bench_max_energy_latency_cycles"
max = 13

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 72

# Outline fixed at RTL freeze: die 1,567.20 x 990.36 um from the first
# synthesis of the frozen RTL at 52.4% starting utilization and 1.6:1
[[goal]]
figure = "die_area_um2"
max = 1552093
