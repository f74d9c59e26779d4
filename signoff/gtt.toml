# ==============================================================================
# gtt.toml : sign-off configuration of the flat gtt block
# ==============================================================================

include = "signoff/gtt.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/gtt.v"
def   = "build/flow/3_1_place.def"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gtt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gtt_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# Every port, clocks too, is driven by an LVT BUFx4 and loads four gate inputs
# and a short wire, as the SDC states.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Shift keeps the functional port delays, all at least the AXI budget.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit ships a typical view only, so the SDC derates these by 10%.
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset asserts at once and releases through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives both resets straight"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.u_stage2", "u_ring_reset_sync.u_stage2"]
reason = "each domain's synchronized reset reaches the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.cross_request", "u_regs.cross_ack"]
reason = "request and acknowledge flags of the register crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.cross_write", "u_ring_node.cross_address", "u_ring_node.cross_write_data", "u_regs.cross_read_data"]
reason = "held stable by the sender from before its flag rises until the acknowledge returns"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# One feed point for each bump, on the M9 mesh where it crosses the M8 strap of
# the same rail. Each rail's bumps stand 50 um apart both ways.
[power]
sources.VDD = [
  ["M9", 38.86, 38.86], ["M9", 88.86, 38.86], ["M9", 138.86, 38.86], ["M9", 188.86, 38.86], ["M9", 238.86, 38.86], ["M9", 288.86, 38.86],
  ["M9", 38.86, 88.86], ["M9", 88.86, 88.86], ["M9", 138.86, 88.86], ["M9", 188.86, 88.86], ["M9", 238.86, 88.86], ["M9", 288.86, 88.86],
  ["M9", 38.86, 138.86], ["M9", 88.86, 138.86], ["M9", 138.86, 138.86], ["M9", 188.86, 138.86], ["M9", 238.86, 138.86], ["M9", 288.86, 138.86],
]
sources.VSS = [
  ["M9", 13.86, 13.86], ["M9", 63.86, 13.86], ["M9", 113.86, 13.86], ["M9", 163.86, 13.86], ["M9", 213.86, 13.86], ["M9", 263.86, 13.86], ["M9", 313.86, 13.86],
  ["M9", 13.86, 63.86], ["M9", 63.86, 63.86], ["M9", 113.86, 63.86], ["M9", 163.86, 63.86], ["M9", 213.86, 63.86], ["M9", 263.86, 63.86], ["M9", 313.86, 63.86],
  ["M9", 13.86, 113.86], ["M9", 63.86, 113.86], ["M9", 113.86, 113.86], ["M9", 163.86, 113.86], ["M9", 213.86, 113.86], ["M9", 263.86, 113.86], ["M9", 313.86, 113.86],
]
