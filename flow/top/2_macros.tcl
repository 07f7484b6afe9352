# Top partition and SRAM placement and taps

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/rows.tcl

open_stage 1_floorplan

set db [ord::get_db]
set core [[block] getCoreArea]
set core_lx [to_microns [$core xMin]]
set core_ly [to_microns [$core yMin]]
set core_ux [to_microns [$core xMax]]
set core_uy [to_microns [$core yMax]]
set m4_pitch 0.048
set site_width 0.054

# Place the partitions
# Cores 0 and 1 form the south row and 2 and 3 the north row, the even one west, all in R0.
set partition [$db findMaster $partition_master]
set partition_width [to_microns [$partition getWidth]]
set partition_height [to_microns [$partition getHeight]]
set columns [list $core_lx [snap_up [expr {$core_lx + $partition_width + $vertical_channel}] $site_width]]
set rows [list [snap_up $core_ly $m4_pitch] \
               [snap_up [expr {$core_ly + $partition_height + $horizontal_channel}] $m4_pitch]]
set found 0
foreach inst [insts_of_master "^${partition_master}$"] {
  if {![regexp {u_core(\d+)} [$inst getName] -> number]} {
    error "cannot number partition [$inst getName]"
  }
  set x [lindex $columns [expr {$number % 2}]]
  set y [lindex $rows [expr {$number / 2}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  incr found
}
if {$found != 4} {
  error "expected four partitions, found $found"
}
set band_ly [expr {[lindex $rows 1] + $partition_height}]
puts [format "north band from y %.3f to %.3f (%.1f um)" $band_ly $core_uy [expr {$core_uy - $band_ly}]]

# Find the north partitions' pins
set pin_spans {}
foreach inst [insts_of_master "^${partition_master}$"] {
  if {[[$inst getBBox] yMax] < [to_dbu [expr {$band_ly - 1.0}]]} {
    continue
  }
  set lx 1e9
  set ux -1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set lx [expr {min($lx, [to_microns [$box xMin]])}]
    set ux [expr {max($ux, [to_microns [$box xMax]])}]
  }
  lappend pin_spans [list $lx $ux]
}
set pin_spans [lsort -real -index 0 $pin_spans]
puts "north partition pins span [join $pin_spans {, }]"

# Place the band's SRAMs
# The band above the north partitions' pins stays free for their links, so the queue pairs go west of the
# first pins and between the two, and the output buffer SRAM at the east end, all against the north edge.
set queue {}
foreach inst [insts_of_master "^${queue_master}$"] {
  regexp {u_ram(\d+)} [$inst getName] -> number
  dict set queue $number $inst
}
if {[lsort -integer [dict keys $queue]] ne {0 1 2 3}} {
  error "expected queue SRAMs 0 to 3"
}
set queue_width [to_microns [[$db findMaster $queue_master] getWidth]]
set queue_height [to_microns [[$db findMaster $queue_master] getHeight]]
set pair_width [expr {2 * $queue_width + $queue_channel}]
set queue_y [snap_down [expr {$core_uy - $queue_height}] $m4_pitch]
set first_pins [lindex $pin_spans 0]
set second_pins [lindex $pin_spans 1]
set between [expr {([lindex $first_pins 1] + [lindex $second_pins 0]) / 2}]
set pair_x [list [snap_up $core_lx $site_width] [snap_down [expr {$between - $pair_width / 2}] $site_width]]
foreach {west east} {0 1 2 3} x $pair_x {
  place_macro -macro_name [[dict get $queue $west] getName] -location [list $x $queue_y] -orientation MY
  set east_x [snap_up [expr {$x + $queue_width + $queue_channel}] $site_width]
  place_macro -macro_name [[dict get $queue $east] getName] -location [list $east_x $queue_y] -orientation R0
}

# Turn the output SRAM's pins west
# The SRAM's pins are on the west edge of its own outline, so R0 keeps them west. MY put them against the
# core's east edge, out of reach of the rows.
set output [lindex [insts_of_master "^${output_master}$"] 0]
set output_master_cell [$db findMaster $output_master]
set output_x [snap_down [expr {$core_ux - [to_microns [$output_master_cell getWidth]]}] $site_width]
set output_y [snap_down [expr {$core_uy - [to_microns [$output_master_cell getHeight]]}] $m4_pitch]
place_macro -macro_name [$output getName] -location [list $output_x $output_y] -orientation R0

# Fix and list the macros
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-28s %-4s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
            [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
  }
}

# Trim the rows to what the top's logic needs
# The top's own cells fill a few percent of the rows that the macros leave, and every row must lie within reach of
# a spare group, so rows stay only where the logic goes: along the foot of the band, in the queue channels, in the
# horizontal channel and in the vertical channel south of it, which carries the south ports' paths. The vertical
# channel north of it keeps no rows, since links between the band and the horizontal channel cross the north
# partitions on M6 and M7.
set kept_spans {}
foreach {west east} {0 1 2 3} {
  set west_box [[dict get $queue $west] getBBox]
  set east_box [[dict get $queue $east] getBBox]
  lappend kept_spans [list [to_microns [$west_box xMax]] [to_microns [$east_box xMin]]]
}
set kept_spans [lsort -real -index 0 $kept_spans]
set cut_lx $core_lx
set band_cut_ly [expr {$band_ly + $band_row_depth}]
set north_cut_uy [expr {$core_uy - $north_row_depth}]
foreach span [concat $kept_spans [list [list $core_ux $core_ux]]] {
  lassign $span span_lx span_ux
  if {$span_lx > $cut_lx} {
    cut_rows_in $cut_lx $band_cut_ly $span_lx $north_cut_uy
  }
  set cut_lx $span_ux
}

# Keep a strip of rows under the north pins
# The LLR and register ports sit in the stretches between the band's SRAMs, so their first registers need rows
# along the north edge there. The strip is cut everywhere else.
set band_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $partition_master} {
    set box [$inst getBBox]
    lappend band_boxes [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
  }
}
set band_boxes [lsort -real -index 0 $band_boxes]
set north_spans {}
set cut_lx $core_lx
foreach box [concat $band_boxes [list [list $core_ux $core_ux]]] {
  lassign $box box_lx box_ux
  if {$box_lx - $cut_lx > 2 * $queue_channel} {
    lappend north_spans [list [expr {$cut_lx + $bank_halo}] [expr {$box_lx - $bank_halo}]]
  }
  set cut_lx [expr {max($cut_lx, $box_ux)}]
}
set cut_lx $core_lx
foreach span [concat [lsort -real -index 0 [concat $kept_spans $north_spans]] [list [list $core_ux $core_ux]]] {
  lassign $span span_lx span_ux
  if {$span_lx > $cut_lx} {
    cut_rows_in $cut_lx $north_cut_uy $span_lx $core_uy
  }
  set cut_lx [expr {max($cut_lx, $span_ux)}]
}
cut_rows_in $core_lx [lindex $rows 1] $core_ux $band_ly

# Cut halos and place taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo

# Check the kept rows hold the cells
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_tap $master]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set kept_area [row_area]
set planned_share [expr {$cell_area * (1.0 + $growth_margin) / $kept_area}]
set summary [open $results_dir/rows.txt w]
foreach {label value} [list \
    "band rows up to y (um)" [format %.3f $band_cut_ly] \
    "rows kept in the band above that (x spans, um)" $kept_spans \
    "rows kept along the north edge from y (um)" [format %.3f $north_cut_uy] \
    "north strip spans (um)" $north_spans \
    "row area kept, halos cut (um2)" [format %.1f $kept_area] \
    "planned cells over the kept rows" [format "%.1f %%" [expr {100 * $planned_share}]]] {
  puts $summary "$label\t$value"
  puts "$label: $value"
}
close $summary
if {$planned_share > $target_utilization} {
  error "the kept rows are too few for the top's cells"
}

report_utilization
save_stage 2_macros
