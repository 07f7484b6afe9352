# Top timing repair behind the clock trees

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/ports.tcl

open_clocked_stage 10_clock_tree
estimate_parasitics -placement
report_corners "behind the trees"

# Buffer every switching port
buffer_ports_by_hand

# Repair slew, load and fanout
# scan_en and scan_mode are held constant in the constraints but switch in shift mode, so their nets are repaired too.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
report_buffer_tree $scan_enable_port

# Repair setup at SS and hold at FF
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Buffer the ports again
# Setup repair takes out buffers where that gains, port buffers among them.
buffer_ports_by_hand
detailed_placement
check_placement -verbose
puts "placement is legal"
check_port_buffers

# Report and save
estimate_parasitics -placement
report_corners "after repair"
write_path_report $results_dir/11_repair.rpt
report_utilization
save_stage 11_repair
