# Share of super-low threshold cells

set check slvt
source [file dirname [info script]]/common.tcl

set highest 0.32

open_layout

# Count cells by threshold voltage
# Fill, decaps, taps and macros are left out. The flavour is the suffix of the ASAP7 cell name (R, L or SL).
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set unknown {}
foreach inst [$block getInsts] {
  if {[kind_of $inst] ne "cell"} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [area_of $inst]}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
foreach flavour {R L SL} {
  if {$total > 0} {
    puts [format "slvt cells %-2s %6d (%.1f %%), %.0f um2 (%.1f %% of the area)" $flavour [dict get $counts $flavour] \
            [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour] \
            [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
  }
}

# Check the share
if {[llength $unknown] > 0} {
  verdict flavours 0 "[llength $unknown] cells of no known threshold voltage, such as [lsort -unique [lrange $unknown 0 4]]"
} elseif {$total == 0} {
  verdict share 0 "no standard cells found"
} else {
  set share [expr {double([dict get $counts SL]) / $total}]
  verdict share [expr {$share <= $highest}] [format "%d of %d cells are SLVT, %.1f %%, allowed up to %.0f %%" \
    [dict get $counts SL] $total [expr {100 * $share}] [expr {100 * $highest}]]
}

finish
