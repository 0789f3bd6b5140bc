# ==============================================================================
# rc_correlation.tcl  Estimated and extracted parasitics of the routed block
# ==============================================================================

# Environment: RC_INPUT (routed .odb), RC_OUT (folder) and RC_VALUES, the
# set_layer_rc file of the estimate (the technology set-up's by default).

set design_input     $env(RC_INPUT)
set corners          ss
set clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
if {[info exists env(RC_VALUES)] && $env(RC_VALUES) ne ""} {
  source $env(RC_VALUES)
}
file mkdir $env(RC_OUT)

# ------------------------------------------------------------------------------
# Estimate after global routing
# ------------------------------------------------------------------------------

# The estimate reads the guides that the routing stage saved with the
# database, which the detailed router followed. A new global route would price
# the final placement rather than the flow's own estimate, so none is run.
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  error "rc_correlation: $env(RC_INPUT) holds no global-route guides"
}
puts "rc_correlation: $guided nets with global-route guides"
estimate_parasitics -global_routing -spef_file $env(RC_OUT)/estimated.spef

# Length of each net by layer, in the guides and in the routed wires. The
# report also prints every net by layer, which is kept out of the log.
set signal_nets [get_nets *]
with_output_to_variable lengths_log {
  report_wire_length -net $signal_nets -global_route -detailed_route -verbose -file $env(RC_OUT)/lengths.txt
}

# ------------------------------------------------------------------------------
# The layout tool's extraction with the platform's rules
# ------------------------------------------------------------------------------

# The check judges the estimate against sign-off's extraction. This one is
# reported beside it, since the layout tool reads about 9% more capacitance.

extract_parasitics -ext_model_file $extraction_rules
write_spef $env(RC_OUT)/extracted.spef
puts "rc_correlation: wrote $env(RC_OUT)/estimated.spef, lengths.txt and extracted.spef"
