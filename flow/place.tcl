# ==============================================================================
# place.tcl  Global placement, repair and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source $tech_dir/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}

read_db $results_dir/1_floorplan.odb
read_sdc $func_sdc
source $tech_dir/rc.tcl
source $tech_dir/dont_use.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
file mkdir $reports_dir

# ------------------------------------------------------------------------------
# Planned clock latencies
# ------------------------------------------------------------------------------

# The clocks are still ideal here, but the tree will reach the macro clock pins
# and the clock gates ahead of the registers. Those leads are given as ideal
# latency so that placement and its repair see the setup they cost. The
# registers are held at zero because a gate's latency would pass to them.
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
puts "Planned latency: [llength $planned_gates] clock gates at -$gate_clock_lead ps,\
  [llength $planned_macros] macro clock pins at -$macro_tap_lead ps"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The scan enable gets its own tree once the flops are placed, so the timing
# repair inside global placement leaves it alone.
set_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]
set placement_options {}
set vt_repair_options   {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
  source $::env(LAYOUT_OPTIONS)
}
global_placement -timing_driven -routability_driven -density $place_density {*}$placement_options

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------


# Each domain's flops are cut into vertical strips, one a chain, and each
# strip is threaded in serpentine bands. The clock tree stage orders the
# chains again once the tree's leaves are known.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set band   [expr {round($scan_band * $dbu)}]
set chain_report {}
dict for {clock flops} [scan_domains] {
  set chains [dict get $scan_chain_ports $clock]
  set flops  [lsort -integer -index 0 $flops]
  set total  [llength $flops]
  set first  0
  foreach chain $chains {
    set last [expr {$first + ($total - $first) / ([llength $chains] - [lsearch $chains $chain]) - 1}]
    set strip [serpentine [lrange $flops $first $last] $band]
    stitch_chain $chain [lmap flop $strip {lindex $flop 2}]
    lappend chain_report [format "chain %d  %-9s %6d flops" $chain $clock [llength $strip]]
    set first [expr {$last + 1}]
  }
}
write_chain_report $reports_dir/2_place_scan_chains.rpt $chain_report

# Scan enable tree
unset_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]
set enable_tree [build_fanout_tree [port_net $scan_enable_port] $scan_enable_fanout \
  $scan_enable_leaf $scan_enable_trunk scan_enable]
write_chain_report $reports_dir/2_place_scan_enable.rpt $enable_tree

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin \
  -max_wire_length $max_wire_length

detailed_placement
estimate_parasitics -placement
# Threshold voltage swaps first, which keep the footprint, then sizing and
# buffering for what is left
if {[llength $vt_repair_options] > 0} {
  repair_timing -setup -setup_margin $place_setup_margin {*}$vt_repair_options
}
repair_timing -setup -setup_margin $place_setup_margin

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose -report_file_name $reports_dir/2_place_check.rpt
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set summary $reports_dir/2_place_summary.rpt
tee -file $summary {report_worst_slack -max -digits 1}
tee -file $summary -append {report_tns -max -digits 1}
tee -file $summary -append {report_design_area}
tee -quiet -file $reports_dir/2_place_paths.rpt \
  {report_checks -path_delay max -group_path_count 20 -format end}
tee -quiet -file $reports_dir/2_place_paths.rpt -append \
  {report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout}}
tee -quiet -file $reports_dir/2_place_limits.rpt \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db      $results_dir/2_place.odb
write_def     $results_dir/2_place.def
write_verilog $results_dir/2_place.v

# ------------------------------------------------------------------------------
# Congestion around the keep-out
# ------------------------------------------------------------------------------

# Congestion of a trial global route in a window around the keep-out
global_route -allow_congestion -congestion_report_file $reports_dir/2_place_congestion.rpt
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set box_size [expr {round($keepout_size * $dbu)}]
set box_cx   [expr {[$die xMin] + int(([$die xMax] - [$die xMin]) * $keepout_across)}]
set box_cy   [expr {round([$die yMax] - ([$die yMax] - [$die yMin]) * $keepout_depth)}]
set reach    [expr {$box_size / 2 + round($congestion_window * $dbu)}]
set grid     [$block getGCellGrid]
set columns  [$grid getGridX]
set rows     [$grid getGridY]
set lines [list \
  [format "Global-route use around the keep-out, to %.0f um beyond the box" $congestion_window] \
  [format "%-6s %10s %10s %8s %10s" layer capacity usage use% overflow]]
foreach layer [[[ord::get_db] getTech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 2 || $level > 7} {
    continue
  }
  set capacity 0
  set usage    0
  set overflow 0
  for {set column 0} {$column < [llength $columns] - 1} {incr column} {
    if {abs([lindex $columns $column] - $box_cx) > $reach} {
      continue
    }
    for {set row 0} {$row < [llength $rows] - 1} {incr row} {
      if {abs([lindex $rows $row] - $box_cy) > $reach} {
        continue
      }
      set cell_capacity [$grid getCapacity $layer $column $row]
      set cell_usage    [$grid getUsage $layer $column $row]
      set capacity [expr {$capacity + $cell_capacity}]
      set usage    [expr {$usage + $cell_usage}]
      if {$cell_usage > $cell_capacity} {
        set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
      }
    }
  }
  set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
  lappend lines [format "%-6s %10.0f %10.0f %7.1f%% %10.0f" [$layer getName] $capacity $usage $share $overflow]
}
set report [open $reports_dir/2_place_keepout_congestion.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
