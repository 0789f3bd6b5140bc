# ==============================================================================
# tru-1000-eco1.toml  Sign-off configuration of ECO 1 on the 1 GHz grade
# ==============================================================================

# ECO 1 (tail fault status) on the 1 GHz grade's released layout. The
# limits are the grade's; the design description names the patched copy of the
# RTL, bench and model, and the frozen table holds the layout to its start.
include = ["signoff/tru-1000-eco1.limits.toml", "signoff/tru.common.toml", "signoff/eco1.common.toml"]
design  = "designs/tru-1000-eco1.json"

[files]
synth = "build/tru-1000-eco1/synth/tru.v"
def   = "build/tru-1000-eco1/final.def"
gds   = "build/tru-1000-eco1/final.gds"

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

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The start is the grade's released layout, which make rebuilds from the
# released RTL and scripts. The new flops' clock pins join leaf nets of the
# clock tree, whose cells and places stay.
[frozen]
start  = "build/tru-1000/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds cells on the released layout and moves no start cell"
