# ==============================================================================
# finish.tcl  Fill, final views, GDS merge and routed timing
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set stage_input $results_dir/4_route.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set stage_input $::env(FINISH_INPUT)
}
source [file join [file dirname [info script]] corners.tcl]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose -report_file_name $reports_dir/5_final_check.rpt

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# Macros that the kit has no layout for stay empty cells of their own name.
set merge [list python3 [file join [file dirname [info script]] merge_gds.py] \
  --def $results_dir/final.def --tech $klayout_tech --out $results_dir/final.gds]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  lappend merge --lef $lef
}
foreach gds $cell_gds {
  lappend merge --gds $gds
}
foreach master $macros_without_layout {
  lappend merge --without-layout $master
}
puts [exec {*}$merge 2>@1]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The layout tool's own extraction read 9% more capacitance in sum, and 15%
# more on the median net, than OpenROAD's extraction with the same rules,
# which sign-off runs. OpenROAD therefore extracts the final layout. The kit
# has one set of extraction rules, so both corners read the same parasitics.
set ::env(EXTRACT_TECH) $tech_dir
set ::env(EXTRACT_DEF)  $results_dir/final.def
set ::env(EXTRACT_SPEF) $results_dir/final.spef
file delete $results_dir/final.spef
puts [exec {*}$::env(EXTRACTOR) [file join [file dirname [info script]] extract.tcl] 2>@1]
if {![file exists $results_dir/final.spef]} {
  error "finish: the extraction wrote no $results_dir/final.spef"
}
foreach scene {ss ff shift_ss shift_ff} {
  read_spef -corner $scene $results_dir/final.spef
}

# The constraints follow the parasitics, as in sign-off, so that the port
# delays refer to the same register.
set ::clock_tree_built 1
read_modes

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set summary $reports_dir/5_final_summary.rpt
tee -file $summary [list puts [slack_table]]
foreach scene {ss ff} {
  tee -file $summary -append [list puts "Clock trees at $scene"]
  tee -file $summary -append [list report_clock_latency -scenes $scene -digits 1]
  tee -file $summary -append [list report_clock_skew -scenes $scene -digits 1]
}
tee -file $summary -append {report_design_area}
foreach scene {ss ff shift_ss shift_ff} {
  tee -quiet -file $reports_dir/5_final_paths_$scene.rpt \
    [list report_checks -path_delay min_max -scenes $scene -group_path_count 5 -fields {capacitance slew fanout}]
}
tee -quiet -file $reports_dir/5_final_limits.rpt \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_macro_clock $reports_dir/5_final_macro_clock.rpt

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Timed on the extracted parasitics without the case analysis, as sign-off's
# slew check sees it. A miss of the target starts the repair round.
source [file join [file dirname [info script]] scan.tcl]
lift_scan_enable_case $scan_enable_port
report_scan_enable $reports_dir/5_final_scan_enable.rpt $scan_enable_port $scan_enable_target
read_modes
