# Top clock trees

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/corners.tcl

read_corner_libraries
read_db $::env(PLACE_DIR)/9_place_repair.odb
read_sdc $::env(SDC)
set_layout_rules
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs off the clock
# The tree builder puts macros on a branch of their own, clocked apart from the registers, so the SRAMs are left out
# of the build and hung on the register tree after it. The partitions stay on the tree, which balances their clock
# pins by the latency inside them that their views give.
set clock_net [[[block] findBTerm $scan_clock_port] getNet]
set srams {}
foreach master $sram_masters {
  lappend srams {*}[insts_of_master "^${master}$"]
}
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  if {[$pin getNet] ne $clock_net} {
    error "[$sram getName] is not clocked by $scan_clock_port"
  }
  $pin disconnect
}
puts "[llength $srams] SRAMs taken off $scan_clock_port"
set partitions [insts_of_master "^${partition_master}$"]
foreach partition $partitions {
  if {[[$partition findITerm $partition_clock_pin] getNet] ne $clock_net} {
    error "[$partition getName] is not clocked by $scan_clock_port"
  }
}

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew

# Walk the decoder clock's tree
# Each net of the tree is tagged with whether a clock gate lies above it. A leaf is a net that drives registers.
# The tree builder also uses the CKINVDC clock inverters; a walk that stopped at one found 21 of the 63 leaves, and
# the SRAMs were then hung on buffers 140 to 280 um away and clocked 390 ps early.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set tree_cells 0
set ungated_leaves {}
set level [list [list $clock_net 0]]
while {[llength $level] > 0} {
  set next {}
  foreach entry $level {
    lassign $entry net gated
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name] && [[output_iterm $inst] getNet] ne "NULL"} {
        lappend next [list [[output_iterm $inst] getNet] [expr {$gated || [string match ICG* $name]}]]
        if {![string match ICG* $name]} {
          incr tree_cells
        }
      } elseif {[[$inst getMaster] isSequential]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers > 0 && !$gated && $driver ne "NULL"} {
      lappend ungated_leaves [$driver getInst]
    }
  }
  set level $next
}
puts "$scan_clock_port tree: $tree_cells buffers and inverters, [llength $ungated_leaves] ungated leaves"

# Hang each SRAM on the register tree
# An SRAM gets its own copy of a driver of the register tree near it, so that it loads no leaf of the registers. The
# copy is taken sram_clock_lead levels above the nearest leaf, so that the long wire to the SRAM's pin does not
# clock it later than its registers: its pins need 50 ps of hold, which takes hold buffers at every input.
set index 0
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest "NULL"
  set best_distance inf
  foreach leaf $ungated_leaves {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $x) +
                        abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  if {$nearest eq "NULL"} {
    error "no ungated leaf of $scan_clock_port for [$sram getName]"
  }
  set model $nearest
  for {set step 0} {$step < $sram_clock_lead} {incr step} {
    set driver [[input_net $model] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set model [$driver getInst]
  }
  # The buffer's name differs from its net's, since parasitics name both in one name space.
  set buffer [odb::dbInst_create [block] [$model getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create [block] sram_clock_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [input_net $model]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: copy of %s (%s), leaf %.1f um from the pin" [$sram getName] [$model getName] \
          [[$model getMaster] getName] [to_microns $best_distance]]
  incr index
}

# Delay each partition's clock to the top registers' mean
# The tree builder balances a partition's pin by the latency inside it, but can leave the partitions' registers
# ahead of the top's own (by 30 ps in one run), which costs hold on every link out of a partition. Buffers are put
# in front of each partition's clock pin, one at a time, until its registers are clocked within half a buffer's
# delay of the top registers' mean, late at SS. A partition that comes out late is left so.
estimate_parasitics -placement
set times {}
foreach pin [all_registers -clock_pins -clock $scan_clock_port] {
  set cell [get_name [[$pin instance] cell]]
  if {![string match ICG* $cell] && $cell ni $sram_masters && $cell ne $partition_master} {
    lappend times [get_property $pin arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
foreach partition $partitions {
  set pin_name [$partition getName]/$partition_clock_pin
  for {set step 0} {$step <= $partition_clock_steps} {incr step} {
    set pin [get_pins $pin_name]
    set arrival [get_property $pin arrival_max_rise]
    set inside [partition_latency ss late [get_property $pin slew_max]]
    set behind [expr {$target - $arrival - $inside}]
    if {$behind < $partition_clock_step / 2 || $step == $partition_clock_steps} {
      break
    }
    set box [[$partition findITerm $partition_clock_pin] getBBox]
    set name [regsub -all {[^A-Za-z0-9]} [$partition getName] _]_clock_$step
    insert_buffer -load_pins $pin -buffer_cell $partition_clock_buffer -buffer_name $name -net_name $name \
      -location [list [to_microns [$box xMin]] [to_microns [$box yMin]]]
    estimate_parasitics -placement
  }
  puts [format "%s: %d clock buffers added, registers %.1f ps behind the top's mean of %.1f ps" \
          [$partition getName] $step $behind $target]
}
global_connect

# Legalize
detailed_placement
check_placement -verbose
puts "placement is legal"

# Measure insertion delay and skew
estimate_parasitics -placement
write_latency_report $results_dir/10_clock_tree.rpt
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_clock_latency -digits 1
report_clock_latency -include_internal_latency -digits 1

# Report and save
report_utilization
save_stage 10_clock_tree
