# Core scan flop swap

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/settings.tcl

open_stage 4_power

# Swap flops for scan flops
set enable_net [[[block] findBTerm $scan_enable_port] getNet]
swap_scan_flops $enable_net
global_connect

report_utilization
save_stage 5_scan_swap
