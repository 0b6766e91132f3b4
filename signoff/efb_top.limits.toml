kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = "quad*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "rast_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_unblended_pixels_per_cycle"
min = 8.0

[[goal]]
figure = "bench_blended_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_resolve_cycles"
max = 512

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 204600
