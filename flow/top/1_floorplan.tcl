# Top floorplan

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/settings.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# Size the die around the partitions
set db [ord::get_db]
set partition [$db findMaster $partition_master]
set partition_width [to_microns [$partition getWidth]]
set partition_height [to_microns [$partition getHeight]]
set site [find_site $site_name]
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]
set core_width [snap_up [expr {2 * $partition_width + $vertical_channel}] [expr {8 * $site_width}]]
set core_height [snap_up [expr {2 * $partition_height + $horizontal_channel + $band_height}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Count the top's cells at scan size
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set planned_share [expr {$cell_area * (1.0 + $growth_margin) / $free_area}]

# Record the outline
set summary [open $results_dir/outline.txt w]
foreach {label value} [list \
    "partition (um)" [format "%.3f x %.3f" $partition_width $partition_height] \
    "cell area, flops at scan size (um2)" [format %.1f $cell_area] \
    "macro area, partitions included (um2)" [format %.1f $macro_area] \
    "planned cells over the rows left by macros" [format "%.1f %%" [expr {100 * $planned_share}]] \
    "core (um)" [format "%.3f x %.3f" $core_width $core_height] \
    "die (um)" [format "%.3f x %.3f" $die_width $die_height]] {
  puts $summary "$label\t$value"
  puts "$label: $value"
}
close $summary

# Check the band and channels hold them
if {$planned_share > $target_utilization} {
  error "the band and channels are too small for the top's cells"
}

# Make rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

save_stage 1_floorplan
