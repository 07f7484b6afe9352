# Core bank placement and taps

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage 1_floorplan

# Number the banks
set banks [dict create]
foreach inst [insts_of_master "^${bank_master}$"] {
  if {![regexp {bank\D{0,3}(\d+)} [$inst getName] -> number]} {
    error "cannot number bank [$inst getName]"
  }
  dict set banks $number $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

# Measure core and banks
set core [[block] getCoreArea]
set core_lx [to_microns [$core xMin]]
set core_ly [to_microns [$core yMin]]
set core_ux [to_microns [$core xMax]]
set core_uy [to_microns [$core yMax]]
set master [[ord::get_db] findMaster $bank_master]
set bank_width [to_microns [$master getWidth]]
set bank_height [to_microns [$master getHeight]]

# Snap banks to M4 tracks and sites
set m4_pitch 0.048
set site_width 0.054
set pair_width [expr {2 * $bank_width + $bank_channel}]
set west_x [snap_up $core_lx $site_width]
set east_x [snap_down [expr {$core_ux - $pair_width}] $site_width]
set north_y [snap_down [expr {$core_uy - $bank_height}] $m4_pitch]
set south_y [snap_up $core_ly $m4_pitch]

# Place facing pairs
foreach {row numbers} $bank_rows {
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  foreach {west east} $numbers pair_x [list $west_x $east_x] {
    set east_bank_x [snap_up [expr {$pair_x + $bank_width + $bank_channel}] $site_width]
    place_macro -macro_name [[dict get $banks $west] getName] \
      -location [list $pair_x $y] -orientation $bank_orient_west
    place_macro -macro_name [[dict get $banks $east] getName] \
      -location [list $east_bank_x $y] -orientation $bank_orient_east
  }
}

# Fix and list the banks
foreach number [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $number]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %d %s at (%.3f %.3f) to (%.3f %.3f)" $number [$inst getOrient] \
          [to_microns [$box xMin]] [to_microns [$box yMin]] \
          [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

# Cut halos and place taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $bank_halo \
  -halo_width_y $bank_halo

report_utilization
save_stage 2_macros
