# Kalamazoo-DIR top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                      # twice the top's own planned 15,000

[timing]
max_delay_ns = 1.176               # ring and core crossings, asynchronous inputs

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"                         # ring_clk in both modes, clk in scan shift
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "mesh*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0                  # 3% at 1.25 times virus power is 2.4%; top 2.0, slice 0.4

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 3000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_spill_latency_cycles"
max = 15
