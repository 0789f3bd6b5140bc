# ==============================================================================
# extract.tcl  Parasitics of the final layout
# ==============================================================================

# Environment: EXTRACT_TECH (technology set-up folder), EXTRACT_DEF and
# EXTRACT_SPEF. The finish stage runs this in OpenROAD on the final layout,
# and the clock tree stage on its routed clock nets, the only nets with wires
# then, which are the only ones written.

set tech_dir $::env(EXTRACT_TECH)
source $tech_dir/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ------------------------------------------------------------------------------
# Cut resistance
# ------------------------------------------------------------------------------

# The extraction rules hold no vias. Each cut layer takes the resistance that
# the technology set-up lists for the estimates, in kilohm there.
set rc_file [open $tech_dir/rc.tcl]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+([0-9.eE+-]+)} $line -> cut kilohms]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      error "extract.tcl: no cut layer $cut in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "extract.tcl: $tech_dir/rc.tcl gives no via resistance"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
