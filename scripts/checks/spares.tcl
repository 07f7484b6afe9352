# Spare cell groups

set check spares
source [file dirname [info script]]/common.tcl

# Set the limits
# The share is taken of the other cells' area, as the floorplan check takes it. The final layout must hold at
# least the 3% asked for, and at most half a percent more. The reach comes from the level's settings.
set share_range {0.030 0.035}
set reach $spare_reach
set step 1.0

# List the level's chains
if {$level eq "core"} {
  set chains $scan_chains
} else {
  set chains {}
  dict for {domain ids} $scan_domains {
    lappend chains {*}$ids
  }
}

open_layout

# Collect the groups
set groups [dict create]
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[kind_of $inst] ne "cell"} {
    continue
  }
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    set spare_area [expr {$spare_area + [area_of $inst]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
}
if {[dict size $groups] == 0} {
  give_up "no spare groups (instances spare_NN_*)"
}
set centres [dict create]
set flops {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    if {[$inst getPlacementStatus] eq "NONE"} {
      give_up "[$inst getName] is not placed"
    }
    lassign [centre_of [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
puts [format "spares groups: %d, %.1f um2 in all, %d spare flops; other cells %.0f um2" [dict size $groups] $spare_area \
        [llength $flops] $cell_area]

# Check the share
lassign $share_range low high
set share [expr {$spare_area / $cell_area}]
verdict share [expr {$share >= $low && $share <= $high}] \
  [format "spares are %.2f %% of the other cells' area, allowed %.1f to %.1f %%" [expr {100 * $share}] \
     [expr {100 * $low}] [expr {100 * $high}]]

# Measure the reach
# Every row is sampled at its centre line every step, ends included, and each point is measured to the middle
# of the nearest group. Only groups within reach of the row's height are tried first, to keep this quick.
set furthest 0.0
set furthest_point {}
set points 0
set far_points 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [centre_of $box] - y
  set near {}
  dict for {group centre} $centres {
    if {abs([lindex $centre 1] - $y) <= $reach} {
      lappend near $centre
    }
  }
  set lx [um [$box xMin]]
  set ux [um [$box xMax]]
  for {set x $lx} {1} {set x [expr {$x + $step}]} {
    set x [expr {min($x, $ux)}]
    set nearest inf
    foreach centre $near {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $reach} {
      incr far_points
      foreach centre [dict values $centres] {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
    }
    incr points
    if {$nearest > $furthest} {
      set furthest $nearest
      set furthest_point [list $x $y]
    }
    if {$x >= $ux} {
      break
    }
  }
}
if {$points == 0} {
  verdict reach 0 "no rows to sample"
} else {
  verdict reach [expr {$furthest <= $reach}] [format "%d row points, furthest %.1f um from a group at (%.1f, %.1f), %d beyond %.0f um" \
    $points $furthest {*}$furthest_point $far_points $reach]
}

# Trace a flop's clock to its port
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  set leaf ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none $gated $leaf]
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated $leaf]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list undriven $gated $leaf]
    }
    set driver [$driver getInst]
    set master [[$driver getMaster] getName]
    if {$leaf eq ""} {
      set leaf $master
    }
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list "logic ($master)" $gated $leaf]
    }
  }
  return [list "too deep" $gated $leaf]
}

# Check the spare flops' clocks
set faults {}
set leaves [dict create]
foreach inst $flops {
  lassign [clock_source $inst] source gated leaf
  dict incr leaves [expr {$leaf eq "" ? "the port" : $leaf}]
  if {$source ne $scan_clock_port || $gated} {
    lappend faults "[$inst getName] is clocked from $source[expr {$gated ? { through a clock gate} : {}}]"
  }
}
set leaf_summary {}
foreach {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
  lappend leaf_summary "$count on $leaf"
}
verdict clocks [expr {[llength $faults] == 0 && [llength $flops] > 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] :
         "[llength $flops] spare flops on ungated $scan_clock_port leaves ([join $leaf_summary {, }])"}]

# Find the next flops of a chain
# A chain net is followed through buffers and inverters to scan inputs and scan_out ports.
proc chain_next {net} {
  set found {}
  set level [list $net]
  for {set depth 0} {$depth < 16 && [llength $level] > 0} {incr depth} {
    set next {}
    foreach net $level {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> id]} {
          lappend found [list port $id]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
          }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set level $next
  }
  return $found
}

# Trace the level's chains
set member [dict create]
set faults {}
set lengths {}
foreach id $chains {
  set bterm [$block findBTerm "scan_in\[$id\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "no scan_in\[$id\]"
    continue
  }
  set net [$bterm getNet]
  set flops_in_chain {}
  set complete 0
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend faults "chain $id splits or stops after [llength $flops_in_chain] flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set complete [expr {$object eq $id}]
      if {!$complete} {
        lappend faults "chain $id ends at scan_out\[$object\]"
      }
      break
    }
    if {[dict exists $member [$object getName]]} {
      lappend faults "chain $id meets [$object getName] twice"
      break
    }
    dict set member [$object getName] $id
    lappend flops_in_chain $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $id stops at [$object getName]"
      break
    }
  }
  lappend lengths "$id:[llength $flops_in_chain][expr {$complete ? {} : { (broken)}}]"
}
puts "spares chains (id:flops): [join $lengths { }]"

# Check that the spare flops are in the chains
set outside {}
foreach inst $flops {
  if {![dict exists $member [$inst getName]]} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside] > 0} {
  lappend faults "[llength $outside] spare flops in no chain, such as [lrange $outside 0 4]"
}
verdict scan [expr {[llength $faults] == 0 && [llength $flops] > 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] :
         "every one of [llength $flops] spare flops is in one of chains [join $chains {, }], each from its scan_in to its scan_out"}]

finish
