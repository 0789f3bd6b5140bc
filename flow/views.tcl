# ==============================================================================
# views.tcl  Hand-off views of the routed block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner $::env(VIEW_CORNER)
set views_dir $results_dir/views
file mkdir $views_dir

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

# One corner a session: with several loaded the fast model takes the slow
# clock-to-output.
switch $corner {
  ss      { set libs $slow_libs }
  tt      { set libs $typical_libs }
  ff      { set libs $fast_libs }
  default { error "VIEW_CORNER must be ss, tt or ff, not $corner" }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/final.odb

# ------------------------------------------------------------------------------
# Constraints without driving cells
# ------------------------------------------------------------------------------

# The driving cell would be counted into every arc of the model, which makes
# hold at the next level look better than it is.
file mkdir $views_dir/work
set model_sdc $views_dir/work/model_func_$corner.sdc
set input [open $func_sdc r]
set lines [split [read $input] \n]
close $input
set output [open $model_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $output

# The constraints follow the parasitics, as in sign-off, so that the port
# delays refer to the register nearest the mean arrival on the routed wires.
read_spef $results_dir/final.spef
set ::clock_tree_built 1
read_sdc $model_sdc

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The writer leaves out the full adder's arc from CON to SN, so the setup arcs
# of miss_credit come out up to 11.7 ps optimistic. OpenSTA's writer misses
# by more (Texture Residency Unit Integration Notes, section 2.4).
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib

# The slow corner's session writes the other views.
if {$corner eq "ss"} {

  # ----------------------------------------------------------------------------
  # Constraints, netlist, parasitics and layout
  # ----------------------------------------------------------------------------

  set_mode func_handoff
  read_sdc $func_sdc
  write_sdc -mode func_handoff -map_hpins $views_dir/${top}_func.sdc
  set_mode shift_handoff
  read_sdc $shift_sdc
  write_sdc -mode shift_handoff -map_hpins $views_dir/${top}_shift.sdc

  # The kit's extraction rules hold one corner, so every timing corner reads
  # the same parasitics.
  file copy -force $results_dir/final.v $views_dir/$top.v
  file copy -force $results_dir/final.spef $views_dir/$top.spef
  file copy -force $results_dir/final.gds $views_dir/$top.gds

  # ----------------------------------------------------------------------------
  # Abstract
  # ----------------------------------------------------------------------------

  # Supply pins on the lower supply layer's straps as well as the top layer's.
  # Stack landings there are short and narrow, so they stay out.
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no supply port $name in the routed database"
    }
    set strap_layer [[$block getTech] findLayer [lindex $power_layers 0]]
    set min_width [expr {2 * [$strap_layer getWidth]}]
    set min_length [$block micronsToDbu 2.0]
    set added 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
          continue
        }
        set width [expr {min([$box getDX], [$box getDY])}]
        set length [expr {max([$box getDX], [$box getDY])}]
        if {$width < $min_width || $length < $min_length} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr added
      }
    }
    if {$added == 0} {
      error "no [lindex $power_layers 0] strap found on $name"
    }
    puts "views: $added [lindex $power_layers 0] strap pins on $name"
  }

  # Every layer in use is blocked over the whole die, the keep-out included.
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
}
