# ==============================================================================
# read_views.tcl  Read the hand-off views back as the chip will
# ==============================================================================

source flow/settings.tcl
source $tech_dir/tech.tcl

# The layout tool's own options, so that its timer reads as sign-off's
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""
    && [llength [info commands ::ord::get_db_block]] > 0} {
  source $::env(LAYOUT_OPTIONS)
}

set part $::env(READ_PART)
set views_dir $results_dir/views
if {[info exists ::env(READ_VIEWS_DIR)]} {
  set views_dir $::env(READ_VIEWS_DIR)
}
set failures 0

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc pass {text} {
  puts "PASS  $text"
}

# Outline and port count of the routed DEF, which the views must match.
set def_file [open $results_dir/final.def r]
set def_text [read $def_file]
close $def_file
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units]
    || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def_text -> die_x0 die_y0 die_x1 die_y1]
    || ![regexp {\nPINS (\d+) ;} $def_text -> def_pins]} {
  error "read_views: no outline or pin count in $results_dir/final.def"
}
set die_width  [expr {double($die_x1 - $die_x0) / $def_units}]
set die_height [expr {double($die_y1 - $die_y0) / $def_units}]
set supply_pins [regexp -all {\n\s+- \S+ \+ NET \S+ \+ SPECIAL[^\n]*\+ USE (?:POWER|GROUND)} $def_text]
set signal_count [expr {$def_pins - $supply_pins}]
set routing_blockages [regexp -all -inline {\n\s+- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} \
  $def_text]
unset def_text

# A timer without a layout database reads no LEF.
set layout_session [llength [info commands read_lef]]
if {$layout_session} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

if {$part eq "layout"} {

  # ----------------------------------------------------------------------------
  # Abstract
  # ----------------------------------------------------------------------------

  read_lef $views_dir/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "read_views: no macro $top in $views_dir/$top.lef"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master getType] ne "BLOCK"} {
    fail "abstract class [$master getType], not BLOCK"
  }
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail [format "abstract size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
  } else {
    pass [format "abstract size %.3f x %.3f um, as the die" $width $height]
  }

  # Signal pins on their edges and layers
  set edge_layers [dict create west $pin_layers_across east $pin_layers_across \
    south $pin_layers_vertical north $pin_layers_vertical]
  set edge_count [dict create west 0 east 0 south 0 north 0]
  set signal_names {}
  set misplaced {}
  set supply {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict lappend supply $name [[$box getTechLayer] getName]
        }
      }
      dict set supply_type $name $type
      continue
    }
    lappend signal_names $name
    set edges {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set edge ""
        if {[$box xMin] == 0} {
          set edge west
        } elseif {[$box xMax] == [$master getWidth]} {
          set edge east
        } elseif {[$box yMin] == 0} {
          set edge south
        } elseif {[$box yMax] == [$master getHeight]} {
          set edge north
        }
        if {$edge eq "" || $layer ni [dict get $edge_layers $edge]} {
          lappend misplaced "$name $layer [expr {$edge eq {} ? {inside} : $edge}]"
        } else {
          lappend edges $edge
        }
      }
    }
    foreach edge [lsort -unique $edges] {
      dict incr edge_count $edge
    }
  }
  if {[llength $signal_names] != $signal_count} {
    fail "[llength $signal_names] signal pins in the abstract, $signal_count in the routed DEF"
  } else {
    pass "$signal_count signal pins, as in the routed DEF"
  }
  if {[llength $misplaced]} {
    fail "[llength $misplaced] pin shapes off their edge or layer, first: [lindex $misplaced 0]"
  } else {
    pass "pins by edge: $edge_count, each on its edge's layer"
  }

  # Supply pins on both supply layers
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supply $name]} {
      fail "no supply pin $name"
      continue
    }
    if {[dict get $supply_type $name] ne $type} {
      fail "$name is [dict get $supply_type $name], not $type"
    }
    set found {}
    foreach layer $power_layers {
      set count [llength [lsearch -all -exact [dict get $supply $name] $layer]]
      if {$count == 0} {
        fail "$name has no pin shape on $layer"
      }
      lappend found "$count on $layer"
    }
    if {[llength [lsearch -all -glob $found {0 on *}]] == 0} {
      pass "$name pin shapes: [join $found {, }]"
    }
  }

  # Routing blockages of the routed DEF, the keep-out among them
  if {![llength $routing_blockages]} {
    puts "INFO  no routing blockage in the routed DEF"
  }
  set scale [expr {double($dbu) / $def_units}]
  foreach {-> layer x0 y0 x1 y1} $routing_blockages {
    set box [list [expr {round(($x0 - $die_x0) * $scale)}] [expr {round(($y0 - $die_y0) * $scale)}] \
      [expr {round(($x1 - $die_x0) * $scale)}] [expr {round(($y1 - $die_y0) * $scale)}]]
    set covered 0
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer
          && [$obstruction xMin] <= [lindex $box 0] && [$obstruction yMin] <= [lindex $box 1]
          && [$obstruction xMax] >= [lindex $box 2] && [$obstruction yMax] >= [lindex $box 3]} {
        set covered 1
      }
    }
    set text [format "routing blockage on %s, x %.2f to %.2f um, y %.2f to %.2f um" $layer \
      [expr {double($x0) / $def_units}] [expr {double($x1) / $def_units}] \
      [expr {double($y0) / $def_units}] [expr {double($y1) / $def_units}]]
    if {$covered} {
      pass "$text, blocked in the abstract"
    } else {
      fail "$text, open in the abstract"
    }
  }

  # ----------------------------------------------------------------------------
  # Timing models
  # ----------------------------------------------------------------------------

  set corners {ss tt ff}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $views_dir/${top}_$corner.lib
  }

  # Pins of each model against the abstract, and the clock tree delays that
  # the model gives each clock pin
  foreach corner $corners {
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {$cell eq ""} {
      fail "no cell $top in ${top}_$corner"
      continue
    }
    set names [lmap port [get_lib_pins -quiet ${top}_$corner/$top/*] {get_name $port}]
    set missing [lmap name $signal_names {expr {$name in $names ? [continue] : $name}}]
    if {[llength $missing] || [llength $names] != [llength $signal_names]} {
      fail "${top}_$corner has [llength $names] pins and lacks [llength $missing] of the abstract's [llength $signal_names]"
    } else {
      pass "${top}_$corner has the abstract's [llength $names] signal pins"
    }

    set lib_file [open $views_dir/${top}_$corner.lib r]
    set lib_text [read $lib_file]
    close $lib_file
    set clock_pins [lmap {match name} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*clock : true;} $lib_text] {set name}]
    if {![llength $clock_pins]} {
      fail "${top}_$corner has no clock pin"
    }
    foreach clock $clock_pins {
      set at [string first "pin(\"$clock\")" $lib_text]
      set tail [string range $lib_text $at end]
      set next [string first "\n    pin(" $tail 10]
      set tail [string range $tail 0 [expr {$next < 0 ? "end" : $next}]]
      set delays {}
      foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type;" $tail]
        if {$at >= 0} {
          set at [string first "values(\"" $tail $at]
        }
        if {$at >= 0 && [scan [string range $tail [expr {$at + 8}] end] %f value] == 1} {
          lappend delays [format "%s %.1f ps" [lindex [split $type _] 0] $value]
        }
      }
      if {[llength $delays] != 2} {
        fail "${top}_$corner gives no clock tree delay for $clock"
      } else {
        puts "INFO  ${top}_$corner $clock rising insertion delay at an ideal input edge: [join $delays {, }]"
      }
    }
    set clocks($corner) $clock_pins
  }

  # The block as an instance of a one-cell top, timed through its models
  file mkdir $views_dir/work
  set wrapper $views_dir/work/read_back_top.v
  set buses [dict create]
  foreach name $signal_names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set buses $name {}
    }
  }
  set output [open $wrapper w]
  puts $output "module read_back_top ([join [dict keys $buses] {, }]);"
  foreach mterm [$master getMTerms] {
    set direction([$mterm getName]) [string tolower [$mterm getIoType]]
  }
  dict for {bus bits} $buses {
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
      set first "$bus\[[lindex $bits 0]\]"
    } else {
      set range ""
      set first $bus
    }
    puts $output "  $direction($first) $range$bus;"
  }
  puts $output "  $top u_block ([join [lmap bus [dict keys $buses] {format {.%s(%s)} $bus $bus}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design read_back_top

  set clock_ports $clocks(ss)
  foreach clock $clock_ports {
    create_clock -name $clock -period 1000 [get_ports $clock]
  }
  set_input_delay 0 -clock [lindex $clock_ports 0] [all_inputs -no_clocks]
  set_output_delay 0 -clock [lindex $clock_ports 0] [all_outputs]
  foreach corner $corners {
    with_output_to_variable text [list report_checks -path_delay max -corner $corner -format end -group_path_count 1]
    if {![regexp {\s([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
      fail "no path through the $corner model"
    } else {
      pass "timed through the $corner model, worst path slack $slack ps at a 1000 ps test clock"
    }
  }

} elseif {$part eq "timing"} {

  # ----------------------------------------------------------------------------
  # Netlist with parasitics at one corner
  # ----------------------------------------------------------------------------

  set corner $::env(READ_CORNER)
  switch $corner {
    ss      { set libs $slow_libs }
    ff      { set libs $fast_libs }
    default { error "READ_CORNER must be ss or ff, not $corner" }
  }
  if {$layout_session} {
    foreach lef $macro_lefs {
      read_lef $lef
    }
  }
  foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
  }
  read_verilog $views_dir/$top.v
  link_design $top
  read_spef $views_dir/$top.spef

  # Outputs that drive nothing have no wire, so no parasitics either.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "no annotation figure in report_parasitic_annotation"
  } else {
    set dangling 0
    set missing {}
    foreach {-> name} [regexp -all -inline -line {^ (\S+)$} $text] {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
      set ports [expr {$net eq "" ? {} : [get_ports -quiet -of_objects $net]}]
      if {[llength $loads] + [llength $ports] == 0} {
        incr dangling
      } else {
        lappend missing $name
      }
    }
    if {$dangling + [llength $missing] != $unannotated} {
      fail "$unannotated unannotated drivers reported, [expr {$dangling + [llength $missing]}] listed"
    } elseif {[llength $missing]} {
      fail "[llength $missing] drivers with loads but no parasitics, first: [lindex $missing 0]"
    } else {
      pass "every driver with a load annotated from $top.spef ($dangling unloaded outputs have none)"
    }
  }

  # Slack of the delivered constraints against the routed block's own report
  set mode $::env(READ_MODE)
  set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
  set summary [open $reports_dir/5_final_summary.rpt r]
  set flow_line [lsearch -inline -regexp [split [read $summary] \n] "^$scene\\s"]
  close $summary
  if {[llength $flow_line] < 7} {
    error "read_views: no $scene row in $reports_dir/5_final_summary.rpt"
  }
  set flow_setup [lindex $flow_line 1]
  set flow_hold [lindex $flow_line 4]

  read_sdc $views_dir/${top}_$mode.sdc
  set clocks [all_clocks]
  if {![llength $clocks]} {
    fail "no clock in ${top}_$mode.sdc"
  }
  foreach clock $clocks {
    if {![get_property $clock is_propagated]} {
      fail "[get_name $clock] is ideal in ${top}_$mode.sdc"
    }
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set text [format "%s at %s: worst setup slack %.1f ps, worst hold slack %.1f ps; the routed block's report has %.1f and %.1f" \
    $mode [string toupper $corner] $setup $hold $flow_setup $flow_hold]
  # Only SS is judged. The finish report times both corners in one session,
  # in which FF takes the port reference register of both, while this
  # session, like sign-off, loads one corner and the SS choice of the
  # delivered constraints. Shift is judged in the layout tool only: the open
  # timer carries the scan enable's case analysis through the scan flops and
  # drops their functional inputs, which the flow's report keeps.
  # The open timer times each input of a gate alone, while the layout tool
  # times inputs that carry one signal as switching together, which is slower.
  # Where the worst path passes such a gate, the open timer reads more setup
  # slack than the finish report, and the check fails on the timers' own
  # difference. The 1 ps tolerance is kept, since that difference depends on
  # the cells of the worst path.
  if {$corner ne "ss" || ($mode ne "func" && !$layout_session)} {
    puts "INFO  $text"
  } elseif {abs($setup - $flow_setup) > 1.0 || abs($hold - $flow_hold) > 1.0} {
    fail $text
  } else {
    pass $text
  }

  # Worst slack of the paths from each input and to each output, by bus
  set groups [dict create]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    regsub {\[\d+\]$} [get_name $port] {} bus
    dict lappend groups $bus $port
  }
  puts [format "INFO  %-16s %-4s %10s %10s" port dir setup_ps hold_ps]
  foreach bus [lsort [dict keys $groups]] {
    set ports [dict get $groups $bus]
    set direction [get_property [lindex $ports 0] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach check {max min} {
      with_output_to_variable text [list report_checks -path_delay $check $side $ports -format end -group_path_count 1]
      if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        lappend figures $slack
      } else {
        lappend figures -
      }
    }
    puts [format "INFO  %-16s %-4s %10s %10s" $bus [string range $direction 0 2] {*}$figures]
  }
}

if {$failures} {
  puts "read_views: $part FAIL, $failures failures"
  exit 1
}
puts "read_views: $part PASS"
