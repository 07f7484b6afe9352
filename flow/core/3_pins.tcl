# Core pin placement

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/pins.tcl
source [file dirname [info script]]/settings.tcl

open_stage 2_macros

# Find the gap between north pairs
set north_banks {}
foreach inst [insts_of_master "^${bank_master}$"] {
  regexp {bank\D{0,3}(\d+)} [$inst getName] -> number
  if {$number in [dict get $bank_rows north]} {
    lappend north_banks [$inst getBBox]
  }
}
set north_banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $north_banks]
set span_lx [expr {[to_microns [[lindex $north_banks 1] xMax]] + $bank_halo}]
set span_ux [expr {[to_microns [[lindex $north_banks 2] xMin]] - $bank_halo}]

# Place the pin groups
set core_lx [to_microns [[[block] getCoreArea] xMin]]
place_pin_row [pin_group_ports $pin_groups] north [list $pin_layer] $span_lx $span_ux \
  [dict create M5 $m5_strap] $core_lx $pin_pitch_tracks $pin_group_gap
check_all_pins_placed

save_stage 3_pins
