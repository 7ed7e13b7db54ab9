# AAF prefilter, compact derivative: limits from the specification
kind = "block"
kit = "asap7"
# cells is a ceiling at twice the 50,000-cell estimate, since synthesis
# settings alone move the count by half; the estimate itself is held by the
# sizing of LUMA_TAPS
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.100

# Periods by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909

[[timing.clock]]
name = "map_clk"
modes = ["func"]
period_ns = 1.364

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# Uncertainty, hold and setup
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "map_clk"
uncertainty_ns = [0.008, 0.040]

# Port budgets by interface
[[timing.port]]
name = ["s_axis_t*", "m_axis_t*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["map_t*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 8.0, fakeram7_64x28 = 1.5, fakeram7_256x32 = 1.0 }

# Sustained workload
[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

[[goal]]
figure = "bench_latency_beyond_four_lines"
max = 27

# Outline of the derivative: a plain rectangle at 62% starting utilization
# (61 to 63% by the floorplan's count), whose die is at most 65,000 um2
[[goal]]
figure = "die_area_um2"
max = 65000
