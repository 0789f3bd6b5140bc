# ==============================================================================
# clock_wires.tcl  Routed and extracted clock nets ahead of signal routing
# ==============================================================================

# The clock tree stage routes the clock nets alone and extracts them, so that
# hold is repaired on the clock wires as they will be built rather than on
# their estimate, and the routing stage keeps timing them so. The caller has
# read settings.tcl and corners.tcl.

set clock_spef $results_dir/3_cts_clock.spef

proc clock_net_list {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    error "clock_wires: the design has no clock net"
  }
  return $nets
}

# Routes the clock nets in global and detailed routing. Every other signal
# net is held special meanwhile, which both routers leave alone, and is then
# set back.
proc route_clock_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      $net setSpecial
      lappend held $net
    }
  }
  global_route
  detailed_route -verbose 0
  foreach net $held {
    $net clearSpecial
  }
  set open 0
  foreach net [clock_net_list] {
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  if {$open > 0} {
    error "clock_wires: $open clock nets have no wire after routing"
  }
  puts "clock_wires: [llength [clock_net_list]] clock nets routed, [llength $held] signal nets left for routing"
}

# Extracts the routed nets, the clock nets alone at this point, with the
# extraction that the finish stage and sign-off use.
proc extract_clock_nets {} {
  upvar #0 results_dir results_dir tech_dir tech_dir clock_spef clock_spef
  set def $results_dir/3_cts_clock.def
  write_def $def
  set ::env(EXTRACT_TECH) $tech_dir
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $clock_spef
  file delete $clock_spef
  puts [exec {*}$::env(EXTRACTOR) [file join [file dirname [info script]] extract.tcl] 2>@1]
  file delete $def
  if {![file exists $clock_spef]} {
    error "clock_wires: the extraction wrote no $clock_spef"
  }
}

# Estimates the signal nets from the placement or the global routes, and
# gives the clock nets their extracted parasitics over the estimate. The
# constraints are then read again, since the port delays follow the wires.
proc estimate_with_clock_wires {source} {
  upvar #0 clock_spef clock_spef
  estimate_parasitics -$source
  if {![file exists $clock_spef]} {
    error "clock_wires: missing $clock_spef of the clock tree stage"
  }
  foreach scene {ss ff shift_ss shift_ff} {
    read_spef -corner $scene $clock_spef
  }
  read_modes
}

# Cells on clock nets keep their place in legalization, so that the clock
# wires stay as routed: LOCKED while held, PLACED again after.
proc hold_clock_cells {held} {
  set status [expr {$held ? "LOCKED" : "PLACED"}]
  set count 0
  foreach net [clock_net_list] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
      }
      $inst setPlacementStatus $status
      incr count
    }
  }
  return $count
}
