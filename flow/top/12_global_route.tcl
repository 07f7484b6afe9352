# Top global routing

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/ports.tcl

open_clocked_stage 11_repair

# Route signals on M2 to M7 and clocks on M4 to M7
# The router stops with an error where overflow remains, and the congestion report shows where.
set congestion_file $results_dir/12_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
  if {[file exists $congestion_file]} {
    puts "global route stopped, see $congestion_file"
  }
  error "global route stopped: $message"
}
puts "global route: no overflow"

# Time on the global routes
estimate_parasitics -global_routing
report_corners "on the first global routes"

# Repair on the global routes
# The routes show where the placement estimate was short, as on the long south links. The touched nets are routed
# again at the end of the incremental session.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_ports_by_hand
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
check_placement -verbose
puts "placement is legal"
check_port_buffers
estimate_parasitics -global_routing
lassign [report_corners "on the global routes"] setup hold
write_path_report $results_dir/12_global_route.rpt
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1

# Judge whether to route in detail
# Detailed routing gains a few ps of setup over the global estimate, but not a clock that is missed by more.
if {$setup < $route_setup_floor} {
  error [format "setup at SS is %.1f ps on the global routes, below %.1f ps: repair before detailed routing" \
           $setup $route_setup_floor]
}

save_stage 12_global_route
