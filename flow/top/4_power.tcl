# Top power grid

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage 3_pins

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid top -layer M6 {*}[strap_options $m6_strap]
add_pdn_stripe -grid top -layer M7 {*}[strap_options $m7_strap]
add_pdn_stripe -grid top -layer M8 {*}[strap_options $m8_strap]
add_pdn_stripe -grid top -layer M9 {*}[strap_options $m9_strap] -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Land M7 on the partitions
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# Build the SRAM grids
define_pdn_grid -name srams -macro -cells "$queue_master $output_master" -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 {*}[strap_options $sram_m5_strap]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

save_stage 4_power
