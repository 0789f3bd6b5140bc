# ==============================================================================
# tru-eco1.limits.toml  Specification limits of ECO 1, 800 MHz grade
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Set at twice the estimated 50,000 cells, since synthesis settings alone
# move the count by about half. The size check allows 1.5 times this.
cells = 100000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift runs every clock at 100 MHz.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = "miss_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "fill_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Power, routing and drop
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 2

# Every SRAM macro is assumed to draw 3 mW. The check adds this to the
# power of the macro's own view, so the drop it reports is conservative.
[power]
macro_mw.fakeram7_256x32   = 3.0
macro_mw.fakeram_256x64    = 3.0
macro_mw.fakeregfile_64x64 = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Goals from the testbench
# ------------------------------------------------------------------------------

# Sustained quads a cycle on the resident-heavy workload run.
[[goal]]
figure = "bench_quads_per_cycle"
min    = 0.8

# Worst hit latency in cycles, from the latency run.
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 13

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Die 264.06 x 176.04 um: the routed area of the first full pass at 54%
# utilization, on a 1.5:1 rectangle (specification, section 8.1).
[[goal]]
figure = "die_area_um2"
max    = 46486

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.49
max    = 1.51
