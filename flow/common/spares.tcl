# Spare cell groups

# Record occupied row spans
proc row_occupancy {} {
  set taken [dict create]
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

# Find the nearest free site
proc nearest_free_x {row taken x width} {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set origin [$box xMin]
  set limit [expr {[$box xMax] - $width}]
  set candidates [list [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]]
  foreach span $taken {
    lassign $span lx ux
    lappend candidates $ux
    lappend candidates [expr {$origin + floor(double($lx - $width - $origin) / $site_width) * $site_width}]
  }
  set best ""
  set best_distance ""
  foreach candidate $candidates {
    set candidate [expr {int($candidate)}]
    if {$candidate < $origin || $candidate > $limit} {
      continue
    }
    set clear 1
    foreach span $taken {
      lassign $span lx ux
      if {$candidate < $ux && $candidate + $width > $lx} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set distance [expr {abs($candidate - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

# Place a cell near a point
proc place_near {inst x y occupancy_name} {
  upvar $occupancy_name taken
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend rows [list [expr {abs($centre - $y)}] $row]
  }
  set rows [lsort -real -index 0 $rows]
  foreach entry [lrange $rows 0 80] {
    set row [lindex $entry 1]
    set row_y [[$row getBBox] yMin]
    set spans {}
    if {[dict exists $taken $row_y]} {
      set spans [dict get $taken $row_y]
    }
    set free_x [nearest_free_x $row $spans $x $width]
    if {$free_x eq "" || abs($free_x - $x) > [to_dbu 6.0]} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $free_x $row_y
    $inst setPlacementStatus LOCKED
    dict lappend taken $row_y [list $free_x [expr {$free_x + $width}]]
    return
  }
  error "no room for spare [$inst getName] near ([to_microns $x], [to_microns $y])"
}

# Sample the rows
proc row_points {step} {
  set heights {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set picked {}
  set last ""
  foreach y [lsort -unique -integer $heights] {
    if {$last eq "" || $y - $last >= [to_dbu $step]} {
      lappend picked $y
      set last $y
    }
  }
  set sampled {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -exact -integer $picked $y] < 0} {
      continue
    }
    set lx [to_microns [$box xMin]]
    set ux [to_microns [$box xMax]]
    for {set x $lx} {$x < $ux} {set x [expr {$x + $step}]} {
      lappend sampled [list $x [to_microns $y]]
    }
    lappend sampled [list $ux [to_microns $y]]
  }
  return $sampled
}

# Add groups until rows are covered
proc cover_rows {groups reach step} {
  set sampled [row_points $step]
  while {1} {
    set worst ""
    set worst_distance 0.0
    set uncovered {}
    foreach point $sampled {
      lassign $point x y
      set nearest 1e9
      foreach group $groups {
        lassign $group gx gy
        set distance [expr {hypot($x - $gx, $y - $gy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $reach} {
        lappend uncovered $point
      }
      if {$nearest > $worst_distance} {
        set worst_distance $nearest
        set worst $point
      }
    }
    if {$worst_distance <= $reach} {
      return [list $groups $worst_distance]
    }
    # Pick the best place near the worst point
    lassign $worst wx wy
    set near {}
    foreach point $uncovered {
      lassign $point x y
      if {hypot($x - $wx, $y - $wy) <= $reach} {
        lappend near $point
      }
    }
    set stride [expr {max(1, [llength $near] / 60)}]
    set best $worst
    set best_count 0
    for {set index 0} {$index < [llength $near]} {incr index $stride} {
      lassign [lindex $near $index] cx cy
      set count 0
      foreach point $uncovered {
        lassign $point x y
        if {hypot($x - $cx, $y - $cy) <= $reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best_count $count
        set best [list $cx $cy]
      }
    }
    lappend groups $best
  }
}

# List one group's cells
proc spare_group_cells {flops set flop target flavour} {
  set db [ord::get_db]
  set cells {}
  for {set index 0} {$index < $flops} {incr index} {
    lappend cells ${flop}_ASAP7_75t_$flavour
  }
  foreach cell $set {
    lappend cells ${cell}_ASAP7_75t_$flavour
  }
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [master_area [$db findMaster $cell]]}]
  }
  set cycle [concat $set [list $flop]]
  set index 0
  while {1} {
    set cell [lindex $cycle [expr {$index % [llength $cycle]}]]_ASAP7_75t_$flavour
    set cell_area [master_area [$db findMaster $cell]]
    if {$area >= $target} {
      break
    }
    lappend cells $cell
    set area [expr {$area + $cell_area}]
    incr index
  }
  return [list $cells $area]
}

# Create one group
proc add_spare_group {index x y cells tie_cell clock_net enable_net occupancy_name} {
  upvar $occupancy_name taken
  set db [ord::get_db]
  set prefix [format "spare_%02d" $index]
  set tie [odb::dbInst_create [block] [$db findMaster $tie_cell] ${prefix}_tie]
  set tie_net [odb::dbNet_create [block] ${prefix}_tie_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  $tie setDoNotTouch 1
  set created [list $tie]
  set number 0
  foreach cell $cells {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create [block] $master ${prefix}_[regsub {_ASAP7_75t_.*} $cell ""]_$number]
    incr number
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock_net}
        SE {$iterm connect $enable_net}
        SI {}
        default {$iterm connect $tie_net}
      }
    }
    $inst setDoNotTouch 1
    lappend created $inst
  }
  $tie_net setDoNotTouch 1

  # Hold every spare with dont_touch so that repair neither removes the unloaded cells nor splits the tie.
  # The scan stitching frees the flops again, because the clock tree builder stops on a dont_touch flop.
  set ordered [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $created]
  foreach inst $ordered {
    place_near $inst [to_dbu $x] [to_dbu $y] taken
  }
  return $created
}
