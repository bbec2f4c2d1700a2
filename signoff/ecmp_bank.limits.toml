# Bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.5
fakeregfile_128x64 = 1.5

# Outline at RTL freeze: 80.73 x 173.88 um, the bank that 54% utilization gives
[[goal]]
figure = "die_area_um2"
max = 14040
