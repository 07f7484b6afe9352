# Estimated wires of the placed top

source [file join [file dirname [info script]] ../flow/top/settings.tcl]
source [file join [file dirname [info script]] ../flow/common/setup.tcl]

read_libraries
read_db $results_dir/9_place_repair.odb
set_layout_rules

# Write the estimate for development runs of flat timing
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
puts "flat estimate: wrote $::env(FLAT_SPEF)"
