# Receive lane allocator: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 52,000
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_32x46 = 0.5
macro_mw.fakeregfile_64x64 = 0.5

[timing]
max_delay_ns = 1.882353

# Functional clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = ["ck_lane*"]
modes = ["func"]
period_ns = 0.9411765
uncertainty_ns = [0.010, 0.0282353]

[[timing.clock]]
name = ["ck_half*", "*_ck_half"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.010, 0.0564706]

[[timing.clock]]
name = ["ck_quarter*"]
modes = ["func"]
period_ns = 3.764706
uncertainty_ns = [0.010, 0.1129412]

[[timing.clock]]
name = ["aclk*"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.010, 0.0564706]

# Shift clock
[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Functional port budgets
[[timing.port]]
name = ["pma_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
output_ns = [0.0, 1.000]

# Shift port budgets, for scan ports and for every output that shifting toggles
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Loads and drivers
[[timing.port]]
name = ["axi_*", "link_*"]
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency from the testbench's workload
[[goal]]
figure = "bench_lane_bits_per_cycle"
min = 800

[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline fixed at RTL freeze: 341.28 x 170.64 um, 2:1, 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 58230
max = 58240
