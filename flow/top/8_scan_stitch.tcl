# Top scan stitching

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/settings.tcl

open_stage 7_global_place

# Sort flops by clock
set domains [dict create]
foreach inst [[block] getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    $inst setDoNotTouch 0
    dict lappend domains [clock_port $inst] $inst
  }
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
  stitch_scan_chains [dict get $domains $clock] $chains $scan_in_port $scan_out_port $scan_band \
    $sync_first_stage $report
}
close $report

save_stage 8_scan_stitch
