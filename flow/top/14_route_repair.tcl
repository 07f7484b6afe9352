# Top repair on the routed wires

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/ports.tcl

open_clocked_stage 13_detail_route
read_spef $results_dir/13_detail_route.spef
report_corners "on the extracted wires"

# Note every cell's place
set places [dict create]
foreach inst [[block] getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Find the nets near their limits
# Placement estimates the long register-port nets to the partitions short, and the routed top left their pins up
# to 0.47 ns against the 0.32 ns limit at SS. Sign-off read one more pin 2% over that this timer passed, so the
# nets are taken within the slew margin of the limit, under a design limit tightened for this report alone.
# scan_en and scan_mode are constant in the constraints, so their trees have no slew there, but they switch in
# shift mode, where the far pins of a long scan_en net read up to 0.35 ns (R20). They are freed for the report and
# the repair, as at placement.
set slew_limit [expr {$partition_pin_slew * (1.0 - $slew_margin / 100.0)}]
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_transition $slew_limit [current_design]
set report $results_dir/14_route_repair_limits.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set_max_transition $partition_pin_slew [current_design]
set file [open $report]
set text [read $file]
close $file
set repair_nets [dict create]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net ne ""} {
      dict set repair_nets [get_full_name $net] 1
    }
  }
}
puts "[dict size $repair_nets] nets over their slew or load limit"

# Repair those nets alone
# Design repair on the whole routed top also rebuffers every net into a partition for sharper edges, which
# added 195 buffers and cost 40 ps of setup, so every other net is held for this step.
set held {}
foreach net [get_nets *] {
  if {![dict exists $repair_nets [get_full_name $net]]} {
    lappend held $net
  }
}
set_dont_touch $held
global_route -start_incremental
repair_design -slew_margin $slew_margin
unset_dont_touch $held
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair hold on the routed wires
# Sign-off extracts the routed clock nets as smaller networks, which read some capture paths up to 32 ps later than
# this extraction (R12), so hold is taken to a margin here as well as at placement.
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement -verbose
puts "placement is legal"
check_port_buffers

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

set violations_file $results_dir/14_route_repair_drc.rpt
file delete -force $violations_file
detailed_route -output_drc $violations_file -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1
save_stage 14_route_repair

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
write_spef $results_dir/14_route_repair.spef
read_spef $results_dir/14_route_repair.spef
report_corners "after the repair, extracted"
report_check_types -max_slew -max_capacitance -violators
write_path_report $results_dir/14_route_repair.rpt
