# Hand-off parasitics and constraints

set flow_dir [file dirname [info script]]/../flow
source $flow_dir/common/setup.tcl
if {$::env(LEVEL) eq "ldpc_top"} {
  source $flow_dir/top/settings.tcl
  source $flow_dir/top/route_settings.tcl
  source $flow_dir/top/corners.tcl
} else {
  source $flow_dir/core/settings.tcl
  source $flow_dir/core/corners.tcl
}

# Read the final layout at SS and FF
read_corner_libraries
read_db $::env(FINAL_DB)

# Extract once and write each corner's file
# The kit's rules hold a single RC corner, so the SS, FF and TT files carry the same extraction.
set spef_dir $::env(SPEF_DIR)
set first_spef $spef_dir/${design}_ss.spef
if {$::env(EXTRACT)} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner {ss ff tt} {
    write_spef $spef_dir/${design}_$corner.spef
    puts "wrote $spef_dir/${design}_$corner.spef"
  }
}
read_spef $first_spef
report_parasitic_annotation

# Resolve the mode's constraints
# The port budgets count from the registers' mean clock arrival on the extracted wires, over SS and FF, and are
# written out with the reference pin chosen here.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
puts "wrote $::env(SDC_OUT)"
