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

# Repair slew, load and fanout behind the tree
# The tree loads the scan enable tree again, so scan_en is freed here as at placement. The margin covers the
# extracted wires, on which the enable pins came out up to 2% over the slew limit without it.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]

# Repair setup at SS
repair_timing -setup -setup_margin $setup_margin

# Buffer inputs that meet logic
# An input that reaches a gate, and not only registers, gets a buffer of its own at the pin. This comes after
# setup repair, which would take such buffers out again.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name eq $clock_port || $name eq $scan_enable_port} {
    continue
  }
  set net [[[block] findBTerm $name] getNet]
  set meets_logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![string match BUF* [$master getName]]} {
      set meets_logic 1
    }
  }
  if {$meets_logic} {
    insert_buffer -net $name -buffer_cell $port_buffer -buffer_name input_$name -net_name input_$name
    incr port_buffers
  }
}
puts "$port_buffers inputs buffered"

# Repair hold at FF
# The bank pins need 50 ps of hold, so most hold buffers land in front of them.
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
