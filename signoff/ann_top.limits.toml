# ann_top: spine, PLL and four slices of schongau-ann.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic (the spine): 35,000 cells; the bar is twice that.
cells = 70000

# Static drop: 2.5% at the top on the core rails (the slice has 0.5%).
# The PLL pair's 2.0% is read from the per-net drop by the project's own script.
[limits]
ir_drop_pct = 2.5

# Spine signals on M1 to M7, power up to M9.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and drop at the slow corner; the PLL draws 4 mW.
[power]
corner = "SS"
macro_mw.ann_pll = 4.0

# Clocks: core from the PLL, reference and APB asynchronous, scan shift.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ref_clk", "pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# I/O budgets of the outside logic, in both directions of each interface.
# The core-clock interfaces count from their forwarded clocks at the pins
# (clk_south for south and request, clk_north for results); APB from the
# mean arrival of pclk.
[[timing.port]]
name = ["south_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
against = "pin"

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
against = "pin"

[[timing.port]]
name = ["north_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
against = "pin"

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

# Throughput: one query every 256 cycles, from the workload run.
[[goal]]
figure = "bench_query_interval_cycles"
max = 256

# Latency: first result beat within 13 cycles of the last candidate beat.
[[goal]]
figure = "bench_result_latency_cycles"
max = 13

# Outline at RTL freeze: four slices at 62% starting utilization, the spine
# column and the channels (530.928 x 480.87 um).
[[goal]]
figure = "die_area_um2"
max = 255310
