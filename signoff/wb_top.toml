# ============================================================================
# wb_top.toml
# Sign-off configuration of the write buffer top
# ============================================================================

include = "signoff/wb_top.limits.toml"
design  = "designs/wb_top.json"
patience = 4

[files]
synth = "build/wb_top/1_synth.v"
odb   = "build/wb_top/6_final.odb"
gds   = "build/wb_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/wb_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/wb_top_shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"
