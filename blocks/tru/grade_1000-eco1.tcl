# ==============================================================================
# grade_1000-eco1.tcl  Settings of ECO 1 on the 1 GHz grade
# ==============================================================================

# Read after the common and the partition's settings when make is given
# ECO=eco1 GRADE=1000. The ECO works on the 1 GHz grade's released layout and
# keeps that grade's settings. Make reads the period from the line below.
source [file join [file dirname [info script]] grade_1000.tcl]
set clk_period           1000

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] eco1.tcl]
