# Core global placement

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/settings.tcl

open_stage 6_spares

# Find the middle band and the north gap
set north_banks {}
set south_top 0
set north_bottom [[[block] getCoreArea] yMax]
foreach inst [insts_of_master "^${bank_master}$"] {
  regexp {bank\D{0,3}(\d+)} [$inst getName] -> number
  if {$number in [dict get $bank_rows north]} {
    set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
    lappend north_banks [$inst getBBox]
  } else {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  }
}
set band_lx [to_microns [[[block] getCoreArea] xMin]]
set band_ly [expr {[to_microns $south_top] + $bank_halo}]
set band_uy [expr {[to_microns $north_bottom] - $bank_halo}]
set north_banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $north_banks]
set gap_lx [expr {[to_microns [[lindex $north_banks 1] xMax]] + $bank_halo}]
set gap_ux [expr {[to_microns [[lindex $north_banks 2] xMin]] - $bank_halo}]
set core_uy [to_microns [[[block] getCoreArea] yMax]]

# Find the link registers
proc port_of {net} {
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            set next [$out getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}
set links [dict create]
foreach inst [[block] getInsts] {
  if {![is_flop [$inst getMaster]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {($data ne "NULL" && [llength [$data getBTerms]] > 0) || [port_of [[$inst findITerm QN] getNet]] ne ""} {
    dict set links $inst 1
  }
}

# Fence them along the north edge by the pins
set region [odb::dbRegion_create [block] links]
odb::dbBox_create $region [to_dbu $gap_lx] [to_dbu [expr {$core_uy - $link_depth}]] [to_dbu $gap_ux] [to_dbu $core_uy]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region links]
foreach inst [dict keys $links] {
  $group addInst $inst
}
puts [format "links: %d registers in (%.1f %.1f) (%.1f %.1f)" [dict size $links] $gap_lx \
        [expr {$core_uy - $link_depth}] $gap_ux $core_uy]

# Collect the control registers
set registers {}
foreach inst [[block] getInsts] {
  if {![regexp {^\\?([a-z_0-9]+)\.} [$inst getName] -> module] || $module ni $control_modules
      || [dict exists $links $inst]} {
    continue
  }
  lappend registers $inst
}

# Add their input cones
set members [dict create]
foreach inst $registers {
  dict set members $inst 1
}
set queue $registers
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        set driver [$source getInst]
        set master [$driver getMaster]
        if {![$source isOutputSignal] || [dict exists $members $driver] || [$master isBlock] || [is_flop $master]
            || [regexp {^(TIE|ICG)} [$master getName]]} {
          continue
        }
        dict set members $driver 1
        lappend next $driver
      }
    }
  }
  set queue $next
}

# Drop logic shared with others
set cone_cells [lrange [dict keys $members] [llength $registers] end]
set changed 1
while {$changed} {
  set changed 0
  foreach inst $cone_cells {
    if {![dict exists $members $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $members [$load getInst]] && [dict exists $members $inst]} {
          dict unset members $inst
          set changed 1
        }
      }
    }
  }
}

# Fence the control at the west end
set region [odb::dbRegion_create [block] control]
set control_ux [expr {$band_lx + $control_width}]
set control_uy [expr {$band_uy - $control_clearance}]
odb::dbBox_create $region [to_dbu $band_lx] [to_dbu $band_ly] [to_dbu $control_ux] [to_dbu $control_uy]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region control]
set area 0.0
foreach inst [dict keys $members] {
  $group addInst $inst
  set area [expr {$area + [master_area [$inst getMaster]]}]
}
puts [format "control: %d cells, %.1f um2 in (%.1f %.1f) (%.1f %.1f), %.0f %% of the box" [dict size $members] \
        $area $band_lx $band_ly $control_ux $control_uy \
        [expr {100 * $area / (($control_ux - $band_lx) * ($control_uy - $band_ly))}]]

# Place for timing and routes
global_placement -timing_driven -routability_driven \
  -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

report_utilization
save_stage 7_global_place
