# ==============================================================================
# cts.tcl  Clock trees, macro clock branch and timing repair
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set stage_input $results_dir/2_place.odb
source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Sign-off wants a buffer between every switching port and the logic, and
# placement left some inputs on logic gates directly.
buffer_ports -inputs -outputs
detailed_placement

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The macros are hung on an early tap of the register tree once it is built,
# so the tree builder balances the registers alone.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] != 1} {
      error "macro clock pin [get_full_name $pin] is not on a clock port's net"
    }
    lappend macro_clock_pins [list $iterm [[lindex [$net getBTerms] 0] getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins off the tree: [llength $macro_clock_pins]"

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cts_options

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree stands.
# The constraints are read again whenever the wires change, because the
# register nearest the mean, which the port delays refer to, depends on them.
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

# ------------------------------------------------------------------------------
# Macro clock branch
# ------------------------------------------------------------------------------

# Clock nets below a port, through the tree's buffers and inverters. Clock
# gates end a branch.
proc tree_nets {port} {
  upvar #0 clock_buffers buffers clock_inverters inverters
  set net   [[[ord::get_db_block] findBTerm $port] getNet]
  set found [list $net]
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni [concat $buffers $inverters]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
            lappend found [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Macro pins within the reach of a first pin share one branch buffer.
set reach  [expr {round($macro_group_reach * $dbu)}]
set groups {}
set left   $macro_clock_pins
while {[llength $left] > 0} {
  lassign [lindex $left 0] seed port
  lassign [iterm_location $seed] seed_x seed_y
  set group {}
  set rest  {}
  foreach entry $left {
    lassign $entry iterm other
    lassign [iterm_location $iterm] x y
    if {$other eq $port && abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
      lappend group $iterm
    } else {
      lappend rest $entry
    }
  }
  lappend groups [list $port $group]
  set left $rest
}

# Taps: tree nets whose late arrival at FF lies at least the lead ahead of
# the mean register arrival there.
set taps [dict create]
foreach port [lsort -unique [lmap entry $macro_clock_pins {lindex $entry 1}]] {
  set latest [expr {[mean_clock_arrival $port ff] - $macro_tap_lead}]
  dict set taps $port {}
  foreach net [tree_nets $port] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name [format "%s/%s" [[$driver getInst] getName] [[$driver getMTerm] getName]]
    lassign [clock_arrival [get_pins $name] ff] early late
    if {$late ne "" && $late <= $latest} {
      dict lappend taps $port [list $net $late [iterm_location $driver]]
    }
  }
  puts [format "Clock %s: %d taps arrive by %.1f ps at FF" $port [llength [dict get $taps $port]] $latest]
  if {[llength [dict get $taps $port]] == 0} {
    error "clock $port has no tree net $macro_tap_lead ps ahead of its registers"
  }
}

# Each group's buffer stands at its pins and hangs on the nearest tap, the
# later one where two lie about as near.
set index 0
foreach entry $groups {
  lassign $entry port group
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]

  set best ""
  set best_cost 0
  foreach tap [dict get $taps $port] {
    lassign $tap net late location
    lassign $location tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set cost [expr {$distance - $late / 4.0}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $late $distance]
      set best_cost $cost
    }
  }
  lassign $best net late distance
  foreach iterm $group {
    $iterm connect $net
  }
  set loads [lmap iterm $group {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $loads] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_$index -net_name macro_clock_$index
  puts [format "Macro branch %2d: %d pins on %s (%.1f ps at FF), %.1f um away" $index \
    [llength $group] [$net getName] $late $distance]
  incr index
}
detailed_placement
estimate_parasitics -placement
read_modes

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

# A shift path between two flops on one leaf net shares the whole clock path,
# so it needs no hold buffer. Each domain's leaf groups are taken west to
# east and cut evenly into its chains. A chain then runs through its groups
# in serpentine bands, and through each group's flops in turn.
source [file join [file dirname [info script]] scan.tcl]

proc leaf_groups {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[lindex $flop 2] findITerm CLK] getNet] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members]
    lappend keyed [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
  }
  return $keyed
}

set band       [expr {round($scan_band * $dbu)}]
set group_band [expr {round($scan_group_band * $dbu)}]
set chain_report {}
set leaf_changes 0
dict for {clock flops} [scan_domains] {
  set sequence {}
  foreach group [lsort -integer -index 0 [leaf_groups $flops]] {
    lappend sequence {*}[lindex $group 2]
  }
  set chains [dict get $scan_chain_ports $clock]
  set total  [llength $sequence]
  set first  0
  foreach chain $chains {
    set last [expr {$first + ($total - $first) / ([llength $chains] - [lsearch $chains $chain]) - 1}]
    set order {}
    foreach group [serpentine [leaf_groups [lrange $sequence $first $last]] $group_band] {
      lappend order {*}[lmap flop [serpentine [lindex $group 2] $band] {lindex $flop 2}]
    }
    stitch_chain $chain $order
    set previous ""
    set changes 0
    foreach inst $order {
      set net [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $net ne $previous} {
        incr changes
      }
      set previous $net
    }
    incr leaf_changes $changes
    lappend chain_report [format "chain %d  %-9s %6d flops %5d leaf changes" $chain $clock [llength $order] $changes]
    set first [expr {$last + 1}]
  }
}
lappend chain_report "buffers left unloaded and removed: [remove_unloaded_buffers]"
write_chain_report $reports_dir/3_cts_scan_chains.rpt $chain_report
detailed_placement
estimate_parasitics -placement
read_modes

# ------------------------------------------------------------------------------
# Clock offset of the macros
# ------------------------------------------------------------------------------

report_macro_clock $reports_dir/3_cts_macro_clock.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $late_slew_margin -cap_margin $late_cap_margin
detailed_placement

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The clock nets are routed and extracted before any signal net is routed, and
# setup and hold are repaired on them. The routing stage's estimate of the
# clock wires once put arrivals some tens of ps off, and its own hold repair
# then added about half of the block's hold buffers, lengthening paths that
# this stage had timed. Setup repair also mends the hold misses that it
# finds, so it too runs on the extracted clock nets. The cells on clock nets
# keep their place from here on, so that the clock wires stay as routed.
source [file join [file dirname [info script]] clock_wires.tcl]
route_clock_nets
extract_clock_nets
estimate_with_clock_wires placement
puts "Cells held on clock nets: [hold_clock_cells 1]"

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

# Hold repair keeps setup as it is.
if {[llength $vt_repair_options] > 0} {
  repair_timing -setup -setup_margin $cts_setup_margin {*}$vt_repair_options
}
repair_timing -setup -setup_margin $cts_setup_margin {*}$setup_repair_options
repair_hold $cts_hold_margin
detailed_placement
hold_clock_cells 0
check_placement -verbose -report_file_name $reports_dir/3_cts_check.rpt
estimate_with_clock_wires placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set summary $reports_dir/3_cts_summary.rpt
tee -file $summary [list puts [slack_table]]
foreach scene {ss ff} {
  tee -file $summary -append [list puts "Clock tree at $scene"]
  tee -file $summary -append [list report_clock_latency -scenes $scene -digits 1]
  tee -file $summary -append [list report_clock_skew -scenes $scene -digits 1]
}
tee -file $summary -append {report_design_area}
tee -quiet -file $reports_dir/3_cts_paths.rpt \
  {report_checks -path_delay min_max -group_path_count 5 -fields {capacitance slew fanout}}
tee -quiet -file $reports_dir/3_cts_limits.rpt \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $results_dir/3_cts.odb
write_def $results_dir/3_cts.def
