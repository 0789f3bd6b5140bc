# ==============================================================================
# functional_eco.tcl  Functional ECO on a released routed database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

if {![info exists ::env(START_DIR)] || $::env(START_DIR) eq ""} {
  error "functional_eco: START_DIR is not set: make passes the start layout's folder"
}
set start_dir   $::env(START_DIR)
set stage_input $start_dir/final.odb
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan.tcl]

set ::clock_tree_built 1
read_modes

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set patch_cells       {}
set patch_registers   {}
set patch_connections {}
set patch_rewires     {}
source $results_dir/eco_patch.tcl

# Scan enable nets that the ECO's wires keep clear of (scan_enable_worst.tcl)
source [file join [file dirname [info script]] eco_keep_clear.tcl]
set guard_file $results_dir/eco_enable_guard.txt
if {![file exists $guard_file]} {
  error "functional_eco: no $guard_file"
}
set guarded_nets {}
set input [open $guard_file r]
foreach line [split [read $input] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend guarded_nets $line
  }
}
close $input
if {[llength $guarded_nets] == 0} {
  error "functional_eco: $guard_file lists no net"
}

set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

# ------------------------------------------------------------------------------
# Fill out
# ------------------------------------------------------------------------------

# The finish stage fills the ECO's layout again. Sign-off's frozen check does
# not count fill cells.
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Cells and registers
# ------------------------------------------------------------------------------

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "functional_eco: no cell $name"
  }
  return $master
}

set new_insts {}
foreach entry $patch_cells {
  lassign $entry name master source
  set inst [odb::dbInst_create $block [find_master $master] $name]
  if {$inst eq "NULL"} {
    error "functional_eco: cannot create $name"
  }
  lappend new_insts $inst
}

# Synchronizer flops stay plain, as in the floorplan stage; the others take
# their scan twin.
set new_scan_flops {}
set new_flops      {}
set clock_sources  [dict create]
foreach entry $patch_registers {
  lassign $entry name master clock
  if {![string match $scan_skip_pattern $name] && [dict exists $scan_twins $master]} {
    set master [dict get $scan_twins $master]
  }
  set inst [odb::dbInst_create $block [find_master $master] $name]
  if {$inst eq "NULL"} {
    error "functional_eco: cannot create $name"
  }
  lappend new_insts $inst
  lappend new_flops $inst
  dict set clock_sources $name $clock
  if {[$inst findITerm SE] ne "NULL"} {
    lappend new_scan_flops $inst
  }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# New logic on an input port takes it from a buffer of its own behind the
# port's input buffer, so that the port's own net and its buffer's loads see
# one more pin, not the new logic and its wires. The new buffer stands at the
# port buffer.
set port_taps [dict create]
set pinned    [dict create]
proc port_tap {name} {
  set block [ord::get_db_block]
  set net   [port_net $name]
  if {[[$block findBTerm $name] getIoType] ne "INPUT"} {
    return $net
  }
  if {[dict exists $::port_taps $name]} {
    return [dict get $::port_taps $name]
  }
  # The input buffer may stand behind a hold delay cell: the chain of single
  # buffers from the port is followed to its end.
  set port_buffer ""
  while {1} {
    set sinks [sink_iterms $net]
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {HB*} [[$inst getMaster] getName]]} {
      break
    }
    set port_buffer $inst
    set net [[$inst findITerm Y] getNet]
  }
  if {$port_buffer eq ""} {
    error "functional_eco: input port $name has no input buffer"
  }
  set label [string map {[ _ ] {}} $name]
  set tap [odb::dbInst_create $block [find_master $::eco_port_cell] ${::eco_prefix}_port_$label]
  [$tap findITerm A] connect [[$port_buffer findITerm Y] getNet]
  set tap_net [odb::dbNet_create $block ${::eco_prefix}_port_${label}_net]
  [$tap findITerm Y] connect $tap_net
  lappend ::new_insts $tap
  dict set ::pinned [$tap getName] [$port_buffer getLocation]
  touch [[$port_buffer findITerm Y] getNet]
  dict set ::port_taps $name $tap_net
  return $tap_net
}

# A reference names a net of the layout: the net on a pin of a start or new
# cell, a port's net, or a new net.
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch -- $kind {
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "functional_eco: no instance $name"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${::eco_prefix}_net_[string map {/ _ . _} $name]_$pin]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [port_tap $name]
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
  }
  error "functional_eco: unknown reference $reference"
}

foreach entry $patch_connections {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  set net  [reference_net $reference]
  [$inst findITerm $pin] connect $net
  touch $net
}

# A changed sink is rewired where its old cone ends. Buffers of one load in
# front of it, hold buffers among them, stay in place and take the new cone.
set rewired_sinks {}
set dead_nets     {}
foreach entry $patch_rewires {
  lassign $entry name pin reference kind
  if {$kind eq "port"} {
    error "functional_eco: output port $pin changes; the script rewires register and cell pins only"
  }
  set iterm [[$block findInst $name] findITerm $pin]
  while {1} {
    set net    [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [sink_iterms $net]] != 1} {
      break
    }
    set driver_inst [$driver getInst]
    if {![string match {BUF*} [[$driver_inst getMaster] getName]] && \
        ![string match {HB*} [[$driver_inst getMaster] getName]]} {
      break
    }
    set iterm [$driver_inst findITerm A]
  }
  set old [$iterm getNet]
  set new [reference_net $reference]
  $iterm disconnect
  $iterm connect $new
  lappend dead_nets $old
  lappend rewired_sinks "$name/$pin"
  touch $old
  touch $new
}

# Cells of the old cones that now drive nothing go, back to the registers and
# ports that fed them.
set removed_cells {}
while {[llength $dead_nets] > 0} {
  set next {}
  foreach net $dead_nets {
    if {[llength [sink_iterms $net]] > 0 || [$net getBTermCount] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"
        || [is_spare_or_marked $inst]} {
      continue
    }
    set outputs_loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        if {[llength [sink_iterms [$iterm getNet]]] > 0} {
          set outputs_loaded 1
        }
      }
    }
    if {$outputs_loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        $iterm disconnect
        touch $input
        lappend next $input
      }
    }
    lappend removed_cells "[$inst getName] [$master getName]"
    dict unset ::touched_nets [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set dead_nets $next
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, repeated
# so that cells joined only to new cells settle between their neighbours. A
# synchronizer flop is placed by its output alone, so that it sits with the
# logic of the domain that it captures into.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position [dict create]
foreach inst $new_insts {
  if {[dict exists $pinned [$inst getName]]} {
    dict set position [$inst getName] [dict get $pinned [$inst getName]]
  } else {
    dict set position [$inst getName] $core_center
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $pinned [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      if {[string match $scan_skip_pattern [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
        continue
      }
      if {[llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_names [$other_inst getName]]} {
          lassign [dict get $position [$other_inst getName]] x y
        } else {
          lassign [pin_xy $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Each new flop joins the leaf net of the nearest start flop that has the same
# clock source, so that the tree keeps its cells and places and gains only the
# new clock pins as sinks.
proc clock_source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [list gate [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops_by_source [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set source [clock_source_of $clock_pin]
  if {$source ne ""} {
    lassign [$inst getLocation] x y
    dict lappend flops_by_source $source [list $x $y $clock_pin]
  }
}

set clock_report {}
foreach inst $new_flops {
  set source [dict get $clock_sources [$inst getName]]
  if {![dict exists $flops_by_source $source]} {
    error "functional_eco: no start flop is clocked from $source"
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach flop [dict get $flops_by_source $source] {
    lassign $flop fx fy pin
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $pin
      set best_distance $distance
    }
  }
  set net [$best getNet]
  [$inst findITerm CLK] connect $net
  touch $net
  lappend clock_report [format "%-60s %-24s %s" [$inst getName] [$net getName] \
    "[[$best getInst] getName] at [format %.1f [expr {double($best_distance) / $dbu}]] um"]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The new scan flops of one clock take the scan enable from a new buffer under
# the nearest trunk buffer of the tree, so that no leaf group gains a pin.
# The tree's inner nodes are its buffers that drive only buffers.
set trunks {}
set front [list [port_net $scan_enable_port]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [sink_iterms $net] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set inner 1
      foreach load [sink_iterms $output] {
        if {![is_buffer [$load getInst]]} {
          set inner 0
        }
      }
      if {$inner} {
        lappend trunks $inst
        lappend next $output
      }
    }
  }
  set front $next
}
if {[llength $trunks] == 0} {
  error "functional_eco: the scan enable tree has no inner buffer"
}

set scan_report {}
set flops_by_clock [dict create]
foreach inst $new_scan_flops {
  dict lappend flops_by_clock [lindex [dict get $clock_sources [$inst getName]] 1] $inst
}
dict for {clock flops} $flops_by_clock {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  # A guarded net gains no pin, unless every inner buffer drives one.
  set candidates {}
  foreach trunk $trunks {
    if {[[[$trunk findITerm Y] getNet] getName] ni $guarded_nets} {
      lappend candidates $trunk
    }
  }
  if {[llength $candidates] == 0} {
    set candidates $trunks
  }
  set best ""
  foreach trunk $candidates {
    lassign [$trunk getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $trunk
      set best_distance $distance
    }
  }
  set name ${eco_prefix}_scan_enable_buffer_$clock
  set buffer [odb::dbInst_create $block [find_master $eco_enable_cell] $name]
  set trunk_net [[$best findITerm Y] getNet]
  [$buffer findITerm A] connect $trunk_net
  set leaf_net [odb::dbNet_create $block ${eco_prefix}_scan_enable_$clock]
  [$buffer findITerm Y] connect $leaf_net
  foreach inst $flops {
    [$inst findITerm SE] connect $leaf_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set new_names $name 1
  touch $trunk_net
  touch $leaf_net
  lappend scan_report "$name under [$best getName], [llength $flops] flops"

  # Each new flop goes into the chain of its clock just ahead of the nearest
  # start scan flop, so the chain's order elsewhere is kept.
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set best ""
    foreach flop [dict get $flops_by_source [list port $clock]] {
      set next [[lindex $flop 2] getInst]
      if {[$next findITerm SI] eq "NULL"} {
        continue
      }
      lassign $flop fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $next
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "functional_eco: no start scan flop on $clock"
    }
    set scan_in [[$best findITerm SI] getNet]
    [$inst findITerm SI] connect $scan_in
    set scan_out [[$inst findITerm QN] getNet]
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect $scan_out
    touch $scan_in
    touch $scan_out
    lappend scan_report "[$inst getName] ahead of [$best getName]"
  }
}

# The chain of a scan flop is read at the scan output port that its data
# reaches, through the flops and buffers after it.
proc chain_output {inst} {
  for {set step 0} {$step < 100000} {incr step} {
    set net [[$inst findITerm QN] getNet]
    while {1} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      if {$next ne ""} {
        break
      }
      # Hold repair puts delay cells on the chains as well as buffers.
      set buffer ""
      foreach iterm [sink_iterms $net] {
        if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]] || \
            [string match {HB*} [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq ""} {
        error "functional_eco: the chain after [$inst getName] reaches no scan output"
      }
      set net [[$buffer findITerm Y] getNet]
    }
    set inst $next
  }
  error "functional_eco: the chain after [$inst getName] does not end"
}

set added_to_chain [dict create]
foreach inst $new_scan_flops {
  if {![regexp {\[(\d+)\]$} [chain_output $inst] -> chain]} {
    error "functional_eco: [$inst getName] reaches no indexed scan output"
  }
  dict incr added_to_chain $chain
}
set chain_lines {}
set start_chains [open $start_dir/reports/2_place_scan_chains.rpt]
foreach line [split [string trimright [read $start_chains]] "\n"] {
  if {![regexp {^chain (\d+)\s+(\S+)\s+(\d+) flops$} $line -> chain clock count]} {
    error "functional_eco: unread line of the start chain report: $line"
  }
  if {[dict exists $added_to_chain $chain]} {
    incr count [dict get $added_to_chain $chain]
  }
  lappend chain_lines [format "chain %d  %-10s %5d flops" $chain $clock $count]
}
close $start_chains
write_chain_report $reports_dir/4_eco_scan_chains.rpt $chain_lines

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only the new cells move: every start cell is locked while they are
# legalized, and placed again after.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
global_connect

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again.
set rerouted 0
dict for {name net} $touched_nets {
  if {[$block findNet $name] eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
estimate_parasitics -global_routing
set before_repair [slack_table]

# ------------------------------------------------------------------------------
# Repair of the touched nets
# ------------------------------------------------------------------------------

# Start cells keep their size and place, and nets that the patch left alone keep
# their wiring, so repair can only size the new cells and buffer the nets that
# the patch touched.
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

global_route -start_incremental
repair_design -slew_margin $late_slew_margin -cap_margin $late_cap_margin
repair_timing -setup -setup_margin $eco_touch_setup_margin {*}$setup_repair_options
repair_hold $eco_touch_hold_margin
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst isDoNotTouch]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
estimate_parasitics -global_routing

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend repair_cells "[$inst getName] [[$inst getMaster] getName]"
  }
}
check_placement -verbose -report_file_name $reports_dir/4_eco_check.rpt

set summary $reports_dir/4_eco_summary.rpt
tee -file $summary [list puts "ECO on $stage_input\n"]
tee -file $summary -append [list puts "Cells added: [llength $new_insts]; cells removed: [llength $removed_cells]; nets rerouted: $rerouted"]
tee -file $summary -append [list puts "Rewired: [join $rewired_sinks {, }]"]
tee -file $summary -append [list puts "Removed:\n  [join $removed_cells "\n  "]"]
tee -file $summary -append [list puts "Clocks:\n  [join $clock_report "\n  "]"]
tee -file $summary -append [list puts "Scan:\n  [join $scan_report "\n  "]"]
tee -file $summary -append [list puts "Repair cells: [llength $repair_cells]\n  [join $repair_cells "\n  "]"]
tee -file $summary -append [list puts "\nAfter global routing, before repair\n$before_repair"]
tee -file $summary -append [list puts "\nAfter global routing and repair\n[slack_table]"]
foreach inst $new_flops {
  foreach pin {D CLK} {
    tee -quiet -file $reports_dir/4_eco_paths.rpt -append \
      [list report_checks -path_delay min_max -to [$inst getName]/$pin -format end]
  }
}

# The new and rerouted wires keep clear of the guarded scan enable nets. The
# cells whose pins are routed again keep their pin access.
set route_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend route_insts $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $touched_nets [$net getName]]} {
      lappend route_insts $inst
      break
    }
  }
}
set kept_guarded {}
set rerouted_guarded {}
foreach name $guarded_nets {
  if {[dict exists $touched_nets $name]} {
    lappend rerouted_guarded $name
  } else {
    lappend kept_guarded $name
  }
}
tee -file $summary -append [list puts "\nKeep-clear round the scan enable tree's worst nets"]
tee -file $summary -append [list puts "Guarded nets that the ECO reroutes: [llength $rerouted_guarded] $rerouted_guarded"]
set keep_clear_report [keep_clear_create $kept_guarded $route_insts $eco_clear_tracks $eco_clear_layer_min \
  $signal_layer_max 1]
tee -file $summary -append [list puts [join $keep_clear_report \n]]
tee -file $summary -append [list puts "Start wires on the kept tracks: [dict size $::keep_clear_occupants]"]

detailed_route -output_drc $reports_dir/4_eco_drc.rpt -verbose 1

# A neighbour that the router moved onto a kept track loses its wires and is
# routed again with the kept tracks closed.
for {set round 1} {1} {incr round} {
  set intruders [keep_clear_intruders $kept_guarded]
  tee -file $summary -append [list puts "Round $round: [llength $intruders] nets on the kept tracks\
    [join $intruders {, }]"]
  foreach line $::keep_clear_intruder_shapes {
    tee -file $summary -append [list puts "  $line"]
  }
  if {[llength $intruders] == 0 || $round > $eco_clear_rounds} {
    break
  }
  keep_clear_remove
  global_route -start_incremental
  foreach name $intruders {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      lappend route_insts [$iterm getInst]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set keep_clear_report [keep_clear_create $kept_guarded $route_insts $eco_clear_tracks $eco_clear_layer_min \
    $signal_layer_max]
  tee -file $summary -append [list puts [join $keep_clear_report \n]]
  detailed_route -output_drc $reports_dir/4_eco_drc.rpt -verbose 1
}
tee -file $summary -append [list puts "Keep-clear obstructions removed after routing: [keep_clear_remove]"]
check_antennas -report_file $reports_dir/4_eco_antennas.rpt

write_db  $results_dir/4_route.odb
write_def $results_dir/4_route.def
