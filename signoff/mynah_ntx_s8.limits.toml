# Mynah-NTX 8-slot derivative sign-off limits

kind = "block"
kit = "asap7"
cells = 116000

[limits]
derate_percent = 5
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 0.909

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets by interface
[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput and latency
[[goal]]
figure = "bench_cycles_per_message"
max = 2.0

[[goal]]
figure = "bench_max_uncontended_commit_latency_cycles"
max = 9
