# ==============================================================================
# mtbf_paths.tcl  Settling paths of the synchronizers, SS and TT
# ==============================================================================

# Environment: MTBF_INPUT (routed .odb or .def with its .spef beside it),
# MTBF_OUT, and CLK_PERIOD for a grade other than 800 MHz.

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
source $tech_dir/tech.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# The layout corners are SS and FF only, so TT reads the typical Liberty here.
set corners {ss tt}
define_corners {*}$corners
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty -corner tt $lib
}

set design_input $env(MTBF_INPUT)
if {![file exists $design_input]} {
  error "mtbf_paths: missing design $design_input"
}
if {[file extension $design_input] eq ".def"} {
  read_def $design_input
} else {
  read_db $design_input
}

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Both corners take the finish stage's extraction.
set spef [file rootname $design_input].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $design_input]} {
  error "mtbf_paths: no parasitics $spef as new as $design_input"
}
read_spef $spef

# ------------------------------------------------------------------------------
# First stages and their sources
# ------------------------------------------------------------------------------

set first_stages [get_cells -hierarchical -filter "is_sequential==1" {*_sync.meta$* *_sync.reset_n_meta$*}]
if {[llength $first_stages] == 0} {
  error "mtbf_paths: no synchronizer first stages in $design_input"
}

proc pin_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return none
  }
  return [get_property [lindex $clocks 0] full_name]
}

set out [open $env(MTBF_OUT) w]
puts $out "# input $design_input parasitics $spef"

foreach first $first_stages {
  set first_name [get_full_name $first]
  set clock_pin  [get_pins -of_objects $first -filter "direction==input && is_clock==1"]
  set data_pin   [get_pins -of_objects $first -filter "direction==input && is_clock==0"]
  set output_pin [get_pins -of_objects $first -filter "direction==output"]
  set clock      [pin_clock $clock_pin]

  # Sources: ports and flops of another clock feeding the first stage
  foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      puts $out [format "source %s port %s" $first_name [get_full_name $start]]
    } elseif {[get_property $start is_register_clock]} {
      set start_clock [pin_clock $start]
      if {$start_clock ne $clock} {
        set start_cell [get_cells -of_objects $start]
        puts $out [format "source %s flop %s %s" $first_name [get_full_name $start_cell] $start_clock]
      }
    }
  }

  # Load of the first stage's output
  set output_net [get_nets -of_objects $output_pin]
  foreach load [get_pins -of_objects $output_net -filter "direction==input"] {
    set load_cell [get_cells -of_objects $load]
    puts $out [format "load %s %s %s" $first_name [get_full_name $load] \
      [get_property [get_lib_cells -of_objects $load_cell] name]]
  }

  # ----------------------------------------------------------------------------
  # Settling path to the second stage, each corner
  # ----------------------------------------------------------------------------

  set seconds {}
  foreach end [get_fanout -from $output_pin -endpoints_only -flat] {
    if {![get_property $end is_port] && [get_property [get_cells -of_objects $end] is_sequential]} {
      lappend seconds $end
    }
  }
  if {[llength $seconds] != 1} {
    error "mtbf_paths: $first_name reaches [llength $seconds] flops, not one"
  }
  set second_pin  [lindex $seconds 0]
  set second      [get_cells -of_objects $second_pin]
  set period      [get_property [get_clocks $clock] period]

  foreach corner $corners {
    set path_ends [find_timing_paths -from $clock_pin -to $second_pin -path_delay max -corner $corner]
    if {[llength $path_ends] != 1} {
      error "mtbf_paths: no single path from $first_name to [get_full_name $second] at $corner"
    }
    set path_end [lindex $path_ends 0]

    # The path end gives times in seconds. Its skew includes the clock
    # uncertainty, which is taken out so that the settling time holds only
    # the layout's own delays.
    set arrival     [expr {[$path_end data_arrival_time] * 1e12}]
    set required    [expr {[$path_end data_required_time] * 1e12}]
    set setup       [expr {[$path_end margin] * 1e12}]
    set crpr        [expr {[$path_end check_crpr] * 1e12}]
    set capture     [expr {[$path_end target_clk_delay] * 1e12}]
    set uncertainty [expr {[$path_end target_clk_arrival] * 1e12 + $crpr - $setup - $required}]
    set launch      [expr {[$path_end clk_skew] * 1e12 - $uncertainty + $capture + $crpr}]
    set skew        [expr {$launch - $capture - $crpr}]
    set delay       [expr {$arrival - $launch}]
    set slack       [expr {[$path_end slack] * 1e12}]
    set settle      [expr {$period - $setup - $skew - $delay}]
    if {abs($settle - ($slack + $uncertainty)) > 0.01} {
      error "mtbf_paths: $first_name at $corner: settling time $settle ps against slack $slack ps"
    }
    puts $out [format "path %s %s %s %s %s %s %.1f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" \
      $first_name [get_full_name $second] $corner $clock \
      [get_property [get_lib_cells -of_objects $first] name] \
      [get_property [get_lib_cells -of_objects $second] name] \
      $period $launch $capture $crpr $skew $delay $setup $uncertainty $settle]
  }
}
close $out
puts "mtbf_paths: [llength $first_stages] first stages written to $env(MTBF_OUT)"
