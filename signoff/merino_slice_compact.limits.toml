kind = "block"
kit = "asap7"
cells = 14000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# sram power for static drop
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0
fakeram7_128x64 = 1.0
fakeram7_64x21 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.040
uncertainty_ns = [0.008, 0.0312]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at least 10% below the 53% slice of 18,640 um2
[[goal]]
figure = "die_area_um2"
max = 16750
