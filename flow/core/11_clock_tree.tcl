# Core clock tree

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

read_corner_libraries
read_db $::env(PLACE_DIR)/9_place_repair.odb
read_sdc $::env(SDC)
set_layout_rules
set_wire_rc -clock -layer $clock_wire_layer

# Take the banks off the clock
# The tree builder puts macros on a branch of their own, clocked apart from the registers, so the banks are left
# out of the build and hung on the register tree after it.
set clock_net [[[block] findBTerm $clock_port] getNet]
set banks [insts_of_master "^${bank_master}$"]
foreach bank $banks {
  set pin [$bank findITerm $bank_clock_pin]
  if {[$pin getNet] ne $clock_net} {
    error "[$bank getName] is not clocked by $clock_port"
  }
  $pin disconnect
}
puts "[llength $banks] banks taken off $clock_port"

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew

# Walk the tree
# Each net of the tree is tagged with whether a clock gate lies above it. A leaf is a net that drives registers.
# The tree builder may also use the CKINVDC clock inverters, which the walk must pass.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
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
        set below [expr {$gated || [string match ICG* $name]}]
        lappend next [list [[output_iterm $inst] getNet] $below]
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
puts "clock tree: $tree_cells buffers and inverters, [llength $ungated_leaves] ungated leaves"

# Hang each bank on the register tree
# A bank gets its own copy of a driver of the register tree near it, so that it loads no leaf of the registers.
# The copy is taken bank_clock_lead levels above the nearest leaf, which clocks the bank early: the bank pins need
# 50 ps of hold, which would otherwise take a chain of hold buffers at every pin in the crowded channels, while
# the paths into and out of the banks have over 100 ps of setup to spare.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

foreach bank $banks {
  set pin [$bank findITerm $bank_clock_pin]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest "NULL"
  set best_distance inf
  foreach leaf $ungated_leaves {
    set leaf_box [$leaf getBBox]
    set leaf_x [expr {([$leaf_box xMin] + [$leaf_box xMax]) / 2}]
    set leaf_y [expr {([$leaf_box yMin] + [$leaf_box yMax]) / 2}]
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  set model $nearest
  for {set level 0} {$level < $bank_clock_lead} {incr level} {
    set driver [[input_net $model] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set model [$driver getInst]
  }
  set feed [input_net $model]
  regexp {bank\D{0,3}(\d+)} [$bank getName] -> number
  # The buffer's name differs from its net's, since parasitics name both in one name space.
  set buffer [odb::dbInst_create [block] [$model getMaster] bank_clock_buffer_$number]
  set net [odb::dbNet_create [block] bank_clock_$number]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "bank %s: copy of %s (%s), leaf %.1f um from the pin" $number [$model getName] \
          [[$model getMaster] getName] [to_microns $best_distance]]
}
global_connect

# Even out the tree
# The constraints are read again with the tree built, so the port budgets count from the registers' clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
source $::env(CLOCK_TREE_HOOK)

# Legalize
detailed_placement
check_placement -verbose
puts "placement is legal"

# Measure insertion delay and skew
# Latency is the clock arrival at each clock pin, late at SS and early at FF, derates included. Registers behind a
# clock gate are counted apart from the others, to show how well the gated branches are balanced.
estimate_parasitics -placement
set ungated_pins [dict create]
foreach leaf $ungated_leaves {
  foreach iterm [[[output_iterm $leaf] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set ungated_pins [$iterm getId] 1
    }
  }
}
set file [open $results_dir/11_clock_tree.rpt w]
foreach {corner side property} {ss late arrival_max_rise ff early arrival_min_rise} {
  set groups [dict create registers {} gated {} ungated {} banks {}]
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set cell [get_name [$inst cell]]
    if {[string match ICG* $cell]} {
      continue
    }
    set time [get_property $pin $property]
    if {[string match $bank_master $cell]} {
      dict lappend groups banks $time
      continue
    }
    dict lappend groups registers $time
    if {[dict exists $ungated_pins [[sta::sta_to_db_pin $pin] getId]]} {
      dict lappend groups ungated $time
    } else {
      dict lappend groups gated $time
    }
  }
  dict for {group times} $groups {
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "latency %s %s: %d pins, %.1f to %.1f ps, mean %.1f, spread %.1f" $corner $group \
                [llength $times] $least $most $mean [expr {$most - $least}]]
    puts $line
    puts $file $line
  }
}
close $file
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# Report and save
report_utilization
save_stage 11_clock_tree
