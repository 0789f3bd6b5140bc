# ==============================================================================
# settings.tcl  Layout settings common to every partition, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and inputs
# ------------------------------------------------------------------------------

if {![info exists ::env(BLOCK)] || $::env(BLOCK) eq ""} {
  error "BLOCK is not set: make passes the partition's name"
}
set top              $::env(BLOCK)
set block_dir        [file join [file dirname [info script]] .. blocks $top]
# Speed grade as make passes it: none for the partition's default grade, else
# the grade whose settings file stands in the partition's folder. Each grade
# builds in a folder of its own.
set grade            [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set variant          [expr {$grade eq "" ? $top : "$top-$grade"}]
set tech_dir         build/tech
set netlist          build/$variant/synth/$top.v
set func_sdc         constraints/func.sdc
set shift_sdc        constraints/shift.sdc
set results_dir      build/$variant
set reports_dir      build/$variant/reports
# Thread count as make passes it, so that a run repeats exactly
set threads          [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ------------------------------------------------------------------------------
# Setup margins by stage
# ------------------------------------------------------------------------------

# Each margin covers the most that its stage read above sign-off's own slack
# over the 1,000 worst sign-off endpoints of six layouts (two rounds of three
# placement seeds), less the 15 ps that the specification allows. The means,
# spreads and runs are in the stage margin document.

# Synthesis has no placement, so wires across the die and the skew at each
# register are unknown to it. It builds its own buffer trees and times the
# planned clock leads, and read up to 416 ps above sign-off. Synthesis itself
# reads no margin.
set synth_setup_margin   405
# Placement times ideal clocks with the planned leads below, so the tree's
# derated insertion and skew are missing. It read 53 to 63 ps above sign-off
# on the mean and up to 188 ps at the tail.
set place_setup_margin   175
# The clock tree stage prices wires from the placement. Nets with many loads
# extracted up to 45% more capacitance once routed, which took up to 105 ps
# from the drain's head entries.
set cts_setup_margin     90
# After global routing, the detailed router and the extraction remain.
set route_setup_margin   10

# Planned leads of the clock tree ahead of the mean register, which placement
# gives as ideal latency. The macros take macro_tap_lead below. The gate lead
# is the tree's measured mean below a clock gate at SS (Run 9).
set gate_clock_lead      80

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layer_min     M2
set signal_layer_max     M7
set clock_layer_min      M4
set clock_layer_max      M7
set power_layers         {M8 M9}

# ------------------------------------------------------------------------------
# Floorplan and power grid
# ------------------------------------------------------------------------------

# Taps within 25 um of every cell, inside the 30 um that sign-off allows.
set tap_distance         25
set rail_width           0.018
# Cut columns of every macro stack. At the 0.114 um cut pitch, four columns
# give M5 pads of 0.366 um and M7 pads of 0.374 um. Five would make the M5 pad
# 0.480 um, an even multiple of its 0.024 um minimum width, which the kit bars,
# and seven would pass the 0.64 um width limit of M7.
set macro_stack_columns  4
# Sign-off's GDS check wants 0.114 um between the V8 cuts, above the 0.097 um
# of the kit's via rule, and the stacks keep it on every cut layer.
set power_cut_pitch      0.114

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The cells take 36% of the rows at placement. At a target of 0.60 they
# packed beside the replay macros until global routing overflowed there and
# nets detoured, which the estimates of the earlier stages cannot see.
set place_density        0.50
# Seed of the global placer. Another seed draws another layout of the same
# netlist, which the stage margins are judged over.
set place_seed           [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
set max_wire_length      150
set place_slew_margin    20
set place_cap_margin     20

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Clock trunks are estimated on M5, whose resistance is 19 ohm/um against the
# platform's 51.
set cts_wire_layer       M5
# Register skew, the tree's own and its reserve for routing. Sign-off holds
# the port registers within 30 ps of the mean arrival on this kit.
set cts_max_skew         30
# Hold is repaired at both corners on the routed and extracted clock nets,
# before any signal net is routed, with this much in hand for the signal
# wires. On the trial layouts the routing stage's estimate took up to 7 ps
# from it and the extraction of the routed block up to 7 ps more.
set cts_hold_margin      14
# Slew and capacitance repairs after the tree and after global routing keep
# 10% of each limit in hand. Sign-off's extraction put six pins up to 12 ps
# (5%) over the 250 ps limit where the flow's own saw them within it.
set late_slew_margin     10
set late_cap_margin      10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# After global routing, hold is repaired where it misses this margin. The
# extraction of the routed block took up to 10 ps from the global-route
# estimate on the trial layouts, most of it on input ports, whose register
# nearest the mean clock arrival moves with the clock wires.
set route_hold_margin    12

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# The scan enable's worst slew at SS on the extracted layout, which the repair
# round holds. Sign-off must read at most 225 ps, 10% inside the constraints'
# 250 ps limit, and the target keeps 5 ps in hand for the difference between
# the two timers. The round repairs slew and capacitance to the same share of
# their limits.
set scan_enable_target      220
set scan_enable_slew_margin [expr {100.0 * (1.0 - $scan_enable_target / 250.0)}]
set scan_enable_cap_margin  $scan_enable_slew_margin

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The ECO times on extracted parasitics, so it keeps only the router's
# remaining noise in hand.
set eco_setup_margin     5
set eco_hold_margin      3

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

# Outline, macros, keep-outs, pins, grid straps, scan chains and macro clock
# taps of the partition that make names
source [file join $block_dir settings.tcl]

# The grade's own period, repair targets and stage margins, over the above
if {$grade ne ""} {
  source [file join $block_dir grade_$grade.tcl]
}
