# Top spare cells

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/spares.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/rows.tcl

open_stage 5_scan_swap

# Cover the band and channels
# The reach is measured from the middle of a placed group, so the sampling step and the spread of a
# group's cells about its point are kept in hand.
set sample_step 2.0
set spread 2.0
lassign [cover_rows_by_count [expr {$spare_reach - $sample_step - $spread}] $sample_step] groups furthest
puts [format "%d spare groups, furthest row point %.1f um from a group" [llength $groups] $furthest]

# Size the groups
set areas [cell_areas]
set target [expr {$spare_share * $spare_growth * [dict get $areas cells] / [llength $groups]}]
lassign [spare_group_cells $spare_flops $spare_set $spare_flop $target $spare_flavour] cells group_area
puts [format "each group %d cells, %.2f um2 (aim %.2f)" [llength $cells] $group_area $target]

set clock_net [[[block] findBTerm $scan_clock_port] getNet]
set enable_net [[[block] findBTerm $scan_enable_port] getNet]
set taken [row_occupancy]
set report [open $results_dir/spares.txt w]
puts $report "group\tx\ty\tcells"
set index 0
foreach group $groups {
  lassign $group x y
  add_spare_group $index $x $y $cells ${spare_tie}_ASAP7_75t_$spare_flavour $clock_net $enable_net taken
  puts $report [format "%d\t%.2f\t%.2f\t%d" $index $x $y [expr {[llength $cells] + 1}]]
  incr index
}
close $report
global_connect

set spare_area [expr {[dict get [cell_areas] cells] - [dict get $areas cells]}]
puts [format "spare area %.1f um2, %.2f %% of %.1f um2" $spare_area \
        [expr {100.0 * $spare_area / [dict get $areas cells]}] [dict get $areas cells]]
report_utilization
save_stage 6_spares
