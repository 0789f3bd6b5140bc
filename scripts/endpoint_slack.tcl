# ==============================================================================
# endpoint_slack.tcl  Setup slack of the worst endpoints of one stage
# ==============================================================================

# Environment: SLACK_INPUT (design), SLACK_PARASITICS (none, placement,
# global_route, extracted or final), SLACK_CLOCK_SPEF (the routed clock nets'
# parasitics, optional), SLACK_CLOCKS (ideal or propagated), SLACK_OUT,
# SLACK_ENDPOINTS, a file of endpoints to report in place of the worst, and
# SLACK_SIGNOFF, the sign-off run's folder (build/signoff/tru by default).
# The worst path to each endpoint goes to a second file beside SLACK_OUT.

set design_input     $env(SLACK_INPUT)
set corners          ss
set clock_tree_built [expr {$env(SLACK_CLOCKS) eq "propagated"}]
source [file join [file dirname [info script]] read_design.tcl]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

switch $env(SLACK_PARASITICS) {
  none {}
  placement {
    estimate_parasitics -placement
  }
  global_route {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extracted {
    # The reference is sign-off's own extraction of the final layout, which
    # its parasitics check writes. An extraction of the database here reads
    # about 12% more capacitance, and its slack was up to 10 ps off.
    set signoff_dir build/signoff/$variant
    if {[info exists env(SLACK_SIGNOFF)] && $env(SLACK_SIGNOFF) ne ""} {
      set signoff_dir $env(SLACK_SIGNOFF)
    }
    set spef   $signoff_dir/parasitics/SS.spef
    set layout [file rootname $design_input].def
    if {![file exists $spef]} {
      error "missing sign-off parasitics $spef: run the sign-off check parasitics on this layout first"
    }
    if {[file mtime $spef] < [file mtime $layout]} {
      error "sign-off parasitics $spef are older than $layout"
    }
    read_spef $spef
  }
  final {
    # The finish stage's extraction, which equals sign-off's at SS
    set spef $results_dir/final.spef
    if {![file exists $spef]} {
      error "missing $spef of the finish stage"
    }
    read_spef $spef
  }
  default {
    error "unknown parasitics $env(SLACK_PARASITICS)"
  }
}

# The stages from the clock tree on time the clock nets on their routed and
# extracted wires, over the estimate.
if {[info exists env(SLACK_CLOCK_SPEF)] && $env(SLACK_CLOCK_SPEF) ne ""} {
  if {![file exists $env(SLACK_CLOCK_SPEF)]} {
    error "missing clock parasitics $env(SLACK_CLOCK_SPEF)"
  }
  read_spef $env(SLACK_CLOCK_SPEF)
}

# The port delays refer to the register nearest the mean clock arrival, which
# moves with the wires, so the constraints are read again on them.
read_sdc $func_sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Planned clock latencies
# ------------------------------------------------------------------------------

# Ideal clocks get the leads that placement gives them, so that its slack is
# read as the stage saw it.
if {$env(SLACK_CLOCKS) eq "ideal"} {
  set planned_gates  {}
  set planned_macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
          lappend planned_macros $pin
        }
      }
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      lappend planned_gates [get_pins [$inst getName]/CLK]
    }
  }
  set_clock_latency 0 [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"]
  set_clock_latency -$gate_clock_lead $planned_gates
  set_clock_latency -$macro_tap_lead $planned_macros
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# Without a list, the 1,000 worst of every path group, so that the worst
# 1,000 overall are among them.
if {[info exists env(SLACK_ENDPOINTS)] && $env(SLACK_ENDPOINTS) ne ""} {
  set handle [open $env(SLACK_ENDPOINTS)]
  set names [split [string trim [read $handle]] \n]
  close $handle
} else {
  with_output_to_variable text {
    report_checks -path_delay max -format end -group_path_count 1000 -endpoint_path_count 1 -digits 3
  }
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \((MET|VIOLATED)\)\s*$} $line -> name]} {
      lappend names $name
    }
  }
}
if {[llength $names] == 0} {
  error "no endpoints to report"
}

# Kind of a path's end: port, macro, gate (a clock gate's enable) or register.
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property $pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    return macro
  }
  if {[llength [get_pins -quiet [get_full_name $cell]/GCLK]] > 0} {
    return gate
  }
  return register
}

# Worst path to one endpoint: start, kinds, the launch (clock and clock to
# output, or the input delay), data arrival, required time and the hold
# buffers on the way.
proc path_line {name pin} {
  set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return "$name unconstrained"
  }
  set end    [lindex $ends 0]
  set points [get_property $end points]
  set start  [get_property $end startpoint]
  set holds  0
  foreach point $points {
    set point_pin [get_property $point pin]
    if {![get_property $point_pin is_port] && [get_property $point_pin direction] eq "output"
        && [string match hold* [get_full_name [get_property $point_pin instance]]]} {
      incr holds
    }
  }
  return [format "%s %.3f %s %s %s %.3f %.3f %.3f %d" $name [get_property $end slack] [get_full_name $start] \
    [pin_kind $start] [pin_kind $pin] [get_property [lindex $points 0] arrival] \
    [get_property [lindex $points end] arrival] [get_property $end required] $holds]
}

set out [open $env(SLACK_OUT) w]
puts $out "# stage input $design_input, parasitics $env(SLACK_PARASITICS), clocks $env(SLACK_CLOCKS)"
set paths [open [file rootname $env(SLACK_OUT)]_paths.txt w]
puts $paths "# endpoint slack start start_kind end_kind launch arrival required hold_buffers (ps)"
foreach name [lsort -unique $names] {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    puts $out "$name missing"
    continue
  }
  set slack [get_property $pins slack_max]
  puts $out [format "%s %s" $name $slack]
  puts $paths [path_line $name $pins]
}
close $out
close $paths
puts "endpoint_slack: [llength $names] endpoints written to $env(SLACK_OUT)"
