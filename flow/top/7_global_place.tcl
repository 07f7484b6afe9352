# Top global placement

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage 6_spares

# Hold a set of cells beside their pins
# The box spans the pins along their edge, widened by the reach, and grows inward in 2 um steps until the rows
# inside it take the cells' area at the given density. Rows count only where they lie wholly inside the box.
proc pin_region {name pin_pattern edge cell_patterns reach density depth_limit} {
  set pin_lx 1e9
  set pin_ux -1e9
  set pin_ly 1e9
  set pin_uy -1e9
  foreach port [[block] getBTerms] {
    if {![regexp $pin_pattern [$port getName]]} {
      continue
    }
    set box [$port getBBox]
    set pin_lx [expr {min($pin_lx, [to_microns [$box xMin]])}]
    set pin_ux [expr {max($pin_ux, [to_microns [$box xMax]])}]
    set pin_ly [expr {min($pin_ly, [to_microns [$box yMin]])}]
    set pin_uy [expr {max($pin_uy, [to_microns [$box yMax]])}]
  }
  if {$pin_lx > $pin_ux} {
    error "no pins match $pin_pattern for region $name"
  }
  set cells {}
  set area 0.0
  foreach inst [[block] getInsts] {
    foreach pattern $cell_patterns {
      if {[regexp $pattern [$inst getName]]} {
        lappend cells $inst
        set area [expr {$area + [master_area [$inst getMaster]]}]
        break
      }
    }
  }
  if {[llength $cells] == 0} {
    error "no cells match $cell_patterns for region $name"
  }

  # Add the cells between the pins and their registers
  # Synthesis names the gates of a flattened module by number, so the patterns find only its registers, and a
  # buffer or gate between a pin and its register could be placed anywhere. The cells on each pin's net are added,
  # and behind a buffer or inverter those on its other net, as the ports check follows them.
  set gates 0
  set nets {}
  foreach port [[block] getBTerms] {
    if {[regexp $pin_pattern [$port getName]] && [$port getNet] ne "NULL"} {
      lappend nets [$port getNet]
    }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [lsearch -exact $cells $inst] >= 0} {
          continue
        }
        lappend cells $inst
        set area [expr {$area + [master_area $master]}]
        incr gates
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }

  # Grow the box away from the edge
  switch $edge {
    south {lassign [list [expr {$pin_lx - $reach}] $pin_ly [expr {$pin_ux + $reach}] $pin_ly] lx ly ux uy}
    north {lassign [list [expr {$pin_lx - $reach}] $pin_uy [expr {$pin_ux + $reach}] $pin_uy] lx ly ux uy}
    west {lassign [list $pin_lx [expr {$pin_ly - $reach}] $pin_lx [expr {$pin_uy + $reach}]] lx ly ux uy}
    east {lassign [list $pin_ux [expr {$pin_ly - $reach}] $pin_ux [expr {$pin_uy + $reach}]] lx ly ux uy}
    default {error "unknown edge $edge for region $name"}
  }
  set rows 0.0
  set depth 0.0
  while {$rows < $area / $density} {
    set depth [expr {$depth + 2.0}]
    if {$depth > $depth_limit} {
      error [format "no room for region %s (%.1f um2 of cells) within %.0f um of its pins" $name $area $depth_limit]
    }
    switch $edge {
      south {set uy [expr {$pin_ly + $depth}]}
      north {set ly [expr {$pin_uy - $depth}]}
      west {set ux [expr {$pin_lx + $depth}]}
      east {set lx [expr {$pin_ux - $depth}]}
    }
    set rows 0.0
    foreach row [[block] getRows] {
      set box [$row getBBox]
      set row_lx [to_microns [$box xMin]]
      set row_ux [to_microns [$box xMax]]
      set row_ly [to_microns [$box yMin]]
      set row_uy [to_microns [$box yMax]]
      if {$edge in {south north}} {
        set width [expr {min($ux, $row_ux) - max($lx, $row_lx)}]
        if {$width > 0 && $row_ly >= $ly && $row_uy <= $uy} {
          set rows [expr {$rows + $width * ($row_uy - $row_ly)}]
        }
      } else {
        set height [expr {min($uy, $row_uy) - max($ly, $row_ly)}]
        set width [expr {min($ux, $row_ux) - max($lx, $row_lx)}]
        if {$width > 0 && $height >= $row_uy - $row_ly} {
          set rows [expr {$rows + $width * $height}]
        }
      }
    }
  }

  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "region %s: %d cells (%d between pins and registers), %.1f um2, %.1f to %.1f by %.1f to %.1f um (%.1f um2 of rows)" \
          $name [llength $cells] $gates $area $lx $ux $ly $uy $rows]
}

# Keep the output slice beside its pins
# The decoded-output ports sit at the foot of the vertical channel, and out_ready must meet the slice's flops
# there.
pin_region output_slice {^out_} south {^u_output_slice\.} $slice_reach $slice_density $region_depth

# Keep the other port registers beside their pins
# The clk_tx reset synchronizer shares the sample input's region, so that both of its stages stay together. The
# north ports take the strip of rows along the north edge.
foreach {name pins edge cells} $port_regions {
  pin_region $name $pins $edge $cells $port_reach $port_density $region_depth
}

# Place for timing and routes
global_placement -timing_driven -routability_driven \
  -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

report_utilization
save_stage 7_global_place
