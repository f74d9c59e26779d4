# ==============================================================================
# gtt.toml : sign-off configuration of the flat gtt block
# ==============================================================================

include = "signoff/gtt.limits.toml"
design  = "design.json"

# The constraint audit of each mode at SS runs single-threaded for about an
# hour on this block, alone or not, which reaches three times the base
# time-out.
patience = 6

[files]
synth = "build/flow/synth/gtt.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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

# The scan ports keep the AXI budget in function too, where the chains are
# still wired to them. Chain 0 is timed on the ring clock with the ring budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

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
# Unread inputs
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
  "cl_req_va[0]", "cl_req_va[1]", "cl_req_va[2]", "cl_req_va[3]", "cl_req_va[40]", "cl_req_va[41]", "cl_req_va[42]", "cl_req_va[43]",
  "cl_req_va[80]", "cl_req_va[81]", "cl_req_va[82]", "cl_req_va[83]", "cl_req_va[120]", "cl_req_va[121]", "cl_req_va[122]", "cl_req_va[123]",
  "cl_req_va[160]", "cl_req_va[161]", "cl_req_va[162]", "cl_req_va[163]", "cl_req_va[200]", "cl_req_va[201]", "cl_req_va[202]", "cl_req_va[203]",
  "cl_req_va[240]", "cl_req_va[241]", "cl_req_va[242]", "cl_req_va[243]", "cl_req_va[280]", "cl_req_va[281]", "cl_req_va[282]", "cl_req_va[283]",
  "cl_req_va[320]", "cl_req_va[321]", "cl_req_va[322]", "cl_req_va[323]", "cl_req_va[360]", "cl_req_va[361]", "cl_req_va[362]", "cl_req_va[363]",
  "cl_req_va[400]", "cl_req_va[401]", "cl_req_va[402]", "cl_req_va[403]", "cl_req_va[440]", "cl_req_va[441]", "cl_req_va[442]", "cl_req_va[443]",
  "cl_req_va[480]", "cl_req_va[481]", "cl_req_va[482]", "cl_req_va[483]", "cl_req_va[520]", "cl_req_va[521]", "cl_req_va[522]", "cl_req_va[523]",
  "cl_req_va[560]", "cl_req_va[561]", "cl_req_va[562]", "cl_req_va[563]", "cl_req_va[600]", "cl_req_va[601]", "cl_req_va[602]", "cl_req_va[603]",
]
reason = "VA[3:0] of each client lies below the page and neither detiling map moves it into the VPN (Orographic-GTT Specification, section 4.3)"

[[allow]]
what   = "unread_input"
names  = [
  "axi_rdata[5]", "axi_rdata[6]", "axi_rdata[7]", "axi_rdata[8]", "axi_rdata[9]", "axi_rdata[10]", "axi_rdata[11]",
  "axi_rdata[40]", "axi_rdata[41]", "axi_rdata[42]", "axi_rdata[43]", "axi_rdata[44]", "axi_rdata[45]", "axi_rdata[46]",
  "axi_rdata[47]", "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[53]",
  "axi_rdata[54]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]",
  "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]",
]
reason = "directory and page entries use bits [4:0] and [39:12] alone, and the other bits are ignored (Orographic-GTT Interface, section 5.2)"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "every read is a single beat, so the last flag carries nothing (Orographic-GTT Interface, section 1.5)"

# ------------------------------------------------------------------------------
# Constant outputs
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock"]
reason = "every walk read is one eight-byte INCR beat without a lock, so these fields are fixed (Orographic-GTT Interface, section 1.4)"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make handoff builds them from the routed database; make handoff-views copies
# them into views/.
[[rebuilt]]
committed = "views/gtt.lef"
built     = "build/handoff/gtt.lef"

[[rebuilt]]
committed = "views/gtt_*.lib"
built     = "build/handoff/gtt_*.lib"

[[rebuilt]]
committed = "views/gtt_*.sdc"
built     = "build/handoff/gtt_*.sdc"

[[rebuilt]]
committed = "views/gtt_pins.txt"
built     = "build/handoff/gtt_pins.txt"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The bumps stand on one 50 um array of six columns and three rows, VDD and
# VSS alternating along each row and column. Each bump is taken as a 16 um
# pad that meets the M9 strap of its own rail, 3 um from the bump's centre,
# and feeds it at four points 4 um apart, one line a bump.
[power]
sources.VDD = [
  ["M9", 39.54, 32.10], ["M9", 39.54, 36.10], ["M9", 39.54, 40.10], ["M9", 39.54, 44.10],
  ["M9", 139.54, 32.10], ["M9", 139.54, 36.10], ["M9", 139.54, 40.10], ["M9", 139.54, 44.10],
  ["M9", 239.54, 32.10], ["M9", 239.54, 36.10], ["M9", 239.54, 40.10], ["M9", 239.54, 44.10],
  ["M9", 89.54, 82.10], ["M9", 89.54, 86.10], ["M9", 89.54, 90.10], ["M9", 89.54, 94.10],
  ["M9", 189.54, 82.10], ["M9", 189.54, 86.10], ["M9", 189.54, 90.10], ["M9", 189.54, 94.10],
  ["M9", 289.54, 82.10], ["M9", 289.54, 86.10], ["M9", 289.54, 90.10], ["M9", 289.54, 94.10],
  ["M9", 39.54, 132.10], ["M9", 39.54, 136.10], ["M9", 39.54, 140.10], ["M9", 39.54, 144.10],
  ["M9", 139.54, 132.10], ["M9", 139.54, 136.10], ["M9", 139.54, 140.10], ["M9", 139.54, 144.10],
  ["M9", 239.54, 132.10], ["M9", 239.54, 136.10], ["M9", 239.54, 140.10], ["M9", 239.54, 144.10],
]
sources.VSS = [
  ["M9", 83.54, 32.10], ["M9", 83.54, 36.10], ["M9", 83.54, 40.10], ["M9", 83.54, 44.10],
  ["M9", 183.54, 32.10], ["M9", 183.54, 36.10], ["M9", 183.54, 40.10], ["M9", 183.54, 44.10],
  ["M9", 283.54, 32.10], ["M9", 283.54, 36.10], ["M9", 283.54, 40.10], ["M9", 283.54, 44.10],
  ["M9", 33.54, 82.10], ["M9", 33.54, 86.10], ["M9", 33.54, 90.10], ["M9", 33.54, 94.10],
  ["M9", 133.54, 82.10], ["M9", 133.54, 86.10], ["M9", 133.54, 90.10], ["M9", 133.54, 94.10],
  ["M9", 233.54, 82.10], ["M9", 233.54, 86.10], ["M9", 233.54, 90.10], ["M9", 233.54, 94.10],
  ["M9", 83.54, 132.10], ["M9", 83.54, 136.10], ["M9", 83.54, 140.10], ["M9", 83.54, 144.10],
  ["M9", 183.54, 132.10], ["M9", 183.54, 136.10], ["M9", 183.54, 140.10], ["M9", 183.54, 144.10],
  ["M9", 283.54, 132.10], ["M9", 283.54, 136.10], ["M9", 283.54, 140.10], ["M9", 283.54, 144.10],
]
