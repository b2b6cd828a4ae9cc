kind = "block"
kit = "asap7"

# ceiling: twice the planned 86,000 placed cells
cells = 172000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# longest bound on any crossing or asynchronous input: one link clock period
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.02034]

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift
[[timing.clock]]
name = ["clk_shift"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# west edge, link layer abuts
[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# east edge, vault controllers across a channel
[[timing.port]]
name = ["vault*"]
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# tester strobes at 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and test pins in the functional mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput, all four links at full rate, uniform vault addresses
[[goal]]
figure = "bench_req_flits_per_cycle"
min = 2.7

[[goal]]
figure = "bench_rsp_flits_per_cycle"
min = 2.7

# latency without contention, in core cycles
[[goal]]
figure = "bench_req_latency_cycles"
max = 9

[[goal]]
figure = "bench_rsp_latency_cycles"
max = 8

# outline fixed at RTL freeze: 62% starting utilization, 1 wide by 2 tall (181.44 x 362.88 um die)
[[goal]]
figure = "die_area_um2"
min = 65840.0
max = 65842.0
