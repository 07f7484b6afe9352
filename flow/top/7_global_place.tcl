# Top global placement

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage 6_spares

# Keep the output slice beside its pins
# The decoded-output ports sit at the foot of the vertical channel, and out_ready must meet the slice's flops
# there. A region around the pins holds the slice's cells, sized for them at the slice density.
set slice_lx 1e9
set slice_ux -1e9
set slice_y 1e9
foreach port [[block] getBTerms] {
  if {![regexp {^out_} [$port getName]]} {
    continue
  }
  set box [$port getBBox]
  set slice_lx [expr {min($slice_lx, [to_microns [$box xMin]])}]
  set slice_ux [expr {max($slice_ux, [to_microns [$box xMax]])}]
  set slice_y [expr {min($slice_y, [to_microns [$box yMin]])}]
}
set slice_cells {}
set slice_area 0.0
foreach inst [[block] getInsts] {
  if {[string match "u_output_slice.*" [$inst getName]]} {
    lappend slice_cells $inst
    set slice_area [expr {$slice_area + [master_area [$inst getMaster]]}]
  }
}
if {[llength $slice_cells] == 0} {
  error "no cells of u_output_slice"
}
set slice_lx [expr {$slice_lx - $slice_reach}]
set slice_ux [expr {$slice_ux + $slice_reach}]
set slice_uy $slice_y
set slice_rows 0.0
while {$slice_rows < $slice_area / $slice_density} {
  set slice_uy [expr {$slice_uy + 2.0}]
  set slice_rows 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set lx [expr {max($slice_lx, [to_microns [$box xMin]])}]
    set ux [expr {min($slice_ux, [to_microns [$box xMax]])}]
    if {$ux > $lx && [to_microns [$box yMax]] <= $slice_uy} {
      set slice_rows [expr {$slice_rows + ($ux - $lx) * [to_microns [$box dy]]}]
    }
  }
  if {$slice_uy > $slice_y + 100.0} {
    error "no room for the output slice within 100 um of its pins"
  }
}
set region [odb::dbRegion_create [block] output_slice]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [to_dbu $slice_lx] [to_dbu $slice_y] [to_dbu $slice_ux] [to_dbu $slice_uy]
set group [odb::dbGroup_create $region output_slice]
foreach inst $slice_cells {
  $group addInst $inst
}
puts [format "output slice: %d cells, %.1f um2, region %.1f to %.1f by %.1f to %.1f um (%.1f um2 of rows)" \
        [llength $slice_cells] $slice_area $slice_lx $slice_ux $slice_y $slice_uy $slice_rows]

# Place for timing and routes
global_placement -timing_driven -routability_driven \
  -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

report_utilization
save_stage 7_global_place
