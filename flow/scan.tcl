# ==============================================================================
# scan.tcl  Scan chain stitching and scan enable tree
# ==============================================================================

# Chains run by clock port, as scan_chain_ports gives them. The flops have
# only QN, so the data inverts at every stage of a chain.

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_spare_or_marked {inst} {
  return [expr {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]}]
}

proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Scan flops by clock port, as {x y inst} triples
proc scan_domains {} {
  upvar #0 scan_twins twins scan_chain_ports chain_ports
  set masters [dict values $twins]
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $chain_ports $clock]} {
      error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $x $y $inst]
  }
  return $domains
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Connects the flops of one chain in the order given. The chain starts on the
# scan input port, or behind the port's input buffers, and its last flop
# drives the output port or the port's output buffer. A tie that held the
# output low goes once nothing else reads it.
proc stitch_chain {chain flops} {
  set block [ord::get_db_block]

  set previous [port_net "$::scan_in_port\[$chain\]"]
  while {1} {
    set sinks [sink_iterms $previous]
    if {[llength $sinks] != 1 || ![is_buffer [[lindex $sinks 0] getInst]]} {
      break
    }
    set previous [[[lindex $sinks 0] getInst] findITerm Y]
    set previous [$previous getNet]
  }

  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $previous
    }
  }

  set out    [$block findBTerm "$::scan_out_port\[$chain\]"]
  set old    [$out getNet]
  set driver [expr {$old ne "NULL" ? [$old getFirstOutput] : "NULL"}]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [$old getITermCount] == 1} {
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input connect $previous
  } else {
    set tie $old
    $out disconnect
    $out connect $previous
  }
  if {$tie ne "NULL" && [$tie getITermCount] == 1 && [$tie getBTermCount] == 0} {
    set driver [$tie getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]
        && ![is_spare_or_marked [$driver getInst]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie
    }
  }
}

# Buffers left driving nothing once the scan inputs have moved, repeated
# back along the chains that fed them. Spares, which drive nothing by design,
# and every marked instance stay.
proc remove_unloaded_buffers {} {
  set block   [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![is_buffer $inst] || [is_spare_or_marked $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [sink_iterms $output]] > 0 || [$output getBTermCount] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Order of flops in serpentine bands: rows of the band height, read west to
# east and east to west in turn.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc write_chain_report {path lines} {
  set report [open $path w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Cuts a list of {x y item} into groups of at most size items, halving across
# the longer side of their box each time, so that each group is compact.
proc location_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  # The cut falls on a multiple of the group size, so that only the last
  # group is short.
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set half   [expr {($groups / 2) * $size}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [location_groups [lrange $sorted $half end] $size]]
}

# Buffers a high-fanout net as a placed tree: the sinks are grouped by
# location, each group gets a buffer at its centre, and the buffers are
# grouped again until the source drives at most fanout of them.
proc build_fanout_tree {net fanout leaf_cell upper_cell prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set sinks {}
  foreach iterm [sink_iterms $net] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $x $y [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]
  }
  set level 0
  set report {}
  while {[llength $sinks] > $fanout} {
    set cell  [expr {$level == 0 ? $leaf_cell : $upper_cell}]
    set next  {}
    set index 0
    foreach group [location_groups $sinks $fanout] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name ${prefix}_${level}_${index}
      insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap sink $group {lindex $sink 2}]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name $name
      lappend next [list $x $y $name/A]
      incr index
    }
    lappend report [format "level %d  %-22s %5d buffers for %6d sinks" $level $cell $index [llength $sinks]]
    set sinks $next
    incr level
  }
  lappend report [format "source drives %d sinks" [llength $sinks]]
  return $report
}

# The scan enable is constant in every mode, so timing repair never times its
# tree and may leave or size weak buffers on it. Sign-off still holds its pins
# to the slew limit, and reads slew on a weak buffer's long wire well above
# the layout tool: 251 ps against 160 on one net of a 1 GHz trial layout.
# Every buffer of the tree below the tree's leaf cell in area takes the leaf
# cell. Returns the count of buffers changed.
proc keep_tree_drive {port leaf_cell} {
  set db     [ord::get_db]
  set leaf   [$db findMaster $leaf_cell]
  if {$leaf eq "NULL"} {
    error "keep_tree_drive: no cell $leaf_cell"
  }
  set leaf_area [expr {[$leaf getWidth] * [$leaf getHeight]}]
  set changed 0
  set front [list [port_net $port]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [sink_iterms $net] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set cell   [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
          continue
        }
        if {[$master getWidth] * [$master getHeight] < $leaf_area} {
          $inst swapMaster $leaf
          incr changed
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $changed
}

# Nets of the scan enable tree, from the port through its buffers
proc scan_enable_nets {port} {
  set nets  [list [port_net $port]]
  set front $nets
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [sink_iterms $net] {
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
          lappend nets $output
        }
      }
    }
    set front $next
  }
  return $nets
}

# The modes hold the scan enable constant, so its slews propagate only with
# the case analysis lifted. The caller reads the modes again afterwards.
proc lift_scan_enable_case {port} {
  foreach mode {shift func} {
    set_mode $mode
    unset_case_analysis [get_ports $port]
  }
}

# Worst slew at the tree's sinks, its buffers by cell and its ten worst sinks,
# written to path. Returns the worst slew in ps.
proc report_scan_enable {path port target} {
  set slews   {}
  set buffers [dict create]
  foreach net [scan_enable_nets $port] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict incr buffers [[[$driver getInst] getMaster] getName]
    }
    foreach iterm [sink_iterms $net] {
      if {[is_buffer [$iterm getInst]]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew eq "" || ![string is double $slew]} {
        error "report_scan_enable: no slew at $name"
      }
      lappend slews [list $slew [string map {\\ ""} $name] [$net getName]]
    }
  }
  if {[llength $slews] == 0} {
    error "report_scan_enable: the scan enable tree has no sink"
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set worst [lindex $slews 0 0]
  set lines [list \
    [format "Scan enable worst slew: %.1f ps over %d sinks, target %.1f ps: %s" $worst [llength $slews] \
      $target [expr {$worst <= $target ? "met" : "missed"}]] \
    "Tree buffers: [join [lmap {cell count} $buffers {format {%s %d} $cell $count}] {, }]" \
    "" [format "%-70s %9s %s" sink "slew ps" net]]
  foreach row [lrange $slews 0 9] {
    lappend lines [format "%-70s %9.1f %s" [lindex $row 1] [lindex $row 0] [lindex $row 2]]
  }
  write_chain_report $path $lines
  return $worst
}
