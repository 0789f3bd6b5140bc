# ==============================================================================
# read_design.tcl  Kit views, a saved design and its constraints
# ==============================================================================

# The caller sets design_input (an .odb, or a netlist for synthesis), corners
# (ss, ff or both) and clock_tree_built (0 or 1).

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
source $tech_dir/tech.tcl

# The layout tool's own options, so that its timer reads as sign-off's
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""
    && [llength [info commands ::ord::get_db_block]] > 0} {
  source $::env(LAYOUT_OPTIONS)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

define_corners {*}$corners
foreach corner $corners {
  set libs [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
  foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

if {![file exists $design_input]} {
  error "missing design $design_input"
}
if {[file extension $design_input] eq ".v"} {
  read_verilog $design_input
  link_design $top
} else {
  read_db $design_input
}

set ::clock_tree_built $clock_tree_built
read_sdc $func_sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $tech_dir/rc.tcl

# A netlist has no rows or tracks to route on
if {[file extension $design_input] ne ".v"} {
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
}
