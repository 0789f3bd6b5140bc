# ==============================================================================
# scan_enable_slew.tcl  Scan enable tree's worst slew on given parasitics
# ==============================================================================

# Environment: SCAN_INPUT (routed database), SCAN_SPEF (parasitics, such as
# sign-off's own SS extraction), SCAN_LIMIT (ps) and SCAN_OUT (report). The
# modes hold the enable constant, so the case analysis is lifted, and the
# worst slew at the tree's sinks is held to the limit.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

foreach name {SCAN_INPUT SCAN_SPEF SCAN_LIMIT SCAN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_enable_slew: $name is not set"
  }
}
set stage_input $::env(SCAN_INPUT)
source [file join [file dirname [info script]] .. flow corners.tcl]
foreach scene {ss ff shift_ss shift_ff} {
  read_spef -corner $scene $::env(SCAN_SPEF)
}
set ::clock_tree_built 1
read_modes

source [file join [file dirname [info script]] .. flow scan.tcl]
lift_scan_enable_case $scan_enable_port
set worst [report_scan_enable $::env(SCAN_OUT) $scan_enable_port $::env(SCAN_LIMIT)]
if {$worst > $::env(SCAN_LIMIT)} {
  puts [format "scan_enable_slew: FAIL, %.1f ps over the %s ps limit" $worst $::env(SCAN_LIMIT)]
  exit 1
}
puts [format "scan_enable_slew: PASS, %.1f ps within the %s ps limit" $worst $::env(SCAN_LIMIT)]
