# ==============================================================================
# layout_options.tcl  Layout tool options beyond OpenROAD's
# ==============================================================================

# The tree builder of laypnr spends skew on timing unless -max_skew bounds it.
set cts_options [list -max_skew $cts_max_skew]

# The placer's seed, from make's PLACE_SEED
set placement_options [list -random_seed $place_seed]

# After placement, setup repair changes only the cells of failing paths. By
# default laypnr sizes every cell again for slack and area (RSZ-9969), which
# gave away the slack that placement and the clock tree stage had timed.
set setup_repair_options [list -few_cells]

# Setup repair first swaps threshold voltages alone, which keeps every
# footprint; sizing and buffering follow for what is left.
set vt_repair_options [list -sequence vt_swap]

# laypnr times the inputs of a gate that carry one signal as switching
# together, which sign-off's timer does not. On the Run 24 layout that put
# one OA332x1 of the worst path 4.0 ps slower than sign-off reads it, and 126
# of the 1,000 worst endpoints more than 1 ps apart, by up to 20.2 ps. Each
# input is timed one by one, as sign-off does.
set_joint_inputs 0

# Hold repair mends the endpoints under its margin and pads no other. By
# default laypnr also pads endpoints that meet the margin narrowly: after
# global routing at a 12 ps margin that added 951 buffers to lift 50
# endpoints (800 MHz trial layout).
set hold_repair_options [list -hold_missed_only]
