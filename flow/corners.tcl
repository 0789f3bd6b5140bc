# ==============================================================================
# corners.tcl  Views, corners and modes of the later stages
# ==============================================================================

# The caller sets stage_input to the database to read.

# Layout tool options beyond OpenROAD's, where the make include names a file
set cts_options          {}
set setup_repair_options {}
set vt_repair_options    {}
set hold_repair_options  {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
  source $::env(LAYOUT_OPTIONS)
}

source $tech_dir/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The macros have typical views only, so both corners read the same ones and
# the constraints derate them.
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner ff $lib
}

read_db $stage_input

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The first mode takes over the scenes of the corners. Shift gets scenes of
# its own at the same corners, so repair and reports see both modes.
#
# The port delays refer to the register nearest the mean clock arrival. Sign-off
# times each corner in a session of its own and picks that register at the
# corner it times; with every scene loaded, the constraints pick the register
# whose arrival lies nearest the mean over all scenes, which can be another
# one. On the Run 24 layout that gave the port paths 0.69 ps of hold apart from
# the hand-off constraints, which are written at SS alone. Each mode's
# constraints are therefore read with only its slow scene in view, so that
# setup at SS, which closes the ports, refers to sign-off's register.
proc read_modes {} {
  upvar #0 func_sdc func_sdc shift_sdc shift_sdc slow_libs slow_libs fast_libs fast_libs \
    macro_libs macro_libs
  set_mode shift
  if {![info exists ::shift_scenes]} {
    define_scene shift_ss -mode shift -liberty [concat $slow_libs $macro_libs]
    define_scene shift_ff -mode shift -liberty [concat $fast_libs $macro_libs]
    set ::shift_scenes {shift_ss shift_ff}
  }
  read_sdc_at_scene $shift_sdc shift_ss
  set_mode func
  read_sdc_at_scene $func_sdc ss
}

proc read_sdc_at_scene {sdc scene} {
  rename ::sta::scenes ::sta::every_scene
  proc ::sta::scenes {} [format {
    lmap scene [::sta::every_scene] {
      if {[$scene name] ne "%s"} continue
      set scene
    }
  } $scene]
  set status [catch {read_sdc $sdc} message options]
  rename ::sta::scenes {}
  rename ::sta::every_scene ::sta::scenes
  return -options $options $message
}

set_mode func
read_modes

source $tech_dir/rc.tcl
source $tech_dir/dont_use.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
file mkdir $reports_dir

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Hold repair may also place the delay cells, which no other step chooses.
proc repair_hold {margin} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use $::hold_delay_cells
}

# ------------------------------------------------------------------------------
# Slack by scene
# ------------------------------------------------------------------------------

# Worst and total negative slack of one scene, from its endpoint list.
proc scene_slack {scene side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -digits 3]
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end \
      -group_path_count 1 -digits 3]
    foreach line [split $text \n] {
      if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  if {$worst eq ""} {
    error "no $side path found in scene $scene"
  }
  return [list $worst $total $count]
}

# Setup and hold of every scene, one line each.
proc slack_table {} {
  set lines [list [format "%-10s %10s %12s %8s %10s %12s %8s" scene setup_wns setup_tns failing \
    hold_wns hold_tns failing]]
  foreach scene {ss ff shift_ss shift_ff} {
    lassign [scene_slack $scene max] setup_worst setup_total setup_count
    lassign [scene_slack $scene min] hold_worst hold_total hold_count
    lappend lines [format "%-10s %10.1f %12.1f %8d %10.1f %12.1f %8d" $scene $setup_worst $setup_total \
      $setup_count $hold_worst $hold_total $hold_count]
  }
  return [join $lines \n]
}

# ------------------------------------------------------------------------------
# Clock arrival at the macros
# ------------------------------------------------------------------------------

# Early and late clock arrival at a pin in one scene.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Late clock arrival at each macro clock pin against the earliest clock of the
# registers that drive the macro, at both corners. The difference is the lead
# that macro hold draws on.
proc report_macro_clock {file} {
  set lines [list [format "%-36s %-6s %8s %8s %8s" pin corner latency drivers offset]]
  set worst [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set clocks {}
    set drivers {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend clocks $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend drivers {*}[get_fanin -to $pin -startpoints_only -flat]
      }
    }
    set drivers [lsort -unique [lmap driver $drivers {
      expr {[get_property $driver is_port] ? [continue] : [get_full_name $driver]}
    }]]
    foreach pin $clocks {
      foreach scene {ss ff} {
        set late [lindex [clock_arrival $pin $scene] 1]
        set first ""
        foreach driver $drivers {
          set early [lindex [clock_arrival [get_pins $driver] $scene] 0]
          if {$early ne "" && ($first eq "" || $early < $first)} {
            set first $early
          }
        }
        if {$first eq "" || $late eq ""} {
          lappend lines [format "%-36s %-6s %8s %8s %8s" [get_full_name $pin] $scene - - -]
          continue
        }
        set offset [expr {$first - $late}]
        lappend lines [format "%-36s %-6s %8.1f %8.1f %8.1f" [get_full_name $pin] $scene $late $first $offset]
        if {![dict exists $worst $scene] || $offset < [dict get $worst $scene]} {
          dict set worst $scene $offset
        }
      }
    }
  }
  set summary {}
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    foreach scene {ss ff} {
      lappend summary [format "Mean register clock arrival of %s at %s: %.1f ps" [get_name $clock] $scene \
        [mean_clock_arrival [get_name $clock] $scene]]
    }
  }
  dict for {scene offset} $worst {
    lappend summary [format "Least macro clock offset at %s: %.1f ps" $scene $offset]
  }
  set report [open $file w]
  puts $report [join [concat $lines $summary] \n]
  close $report
  puts [join $summary \n]
}
