# ==============================================================================
# gtt.limits.toml : Orographic-GTT sign-off limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
# Ceiling at twice the planned 50,000 cells, because synthesis settings alone
# move the count by half.
cells = 100000

# ------------------------------------------------------------------------------
# Bars
# ------------------------------------------------------------------------------
[limits]
# 3% at 1.25 times full-load power is 2.4% at the full-load workload.
ir_drop_pct = 2.4

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "cl_*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Macro power for IR with every macro accessed every cycle, an upper bound on
# full load.
[power]
macro_mw.fakeram_256x128   = 4.0
macro_mw.fakeram7_128x64   = 1.5
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_64x28    = 0.8

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# Share of bank cycles that grant a request in the sustained full-load run
[[goal]]
figure = "bench_grant_pct"
min    = 95

# Uncontended hit, request handshake to response at the port
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 8

# Flush of one context under traffic
[[goal]]
figure = "bench_flush_cycles"
max    = 1500

# Outline fixed at the RTL freeze of the two-bank design: 2:1 at 53% starting
# utilization of the frozen netlist gives a die of 298.08 x 151.20 um.
[[goal]]
figure = "die_area_um2"
min    = 45069
max    = 45070
