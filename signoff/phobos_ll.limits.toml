# Phobos-LL link layer: the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.8888

# clocks
[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# port budgets in functional mode
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]
load_ff = 3

[[timing.port]]
name = ["tl_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
load_ff = 10

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# tester budget in scan shift: 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"

# macro power estimates for the drop analysis
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_64x64 = 2.0

# sustained throughput, each way
[[goal]]
figure = "bench_rx_flits_per_cycle"
min = 4.0

[[goal]]
figure = "bench_tx_flits_per_cycle"
min = 4.0

# latency bounds fixed by the protocol
[[goal]]
figure = "bench_rx_latency_cycles"
max = 10

[[goal]]
figure = "bench_replay_latency_cycles"
max = 12

# outline fixed at RTL freeze: 54% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 30140
