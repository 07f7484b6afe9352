# Core fill and final views

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

open_clocked_stage 15_route_repair

# Fill the rows
# Fill cells alone, without decaps, because decap metal added after routing can break spacing to the wires. Each
# threshold voltage has its own fill cells, which keep the implant of its neighbours.
filler_placement $fill_masters
global_connect
check_placement -verbose
puts "placement is legal"

# Report and save
report_design_area
report_utilization
save_stage 16_fill

# Write the final views
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
puts "wrote $final_dir/$design.def and $design.v"
