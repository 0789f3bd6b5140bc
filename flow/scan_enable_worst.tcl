# ==============================================================================
# scan_enable_worst.tcl  Scan enable nets that an ECO keeps its wires away from
# ==============================================================================

# An ECO may not raise the scan enable tree's worst slew above the start's.
# This stage times the start layout at the slow corner on its own extracted
# parasitics, without constraints, so that the enable's slews propagate as in
# sign-off's slew check (the modes hold the enable constant), finds the tree's sink pins whose slew lies within
# the guard band of the worst, and lists their leaf nets and every net above
# them up to the scan enable port. The ECO stage keeps its new and rerouted
# wires off those nets.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
source [file join [file dirname [info script]] scan.tcl]

if {![info exists ::env(START_DIR)] || $::env(START_DIR) eq ""} {
  error "scan_enable_worst: START_DIR is not set: make passes the start layout's folder"
}
set start_dir $::env(START_DIR)

source $tech_dir/tech.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $start_dir/final.odb
read_spef $start_dir/final.spef

set block [ord::get_db_block]

# Walk the tree from the port: buffers pass the enable on, every other input
# is a sink. Each net keeps the net above it.
set parent [dict create]
set sinks  {}
set root   [port_net $scan_enable_port]
dict set parent [$root getName] ""
set front  [list $root]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [sink_iterms $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $parent [$output getName]]} {
          dict set parent [$output getName] [$net getName]
          lappend next $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  set front $next
}
if {[llength $sinks] == 0} {
  error "scan_enable_worst: the scan enable tree has no sink"
}

set slews {}
foreach iterm $sinks {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set slew [get_property [get_pins $name] slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    error "scan_enable_worst: no slew at $name"
  }
  lappend slews [list $slew $name [[$iterm getNet] getName]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set worst [lindex $slews 0 0]

set guarded [dict create]
set pins {}
foreach row $slews {
  lassign $row slew name net
  if {$slew < $worst - $eco_enable_guard_ps} {
    break
  }
  lappend pins [format "%-70s %9.3f %s" [string map {\\ ""} $name] $slew $net]
  while {$net ne ""} {
    dict set guarded $net 1
    set net [dict get $parent $net]
  }
}

set out [open $results_dir/eco_enable_guard.txt.new w]
puts $out "# Scan enable nets kept clear by the ECO: the leaf nets of the sinks whose"
puts $out "# slew at SS lies within $eco_enable_guard_ps ps of the worst"
puts $out "# ([format %.3f $worst] ps over [llength $sinks] sinks) on the start's own"
puts $out "# parasitics, and every net above them. Written by flow/scan_enable_worst.tcl."
puts $out "#"
puts $out "# Sinks (pin, slew in ps, leaf net):"
foreach line $pins {
  puts $out "#   $line"
}
foreach net [lsort [dict keys $guarded]] {
  puts $out $net
}
close $out
file rename -force $results_dir/eco_enable_guard.txt.new $results_dir/eco_enable_guard.txt
puts "scan_enable_worst: worst [format %.3f $worst] ps, [llength $pins] sinks within $eco_enable_guard_ps ps,\
  [dict size $guarded] nets guarded"
