# Clock tree report

set check clock_tree
source [file dirname [info script]]/common.tcl

# Read both corners as the flow does
set ::env(PLATFORM_DIR) $platform_dir
set ::env(THREADS) $threads
if {![info exists ::env(RESULTS_DIR)]} {
  set ::env(RESULTS_DIR) $out_dir
}
source $root/flow/common/setup.tcl
set corners_file $root/flow/$level/corners.tcl
if {$level eq "top" && [file exists $root/flow/top/route_settings.tcl]} {
  source $root/flow/top/route_settings.tcl
}
if {![file exists $corners_file]} {
  set corners_file $root/flow/core/corners.tcl
}
if {![info exists corners]} {
  set corners {ss SS ff FF}
}
source $corners_file
puts "clock_tree libraries read as $corners_file does"
set sdc $root/constraints/$design.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
if {![file exists $sdc]} {
  give_up "no constraints $sdc"
}
file mkdir $out_dir
read_corner_libraries
open_layout 1

# Time the propagated clocks
# The constraints propagate the clocks once the tree is built. A layout without a tree is timed the same way, so
# that its report shows the untreed nets, and the tree item below fails it.
set ::clock_tree_built 1
read_sdc $sdc
set_layout_rules
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired > 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/clock_tree_$level.spef
  read_spef $out_dir/clock_tree_$level.spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_tree parasitics $parasitics"

# Summarize a list of arrivals
proc spread {times} {
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%.1f to %.1f ps, mean %.1f, skew %.1f" $least $most $mean [expr {$most - $least}]]
}

# Measure each clock
# Late arrivals are the latest over both corners and early ones the earliest, which are SS and FF. Derates are
# included. Macros are reported by master, so banks, SRAMs and partitions stand apart from the registers.
set report [open $out_dir/clock_tree_$level.rpt w]
puts $report "# clock arrival at $design, parasitics $parasitics, from $database"
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set macro_pins [dict create]
set clocked [dict create]
set faults {}
set untreed {}
foreach clock [lsort $clocks] {
  set groups [dict create]
  set port_net [[$block findBTerm [get_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
  set on_root 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set db_pin [sta::sta_to_db_pin $pin]
    set master [[$db_pin getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      lappend faults "[get_full_name $pin] has no arrival of $clock"
      continue
    }
    set group [expr {[$master isBlock] ? [$master getName] : "registers"}]
    if {[$master isBlock]} {
      dict incr macro_pins [$master getName]
    } else {
      dict set clocked [[$db_pin getInst] getName] 1
    }
    dict lappend groups $group,late $late
    dict lappend groups $group,early $early
    dict lappend groups all,late $late
    dict lappend groups all,early $early
    if {[$db_pin getNet] eq $port_net} {
      incr on_root
    }
  }
  if {![dict exists $groups all,late]} {
    lappend faults "$clock reaches no register"
    continue
  }
  set names [lsort -unique [lmap key [dict keys $groups] {lindex [split $key ,] 0}]]
  set macros [lsearch -all -inline -not -regexp $names {^(registers|all)$}]
  foreach group [list registers {*}$macros all] {
    if {![dict exists $groups $group,late]} {
      continue
    }
    set count [llength [dict get $groups $group,late]]
    set line [format "latency %s %s: %d %s, late at SS %s; early at FF %s" $clock $group $count \
                [expr {$count == 1 ? "pin" : "pins"}] [spread [dict get $groups $group,late]] \
                [spread [dict get $groups $group,early]]]
    puts "clock_tree $line"
    puts $report $line
  }
  if {$on_root > 0} {
    lappend untreed "$clock drives $on_root clock pins straight from its port"
  }
}
close $report

# Check that every register and macro is timed
# A register, bank, SRAM or partition that no clock reaches would drop out of the report unseen.
set macro_count [dict create]
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macro_count [$master getName]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr registers
  }
}
if {[dict size $clocked] != $registers} {
  lappend faults "[dict size $clocked] of $registers registers have a clock arrival"
}
dict for {master count} $macro_count {
  set found [expr {[dict exists $macro_pins $master] ? [dict get $macro_pins $master] : 0}]
  if {$found != $count} {
    lappend faults "$found of $count $master clock pins have an arrival"
  }
}
set macro_summary {}
dict for {master count} $macro_count {
  lappend macro_summary "$count $master"
}
verdict measured [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] :
         "clocks [join [lsort $clocks] {, }] reach every register and every macro clock pin ([join $macro_summary {, }]),\
 report in $out_dir/clock_tree_$level.rpt"}]
verdict tree [expr {[llength $untreed] == 0}] \
  [expr {[llength $untreed] ? "no built tree: [join $untreed {; }]" : "no clock pin sits on a clock port's own net"}]

finish
