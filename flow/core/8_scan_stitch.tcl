# Core scan stitching

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/settings.tcl

open_stage 7_global_place

# Free the spare flops
set flops {}
foreach inst [[block] getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    $inst setDoNotTouch 0
    lappend flops $inst
  }
}

# Stitch by location
set report [open $results_dir/chains.txt w]
puts $report "chain\tflops\tinversions\tfirst\tlast"
stitch_scan_chains $flops $scan_chains $scan_in_port $scan_out_port $scan_band $sync_first_stage $report
close $report

save_stage 8_scan_stitch
