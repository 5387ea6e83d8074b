kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943

# scan shift, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# traversal and intersection units
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# l1 across the core
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_64x28 = 0.5

[[goal]]
figure = "bench_hit_triangles_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_decode_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
min = 42880
max = 42890
