# ann_slice: one of the four hardened slices of schongau-ann.
kind = "block"
kit = "asap7"

# Planned size: 75,000 cells; the bar is twice that.
cells = 150000

# Static drop: 0.5% of the core's 3% belongs to the slice, 2.5% to the top.
[limits]
ir_drop_pct = 0.5

# Slice signals and supplies on M1 to M6.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power and drop at the slow corner; SRAM power as specified.
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 1.5

# Clocks: 1.4 GHz in func, 100 MHz scan shift.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: 62% starting utilization (234.36 x 234.36 um).
[[goal]]
figure = "die_area_um2"
max = 54925
