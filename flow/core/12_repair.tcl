# Core timing repair behind the clock tree

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

# Time with the tree
# The constraints are read with the tree built, so the clock is propagated and the port budgets count from the
# registers' mean clock arrival.
open_clocked_stage 11_clock_tree
estimate_parasitics -placement
report_corners "behind the tree"

# Repair setup at SS and hold at FF
# The bank pins need 50 ps of hold, so most hold buffers land in front of them.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
puts "placement is legal"

# Report and save
estimate_parasitics -placement
report_corners "after repair"
write_path_report $results_dir/12_repair.rpt
report_utilization
save_stage 12_repair
