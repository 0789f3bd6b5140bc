# ==============================================================================
# eco1.tcl  ECO 1 settings common to both grades
# ==============================================================================

# Name prefix of the cells and nets that the ECO adds
set eco_prefix           eco1

# The new scan flops of each clock take the scan enable from a buffer of their
# own, hung on the nearest inner buffer of the scan enable tree, so that no
# leaf group of the tree gains a pin.
set eco_enable_cell      BUFx4_ASAP7_75t_L

# Buffer that takes an input port to the new logic, behind the port's buffer
set eco_port_cell        BUFx2_ASAP7_75t_L

# Hold and setup margins of the repair of the nets that the ECO touches, as the
# routing stage's
set eco_touch_setup_margin 10
set eco_touch_hold_margin  12

# The ECO keeps its new and rerouted wires off the scan enable nets that lead
# to the sinks whose slew lies within this band (ps) of the tree's worst on
# the start layout, so that the worst slew does not rise (design review R39).
set eco_enable_guard_ps  5.0

# Tracks kept clear on each side of a guarded net on its own layer, and the
# lowest layer kept clear. The cells whose pins the ECO routes keep their pin
# access free.
set eco_clear_tracks     2
set eco_clear_layer_min  M2

# Rounds in which the neighbours that the router moved onto the kept tracks
# are routed again
set eco_clear_rounds     3
