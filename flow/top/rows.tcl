# Top row trimming

# Cut the rows out of a box
# A row whose middle lies in the box loses the part inside it, and the pieces either side are kept on the site grid.
proc cut_rows_in {lx ly ux uy} {
  set box_lx [to_dbu $lx]
  set box_ly [to_dbu $ly]
  set box_ux [to_dbu $ux]
  set box_uy [to_dbu $uy]
  set cut 0
  foreach row [[block] getRows] {
    set bbox [$row getBBox]
    set middle [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$middle < $box_ly || $middle > $box_uy || [$bbox xMax] <= $box_lx || [$bbox xMin] >= $box_ux} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_lx [$bbox xMin]
    set row_ux [$bbox xMax]
    set row_y [$bbox yMin]
    set pieces {}
    set west_sites [expr {($box_lx - $row_lx) / $site_width}]
    if {$west_sites > 0} {
      lappend pieces [list $row_lx $west_sites]
    }
    set east_start [expr {$row_lx + int(ceil(double($box_ux - $row_lx) / $site_width)) * $site_width}]
    set east_sites [expr {($row_ux - $east_start) / $site_width}]
    if {$east_sites > 0} {
      lappend pieces [list $east_start $east_sites]
    }
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece x sites
      odb::dbRow_create [block] ${name}_$index $site $x $row_y $orient HORIZONTAL $sites $site_width
      incr index
    }
    incr cut
  }
  return $cut
}

# Sum the row area
proc row_area {} {
  set area 0.0
  foreach row [[block] getRows] {
    set bbox [$row getBBox]
    set area [expr {$area + [to_microns [$bbox dx]] * [to_microns [$bbox dy]]}]
  }
  return $area
}

# Cover the rows with few groups
# The rows are swept from west to east, and the westmost point still uncovered takes a group within reach of it.
# Two rules pick that group, and the one that needs fewer groups wins: the furthest east, as in an interval cover,
# which packs a strip of rows from its west end, or the one that covers the most points still uncovered, which suits
# short strips that rise from a wider one. Picks that later ones have made redundant are dropped.
proc cover_rows_by_count {reach step} {
  set points [row_points $step]
  set count [llength $points]
  set buckets [dict create]
  set index 0
  foreach point $points {
    lassign $point x y
    dict lappend buckets [list [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]] $index
    incr index
  }

  # List the points within reach of each point
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x y
    set column [expr {int(floor($x / $reach))}]
    set line [expr {int(floor($y / $reach))}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$column + $dx}] [expr {$line + $dy}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          lassign [lindex $points $other] ox oy
          if {hypot($x - $ox, $y - $oy) <= $reach} {
            lappend near $other
          }
        }
      }
    }
    set reached($index) $near
  }
  set order {}
  for {set index 0} {$index < $count} {incr index} {
    lappend order [concat [lindex $points $index] $index]
  }
  set order [lsort -real -index 1 $order]
  set order [lsort -real -index 0 $order]

  # Sweep from the west under each rule
  set best_picks {}
  foreach rule {east most} {
    for {set index 0} {$index < $count} {incr index} {
      set gain($index) [llength $reached($index)]
      set covered($index) 0
    }
    set picks {}
    set left $count
    set cursor 0
    while {$left > 0} {
      while {$covered([lindex $order $cursor 2])} {
        incr cursor
      }
      set best -1
      set best_key {}
      foreach candidate $reached([lindex $order $cursor 2]) {
        if {$gain($candidate) == 0} {
          continue
        }
        if {$rule eq "east"} {
          set key [list [expr {round([lindex $points $candidate 0])}] $gain($candidate)]
        } else {
          set key [list $gain($candidate) 0]
        }
        if {$best < 0 || [lindex $key 0] > [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
          set best $candidate
          set best_key $key
        }
      }
      lappend picks $best
      foreach point $reached($best) {
        if {$covered($point)} {
          continue
        }
        set covered($point) 1
        incr left -1
        foreach other $reached($point) {
          incr gain($other) -1
        }
      }
    }

    # Drop redundant picks
    for {set index 0} {$index < $count} {incr index} {
      set hits($index) 0
    }
    foreach pick $picks {
      foreach point $reached($pick) {
        incr hits($point)
      }
    }
    set kept {}
    foreach pick [lreverse $picks] {
      set needed 0
      foreach point $reached($pick) {
        if {$hits($point) == 1} {
          set needed 1
          break
        }
      }
      if {$needed} {
        lappend kept $pick
      } else {
        foreach point $reached($pick) {
          incr hits($point) -1
        }
      }
    }
    puts "cover by the $rule rule: [llength $kept] groups"
    if {$best_picks eq {} || [llength $kept] < [llength $best_picks]} {
      set best_picks [lreverse $kept]
    }
  }

  # Measure the furthest point
  set groups {}
  foreach pick $best_picks {
    lappend groups [lindex $points $pick]
  }
  set furthest 0.0
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach group $groups {
      lassign $group gx gy
      set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
    }
    set furthest [expr {max($furthest, $nearest)}]
  }
  return [list $groups $furthest]
}
