# ==============================================================================
# grade_1000.tcl  Settings of the 1 GHz grade of the texture residency unit
# ==============================================================================

# Read after the common and the partition's settings when make is given
# GRADE=1000. The grade keeps the outline, pins, macros, keep-out, layers,
# grid and scan of the partition's settings, and changes only what follows.

# Core clock period in ps. Make reads it from this line and passes it to the
# constraints as CLK_PERIOD.
set clk_period           1000

# ------------------------------------------------------------------------------
# Setup margins by stage
# ------------------------------------------------------------------------------

# The margins are the repair targets of placement, the clock tree stage and
# routing, and the stage margin check holds each stage to them. They keep the
# 800 MHz grade's values, which held on three placement seeds of this grade
# (Texture Residency Unit Stage Margins, section 8).
set synth_setup_margin   405
set place_setup_margin   175
set cts_setup_margin     90
set route_setup_margin   10
