# Top detailed routing

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/corners.tcl

open_clocked_stage 12_global_route

# Route in detail
# The time limit ends a route that does not converge, and leaves its violations in the report.
set violations_file $results_dir/13_detail_route_drc.rpt
file delete -force $violations_file
detailed_route -output_drc $violations_file -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1
save_stage 13_detail_route

# Count what the router left
set violations 0
if {[file exists $violations_file]} {
  set file [open $violations_file]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "detailed route: $violations violations"

# Time on the routed wires
# The stage is saved first, because extraction drops the router's patches from the database. Extraction also
# refuses a layout with shorts, so a route that left violations is timed on its global routes instead.
if {$violations == 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/13_detail_route.spef
  read_spef $results_dir/13_detail_route.spef
  report_corners "on the extracted wires"
} else {
  estimate_parasitics -global_routing
  report_corners "on the global routes, route not clean"
}
write_path_report $results_dir/13_detail_route.rpt
write_latency_report $results_dir/13_clock_latency.rpt
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
