# ==============================================================================
# compare_models.tcl  Port timing of the flat block or its model
# ==============================================================================

# Environment: COMPARE_SIDE (flat or model), COMPARE_CORNER (ss, tt or ff) and
# COMPARE_OUT; COMPARE_VIEWS_DIR replaces the views folder.

source flow/settings.tcl
source $tech_dir/tech.tcl

# The layout tool's own options, so that its timer reads as sign-off's
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""
    && [llength [info commands ::ord::get_db_block]] > 0} {
  source $::env(LAYOUT_OPTIONS)
}

set side   $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set views_dir $results_dir/views
if {[info exists ::env(COMPARE_VIEWS_DIR)]} {
  set views_dir $::env(COMPARE_VIEWS_DIR)
}
switch $corner {
  ss      { set libs $slow_libs }
  tt      { set libs $typical_libs }
  ff      { set libs $fast_libs }
  default { error "COMPARE_CORNER must be ss, tt or ff, not $corner" }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lib $libs {
  read_liberty $lib
}

if {$side eq "flat"} {
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_verilog $views_dir/$top.v
  link_design $top
  read_spef $views_dir/$top.spef
  set instance ""
} elseif {$side eq "model"} {
  set model_lib $views_dir/${top}_$corner.lib
  if {![file readable $model_lib]} {
    error "compare_models: no model $model_lib"
  }
  read_liberty $model_lib
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$cell eq ""} {
    error "compare_models: no cell $top in $model_lib"
  }

  # The model as the one instance of a top with the same ports
  set buses [dict create]
  foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set buses $name {}
    }
    set directions([lindex [split $name {[}] 0]) $direction
  }
  file mkdir [file dirname $::env(COMPARE_OUT)]
  set wrapper [file rootname $::env(COMPARE_OUT)].v
  set output [open $wrapper w]
  puts $output "module ${top}_model_top ([join [dict keys $buses] {, }]);"
  dict for {bus bits} $buses {
    set range ""
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $output "  $directions($bus) $range$bus;"
  }
  puts $output "  $top $top ([join [lmap bus [dict keys $buses] {format {.%s(%s)} $bus $bus}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design ${top}_model_top
  set instance $top

  # The input pin nets, from each port to the model's pin, as the chip reads them
  set pin_nets $views_dir/${top}_pin_nets.spef
  if {![file readable $pin_nets]} {
    error "compare_models: no input pin nets $pin_nets"
  }
  read_spef $pin_nets
} else {
  error "COMPARE_SIDE must be flat or model, not $side"
}

# ------------------------------------------------------------------------------
# Delivered constraints
# ------------------------------------------------------------------------------

# Both sides read the same copy, except that the model has no macro masters
# to derate. Port delays lose their reference pin, which the model does not
# have. The reset bound is dropped because it ignores clock latency, which a
# model arc cannot do: the models give the resets clocked setup arcs, and
# these are compared with the flat block's clocked requirement.
set input [open $views_dir/${top}_func.sdc r]
set text [string map [list "\\\n" " "] [read $input]]
close $input
set constraints [file rootname $::env(COMPARE_OUT)].sdc
set output [open $constraints w]
set dropped 0
foreach line [split $text \n] {
  if {($side eq "model" && [regexp {get_lib_cells} $line])
      || [regexp {^set_max_delay .*get_ports \{(ring_)?rst_n\}} $line]} {
    incr dropped
    continue
  }
  regsub -all {\s-reference_pin\s+\[get_pins \{[^\}]*\}\]} $line "" line
  puts $output $line
}
close $output
set expected [expr {$side eq "model" ? 7 : 1}]
if {$dropped != $expected} {
  error "compare_models: $dropped lines dropped from ${top}_func.sdc, $expected expected"
}
read_sdc $constraints

# The model's clock-to-output arcs carry no derate, so on the model side the
# delivered derates act on them as they will in the chip. Its check arcs
# already hold the block's derates, and derates of cell delays leave checks
# alone.

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

# Each input figure comes from the port's worst slack and its arrival, which
# hold the same external delay, clock edge and uncertainty on both sides, so
# it differs between the sides exactly as the model's arc differs from the
# block's paths. A setup figure is the setup requirement at the port less the
# period plus the uncertainty, a hold figure the hold requirement plus the
# uncertainty. Outputs give their arrivals.
set out [open $::env(COMPARE_OUT) w]
puts $out "# $side $corner"
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  foreach rf {rise fall} {
    set slack [get_property $port slack_max_$rf]
    if {$slack ne "INF"} {
      puts $out [format "setup %s %s %.3f" $name $rf [expr {-($slack + [get_property $port arrival_max_$rf])}]]
    }
    set slack [get_property $port slack_min_$rf]
    if {$slack ne "INF"} {
      puts $out [format "hold %s %s %.3f" $name $rf [expr {[get_property $port arrival_min_$rf] - $slack}]]
    }
  }
}
foreach port [all_outputs] {
  set name [get_name $port]
  foreach rf {rise fall} {
    foreach {arc check} {late max early min} {
      set arrival [get_property $port arrival_${check}_$rf]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        puts $out [format "%s %s %s %.3f" $arc $name $rf $arrival]
      }
    }
  }
}

# Clock insertion without derates, as the models give it, with the model's
# own tree delay on its clock pin
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 3]
  if {[regexp {rise -> rise\n.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $text -> early late]} {
    puts $out [format "latency %s min %.3f" $name $early]
    puts $out [format "latency %s max %.3f" $name $late]
  } else {
    error "compare_models: no rising latency of $name in report_clock_latency"
  }
}
close $out
puts "compare_models: $side $corner written to $::env(COMPARE_OUT)"
