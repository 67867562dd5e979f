# checker_tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 144000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x32 = 1.0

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

# Outline: 62% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 39800
