# Channels between the partitions

set check channels
source [file dirname [info script]]/common.tcl

set widest 12.0
set step 1.0

if {$level ne "top"} {
  give_up "channels lie between the partitions of the top, and $design has none"
}
open_layout
set tech [ord::get_db_tech]

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
if {[llength $partitions] < 2} {
  give_up "[llength $partitions] partitions of $partition_master found"
}

# Pair facing partitions
# Two partitions that overlap along one axis and stand apart along the other bound a channel. The channel runs
# along the overlap, and its width is the gap between them.
set channels {}
for {set i 0} {$i < [llength $partitions]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $partitions]} {incr j} {
    set a [lindex $partitions $i]
    set b [lindex $partitions $j]
    set p [$a getBBox]
    set q [$b getBBox]
    set y_overlap [list [expr {max([$p yMin], [$q yMin])}] [expr {min([$p yMax], [$q yMax])}]]
    set x_overlap [list [expr {max([$p xMin], [$q xMin])}] [expr {min([$p xMax], [$q xMax])}]]
    if {[lindex $y_overlap 1] > [lindex $y_overlap 0]} {
      if {[$p xMax] <= [$q xMin]} {
        lappend channels [list vertical [$a getName] [$b getName] [$p xMax] [$q xMin] {*}$y_overlap]
      } elseif {[$q xMax] <= [$p xMin]} {
        lappend channels [list vertical [$b getName] [$a getName] [$q xMax] [$p xMin] {*}$y_overlap]
      }
    } elseif {[lindex $x_overlap 1] > [lindex $x_overlap 0]} {
      if {[$p yMax] <= [$q yMin]} {
        lappend channels [list horizontal [$a getName] [$b getName] [$p yMax] [$q yMin] {*}$x_overlap]
      } elseif {[$q yMax] <= [$p yMin]} {
        lappend channels [list horizontal [$b getName] [$a getName] [$q yMax] [$p yMin] {*}$x_overlap]
      }
    }
  }
}
if {[llength $channels] == 0} {
  give_up "no two partitions face each other"
}

# Check the widths
set faults {}
set widths {}
foreach channel $channels {
  lassign $channel direction first second low high
  set width [um [expr {$high - $low}]]
  lappend widths [format "%s %s to %s %.3f um" $direction $first $second $width]
  if {$width > $widest} {
    lappend faults [format "%s channel between %s and %s is %.3f um wide" $direction $first $second $width]
  }
}
puts "channels widths: [join $widths {; }]"
verdict width [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults {; }] : "[llength $channels] channels, none wider than $widest um"}]

# Check the sample pins in the horizontal channel's mouths
# Each sample pin must lie between the partitions it passes, and each layer must hold its pins within the tracks of
# the mouth.
set mouth ""
foreach channel $channels {
  if {[lindex $channel 0] eq "horizontal"} {
    set mouth [lrange $channel 3 4]
  }
}
set faults {}
set per_layer [dict create]
set pins 0
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {![regexp {^tx_(in|out)\[} [$bterm getName]]} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr pins
      set side [expr {[$box xMax] < $middle ? "west" : "east"}]
      dict incr per_layer "$side [[$box getTechLayer] getName]"
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$mouth ne "" && ($y < [lindex $mouth 0] || $y > [lindex $mouth 1])} {
        lappend faults "[$bterm getName] at y = [format %.3f [um $y]] lies outside the mouth"
      }
    }
  }
}
if {$mouth eq "" || $pins == 0} {
  verdict mouths 0 "no horizontal channel or no sample pins (tx_in, tx_out) to measure"
} else {
  set counts {}
  foreach key [lsort [dict keys $per_layer]] {
    lassign $key side layer
    set count [dict get $per_layer $key]
    set tracks 0
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    foreach y [$grid getGridY] {
      if {$y >= [lindex $mouth 0] && $y <= [lindex $mouth 1]} {
        incr tracks
      }
    }
    lappend counts "$count $side on $layer of $tracks tracks"
    if {$count > $tracks} {
      lappend faults "$count pins $side on $layer, only $tracks tracks in the mouth"
    }
  }
  verdict mouths [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] :
           [format "%d sample pins within y = %.3f to %.3f um, %s" $pins [um [lindex $mouth 0]] [um [lindex $mouth 1]] \
              [join $counts {, }]]}]
}

# Gather routing shapes
# Detailed wires are used where the layout has them. Otherwise the global route's guides are used, and a layout
# with neither is routed globally here first, in memory only.
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$wired > 0} {
  set source "detailed wires of $wired nets"
} else {
  if {$guided == 0} {
    puts "channels: no routes in the layout, routing globally"
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -allow_congestion
  }
  set source "global route guides"
}
puts "channels track use from $source"

# Keep shapes by layer
# Each shape is kept as {net cross_low cross_high along_low along_high}, where cross is x for a vertical layer.
proc keep_shape {net layer box} {
  if {[$layer getType] ne "ROUTING"} {
    return
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set entry [list $net [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  } else {
    set entry [list $net [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  dict lappend ::shapes [$layer getName] $entry
}
set shapes [dict create]
if {$wired > 0} {
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {![$shape isVia]} {
        keep_shape [$net getName] [$shape getTechLayer] $shape
      }
    }
  }
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      keep_shape [$net getName] [$guide getLayer] [$guide getBox]
    }
  }
}

# Keep supply shapes by layer
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL" || [$sbox isVia] || [$layer getType] ne "ROUTING"} {
        continue
      }
      if {[$layer getDirection] eq "VERTICAL"} {
        dict lappend straps [$layer getName] [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      } else {
        dict lappend straps [$layer getName] [list [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}

# List the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
set layers {}
for {set number [string range $bottom_layer 1 end]} {$number <= [string range $top_layer 1 end]} {incr number} {
  lappend layers [$tech findLayer M$number]
}

# Measure track use across each channel
# Cuts cross the channel every step. At each cut a layer that runs along the channel offers the tracks inside
# the channel that no supply shape blocks, and each net with a shape across the cut, its middle inside the
# channel, takes one track.
set faults {}
set table {}
foreach channel $channels {
  lassign $channel direction first second low high along_low along_high
  set name "$direction $first/$second"
  foreach layer $layers {
    if {[string tolower [$layer getDirection]] ne $direction} {
      continue
    }
    set layer_name [$layer getName]
    set grid [$block findTrackGrid $layer]
    set tracks {}
    foreach t [expr {$direction eq "vertical" ? [$grid getGridX] : [$grid getGridY]}] {
      if {$t > $low && $t < $high} {
        lappend tracks $t
      }
    }
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set nearby {}
    if {[dict exists $shapes $layer_name]} {
      foreach entry [dict get $shapes $layer_name] {
        lassign $entry net cross_low cross_high
        set middle [expr {($cross_low + $cross_high) / 2}]
        if {$middle > $low && $middle < $high} {
          lappend nearby $entry
        }
      }
    }
    set supply {}
    if {[dict exists $straps $layer_name]} {
      foreach strap [dict get $straps $layer_name] {
        lassign $strap cross_low cross_high
        if {$cross_high + $clearance > $low && $cross_low - $clearance < $high} {
          lappend supply $strap
        }
      }
    }
    set worst -1.0
    set worst_text ""
    for {set cut [expr {$along_low + round($step * $dbu / 2)}]} {$cut < $along_high} {incr cut [expr {round($step * $dbu)}]} {
      set blocked 0
      foreach t $tracks {
        foreach strap $supply {
          lassign $strap cross_low cross_high along_from along_to
          if {$along_from <= $cut && $along_to >= $cut && $t > $cross_low - $clearance && $t < $cross_high + $clearance} {
            incr blocked
            break
          }
        }
      }
      set users [dict create]
      foreach entry $nearby {
        lassign $entry net cross_low cross_high along_from along_to
        if {$along_from < $cut && $along_to > $cut} {
          dict set users $net 1
        }
      }
      set free [expr {[llength $tracks] - $blocked}]
      set used [dict size $users]
      set use [expr {$free > 0 ? double($used) / $free : ($used > 0 ? inf : 0.0)}]
      if {$use > $worst} {
        set worst $use
        set worst_text [format "%s %s: %d tracks, %d under supply, %d nets at %.1f um, %.1f %% used" $name $layer_name \
                          [llength $tracks] $blocked $used [um $cut] [expr {100 * $use}]]
      }
    }
    if {$worst < 0} {
      lappend faults "$name $layer_name: no cut measured"
      continue
    }
    puts "channels track use $worst_text"
    lappend table $worst_text
    if {$worst > 1.0} {
      lappend faults $worst_text
    }
  }
}
if {[llength $table] == 0} {
  verdict tracks 0 "no layer runs along any channel"
} else {
  verdict tracks [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] :
           "every layer along every channel within its free tracks at every cut ([llength $table] layer runs, from $source)"}]
}

finish
