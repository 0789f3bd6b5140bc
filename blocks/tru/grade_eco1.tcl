# ==============================================================================
# grade_eco1.tcl  Settings of ECO 1 on the 800 MHz grade
# ==============================================================================

# Read after the common and the partition's settings when make is given
# ECO=eco1 without a grade. The ECO works on the 800 MHz grade's released
# layout, whose settings are the partition's own, so only the period is
# restated. Make reads it from this line and passes it to the constraints.
set clk_period           1250

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] eco1.tcl]
