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

# Slice, hardened once and placed four times; its views come from its own flow
[[macro]]
name = "wb_slice"
lef  = "build/wb_slice/wb_slice.lef"
gds  = "build/wb_slice/6_final.gds"
lib  = { slow = "build/wb_slice/wb_slice_ss.lib", typical = "build/wb_slice/wb_slice_tt.lib", fast = "build/wb_slice/wb_slice_ff.lib" }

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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the two-flop wb_reset_sync of each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.g_node[*].u_node.request", "u_ring.g_node[*].u_node.acknowledge"]
reason = "four-phase handshake of each ring node, each direction through a two-flop wb_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.g_node[*].u_node.frame"]
reason = "the frame holds the command while request is up, and the core side acts on it only with cmd_execute, which follows request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.g_node[*].u_node.response_data", "u_ring.g_node[*].u_node.response_error"]
reason = "the core side holds the response while acknowledge is up, and the ring side loads it into the frame only on respond, which follows acknowledge_sync"

# Port budgets that the specification leaves to the project: the ready
# inputs and st_ready take their interface's budget, scan ports 60% of the
# period, and shift mode keeps the functional budgets in absolute time.
[[timing.port]]
name      = "st_ready"
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "dr_ready"
input_ns  = [0.0, 0.625]

[[timing.port]]
name      = "rec_ready"
input_ns  = [0.0, 0.550]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]
modes     = ["func"]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
modes     = ["shift"]

[[timing.port]]
name      = "st_*"
input_ns  = [0.0, 0.450]
modes     = ["shift"]

[[timing.port]]
name      = "dr_*"
output_ns = [0.0, 0.625]
modes     = ["shift"]

[[timing.port]]
name      = "rec_*"
output_ns = [0.0, 0.550]
modes     = ["shift"]
