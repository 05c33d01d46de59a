kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "die_area_um2"
max = 20035
