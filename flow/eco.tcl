# ==============================================================================
# eco.tcl  Timing ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set stage_input $results_dir/4_route.odb
source [file join [file dirname [info script]] corners.tcl]

# The extracted parasitics of the finish stage time the repair, and the
# constraints follow them, as in sign-off.
foreach scene {ss ff shift_ss shift_ff} {
  read_spef -corner $scene $results_dir/final.spef
}
set ::clock_tree_built 1
read_modes
set before [slack_table]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only new and resized cells move: every other cell is locked while the new
# ones are legalized.
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports_dir/4_eco_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/4_eco_antennas.rpt
estimate_parasitics -global_routing

set summary $reports_dir/4_eco_summary.rpt
tee -file $summary [list puts "Before the ECO (extracted)\n$before"]
tee -file $summary -append [list puts "After the ECO (global-route estimate)\n[slack_table]"]

write_db  $results_dir/4_eco.odb
write_def $results_dir/4_eco.def
