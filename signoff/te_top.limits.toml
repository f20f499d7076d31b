kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "enc_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hart*_clk"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "hart*_retire_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dbg_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 6.0

[[goal]]
figure = "bench_retire_groups_per_us"
min = 3000

[[goal]]
figure = "bench_peak_dropped_groups"
max = 0

[[goal]]
figure = "bench_axi_beat_pct"
min = 100

[[goal]]
figure = "bench_sustained_beat_pct"
min = 95

[[goal]]
figure = "die_area_um2"
max = 87000
