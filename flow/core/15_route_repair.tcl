# Core repair on the routed wires

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

open_clocked_stage 14_detail_route
read_spef $results_dir/14_detail_route.spef
report_corners "on the extracted wires"

# Note every cell's place
set places [dict create]
foreach inst [[block] getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Repair slew, load and fanout on the extracted wires
# Placement estimates the long scan enable nets short, and their pins came out up to 5% over the slew limit after
# routing. scan_en is freed for the repair as at placement.
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement -verbose
puts "placement is legal"

# Route the changed nets again
# A net is rerouted when one of its cells is new or has moved.
set changed [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $changed] nets to route again"
global_route -end_incremental

set violations_file $results_dir/15_route_repair_drc.rpt
file delete -force $violations_file
detailed_route -output_drc $violations_file -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1
save_stage 15_route_repair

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
puts "detailed route after repair: $violations violations"
if {$violations > 0} {
  error "$violations violations after the repair's routing, see $violations_file"
}

# Time and check on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/15_route_repair.spef
read_spef $results_dir/15_route_repair.spef
report_corners "after the repair, extracted"
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports $scan_enable_port]
write_path_report $results_dir/15_route_repair.rpt
