# wb_slice: the specification's limits for one slice of the write buffer.
# The slice is hardened once and placed four times under wb_top.
kind = "block"
kit = "asap7"

# Planned size is 24,000 cells; this ceiling is twice that.
cells = 48000

[limits]
# Static IR drop of 2.5% per rail, shared between the levels:
# 0.5% inside the slice, 2.0% at the top.
ir_drop_pct = 0.5

[timing]
# Data-net transition. Clock nets are held to 70 ps by the SDC.
max_slew_ns = 0.110

# Functional clock: 800 MHz at SS 0.63 V 100 C.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 1.5 mW for each SRAM macro.
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_64x256 = 1.5

# Outline at the specification's 52% slice utilization (standard cells, taps
# and the ten macros over the core). With about 5,100 um2 of standard cells
# and 7,876 um2 of macros, 52% gives a core near 25,000 um2; with the
# margins to the die edge the outline is about 25,800 um2. The window
# spans roughly 50% to 55% utilization for the cell area that closure
# leaves; utilization itself is measured by the project's own check.
[[goal]]
figure = "die_area_um2"
min = 24500
max = 26800
