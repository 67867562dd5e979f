# checker_array: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.702
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["log_*"]
modes = ["func"]
input_ns = [0.0, 0.553]
output_ns = [0.0, 0.553]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["retire_*"]
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The lite clock phase comes from the clock controller beside clk, so it is
# held to the west edge's clk input budget; the AXI4-Lite budget is 40% of
# the lite clock's period.
[[timing.port]]
name = ["lite_phase"]
modes = ["func"]
input_ns = [0.0, 0.553]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["lite_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_link_rate_pct"
min = 100

[[goal]]
figure = "bench_checker_ipc_pct"
min = 100

[[goal]]
figure = "bench_max_rollback_latency_cycles"
max = 6

# Outline: partitions at the specification's utilization, channels of
# at most 12 um and the top's own logic
[[goal]]
figure = "die_area_um2"
max = 240000
