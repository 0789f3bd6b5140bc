# ==============================================================================
# tru-eco1.toml  Sign-off configuration of ECO 1 on the 800 MHz grade
# ==============================================================================

# ECO 1 (tail fault status) on the 800 MHz grade's released layout. The
# limits are the grade's; the design description names the patched copy of the
# RTL, bench and model, and the frozen table holds the layout to its start.
include = ["signoff/tru-eco1.limits.toml", "signoff/tru.common.toml", "signoff/eco1.common.toml"]
design  = "designs/tru-eco1.json"

[files]
synth = "build/tru-eco1/synth/tru.v"
def   = "build/tru-eco1/final.def"
gds   = "build/tru-eco1/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The start is the grade's released layout, which make rebuilds from the
# released RTL and scripts. The new flops' clock pins join leaf nets of the
# clock tree, whose cells and places stay.
[frozen]
start  = "build/tru/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds cells on the released layout and moves no start cell"
