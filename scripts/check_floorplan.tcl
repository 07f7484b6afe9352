# Floorplan and scan check of a placed level

# Choose the level and its layout
set root [file dirname [file dirname [file normalize [info script]]]]
set level core
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
set design ldpc_$level
set def $root/build/$design/place/$design.def
if {[info exists ::env(CHECK_DEF)]} {
  set def $::env(CHECK_DEF)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}

# Expectations of each level
# The outline leaves 15% for the tree, repair and spares, so a placed core under 47% was sized too large.
set rules(core,utilization) {0.47 0.54}
set rules(core,pins) {{.*} north}
set rules(core,bank_orient) {MY R0}
set rules(core,bank_channel) {13.0 15.0}
set rules(core,chains) {0 1 2 3}
set rules(core,partition_chains) {}
set rules(core,chain_flops) {1500 2500}
set rules(top,utilization) {0.0 0.54}
set rules(top,pins) {
  {^(llr_|reg_|clk_dec|clk_reg|rst_dec_n|rst_reg_n|scan_(in|out)\[19\])} north
  {^(tx_in|clk_tx|rst_tx_n|scan_in\[18\])} west
  {^(tx_out|scan_out\[18\])} east
  {^(out_|scan_)} south
}
set rules(top,channels) {10.0 12.0}
set rules(top,chains) {16 17 18 19}
set rules(top,partition_chains) {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set rules(top,chain_flops) {1 100000}
set expected_reach 25.0
set expected_kinds {SDFH NAND2 NOR2 AOI22 OAI22 XOR2 AO22 INV BUF}
set expected_supply_layer(core) M6
set expected_supply_layer(top) M9

puts "check_floorplan: $design from $def"
source $root/flow/$level/settings.tcl

# Expect the spares sized for the final layout
# The groups are sized for the growth that the tree and repair bring, so the placed share lies above the 3% asked
# for. Placement repair has already taken part of that growth, so the share is judged between the 3% that the
# final layout must hold and the full growth factor's share plus a point.
set expected_share [list $spare_share [expr {$spare_share * $spare_growth + 0.01}]]
set_thread_count 4

# Read the placed layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
if {$level eq "top"} {
  read_lef $core_lef
}
read_def $def

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set passed 0
set failed 0

# Judge and count items
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {item ok detail} {
  if {$ok} {
    incr ::passed
    puts "check $item: pass, $detail"
  } else {
    incr ::failed
    puts "check $item: FAIL, $detail"
  }
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    return fill
  }
  if {[regexp {^TAPCELL} $name]} {
    return tap
  }
  return cell
}

# Check utilization
# The core counts as the sign-off does, macros included, and the top counts its own cells over the rows
# that its macros leave.
set used 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind ne "fill"} {
    set used [expr {$used + [area_of $inst]}]
  }
  if {$kind eq "cell"} {
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
  if {$kind eq "macro"} {
    set macro_area [expr {$macro_area + [area_of $inst]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "core"} {
  set utilization [expr {$used / $core_area}]
  set basis [format "of the %.0f um2 core, macros included" $core_area]
} else {
  set utilization [expr {($used - $macro_area) / ($core_area - $macro_area)}]
  set basis [format "of the %.0f um2 left by the macros" [expr {$core_area - $macro_area}]]
}
lassign $rules($level,utilization) low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f %% %s, allowed %.0f to %.0f %%" [expr {100 * $utilization}] $basis \
     [expr {100 * $low}] [expr {100 * $high}]]

# Check macros and halos
set macros {}
foreach inst [$block getInsts] {
  if {[kind_of $inst] eq "macro"} {
    lappend macros $inst
  }
}
set halo_dbu [expr {round($bank_halo * $dbu)}]
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$macro getName] leaves the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$macro getName] is not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[kind_of $inst] ne "cell" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo_dbu && [$m xMin] - $halo_dbu < [$box xMax]
        && [$box yMin] < [$m yMax] + $halo_dbu && [$m yMin] - $halo_dbu < [$box yMax]} {
      if {$intruders < 5} {
        lappend faults "[$inst getName] inside the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
verdict halos [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[join $faults {; }] ($intruders cells in halos)" :
         "[llength $macros] macros inside the core, apart, with $bank_halo um halos clear"}]

# Check pin sides
proc side_of {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set side $name
    }
  }
  if {$nearest > 0} {
    return inside
  }
  return $side
}
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $rules($level,pins) {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  set side [side_of $bterm]
  incr counted
  if {$wanted eq ""} {
    lappend faults "$name has no side rule"
  } elseif {$side ne $wanted} {
    lappend faults "$name on $side, wanted $wanted"
  }
}
verdict pin_sides [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] : "$counted signal pins on their sides"}]

# Check macro arrangement
proc numbered {macros pattern} {
  set found [dict create]
  foreach macro $macros {
    if {[regexp $pattern [$macro getName] -> number]} {
      dict set found $number $macro
    }
  }
  return $found
}
proc check_pairs {members pairs orient channel_range faults_name} {
  upvar $faults_name faults
  lassign $orient west_orient east_orient
  lassign $channel_range narrowest widest
  foreach {west east} $pairs {
    set west_inst [dict get $members $west]
    set east_inst [dict get $members $east]
    if {[$west_inst getOrient] ne $west_orient || [$east_inst getOrient] ne $east_orient} {
      lappend faults "pair $west,$east is [$west_inst getOrient],[$east_inst getOrient]"
    }
    set channel [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
    if {$channel < $narrowest || $channel > $widest} {
      lappend faults [format "pair %d,%d channel %.2f um" $west $east $channel]
    }
  }
}
set faults {}
set die [$block getDieArea]
if {$level eq "core"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set banks [numbered $macros {bank\D{0,3}(\d+)}]
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    lappend faults "banks found: [lsort -integer [dict keys $banks]]"
  } else {
    dict for {number bank} $banks {
      set north [expr {[[$bank getBBox] yMin] > $middle}]
      if {$north != ($number < 4)} {
        lappend faults "bank $number is in the wrong row"
      }
    }
    check_pairs $banks {0 1 2 3 4 5 6 7} $rules(core,bank_orient) $rules(core,bank_channel) faults
  }
  set summary "banks 0-3 north and 4-7 south as facing pairs [join $rules(core,bank_orient) { then }]"
} else {
  set partitions [numbered $macros {^u_core(\d+)$}]
  if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3}} {
    lappend faults "partitions found: [lsort -integer [dict keys $partitions]]"
  } else {
    dict for {number partition} $partitions {
      if {[$partition getOrient] ne "R0"} {
        lappend faults "u_core$number is [$partition getOrient]"
      }
    }
    set box [dict map {number partition} $partitions {$partition getBBox}]
    set vertical [um [expr {[[dict get $box 1] xMin] - [[dict get $box 0] xMax]}]]
    set horizontal [um [expr {[[dict get $box 2] yMin] - [[dict get $box 0] yMax]}]]
    lassign $rules(top,channels) wanted_vertical wanted_horizontal
    if {abs($vertical - $wanted_vertical) > 0.5 || abs($horizontal - $wanted_horizontal) > 0.5} {
      lappend faults [format "channels %.2f and %.2f um" $vertical $horizontal]
    }
  }
  set queue [numbered $macros {u_ram(\d+)\.u_ram$}]
  if {[lsort -integer [dict keys $queue]] ne {0 1 2 3}} {
    lappend faults "queue SRAMs found: [lsort -integer [dict keys $queue]]"
  } else {
    check_pairs $queue {0 1 2 3} {MY R0} $rules(core,bank_channel) faults
  }
  set summary "partitions in R0 in a 2 x 2 array with [join $rules(top,channels) { and }] um channels,\
 queue SRAMs as facing pairs MY then R0"
}
verdict macros [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults {; }] : $summary}]

# Trace the scan chains
proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}
proc chain_next {net} {
  set found {}
  set level [list [list $net 0]]
  while {[llength $level] > 0} {
    set next {}
    foreach entry $level {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> id]} {
          lappend found [list port $id $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inversions]
          }
        } elseif {[regexp {^(BUF|HB|INV)} $name]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$inversions + [regexp {^INV} $name]}]]
            }
          }
        }
      }
    }
    set level $next
  }
  return $found
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
set faults {}
set lengths {}
set seen [dict create]
set table {}
foreach id $rules($level,chains) {
  set bterm [$block findBTerm "scan_in\[$id\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "no scan_in\[$id\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set end ""
  set last ""
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend faults "chain $id splits or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object extra
    incr inversions $extra
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $seen [$object getName]]} {
      lappend faults "chain $id meets [$object getName] twice"
      break
    }
    dict set seen [$object getName] $id
    incr length
    incr inversions
    set last $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $id stops at [$object getName]"
      break
    }
  }
  if {$end ne "" && $end ne $id} {
    lappend faults "chain $id ends at scan_out\[$end\]"
  }
  if {$last ne "" && $sync_first_stage ne "" && [regexp $sync_first_stage [$last getName]]} {
    lappend faults "chain $id ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
  lappend table "$id:$length[expr {$inversions % 2 ? {i} : {}}]"
}
lassign $rules($level,chain_flops) shortest longest
foreach length $lengths {
  if {$length < $shortest || $length > $longest} {
    lappend faults "a chain of $length flops, allowed $shortest to $longest"
  }
}
if {$level eq "core" && [llength $lengths] > 1} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 0.02 * [tcl::mathfunc::max {*}$lengths]} {
    lappend faults "chain lengths differ by $spread"
  }
}
# Trace the partitions' chains through the registers at their scan pins
# Each passes one register from scan_in to a partition's scan input, and one from the same partition's scan
# output to scan_out.
proc partition_pin {net} {
  set level [list $net]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
          return $iterm
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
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
  return ""
}
foreach id $rules($level,partition_chains) {
  set bterm [$block findBTerm "scan_in\[$id\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "no scan_in\[$id\]"
    continue
  }
  set next [chain_next [$bterm getNet]]
  if {[llength $next] != 1 || [lindex $next 0 0] ne "flop" || ![regexp $scan_port_registers [[lindex $next 0 1] getName]]} {
    lappend faults "scan_in\[$id\] meets no single scan port register"
    continue
  }
  set entry [lindex $next 0 1]
  dict set seen [$entry getName] $id
  set pin [partition_pin [[$entry findITerm QN] getNet]]
  if {$pin eq "" || ![regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> port]} {
    lappend faults "[$entry getName] reaches no partition scan input"
    continue
  }
  set partition [$pin getInst]
  set inner [[$partition findITerm "scan_out\[$port\]"] getNet]
  set next [chain_next $inner]
  if {[llength $next] != 1 || [lindex $next 0 0] ne "flop" || ![regexp $scan_port_registers [[lindex $next 0 1] getName]]} {
    lappend faults "[$partition getName] scan_out\[$port\] meets no single scan port register"
    continue
  }
  set exit [lindex $next 0 1]
  dict set seen [$exit getName] $id
  set next [chain_next [[$exit findITerm QN] getNet]]
  if {[llength $next] != 1 || [lindex $next 0 0] ne "port" || [lindex $next 0 1] != $id} {
    lappend faults "[$exit getName] does not drive scan_out\[$id\] alone"
    continue
  }
  lappend table "$id:[$partition getName]/$port+2"
}
if {[dict size $seen] != $scan_flops} {
  lappend faults "[dict size $seen] of $scan_flops scan flops are in chains"
}
if {$plain_flops > 0} {
  lappend faults "$plain_flops flops or latches without scan"
}
verdict chains [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] :
         "[llength $lengths] chains (id:flops, i where the chain inverts) [join $table { }], every one of $scan_flops scan flops"}]

# Check the spare groups
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {none 0}
    }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      set gated 1
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return {none 0}
}
set groups [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    set spare_area [expr {$spare_area + [area_of $inst]}]
  }
}
set faults {}
set centres {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set present {}
  set flops 0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    set name [[$inst getMaster] getName]
    foreach kind $expected_kinds {
      if {[string match ${kind}x* $name]} {
        lappend present $kind
      }
    }
    if {[is_scan_flop $inst]} {
      incr flops
      lassign [clock_source $inst] source gated
      if {$source ne $scan_clock_port || $gated} {
        lappend faults "[$inst getName] is clocked from $source[expr {$gated ? { through a gate} : {}}]"
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set tied 0
      if {[$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie cell"
      }
    }
  }
  foreach kind $expected_kinds {
    if {$kind ni $present} {
      lappend faults "group $group lacks $kind"
    }
  }
  if {$flops < 4} {
    lappend faults "group $group holds $flops scan flops"
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set furthest 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set x [um [$box xMin]]} {$x <= [um [$box xMax]] + 1.0} {set x [expr {$x + 2.0}]} {
    set x [expr {min($x, [um [$box xMax]])}]
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    set furthest [expr {max($furthest, $nearest)}]
    if {$x >= [um [$box xMax]]} {
      break
    }
  }
}
set base_area [expr {$cell_area - $spare_area}]
set share [expr {$base_area > 0 ? $spare_area / $base_area : 0}]
lassign $expected_share low high
if {[dict size $groups] == 0} {
  lappend faults "no spare groups"
}
if {$furthest > $expected_reach} {
  lappend faults [format "a row point lies %.1f um from the nearest group" $furthest]
}
if {$share < $low || $share > $high} {
  lappend faults [format "spares are %.2f %% of the cell area" [expr {100 * $share}]]
}
verdict spares [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] :
         [format "%d groups, %.2f %% of the cell area, every row within %.1f um of a group" \
            [dict size $groups] [expr {100 * $share}] $furthest]}]

# Check supply pins
set faults {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list $expected_supply_layer($level)]} {
    lappend faults "$net_name pins on {$layers}"
  }
}
verdict supply_pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults {; }] : "VDD and VSS pins on $expected_supply_layer($level)"}]

# Check routing layers
set limits [open $root/signoff/$design.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M\d+)"} $text -> top_layer
set faults {}
set flow_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
if {$flow_top ne $top_layer || $clock_top ne $top_layer || $max_signal_layer ne $top_layer} {
  lappend faults "flow routes signals to $flow_top and clocks to $clock_top, limit $top_layer"
}
set top_number [string range $top_layer 1 end]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > $top_number} {
        lappend faults "[$bterm getName] on $layer"
      }
    }
  }
}
verdict routing_layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] :
         "signals $signal_layers, clocks $clock_layers, pins at or below $top_layer"}]

puts "floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
exit 0
