# ==============================================================================
# spares.tcl  Spare cell islands for metal-only changes
# ==============================================================================

# Sourced by the placement stage after global placement, ahead of the scan
# chains, repair and the clock tree, with scan.tcl's helpers loaded.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc spare_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Island mix
# ------------------------------------------------------------------------------

set spare_masters [dict create]
set island_width  0
foreach {role cell count} $spare_mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell for role $role"
  }
  dict set spare_masters $role $master
  incr island_width [expr {[$master getWidth] * $count}]
}
set site        [[lindex [$block getRows] 0] getSite]
set row_height  [$site getHeight]
set site_width  [$site getWidth]
# Each island takes a few rows, with some sites to spare in each.
set island_row_width [expr {($island_width + $spare_island_rows - 1) / $spare_island_rows}]
set island_row_width [expr {(($island_row_width + $site_width - 1) / $site_width + 4) * $site_width}]
set island_height    [expr {$spare_island_rows * $row_height}]

# ------------------------------------------------------------------------------
# Free area
# ------------------------------------------------------------------------------

# Macros with their halos and the placement blockages are barred, and a site
# must lie in a row, which the keep-out has none of.
set barred {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend barred [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend barred [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Row spans by their lower edge, in database units
set rows [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}

proc boxes_overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

# Whether an island with its lower left corner at x y stands wholly on rows
# and clear of every barred box
proc island_fits {x y} {
  upvar #0 rows rows barred barred island_row_width width island_height height row_height row_height \
    spare_island_rows count
  set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  foreach bar $barred {
    if {[boxes_overlap $box $bar]} {
      return 0
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    set row_y [expr {$y + $index * $row_height}]
    if {![dict exists $rows $row_y]} {
      return 0
    }
    set inside 0
    foreach span [dict get $rows $row_y] {
      lassign $span lx ux
      if {$lx <= $x && $x + $width <= $ux} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# Lower left corner of the free island box nearest a point, on the site grid,
# searched in square rings of one row height out to the radius (um). Empty if
# none.
proc nearest_fit {px py radius} {
  upvar #0 core core site_width site_width row_height row_height island_row_width width \
    island_height height dbu dbu
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set base_x [expr {$origin_x + (($px - $width / 2 - $origin_x) / $site_width) * $site_width}]
  set base_y [expr {$origin_y + (($py - $height / 2 - $origin_y) / $row_height) * $row_height}]
  set step_x [expr {($row_height / $site_width) * $site_width}]
  set rings  [expr {int($radius * $dbu / $row_height)}]
  for {set ring 0} {$ring <= $rings} {incr ring} {
    set best ""
    set best_distance 0
    for {set j -$ring} {$j <= $ring} {incr j} {
      set columns [list -$ring $ring]
      if {abs($j) == $ring} {
        set columns {}
        for {set i -$ring} {$i <= $ring} {incr i} {
          lappend columns $i
        }
      }
      foreach i [lsort -integer -unique $columns] {
        set x [expr {$base_x + $i * $step_x}]
        set y [expr {$base_y + $j * $row_height}]
        if {![island_fits $x $y]} {
          continue
        }
        set distance [expr {hypot($x + $width / 2 - $px, $y + $height / 2 - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  lappend registers [list $x $y [$inst getName] [clock_port [$inst findITerm CLK]]]
}
if {[llength $registers] == 0} {
  error "spares: no registers found"
}

proc register_region {name} {
  upvar #0 spare_regions regions
  foreach {region patterns} $regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $region
      }
    }
  }
  return other
}

# ------------------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------------------

set pitch  [expr {round($spare_pitch * $dbu)}]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend points [list $x $y grid]
  }
}

# The dense grid covers the box of each named region's registers, at the
# points that have enough of them near.
set dense [expr {round($spare_dense_pitch * $dbu)}]
foreach region $spare_dense_regions {
  set xs {}
  set ys {}
  foreach register $registers {
    if {[register_region [lindex $register 2]] eq $region} {
      lappend xs [lindex $register 0]
      lappend ys [lindex $register 1]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: region $region has no registers"
  }
  set lx [tcl::mathfunc::min {*}$xs]
  set ux [tcl::mathfunc::max {*}$xs]
  set ly [tcl::mathfunc::min {*}$ys]
  set uy [tcl::mathfunc::max {*}$ys]
  set columns [expr {max(1, round(double($ux - $lx) / $dense) + 1)}]
  set lines   [expr {max(1, round(double($uy - $ly) / $dense) + 1)}]
  set step_x  [expr {$columns > 1 ? ($ux - $lx) / ($columns - 1) : 0}]
  set step_y  [expr {$lines > 1 ? ($uy - $ly) / ($lines - 1) : 0}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set px [expr {$lx + $column * $step_x}]
      set py [expr {$ly + $line * $step_y}]
      set near 0
      foreach register $registers {
        lassign $register rx ry name
        if {hypot($rx - $px, $ry - $py) <= $dense && [register_region $name] eq $region} {
          incr near
        }
      }
      if {$near >= $spare_dense_registers} {
        lappend points [list $px $py $region]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

# Each point takes the free box nearest it within its radius. A point with
# none, or whose box would stand within the minimum spacing of an island
# already taken, is dropped: the reach below covers its registers.
set islands {}
proc island_near {x y spacing} {
  upvar #0 islands islands
  foreach island $islands {
    lassign $island ix iy
    if {hypot($ix - $x, $iy - $y) < $spacing} {
      return 1
    }
  }
  return 0
}
proc take_point {px py origin spacing radius} {
  upvar #0 islands islands island_row_width width island_height height
  set fit [nearest_fit $px $py $radius]
  if {$fit eq ""} {
    return 0
  }
  lassign $fit x y
  set cx [expr {$x + $width / 2}]
  set cy [expr {$y + $height / 2}]
  if {[island_near $cx $cy $spacing]} {
    return 0
  }
  lappend islands [list $cx $cy $x $y $origin]
  return 1
}
set spacing [expr {round($spare_min_spacing * $dbu)}]
foreach point $points {
  lassign $point x y origin
  take_point $x $y $origin $spacing [expr {$origin eq "grid" ? $spare_grid_radius : $spare_dense_radius}]
}

proc register_distances {} {
  upvar #0 registers registers islands islands
  set distances {}
  foreach register $registers {
    lassign $register x y
    set nearest ""
    foreach island $islands {
      lassign $island ix iy
      set distance [expr {hypot($ix - $x, $iy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances $nearest
  }
  return $distances
}

# Registers left beyond the reach get an island of their own, the farthest
# first, until none is left or no free box is near enough.
set reach [expr {$spare_reach * $dbu}]
set added 0
for {set round 0} {$round < $spare_max_added} {incr round} {
  set distances [register_distances]
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $registers $worst_index] x y
  if {![take_point $x $y reach 0 $spare_reach_radius]} {
    error "spares: no free box for an island near [lindex $registers $worst_index 2]"
  }
  incr added
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Every gate input and flop data input is tied low through the island's ties,
# which share the inputs in turn. Gates and ties are marked so that no repair
# or sweep changes them; flops are not, because the tree builder stops on a
# marked sink. A flop's clock pin joins its domain's clock net, so that the
# tree puts it on its nearest leaf.
# The scan enable net is held from repair until its tree is built, so the
# hold is lifted while the spare scan flops join it.
# Each island takes the domain of most registers within the dense pitch. The
# domains named in spare_domain_islands then take the islands that have the
# most of their registers near, as many as named.
set island_domains [dict create]
set domain_counts  {}
set island_index 0
set ordered [lsort -integer -index 1 [lsort -integer -index 0 $islands]]
foreach island $ordered {
  lassign $island cx cy
  set counts [dict create]
  set nearest ""
  foreach register $registers {
    lassign $register rx ry name port
    set distance [expr {hypot($rx - $cx, $ry - $cy)}]
    if {$distance <= $dense} {
      dict incr counts $port
    }
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $port]
    }
  }
  set domain [lindex $nearest 1]
  set most 0
  dict for {port count} $counts {
    if {$count > $most} {
      set domain $port
      set most $count
    }
  }
  dict set island_domains $island_index $domain
  lappend domain_counts $counts
  incr island_index
}
foreach {domain wanted} $spare_domain_islands {
  set ranked {}
  set index 0
  foreach counts $domain_counts {
    if {[dict exists $counts $domain]} {
      lappend ranked [list $index [dict get $counts $domain]]
    }
    incr index
  }
  if {[llength $ranked] < $wanted} {
    error "spares: only [llength $ranked] islands have $domain registers near, $wanted wanted"
  }
  foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 [expr {$wanted - 1}]] {
    dict set island_domains [lindex $entry 0] $domain
  }
}
dict for {index domain} $island_domains {
  if {![dict exists $scan_chain_ports $domain]} {
    error "spares: island $index would be clocked from '$domain', which has no chain"
  }
}

set scan_enable_net  [port_net $scan_enable_port]
set scan_enable_held [$scan_enable_net isDoNotTouch]
$scan_enable_net setDoNotTouch 0
set inputs_left {}
set island_index 0
set island_report {}
set plan {}
set domains [dict create]
foreach island $ordered {
  lassign $island cx cy x y origin

  set domain [dict get $island_domains $island_index]
  dict incr domains $domain
  set clock_net [port_net $domain]

  set ties    {}
  set cells   {}
  set row     0
  set cursor  $x
  foreach {role cell count} $spare_mix {
    set master [dict get $spare_masters $role]
    for {set copy 0} {$copy < $count} {incr copy} {
      set name spare_${island_index}_${role}_${copy}
      set inst [odb::dbInst_create $block $master $name]
      if {$cursor + [$master getWidth] > $x + $island_row_width} {
        incr row
        set cursor $x
      }
      set place_y [expr {$y + $row * $row_height}]
      $inst setOrient [dict get $row_orients $place_y]
      $inst setLocation $cursor $place_y
      $inst setPlacementStatus PLACED
      incr cursor [$master getWidth]
      if {[string match TIE* [$master getName]]} {
        set net [odb::dbNet_create $block ${name}_net]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        $inst setDoNotTouch 1
        lappend ties $net
      } else {
        lappend cells $inst
      }
      lappend plan [list $island_index $role $cell $name]
    }
  }

  set tie_index 0
  foreach inst $cells {
    set flop [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$flop && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$flop && $pin eq "SE"} {
        $iterm connect $scan_enable_net
      } elseif {$flop && $pin eq "SI"} {
        continue
      } else {
        $iterm connect [lindex $ties [expr {$tie_index % [llength $ties]}]]
        incr tie_index
      }
    }
    if {!$flop} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  lappend island_report [format "island %3d  %-9s %-8s %8.2f %8.2f" $island_index $domain $origin \
    [spare_microns $cx] [spare_microns $cy]]
  incr island_index
}
$scan_enable_net setDoNotTouch $scan_enable_held
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The plan lists every spare by island, role and cell, for the finish stage's
# count.
set out [open $reports_dir/2_place_spares.txt w]
puts $out "# island role cell instance; written by flow/spares.tcl"
foreach entry $plan {
  puts $out [join $entry " "]
}
close $out

set distances [register_distances]
set by_region [dict create]
foreach register $registers distance $distances {
  set region [register_region [lindex $register 2]]
  dict lappend by_region $region [spare_microns $distance]
}
set lines [list \
  [format "Spare islands: %d (%d cells each), %d added for the %.0f um reach" $island_index \
    [expr {[llength $plan] / max(1, $island_index)}] $added $spare_reach] \
  "Islands by domain: [join [lmap {domain count} $domains {format {%s %d} $domain $count}] {, }]" \
  [format "%-10s %9s %12s %12s" region registers "mean um" "max um"]]
foreach region [concat [dict keys $spare_regions] other] {
  if {![dict exists $by_region $region]} {
    continue
  }
  set values [dict get $by_region $region]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  lappend lines [format "%-10s %9d %12.1f %12.1f" $region [llength $values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
set every [lmap distance $distances {spare_microns $distance}]
set sum 0.0
foreach value $every {
  set sum [expr {$sum + $value}]
}
lappend lines [format "%-10s %9d %12.1f %12.1f" all [llength $every] [expr {$sum / [llength $every]}] \
  [tcl::mathfunc::max {*}$every]]
lappend lines "" [format "%-12s %-9s %-8s %8s %8s" island domain origin "x um" "y um"] {*}$island_report
write_chain_report $reports_dir/2_place_spares.rpt $lines
