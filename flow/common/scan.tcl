# Scan swap and stitch

# Name a flop's scan twin
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    return SDFLx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x} [$master getName]]
}

proc is_flop {master} {
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# Swap flops for scan twins
proc swap_scan_flops {enable_net} {
  set db [ord::get_db]
  set swapped 0
  set missing {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [is_scan_flop $master]} {
      continue
    }
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      lappend missing "[$inst getName] ([$master getName])"
      continue
    }
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $twin $name]
    if {$module ne "NULL" && $module ne [[block] getTopModule]} {
      $module addInst $scan
    }
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  if {[llength $missing] > 0} {
    foreach entry [lrange $missing 0 19] {
      puts "no scan twin: $entry"
    }
    error "[llength $missing] flops have no scan twin"
  }
  puts "swapped $swapped flops to scan flops"
  return $swapped
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops band by band
proc serpentine {flops band {southward 1}} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set row [expr {int(floor(($southward ? -$y : $y) / double($band)))}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Loop down and back up a strip
proc loop_order {strip band} {
  set keyed {}
  foreach inst $strip {
    lappend keyed [list [lindex [inst_centre $inst] 0] $inst]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set west {}
  set east {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend west [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend east [lindex $entry 1]
  }
  return [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

# Open the loop beside the pins
# A strip's loop ends where it began, so it can be opened between any two neighbours instead. The opening chosen
# brings the farther of the two ends nearest its pin. An opening costs the link that closes the loop, so the loop
# is opened only where that gains more than the closing link's length.
proc open_loop {chain in_point out_point} {
  set count [llength $chain]
  if {$count < 2} {
    return $chain
  }
  set centres {}
  foreach inst $chain {
    lappend centres [inst_centre $inst]
  }
  set closing [manhattan [lindex $centres end] [lindex $centres 0]]
  set best 0
  set best_cost [expr {max([manhattan $in_point [lindex $centres 0]], [manhattan [lindex $centres end] $out_point])}]
  set kept_cost $best_cost
  for {set index 1} {$index < $count} {incr index} {
    set first [lindex $centres $index]
    set last [lindex $centres [expr {$index - 1}]]
    set cost [expr {max([manhattan $in_point $first], [manhattan $last $out_point]) + $closing}]
    if {$cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  if {$best == 0} {
    puts [format "loop of %d flops kept, farther end %.1f um from its pin" $count [expr {double($kept_cost) / [dbu]}]]
    return $chain
  }
  set removed [manhattan [lindex $centres [expr {$best - 1}]] [lindex $centres $best]]
  puts [format "loop of %d flops opened at flop %d, farther end %.1f um from its pin (%.1f kept), links %+.1f um" \
          $count $best [expr {double($best_cost - $closing) / [dbu]}] [expr {double($kept_cost) / [dbu]}] \
          [expr {double($closing - $removed) / [dbu]}]]
  return [concat [lrange $chain $best end] [lrange $chain 0 [expr {$best - 1}]]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_centre {port_name} {
  set box [[[block] findBTerm $port_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keep synchronizer stages together
proc protect_synchronizers {chain pattern} {
  if {$pattern eq ""} {
    return $chain
  }
  set firsts {}
  set rest {}
  foreach inst $chain {
    if {[regexp $pattern [$inst getName]]} {
      lappend firsts $inst
    } else {
      lappend rest $inst
    }
  }
  foreach first $firsts {
    set second [synchronizer_second_stage $first]
    set at [lsearch -exact $rest $second]
    if {$at < 0} {
      set rest [linsert $rest 0 $first]
    } else {
      set rest [linsert $rest $at $first]
    }
  }
  return $rest
}

# Find a synchronizer's second stage
proc synchronizer_second_stage {first} {
  set net [[$first findITerm QN] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_flop $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(INV|BUF)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            set next [$out getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_link_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Remove a constant driver
proc drop_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $name]} {
      odb::dbInst_destroy $inst
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        set loads 0
        foreach pin [$input getITerms] {
          if {[$pin isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$input getBTerms]] == 0} {
          drop_constant_driver $input
          odb::dbNet_destroy $input
        }
      }
    } else {
      error "[$net getName] is driven by logic, $name [$inst getName]"
    }
  }
}

# Drive a scan output port
proc drive_port {port_name net near} {
  set bterm [[block] findBTerm $port_name]
  set port_net [$bterm getNet]
  drop_constant_driver $port_net
  set master [[ord::get_db] findMaster $::scan_out_buffer]
  set name [regsub -all {[\[\]]} "${port_name}_driver" "_"]
  set buffer [odb::dbInst_create [block] $master $name]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $port_net
    }
  }
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
}

# Stitch one chain
proc stitch_chain {chain in_port out_port} {
  set in_net [[[block] findBTerm $in_port] getNet]
  set previous $in_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }
  drive_port $out_port $previous [lindex $chain end]
}

# Stitch chains by location
proc stitch_scan_chains {flops chain_ids in_port out_port band sync_pattern report} {
  if {[llength $flops] < [llength $chain_ids]} {
    error "[llength $flops] flops for chains $chain_ids"
  }
  set count [llength $chain_ids]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [inst_centre $inst] 0] $inst]
  }
  set keyed [lsort -real -index 0 $keyed]
  set total [llength $keyed]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set strip {}
    foreach entry [lrange $keyed $first $last] {
      lappend strip [lindex $entry 1]
    }
    set id [lindex $chain_ids $index]
    set loop [loop_order $strip $band]
    set loop [open_loop $loop [port_centre "${in_port}\[$id\]"] [port_centre "${out_port}\[$id\]"]]
    set chain [protect_synchronizers $loop $sync_pattern]
    stitch_chain $chain "${in_port}\[$id\]" "${out_port}\[$id\]"
    set parity [expr {[llength $chain] % 2 ? "odd" : "even"}]
    puts $report "$id\t[llength $chain]\t$parity\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
    puts "chain $id: [llength $chain] flops, $parity inversions"
  }
}

# Find a flop's clock port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}
