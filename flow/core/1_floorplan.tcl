# Core floorplan

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/settings.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# Count cells at scan size
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set planned_area [expr {$cell_area * (1.0 + $growth_margin)}]

# Size a near-square core
set site [find_site $site_name]
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]
set tap_area [master_area [$db findMaster $tap_master]]
set tap_share 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set side [expr {sqrt(($planned_area + $tap_share + $macro_area) / $target_utilization)}]
  set rows [expr {$side / $row_height}]
  set tap_share [expr {$rows * ($side / $tap_distance + 2) * $tap_area}]
}
set derived_width [snap_up $side [expr {8 * $site_width}]]
set derived_height [snap_up $side [expr {2 * $row_height}]]
lassign $core_outline core_width core_height
if {abs([snap_up $core_width [expr {8 * $site_width}]] - $core_width) > 1e-6 ||
    abs([snap_up $core_height [expr {2 * $row_height}]] - $core_height) > 1e-6} {
  error "core outline $core_outline is off the site and row-pair grid"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Record the outline
set summary [open $results_dir/outline.txt w]
foreach {label value} [list \
    "cell area, flops at scan size (um2)" [format %.1f $cell_area] \
    "flops" $flops \
    "planned cell area (um2)" [format %.1f $planned_area] \
    "tap estimate (um2)" [format %.1f $tap_share] \
    "macro area (um2)" [format %.1f $macro_area] \
    "core from the netlist (um)" [format "%.3f x %.3f" $derived_width $derived_height] \
    "core, held (um)" [format "%.3f x %.3f" $core_width $core_height] \
    "die (um)" [format "%.3f x %.3f" $die_width $die_height]] {
  puts $summary "$label\t$value"
  puts "$label: $value"
}
close $summary

# Make rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

save_stage 1_floorplan
