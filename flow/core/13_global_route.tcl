# Core global routing

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

open_clocked_stage 12_repair

# Route signals on M2 to M5 and clocks on M4 and M5
# The router stops with an error where overflow remains, and the congestion report shows where.
set congestion_file $results_dir/13_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
  puts "global route left overflow, see $congestion_file"
  error $message
}
puts "global route: no overflow"

# Time on the global routes
estimate_parasitics -global_routing
lassign [report_corners "on the global routes"] setup hold
write_path_report $results_dir/13_global_route.rpt

# Judge whether to route in detail
# Detailed routing gains a few ps of setup over the global estimate, but not a clock that is missed by more.
if {$setup < $route_setup_floor} {
  error [format "setup at SS is %.1f ps on the global routes, below %.1f ps: repair before detailed routing" \
           $setup $route_setup_floor]
}

save_stage 13_global_route
