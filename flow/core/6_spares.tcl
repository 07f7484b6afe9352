# Core spare cells

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/spares.tcl
source [file dirname [info script]]/settings.tcl

open_stage 5_scan_swap

# Seed the bank-pair channels
set banks [dict create]
foreach inst [insts_of_master "^${bank_master}$"] {
  regexp {bank\D{0,3}(\d+)} [$inst getName] -> number
  dict set banks $number [$inst getBBox]
}
set groups {}
foreach {row numbers} $bank_rows {
  foreach {west east} $numbers {
    set west_box [dict get $banks $west]
    set east_box [dict get $banks $east]
    set x [to_microns [expr {([$west_box xMax] + [$east_box xMin]) / 2}]]
    set y [to_microns [expr {([$west_box yMin] + [$west_box yMax]) / 2}]]
    lappend groups [list $x $y]
  }
}

# Grid the middle band
set core [[block] getCoreArea]
set band_lx [to_microns [$core xMin]]
set band_ux [to_microns [$core xMax]]
set band_ly [expr {[to_microns [[dict get $banks [lindex [dict get $bank_rows south] 0]] yMax]] + $bank_halo}]
set band_uy [expr {[to_microns [[dict get $banks [lindex [dict get $bank_rows north] 0]] yMin]] - $bank_halo}]
set columns [expr {int(ceil(($band_ux - $band_lx) / $spare_grid_pitch))}]
set lines [expr {int(ceil(($band_uy - $band_ly) / $spare_grid_pitch))}]
set pitch_x [expr {($band_ux - $band_lx) / $columns}]
set pitch_y [expr {($band_uy - $band_ly) / $lines}]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend groups [list [expr {$band_lx + ($column + 0.5) * $pitch_x}] \
                         [expr {$band_ly + ($line + 0.5) * $pitch_y}]]
  }
}
puts [format "middle band grid %d x %d at %.1f x %.1f um" $columns $lines $pitch_x $pitch_y]

# Cover the remaining rows
# The reach is measured from the middle of a placed group, so the sampling step and the spread of a
# group's cells about its point are kept in hand.
set sample_step 2.0
set spread 2.0
lassign [cover_rows $groups [expr {$spare_reach - $sample_step - $spread}] $sample_step] groups furthest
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
  add_spare_group $index $x $y [concat $cells] ${spare_tie}_ASAP7_75t_$spare_flavour \
    $clock_net $enable_net taken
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
