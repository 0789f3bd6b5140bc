# ==============================================================================
# clock_report.tcl  Clock arrivals at flops and macros, one corner
# ==============================================================================

# Environment: CLOCK_INPUT (.odb with a clock tree), CLOCK_CORNER (ss or ff),
# CLOCK_PARASITICS (placement or extracted) and CLOCK_OUT.

set design_input     $env(CLOCK_INPUT)
set corners          $env(CLOCK_CORNER)
set clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]

# The extracted parasitics are those of the finish stage, which extracts as
# sign-off does.
if {$env(CLOCK_PARASITICS) eq "extracted"} {
  set spef [file rootname $design_input].spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $design_input]} {
    error "clock_report: no parasitics $spef as new as $design_input"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Arrivals at clock pins
# ------------------------------------------------------------------------------

# One line a pin: kind, clock, early and late arrival with derates, in ps
set out [open $env(CLOCK_OUT) w]
puts $out "# input $design_input corner $env(CLOCK_CORNER) parasitics $env(CLOCK_PARASITICS)"
set macro_cells {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  set cell  [get_cells -of_objects $pin]
  set kind  [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] ? "macro" : "flop"}]
  set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
  puts $out [format "%s %s %s %.3f %.3f" $kind $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  if {$kind eq "macro"} {
    lappend macro_cells $cell
  }
}

# ------------------------------------------------------------------------------
# Drivers of the macro inputs
# ------------------------------------------------------------------------------

# Earliest clock arrival of the flops that drive each macro: its hold offset
# is that less the macro's own late clock arrival.
foreach cell [lsort -unique $macro_cells] {
  set drivers {}
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {![get_property $start is_port] && [get_property $start is_register_clock]} {
        lappend drivers $start
      }
    }
  }
  set earliest ""
  set name ""
  foreach driver [lsort -unique $drivers] {
    set arrival [get_property $driver arrival_min_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set name [get_full_name $driver]
    }
  }
  if {$earliest eq ""} {
    puts $out [format "driver %s none" [get_full_name $cell]]
  } else {
    puts $out [format "driver %s %s %.3f" [get_full_name $cell] $name $earliest]
  }
}
close $out
puts "clock_report: arrivals written to $env(CLOCK_OUT)"
