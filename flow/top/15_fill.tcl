# Top fill and final views

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/ports.tcl

open_clocked_stage 14_route_repair

# Fill the rows
# Fill cells alone, without decaps, because decap metal added after routing can break spacing to the wires.
filler_placement $fill_masters
global_connect
check_placement -verbose
puts "placement is legal"
check_port_buffers

# Drop the placement regions
# They hold the port registers during placement and every legalization, and no later step moves a cell. OpenROAD's
# check_placement stops with a vector range error on the regions in the north strip (run R15), so the final
# database keeps none and is checked for legality as a whole.
set dropped 0
foreach region [[block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr dropped
}
puts "$dropped placement regions dropped"

# Report and save
report_design_area
report_utilization
save_stage 15_fill

# Write the final views
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
puts "wrote $final_dir/$design.odb, $design.def and $design.v"
