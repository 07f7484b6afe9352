# Top detailed placement and repair

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/settings.tcl

open_stage 8_scan_stitch

# Repair slew, load and fanout
# The constraints hold scan_en constant, and repair_design leaves a constant net unbuffered, so scan_en is
# freed for this step to get its buffer tree, and held again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
report_buffer_tree $scan_enable_port

# Repair setup at SS
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
puts "placement is legal"

# Report and save
estimate_parasitics -placement
report_placement 9_place_repair
save_stage 9_place_repair
write_verilog $results_dir/$design.v
write_def $results_dir/$design.def

# Measure congestion
# The trial global route comes after the save, so the stage keeps no routes.
global_route -allow_congestion -verbose
