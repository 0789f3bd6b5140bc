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
