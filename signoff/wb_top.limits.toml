# wb_top: the specification's limits for the write buffer's top level.
# Four wb_slice instances sit 2 x 2 around the spine.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is 15,000 cells; this ceiling is twice that.
cells = 30000

[limits]
# Static IR drop of 2.5% per rail, shared between the levels:
# 2.0% at the top, 0.5% inside each slice.
ir_drop_pct = 2.0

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

# Configuration ring, asynchronous to core_clk, 100 MHz in both modes.
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Drivers and loads of every port.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Store port, west edge: the transaction layer abuts.
[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.450]
against = "mean"

# Drain port, east edge: the back-end fabric is far.
[[timing.port]]
name = "dr_*"
modes = ["func"]
output_ns = [0.0, 0.625]
against = "mean"

# Record port, north edge.
[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.550]
against = "mean"

# Ring links, south edge, timed to ring_clk: 4 ns in and out.
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 1.5 mW for each SRAM macro.
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# Throughput with balanced addresses: one store and one drained line per cycle.
[[goal]]
figure = "bench_store_per_kcycle"
min = 1000

[[goal]]
figure = "bench_drain_per_kcycle"
min = 1000
