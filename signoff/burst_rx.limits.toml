# ------------------------------------------------------------------
# burst_rx.limits.toml: sign-off limits of the specification
# ------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"

# The planned size was about 31,000 cells, and the ceiling is twice that.
# The first synthesis at four lanes counted about 78,500 logic cells, which
# the size check's 1.5 times allows, so the ceiling stands.
cells = 62000

[limits]
# 2% per rail at 1.25 times peak-workload power, which is 1.6% at the
# workload's own power, the power that the ir check uses.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Drivers and loads, every mode

[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["m_axis_*"]
load_ff = 20.0

# Port budgets, functional mode

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan ports in every mode, other ports during shift

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Memories: 13 x 784.48 x 191.34 um plus 2 x 784.48 x 64.36 um

[[goal]]
figure = "macro_area_um2"
min = 2050000

# Throughput: one hypothesis-frame per lane per cycle, 192 hypotheses
# of 32 frames each, plus at most 64 cycles of pipeline fill

[[goal]]
figure = "search_fill_cycles"
value = "bench_search_cycles - 6144 / bench_lanes"
max = 64

[[goal]]
figure = "bench_lanes"
min = 4
max = 8

# Outline fixed at RTL freeze: 56% starting utilization of the synthesized
# cells with scan plus the macros, 3:2 die of 3070.72 x 2047.18 um
# (6,286,317 um2), core inset 20 um. Four copies are placed on the chip, so
# the die may not grow, and the chip plans its grid on this outline.

[[goal]]
figure = "die_area_um2"
min = 6280000
max = 6290000
