# Pin placement

# Collect grouped ports
# A port named in the exclusion list is left out where a wider pattern matches it, so that single bits of a bus
# can be placed elsewhere.
proc pin_group_ports {groups {excluded {}}} {
  set collected {}
  foreach {group members} $groups {
    set bterms {}
    foreach member $members {
      set found [ports_matching $member]
      if {[llength $found] == 0} {
        error "no port $member"
      }
      foreach bterm $found {
        set name [$bterm getName]
        if {$name ni $excluded || $name eq [string map {\\ {}} $member]} {
          lappend bterms $bterm
        }
      }
    }
    lappend collected $group $bterms
  }
  return $collected
}

# List free tracks
proc free_tracks {layer_name low high step_tracks strap origin} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set clearance [expr {[to_microns [$layer getSpacing]] + [to_microns [$layer getWidth]]}]
  set free {}
  set count 0
  foreach track $tracks {
    set position [to_microns $track]
    if {$position < $low || $position > $high} {
      continue
    }
    if {$count % $step_tracks == 0 && ($strap eq "" || ![under_strap $position $strap $origin $clearance])} {
      lappend free $position
    }
    incr count
  }
  return $free
}

proc under_strap {position strap origin clearance} {
  set pitch [dict get $strap pitch]
  set set_width [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
  set local [expr {$position - $origin - [dict get $strap offset]}]
  set phase [expr {$local - floor($local / $pitch) * $pitch}]
  return [expr {$phase > $pitch - $clearance || $phase < $set_width + $clearance}]
}

# Place a row of pin groups
# The widest pitch that fits is taken, and with two layers the pins take turns between them.
proc place_pin_row {groups edge layers low high straps origin pitches gap} {
  set pin_count 0
  foreach {group bterms} $groups {
    incr pin_count [llength $bterms]
  }
  set group_count [expr {[llength $groups] / 2}]
  set layer_count [llength $layers]
  foreach tracks $pitches {
    set fits 1
    set lists {}
    set wanted 0
    foreach layer $layers {
      set pitch [to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
      set gap_slots [expr {int(ceil($gap / ($tracks * $pitch)))}]
      set share [expr {($pin_count + $layer_count - 1) / $layer_count}]
      set wanted [expr {$share + ($group_count - 1) * $gap_slots}]
      set strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : ""}]
      set slots [free_tracks $layer $low $high $tracks $strap $origin]
      if {[llength $slots] < $wanted} {
        set fits 0
      }
      set start [expr {([llength $slots] - $wanted) / 2}]
      lappend lists [list [lrange $slots $start end] $gap_slots]
    }
    if {$fits} {
      break
    }
  }
  if {!$fits} {
    error "the $edge edge holds too few pins on $layers from $low to $high um for $pin_count"
  }
  set die [[block] getDieArea]
  set y [to_microns [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
  set cursor [lrepeat $layer_count 0]
  set turn 0
  foreach {group bterms} $groups {
    set first ""
    foreach bterm $bterms {
      set which [expr {$turn % $layer_count}]
      lassign [lindex $lists $which] slots
      set x [lindex $slots [lindex $cursor $which]]
      place_pin -pin_name [$bterm getName] -layer [lindex $layers $which] -location [list $x $y] \
        -force_to_die_boundary
      lset cursor $which [expr {[lindex $cursor $which] + 1}]
      if {$first eq ""} {
        set first $x
      }
      set last $x
      incr turn
    }
    puts [format "pins %-6s %3d on the %s edge from x %.3f to %.3f on %s, %d-track pitch" $group \
            [llength $bterms] $edge $first $last [join $layers { and }] $tracks]
    for {set which 0} {$which < $layer_count} {incr which} {
      lset cursor $which [expr {[lindex $cursor $which] + [lindex [lindex $lists $which] 1]}]
    }
  }
}

# Place a column of pins
proc place_pin_column {bterms edge layers low high straps origin} {
  set die [[block] getDieArea]
  set x [to_microns [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]]
  set half [expr {([llength $bterms] + 1) / 2}]
  set lists {}
  foreach layer $layers {
    set strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : ""}]
    set slots [free_tracks $layer $low $high 1 $strap $origin]
    if {[llength $slots] < $half} {
      error "$layer holds [llength $slots] pins on the $edge edge from $low to $high um, $half needed"
    }
    set start [expr {([llength $slots] - $half) / 2}]
    lappend lists [lrange $slots $start [expr {$start + $half - 1}]]
  }
  set index 0
  foreach bterm $bterms {
    set which [expr {$index % 2}]
    set y [lindex [lindex $lists $which] [expr {$index / 2}]]
    place_pin -pin_name [$bterm getName] -layer [lindex $layers $which] -location [list $x $y] \
      -force_to_die_boundary
    incr index
  }
  puts [format "pins %3d on the %s edge from y %.3f to %.3f on %s" [llength $bterms] $edge \
          [lindex [lindex $lists 0] 0] [lindex [lindex $lists 1] end] [join $layers { and }]]
}

# Check every port has a pin
proc check_all_pins_placed {} {
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin"
    }
  }
}
