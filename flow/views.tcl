# ==============================================================================
# views.tcl  Hand-off views of the routed block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner $::env(VIEW_CORNER)
set views_dir $results_dir/views
file mkdir $views_dir

source $tech_dir/tech.tcl

# The layout tool's own options, so that its timer reads as sign-off's
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""
    && [llength [info commands ::ord::get_db_block]] > 0} {
  source $::env(LAYOUT_OPTIONS)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# One corner a session: with several loaded the fast model takes the slow
# clock-to-output.
switch $corner {
  ss      { set libs $slow_libs }
  tt      { set libs $typical_libs }
  ff      { set libs $fast_libs }
  default { error "VIEW_CORNER must be ss, tt or ff, not $corner" }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/final.odb

# ------------------------------------------------------------------------------
# Constraints without driving cells
# ------------------------------------------------------------------------------

# The driving cell would be counted into every arc of the model, which makes
# hold at the next level look better than it is.
file mkdir $views_dir/work
set model_sdc $views_dir/work/model_func_$corner.sdc
set input [open $func_sdc r]
set lines [split [read $input] \n]
close $input
set output [open $model_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $output

# The constraints follow the parasitics, as in sign-off, so that the port
# delays refer to the register nearest the mean arrival on the routed wires.
read_spef $results_dir/final.spef
set ::clock_tree_built 1
read_sdc $model_sdc

# ------------------------------------------------------------------------------
# Input pin nets
# ------------------------------------------------------------------------------

# The model starts at the first cell of each input. A Liberty pin holds its net
# as one lumped capacitance, so a driver outside would see all of a long pin
# net's capacitance at once, and the model's setup arcs would miss the growth
# of the net's own delay with the input slew. Each input net with one load is
# therefore made ideal for the model and written beside it, from the port to
# the model's pin of the same name, for the chip to read after its own net to
# that pin. Its couplings are counted to ground, as the timer counts them. A
# pin net with more than one load stays in the model.
set pin_nets [dict create]
foreach port [all_inputs] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [llength [get_ports -quiet -of_objects $net]] == 1} {
    dict set pin_nets [get_name $net] [get_name $port]
  }
}

set input [open $results_dir/final.spef r]
set spef [read $input]
close $input
set map_start [string first "\n*NAME_MAP\n" $spef]
set first_net [string first "\n*D_NET " $spef]
if {$map_start < 0 || $first_net < 0} {
  error "views: no name map or no net in $results_dir/final.spef"
}
set net_ids [dict create]
foreach line [split [string range $spef $map_start+11 $first_net] \n] {
  if {[regexp {^(\*\d+) (\S+)$} $line -> id name] && [dict exists $pin_nets $name]} {
    dict set net_ids $id $name
  }
}

set ideal_spef $views_dir/work/ideal_pin_nets_$corner.spef
set ideal_output [open $ideal_spef w]
puts $ideal_output [string range $spef 0 $first_net]
if {$corner eq "ss"} {
  set pin_output [open $views_dir/${top}_pin_nets.spef w]
  foreach line [split [string range $spef 0 $map_start] \n] {
    if {[string match {\*DESIGN *} $line]} {
      set line "*DESIGN \"${top}_pin_nets\""
    }
    if {$line ne ""} {
      puts $pin_output $line
    }
  }
  puts $pin_output ""
}
set moved 0
set start [expr {$first_net + 1}]
while {$start >= 0} {
  set next [string first "\n*D_NET " $spef $start]
  set section [string range $spef $start [expr {$next < 0 ? "end" : $next}]]
  set start [expr {$next < 0 ? -1 : $next + 1}]
  regexp {^\*D_NET (\S+)} $section -> id
  if {![dict exists $net_ids $id]} {
    continue
  }
  incr moved
  set port [dict get $pin_nets [dict get $net_ids $id]]
  set capacitance [dict create]
  set resistors {}
  set part ""
  foreach line [split $section \n] {
    set fields [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $fields 0] {
      {\*CONN} - {\*CAP} - {\*RES} {
        set part [lindex $fields 0]
      }
      {\*I} {
        set load [lindex $fields 1]
      }
      {[0-9]*} {
        if {$part eq "*CAP"} {
          # A coupling to another net counts on this net's node.
          set node [lindex $fields 1]
          if {[llength $fields] == 4 && [string first $id: $node] != 0 && $node ne $port} {
            set node [lindex $fields 2]
          }
          set value [expr {[dict exists $capacitance $node] ? [dict get $capacitance $node] : 0.0}]
          dict set capacitance $node [expr {$value + [lindex $fields end]}]
        } elseif {$part eq "*RES"} {
          lappend resistors [lrange $fields 1 3]
        }
      }
    }
  }

  # Ideal net for the model
  puts $ideal_output "*D_NET $id 0\n*CONN\n*P $port I\n*I $load I\n*CAP\n1 $port 0\n*RES\n1 $port $load 0.001\n*END\n"

  # The net as it stands, from the port to the model's pin
  if {$corner eq "ss"} {
    set names [dict create $port $port $load $top:$port]
    set rename [list $id: $port:]
    puts $pin_output "*D_NET $port [lindex [regexp -all -inline {\S+} $section] 2]"
    puts $pin_output "*CONN\n*P $port I\n*I $top:$port I\n*CAP"
    set index 0
    dict for {node value} $capacitance {
      set node [expr {[dict exists $names $node] ? [dict get $names $node] : [string map $rename $node]}]
      puts $pin_output [format "%d %s %.6g" [incr index] $node $value]
    }
    puts $pin_output "*RES"
    set index 0
    foreach resistor $resistors {
      lassign $resistor from to value
      set from [expr {[dict exists $names $from] ? [dict get $names $from] : [string map $rename $from]}]
      set to [expr {[dict exists $names $to] ? [dict get $names $to] : [string map $rename $to]}]
      puts $pin_output "[incr index] $from $to $value"
    }
    puts $pin_output "*END\n"
  }
}
close $ideal_output
if {$corner eq "ss"} {
  close $pin_output
}
unset spef
if {$moved != [dict size $pin_nets]} {
  error "views: [dict size $pin_nets] input pin nets, $moved of them found in the parasitics"
}
puts "views: $moved input pin nets written beside the model"
read_spef $ideal_spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The writer leaves out the full adder's arc from CON to SN, so the setup arcs
# of miss_credit come out up to 11.7 ps optimistic. OpenSTA's writer misses
# by more (Texture Residency Unit Integration Notes, section 2.4).
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib

# The slow corner's session writes the other views.
if {$corner eq "ss"} {

  # ----------------------------------------------------------------------------
  # Constraints, netlist, parasitics and layout
  # ----------------------------------------------------------------------------

  # The pin nets get their own parasitics back, so that the delivered port
  # delays refer to the same register as the flat block's.
  read_spef $results_dir/final.spef
  set_mode func_handoff
  read_sdc $func_sdc
  write_sdc -mode func_handoff -map_hpins $views_dir/${top}_func.sdc
  set_mode shift_handoff
  read_sdc $shift_sdc
  write_sdc -mode shift_handoff -map_hpins $views_dir/${top}_shift.sdc

  # The kit's extraction rules hold one corner, so every timing corner reads
  # the same parasitics.
  file copy -force $results_dir/final.v $views_dir/$top.v
  file copy -force $results_dir/final.spef $views_dir/$top.spef
  file copy -force $results_dir/final.gds $views_dir/$top.gds

  # ----------------------------------------------------------------------------
  # Abstract
  # ----------------------------------------------------------------------------

  # Supply pins on the lower supply layer's straps as well as the top layer's.
  # Stack landings there are short and narrow, so they stay out.
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no supply port $name in the routed database"
    }
    set strap_layer [[$block getTech] findLayer [lindex $power_layers 0]]
    set min_width [expr {2 * [$strap_layer getWidth]}]
    set min_length [$block micronsToDbu 2.0]
    set added 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
          continue
        }
        set width [expr {min([$box getDX], [$box getDY])}]
        set length [expr {max([$box getDX], [$box getDY])}]
        if {$width < $min_width || $length < $min_length} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr added
      }
    }
    if {$added == 0} {
      error "no [lindex $power_layers 0] strap found on $name"
    }
    puts "views: $added [lindex $power_layers 0] strap pins on $name"
  }

  # Every layer in use is blocked over the whole die, the keep-out included.
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
}
