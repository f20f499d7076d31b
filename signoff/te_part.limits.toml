kind = "block"
kit = "asap7"
cells = 52000

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "enc_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hart_clk"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"

[power.macro_mw]
fakeregfile_128x64 = 4.0
fakeregfile_64x64 = 2.0

[[goal]]
figure = "die_area_um2"
max = 11100
