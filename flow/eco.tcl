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

# The round repairs timing where the finish stage missed it, and the scan
# enable tree where its slew missed the target, as make says.
set repair_timing_round [expr {![info exists ::env(ECO_TIMING)] || $::env(ECO_TIMING)}]
set repair_enable_round [expr {[info exists ::env(ECO_SCAN_ENABLE)] && $::env(ECO_SCAN_ENABLE)}]
source [file join [file dirname [info script]] scan.tcl]

global_route -start_incremental
if {$repair_timing_round} {
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold $eco_hold_margin
}

# Scan enable tree, for slew and capacitance without the case analysis. Every
# other net is held for the repair, so that only the tree changes.
if {$repair_enable_round} {
  lift_scan_enable_case $scan_enable_port
  set before_enable [report_scan_enable $reports_dir/4_eco_scan_enable_before.rpt $scan_enable_port \
    $scan_enable_target]
  set tree [dict create]
  foreach net [scan_enable_nets $scan_enable_port] {
    dict set tree [$net getName] 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $tree [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design -slew_margin $scan_enable_slew_margin -cap_margin $scan_enable_cap_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
  set after_enable [report_scan_enable $reports_dir/4_eco_scan_enable_after.rpt $scan_enable_port \
    $scan_enable_target]
  puts [format "Scan enable repair: worst slew %.1f ps before, %.1f ps after (layout estimate)" \
    $before_enable $after_enable]
  read_modes
}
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
