# Top pin placement

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/pins.tcl
source [file dirname [info script]]/settings.tcl

open_stage 2_macros

set core [[block] getCoreArea]
set core_lx [to_microns [$core xMin]]
set core_ly [to_microns [$core yMin]]

# Find the free stretches
set band_macros {}
set partitions {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    lappend partitions [$inst getBBox]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend band_macros [$inst getBBox]
  }
}
set band_macros [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $band_macros]
set stretches {}
for {set index 1} {$index < [llength $band_macros]} {incr index} {
  set lx [expr {[to_microns [[lindex $band_macros [expr {$index - 1}]] xMax]] + $bank_halo}]
  set ux [expr {[to_microns [[lindex $band_macros $index] xMin]] - $bank_halo}]
  if {$ux - $lx > 2 * $queue_channel} {
    lappend stretches [list $lx $ux]
  }
}
set vertical_lx 1e9
set vertical_ux -1e9
set horizontal_ly 1e9
set horizontal_uy -1e9
foreach box $partitions {
  if {[to_microns [$box xMin]] < $core_lx + 1.0} {
    set vertical_lx [expr {min($vertical_lx, [to_microns [$box xMax]])}]
  } else {
    set vertical_ux [expr {max($vertical_ux, [to_microns [$box xMin]])}]
  }
  if {[to_microns [$box yMin]] < $core_ly + 1.0} {
    set horizontal_ly [expr {min($horizontal_ly, [to_microns [$box yMax]])}]
  } else {
    set horizontal_uy [expr {min($horizontal_uy == -1e9 ? 1e9 : $horizontal_uy, [to_microns [$box yMin]])}]
  }
}
set pin_clearance 0.2
set vertical_lx [expr {$vertical_lx + $pin_clearance}]
set vertical_ux [expr {$vertical_ux - $pin_clearance}]
set horizontal_ly [expr {$horizontal_ly + $pin_clearance}]
set horizontal_uy [expr {$horizontal_uy - $pin_clearance}]
puts [format "band stretches %s, vertical channel %.3f to %.3f, horizontal channel %.3f to %.3f" \
        $stretches $vertical_lx $vertical_ux $horizontal_ly $horizontal_uy]

# Place the north pins
set straps [dict create M5 $m5_strap M6 $m6_strap M7 $m7_strap]
set moved_bits {}
foreach member [concat {*}[dict values $north_groups] $west_ports $east_ports] {
  if {[regexp {^(\w+)\\\[(\d+)\\\]$} $member -> base bit]} {
    lappend moved_bits "$base\[$bit\]"
  }
}
set north [pin_group_ports $north_groups $moved_bits]
foreach {group bterms} $north stretch [lrange $stretches 0 1] {
  lassign $stretch lx ux
  place_pin_row [list $group $bterms] north M5 $lx $ux $straps $core_lx $pin_pitch_tracks $pin_group_gap
}

# Place the south pins
place_pin_row [pin_group_ports $south_groups $moved_bits] south {M5 M7} $vertical_lx $vertical_ux $straps $core_lx \
  $pin_pitch_tracks $pin_group_gap

# Place the sample bus
set west {}
foreach port $west_ports {
  lappend west {*}[ports_matching $port]
}
set east {}
foreach port $east_ports {
  lappend east {*}[ports_matching $port]
}
place_pin_column $west west $side_layers $horizontal_ly $horizontal_uy $straps $core_ly
place_pin_column $east east $side_layers $horizontal_ly $horizontal_uy $straps $core_ly
check_all_pins_placed

save_stage 3_pins
