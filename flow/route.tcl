# ==============================================================================
# route.tcl  Global and detailed routing
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set stage_input $results_dir/3_cts.odb
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_modes
source [file join [file dirname [info script]] clock_wires.tcl]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

global_route -congestion_report_file $reports_dir/4_route_congestion.rpt -verbose
estimate_with_clock_wires global_routing

# The cells on clock nets keep their place, so that the clock wires stay as
# routed.
hold_clock_cells 1
repair_design -slew_margin $late_slew_margin -cap_margin $late_cap_margin
if {[llength $vt_repair_options] > 0} {
  repair_timing -setup -setup_margin $route_setup_margin {*}$vt_repair_options
}
repair_timing -setup -setup_margin $route_setup_margin {*}$setup_repair_options
repair_hold $route_hold_margin
source [file join [file dirname [info script]] scan.tcl]
puts "Scan enable buffers raised to $scan_enable_leaf: [keep_tree_drive $scan_enable_port $scan_enable_leaf]"
detailed_placement
hold_clock_cells 0
check_placement -verbose -report_file_name $reports_dir/4_route_check.rpt
global_route -start_incremental
global_route -end_incremental
estimate_with_clock_wires global_routing

set summary $reports_dir/4_route_global.rpt
tee -file $summary [list puts [slack_table]]
tee -file $summary -append {report_design_area}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports_dir/4_route_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/4_route_antennas.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $results_dir/4_route.odb
write_def $results_dir/4_route.def
