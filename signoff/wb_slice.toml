# ============================================================================
# wb_slice.toml
# Sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/wb_slice.limits.toml"
design  = "designs/wb_slice.json"
patience = 3

[files]
synth = "build/wb_slice/1_synth.v"
odb   = "build/wb_slice/6_final.odb"
gds   = "build/wb_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/wb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/wb_slice_shift.sdc"]

# Slice port budgets: 60% of the period outside the slice, 40% inside
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]
against   = "mean"
modes     = ["func"]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
against   = "mean"
modes     = ["shift"]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

# Top macros, for the top-level testbench that tests the slice in place
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"
