# ==============================================================================
# grade_1000.tcl  Settings of the 1 GHz grade of the texture residency unit
# ==============================================================================

# Read after the common and the partition's settings when make is given
# GRADE=1000. The grade keeps the outline, pins, macros, keep-out, layers and
# grid of the partition's settings, and changes only what follows.

# Core clock period in ps. Make reads it from this line and passes it to the
# constraints as CLK_PERIOD.
set clk_period           1000
