# ==============================================================================
# tru.toml  Sign-off configuration of the residency unit, 800 MHz grade
# ==============================================================================

include = ["signoff/tru.limits.toml", "signoff/tru.common.toml"]
design  = "design.json"

[files]
synth = "build/tru/synth/tru.v"
def   = "build/tru/final.def"
gds   = "build/tru/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints' core clock period defaults to this grade's 1.25 ns.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
