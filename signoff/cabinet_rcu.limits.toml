kind = "block"
kit = "asap7"
cells = 97400

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_cycles_per_line"
max = 8.0

[[goal]]
figure = "die_area_um2"
max = 42100

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2
