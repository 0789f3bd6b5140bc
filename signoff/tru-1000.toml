# ==============================================================================
# tru-1000.toml  Sign-off configuration of the residency unit, 1 GHz grade
# ==============================================================================

# The grade's own limits hold the 1.0 ns period of clk; the other figures are
# the 800 MHz grade's. The design description sets the target period to
# 1.0 ns, so that the bench and the power check's workload run at it, and the
# constraints take it as CLK_PERIOD in both modes.
include = ["signoff/tru-1000.limits.toml", "signoff/tru.common.toml"]
design  = "designs/tru-1000.json"

[files]
synth = "build/tru-1000/synth/tru.v"
def   = "build/tru-1000/final.def"
gds   = "build/tru-1000/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "1000" }
