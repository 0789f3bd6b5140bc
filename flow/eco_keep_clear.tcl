# ==============================================================================
# eco_keep_clear.tcl  Keep an ECO's new wires off guarded nets
# ==============================================================================

# An ECO's new and rerouted wires couple to the unchanged nets beside them. On
# ECO 1 that raised the scan enable tree's worst slew above the start's: a new
# net ran beside the worst sink's parent net on its own layer and two layers
# above it, and a rerouted net ran on the track next to the worst leaf net
# (Texture Residency Unit Design Review, R39).
#
# keep_clear_create puts temporary routing obstructions on the free parts of
# the tracks that couple most to each guarded net:
#   - on the wire's own layer, the given number of tracks on each side;
#   - two layers up and down, where the preferred direction is the same, the
#     track over the wire and one track each side.
# Every shape that is already there is cut out with its spacing, so that no
# unchanged net has to move, and the cells whose pins the ECO routes keep a
# micron round them free for pin access. The layers right above and below
# are left open, since wires must cross there.
#
# The router still moves neighbours that it did not have to move, and one of
# them can take the place of a start wire that it moved away.
# keep_clear_intruders lists the nets with a wire on the kept tracks that was
# not there at the start; the ECO stage reroutes them with the kept tracks
# closed again. keep_clear_remove takes the obstructions away.

# Strips of the kept tracks: layer, direction (H or V), across low and high,
# along low and high
set ::keep_clear_strips    {}
set ::keep_clear_bins      [dict create]
# Wire shapes that lay on the kept tracks at the start, by net
set ::keep_clear_occupants [dict create]
set ::keep_clear_obstructions {}

proc keep_clear_rules {layer_min layer_max} {
  set tech [[ord::get_db] getTech]
  set min_level [[$tech findLayer $layer_min] getRoutingLevel]
  set max_level [[$tech findLayer $layer_max] getRoutingLevel]
  array unset ::keep_clear_rule
  set ::keep_clear_layers [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set level [$layer getRoutingLevel]
    if {$level < $min_level || $level > $max_level} {
      continue
    }
    dict set ::keep_clear_layers $level $layer
    set ::keep_clear_rule([$layer getName]) [list $level [$layer getPitch] [$layer getWidth] \
      [$layer getSpacing] [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]]
  }
}

# Strips beside the guarded nets' wires, and their bins
proc keep_clear_strips {guarded_nets clear_tracks} {
  set block [ord::get_db_block]
  set bin   [expr {2 * [$block getDbUnitsPerMicron]}]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set strips {}
  foreach name $guarded_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "keep_clear: guarded net $name has no wiring"
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer_name [[$shape getTechLayer] getName]
      if {![info exists ::keep_clear_rule($layer_name)]} {
        continue
      }
      lassign $::keep_clear_rule($layer_name) level pitch
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      if {$dx >= $dy} {
        set dir H
        set across [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set lo [$shape xMin]
        set hi [$shape xMax]
      } else {
        set dir V
        set across [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set lo [$shape yMin]
        set hi [$shape yMax]
      }
      # Landing patches and short jogs couple little
      if {$hi - $lo < 2 * $pitch} {
        continue
      }
      set targets {}
      for {set k 1} {$k <= $clear_tracks} {incr k} {
        lappend targets [list $level $k] [list $level -$k]
      }
      foreach step {-2 2} {
        foreach k {-1 0 1} {
          lappend targets [list [expr {$level + $step}] $k]
        }
      }
      foreach target $targets {
        lassign $target target_level k
        if {![dict exists $::keep_clear_layers $target_level]} {
          continue
        }
        set target_name [[dict get $::keep_clear_layers $target_level] getName]
        lassign $::keep_clear_rule($target_name) - t_pitch t_width - t_dir
        if {$t_dir ne $dir} {
          continue
        }
        set center [expr {$across + $k * $t_pitch}]
        lappend strips [list $target_name $dir \
          [expr {$center - $t_width / 2}] [expr {$center + $t_width - $t_width / 2}] $lo $hi]
      }
    }
  }
  set bins [dict create]
  set index 0
  foreach strip $strips {
    lassign $strip layer dir a0 a1 lo hi
    if {$dir eq "H"} {
      lassign [list $lo $a0 $hi $a1] x0 y0 x1 y1
    } else {
      lassign [list $a0 $lo $a1 $hi] x0 y0 x1 y1
    }
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins "$layer,$bx,$by" $index
      }
    }
    incr index
  }
  set ::keep_clear_strips $strips
  set ::keep_clear_bins $bins
}

# Strips that a box on a layer comes too near, each with the part along the
# strip that the box blocks: across the strip the box needs its spacing,
# along it the end-of-line rule, which a pitch covers.
proc keep_clear_hits {layer x0 y0 x1 y1} {
  if {![info exists ::keep_clear_rule($layer)]} {
    return {}
  }
  lassign $::keep_clear_rule($layer) level pitch width spacing
  set bin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set seen [dict create]
  set hits {}
  for {set bx [expr {($x0 - $pitch) / $bin}]} {$bx <= ($x1 + $pitch) / $bin} {incr bx} {
    for {set by [expr {($y0 - $pitch) / $bin}]} {$by <= ($y1 + $pitch) / $bin} {incr by} {
      if {![dict exists $::keep_clear_bins "$layer,$bx,$by"]} {
        continue
      }
      foreach index [dict get $::keep_clear_bins "$layer,$bx,$by"] {
        if {[dict exists $seen $index]} {
          continue
        }
        dict set seen $index 1
        lassign [lindex $::keep_clear_strips $index] - dir a0 a1 lo hi
        if {$dir eq "H"} {
          lassign [list $y0 $y1 [expr {$x0 - $pitch}] [expr {$x1 + $pitch}]] b_a0 b_a1 b_lo b_hi
        } else {
          lassign [list $x0 $x1 [expr {$y0 - $pitch}] [expr {$y1 + $pitch}]] b_a0 b_a1 b_lo b_hi
        }
        if {$b_a1 + $spacing <= $a0 || $b_a0 - $spacing >= $a1} {
          continue
        }
        if {$b_hi <= $lo || $b_lo >= $hi} {
          continue
        }
        lappend hits [list $index $b_lo $b_hi]
      }
    }
  }
  return $hits
}

# Layer names and box of a wire or special wire shape
proc keep_clear_shape_layers {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      if {[string match *dbSBox* $shape]} {
        set via [$shape getBlockVia]
      } else {
        set via [$shape getVia]
      }
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$shape getTechLayer] getName]]
}

# Every box that lies on the kept tracks now: {net layer x0 y0 x1 y1}, with
# net empty for special wires, port pins and the cells kept free
proc keep_clear_blockers {route_insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set blockers {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach layer [keep_clear_shape_layers $shape] {
          if {[llength [keep_clear_hits $layer {*}$box]] > 0} {
            lappend blockers [list [$net getName] $layer {*}$box]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        foreach layer [keep_clear_shape_layers $sbox] {
          lappend blockers [list "" $layer {*}$box]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend blockers [list "" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # Macros, and a micron round each cell whose pins the ECO routes, on every
  # kept layer
  set free_insts $route_insts
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend free_insts $inst
    }
  }
  foreach inst $free_insts {
    set box [$inst getBBox]
    dict for {level layer} $::keep_clear_layers {
      lappend blockers [list "" [$layer getName] [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
        [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
    }
  }
  return $blockers
}

# Obstructions on the free parts of the kept tracks. With record set, the
# wires that lie on them now are the start's occupants.
proc keep_clear_create {guarded_nets route_insts clear_tracks layer_min layer_max {record 0}} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  keep_clear_rules $layer_min $layer_max
  keep_clear_strips $guarded_nets $clear_tracks

  set pieces [dict create]
  set index 0
  foreach strip $::keep_clear_strips {
    dict set pieces $index [list [lrange $strip 4 5]]
    incr index
  }
  if {$record} {
    set ::keep_clear_occupants [dict create]
  }
  set ::keep_clear_zones [dict create]
  foreach blocker [keep_clear_blockers $route_insts] {
    set net [lindex $blocker 0]
    if {$record && $net ne ""} {
      dict set ::keep_clear_occupants [lrange $blocker 0 end] 1
    }
    foreach hit [keep_clear_hits {*}[lrange $blocker 1 end]] {
      lassign $hit index b_lo b_hi
      if {$net eq ""} {
        dict lappend ::keep_clear_zones $index [list $b_lo $b_hi]
      }
      set kept {}
      foreach piece [dict get $pieces $index] {
        lassign $piece lo hi
        if {$b_hi <= $lo || $b_lo >= $hi} {
          lappend kept $piece
          continue
        }
        if {$b_lo > $lo} {
          lappend kept [list $lo $b_lo]
        }
        if {$b_hi < $hi} {
          lappend kept [list $b_hi $hi]
        }
      }
      dict set pieces $index $kept
    }
  }

  set length [dict create]
  dict for {index kept} $pieces {
    lassign [lindex $::keep_clear_strips $index] layer_name dir a0 a1
    lassign $::keep_clear_rule($layer_name) - pitch
    set layer [$tech findLayer $layer_name]
    foreach piece $kept {
      lassign $piece lo hi
      set lo [expr {max($lo, $dir eq "H" ? [$die xMin] : [$die yMin])}]
      set hi [expr {min($hi, $dir eq "H" ? [$die xMax] : [$die yMax])}]
      if {$hi - $lo < $pitch} {
        continue
      }
      if {$dir eq "H"} {
        set obstruction [odb::dbObstruction_create $block $layer $lo $a0 $hi $a1]
      } else {
        set obstruction [odb::dbObstruction_create $block $layer $a0 $lo $a1 $hi]
      }
      lappend ::keep_clear_obstructions $obstruction
      dict incr length $layer_name [expr {$hi - $lo}]
    }
  }
  set lines [list "Guarded nets: [llength $guarded_nets] ([join $guarded_nets {, }])" \
    "Strips: [llength $::keep_clear_strips]; obstructions: [llength $::keep_clear_obstructions]"]
  foreach layer_name [lsort [dict keys $length]] {
    lappend lines [format "  %-4s %9.2f um" $layer_name [expr {double([dict get $length $layer_name]) / $dbu}]]
  }
  return $lines
}

# Nets other than the guarded ones with a wire on the kept tracks that is not
# one of the start's occupants. Wires in the parts left free for special
# wires, port pins and pin access are not counted.
proc keep_clear_intruders {guarded_nets} {
  set intruders [dict create]
  foreach blocker [keep_clear_blockers {}] {
    set net [lindex $blocker 0]
    if {$net eq "" || $net in $guarded_nets || [dict exists $intruders $net]} {
      continue
    }
    if {[dict exists $::keep_clear_occupants $blocker]} {
      continue
    }
    foreach hit [keep_clear_hits {*}[lrange $blocker 1 end]] {
      lassign $hit index b_lo b_hi
      set free 0
      if {[dict exists $::keep_clear_zones $index]} {
        foreach zone [dict get $::keep_clear_zones $index] {
          lassign $zone z_lo z_hi
          if {$z_lo <= $b_lo && $z_hi >= $b_hi} {
            set free 1
            break
          }
        }
      }
      if {!$free} {
        lassign [lindex $::keep_clear_strips $index] s_layer s_dir s_a0 s_a1 s_lo s_hi
        dict set intruders $net [format "%s %s at (%s) on the kept track %s %s %d-%d along %d-%d" \
          $net [lindex $blocker 1] [join [lrange $blocker 2 end] { }] $s_layer $s_dir $s_a0 $s_a1 $s_lo $s_hi]
        break
      }
    }
  }
  set ::keep_clear_intruder_shapes [lmap net [lsort [dict keys $intruders]] {dict get $intruders $net}]
  return [lsort [dict keys $intruders]]
}

proc keep_clear_remove {} {
  foreach obstruction $::keep_clear_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set removed [llength $::keep_clear_obstructions]
  set ::keep_clear_obstructions {}
  return $removed
}
