# Utilization and outline

set check utilization
source [file dirname [info script]]/common.tcl

# Set the limits
# A core under 47% was sized too large, since the outline leaves 15% for the tree, repair and spares.
set lowest 0.47
set highest 0.54
set square_tolerance 0.05

open_layout

# Sum areas by kind
set areas [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0]
set counts [dict create cell 0 tap 0 macro 0 fill 0]
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  dict set areas $kind [expr {[dict get $areas $kind] + [area_of $inst]}]
  dict incr counts $kind
}
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
set core_area [expr {$width * $height}]
puts [format "utilization areas: cells %.0f um2 (%d), taps %.0f um2 (%d), macros %.0f um2 (%d), fill %.0f um2 (%d), core %.3f x %.3f um" \
        [dict get $areas cell] [dict get $counts cell] [dict get $areas tap] [dict get $counts tap] \
        [dict get $areas macro] [dict get $counts macro] [dict get $areas fill] [dict get $counts fill] $width $height]

# Check utilization
# The core counts cells, taps and banks over its whole area. The top counts its own cells and taps over the
# area that its partitions and SRAMs leave.
set own [expr {[dict get $areas cell] + [dict get $areas tap]}]
if {$level eq "core"} {
  set utilization [expr {($own + [dict get $areas macro]) / $core_area}]
  set basis [format "cells, taps and banks over the %.0f um2 core" $core_area]
  set ok [expr {$utilization >= $lowest && $utilization <= $highest}]
  set allowed [format "allowed %.0f to %.0f %%" [expr {100 * $lowest}] [expr {100 * $highest}]]
} else {
  set free [expr {$core_area - [dict get $areas macro]}]
  set utilization [expr {$own / $free}]
  set basis [format "own cells and taps over the %.0f um2 left by the macros" $free]
  set ok [expr {$utilization <= $highest}]
  set allowed [format "allowed up to %.0f %%" [expr {100 * $highest}]]
}
if {[dict get $counts cell] == 0} {
  verdict area 0 "no standard cells found"
} else {
  verdict area $ok [format "%.1f %% %s, %s" [expr {100 * $utilization}] $basis $allowed]
}

# Check the outline
# Only the core is asked to be near-square. The top's shape follows its 2 x 2 array and the north band.
set ratio [expr {$width / $height}]
if {$level eq "core"} {
  verdict outline [expr {abs($ratio - 1.0) <= $square_tolerance}] \
    [format "%.3f x %.3f um, width over height %.3f, allowed %.2f to %.2f" $width $height $ratio \
       [expr {1.0 - $square_tolerance}] [expr {1.0 + $square_tolerance}]]
} else {
  puts [format "utilization outline: %.3f x %.3f um, width over height %.3f, not judged at the top" $width $height $ratio]
}

finish
