# Top global placement

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage 6_spares

# Place for timing and routes
global_placement -timing_driven -routability_driven \
  -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

report_utilization
save_stage 7_global_place
