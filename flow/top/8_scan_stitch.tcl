# Top scan stitching

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/settings.tcl

open_stage 7_global_place

# Sort flops by clock
# The scan port registers take their data net on their scan input as well.
set domains [dict create]
set port_registers 0
set stages [dict create]
foreach inst [[block] getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    $inst setDoNotTouch 0
    if {[regexp $scan_port_registers [$inst getName]]} {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect [[$inst findITerm D] getNet]
      incr port_registers
      if {[regexp {scan_(in|out)_stage\W+(\d+)} [$inst getName] -> side chain]} {
        dict incr stages "$chain $side"
      }
      continue
    }
    dict lappend domains [clock_port $inst] $inst
  }
}
puts "$port_registers scan port registers sample their data net in shift mode too"
if {$port_registers != 32} {
  error "expected 32 scan port registers, found $port_registers"
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_domains $clock]} {
    error "[llength [dict get $domains $clock]] scan flops are clocked from '$clock', which has no chain"
  }
}

# Stitch each domain
set report [open $results_dir/chains.txt w]
puts $report "chain\tflops\tinversions\tfirst\tlast"
foreach {clock chains} $scan_domains {
  set flops [dict get $domains $clock]
  if {[llength $chains] == 1} {
    stitch_scan_chains $flops $chains $scan_in_port $scan_out_port $scan_band $sync_first_stage $report
    continue
  }

  # Share the flops by the pins among the domain's chains
  # Chains 16 and 17 have their pins side by side, and a split of the domain by x alone can leave one of them
  # without a flop near its pins. The flops within reach of the first chain's scan input are dealt out in turn, and
  # the rest split by x as before.
  set pin [port_centre "${scan_in_port}\[[lindex $chains 0]\]"]
  set reach [expr {$scan_end_reach * [dbu]}]
  set near {}
  set rest {}
  foreach inst $flops {
    if {[manhattan [inst_centre $inst] $pin] <= $reach} {
      lappend near [list [manhattan [inst_centre $inst] $pin] $inst]
    } else {
      lappend rest $inst
    }
  }
  set near [lsort -integer -index 0 $near]
  set count [llength $chains]
  set keyed {}
  foreach inst $rest {
    lappend keyed [list [lindex [inst_centre $inst] 0] $inst]
  }
  set keyed [lsort -real -index 0 $keyed]
  set total [llength $keyed]
  for {set index 0} {$index < $count} {incr index} {
    set strip {}
    foreach entry [lrange $keyed [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]] {
      lappend strip [lindex $entry 1]
    }
    for {set at $index} {$at < [llength $near]} {incr at $count} {
      lappend strip [lindex $near $at 1]
    }
    puts "chain [lindex $chains $index]: [llength $strip] flops, [expr {([llength $near] - $index + $count - 1) / $count}] of them by the pins"
    stitch_scan_chains $strip [list [lindex $chains $index]] $scan_in_port $scan_out_port $scan_band \
      $sync_first_stage $report
  }
}
# List the registers that each partition chain passes at the top's pins
foreach key [lsort -dictionary [dict keys $stages]] {
  lassign $key chain side
  if {$side eq "in"} {
    set out [expr {[dict exists $stages "$chain out"] ? [dict get $stages "$chain out"] : 0}]
    puts $report "stages\t$chain\t[dict get $stages $key]\t$out"
  }
}
close $report

save_stage 8_scan_stitch
