# Static drop at the partitions' supply pins

set check ir_partitions
set ::env(CHECK_LEVEL) top
source [file dirname [info script]]/common.tcl

# Set the limits and the load figures
set supply 0.7
set top_limit 2.0
set stack_limit 3.0
set current_tolerance 0.02
set sram_power_mw {fakeram_256x64 3.0 fakeram_256x128 5.0}
set rails {VDD VSS}
if {[info exists ::env(IR_RAILS)]} {
  set rails $::env(IR_RAILS)
}

# Name the inputs
proc input {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  } else {
    set path $default
  }
  if {![file exists $path]} {
    give_up "missing input $path ($variable)"
  }
  return $path
}

set sources_file [input IR_SOURCES $root/signoff/ldpc_top.toml]
set spef [input IR_SPEF $root/build/signoff/ldpc_top/parasitics/TT.spef]
set sdc [input IR_SDC $root/constraints/ldpc_top.sdc]
set partition_figures [input IR_PARTITION_FIGURES $root/runs/signoff.csv]
set partition_report [input IR_PARTITION_REPORT $root/build/signoff/ldpc_core/report.json]
set partition_ir [input IR_PARTITION_IR $root/build/signoff/ldpc_core/ir]
set partition_lib [input IR_PARTITION_LIB $root/build/ldpc_core/final/ldpc_core_tt.lib]
set rules [input IR_RULES $platform_dir/rcx_patterns.rules]
set work $out_dir/ir_partitions
file mkdir $work
foreach name {sources_file spef sdc partition_figures partition_report partition_ir partition_lib rules} {
  puts "ir_partitions input $name: [set $name]"
}

# Read the partition's own figures
set partition_mw ""
set handle [open $partition_figures]
foreach line [split [read $handle] "\n"] {
  set fields [split $line ,]
  if {[lindex $fields 0] eq "ldpc_core" && [lindex $fields 1] eq "power_mw"} {
    set partition_mw [lindex $fields 2]
  }
}
close $handle
if {![string is double -strict $partition_mw] || $partition_mw <= 0} {
  give_up "no ldpc_core power_mw in $partition_figures"
}

# Read the partition's own drop
# The report's figures table holds each figure as a bare number; the checks repeat it inside objects.
set handle [open $partition_report]
set report [read $handle]
close $handle
if {![regexp {"ir_drop_pct"\s*:\s*([-0-9.eE+]+)} $report -> partition_drop] || ![string is double -strict $partition_drop]} {
  give_up "no figure ir_drop_pct in $partition_report"
}
puts [format "ir_partitions partition: %.4f mW each, own drop %.4f %% (worse rail, taken for both)" \
        $partition_mw $partition_drop]

# Read the bump feed points
# Only the [power] table's sources lines count, so that the check sees the same points as the sign-off run.
proc read_sources {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set section ""
  set sources [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\[+([^\]]+)\]+\s*$} $line -> name]} {
      set section $name
      continue
    }
    if {$section ne "power" || ![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net body]} {
      continue
    }
    set points {}
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]} $body] {
      lappend points [list $layer $x $y]
    }
    if {[llength $points] == 0} {
      give_up "sources.$net in $path holds no point"
    }
    dict set sources $net $points
  }
  return $sources
}
set sources [read_sources $sources_file]
foreach rail $rails {
  if {![dict exists $sources $rail]} {
    give_up "no sources.$rail in the \[power\] table of $sources_file"
  }
  puts "ir_partitions sources $rail: [llength [dict get $sources $rail]] points"
}

# Read the libraries at the power corner
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $partition_lib

# Open a copy of the layout
# The copy is changed in memory below and never written back.
if {![file exists $database]} {
  give_up "no database $database"
}
set copy $work/[file tail $database]
file copy -force $database $copy
set database $copy
open_layout
puts "ir_partitions layout: $database"

# Check that every feed point lies on its rail
# The solver joins a point that misses the rail's shapes to a nearby node without a warning, so a bump list left
# over from another strap pattern would be judged as if it fitted.
proc layer_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    give_up "no net $rail"
  }
  set missed {}
  set shapes [dict create]
  set points [dict get $sources $rail]
  foreach point $points {
    lassign $point layer x y
    if {![dict exists $shapes $layer]} {
      dict set shapes $layer [layer_boxes $net $layer]
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach box [dict get $shapes $layer] {
      lassign $box left bottom right top
      if {$px >= $left && $px <= $right && $py >= $bottom && $py <= $top} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend missed "$layer ($x, $y)"
    }
  }
  if {[llength $missed] > 0} {
    give_up "[llength $missed] of [llength $points] sources of $rail lie on no shape of $rail, first [lindex $missed 0]"
  }
  puts "ir_partitions sources $rail: every point on a shape of its rail"
}

# Compute the top's own power
# Activity is the default one for every input, since the layout carries no simulation activity.
read_sdc $sdc
read_spef $spef
set_power_activity -input -activity 0.1 -duty 0.5
report_power
set groups [sta::design_power [sta::cmd_scene]]
set top_total_mw [expr {1e3 * [lindex $groups 3]}]
set library_macro_mw [expr {1e3 * [lindex $groups 19]}]
set cells_mw [expr {$top_total_mw - $library_macro_mw}]

# Set each SRAM to its estimate
set sram_mw 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power_mw $master]} {
    set power [dict get $sram_power_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set sram_mw [expr {$sram_mw + $power}]
  } elseif {$master eq "ldpc_core"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  give_up "no ldpc_core instance in $database"
}
set total_mw [expr {$cells_mw + $sram_mw + [llength $partitions] * $partition_mw}]
puts [format "ir_partitions power: top cells %.2f mW (report_power with SPEF, default activity), SRAMs %.2f mW (estimates),\
 %d partitions of %.2f mW, total %.2f mW" $cells_mw $sram_mw [llength $partitions] $partition_mw $total_mw]

# Read a dictionary entry with a default
proc value_of {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

# Map a point of an instance's master into the top
proc to_top {inst x y} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}]] }
    MY { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}]] }
    default { give_up "[$inst getName] has orientation [$inst getOrient]" }
  }
}

# Write the load macros
# Each load has one M6 pin, small enough to lie within the partition's 0.288 um strap under its centre.
set pin_um 0.064
set lef $work/ir_loads.lef
set handle [open $lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach rail $rails {
  set use [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
  puts $handle "MACRO ir_load_$rail\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $pin_um BY $pin_um ;"
  puts $handle "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $handle "        RECT 0 0 $pin_um $pin_um ;\n    END\n  END $rail\nEND ir_load_$rail\n"
}
puts $handle "END LIBRARY"
close $handle
read_lef -library $lef

# Turn the partitions' supply pins into top wires
# A partition's pin joins its straps through one node of the instance. The straps are drawn as top wires instead and
# the instance is taken off the rails, so that its current can only leave the grid where its loads sit.
set tech [ord::get_db_tech]
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    give_up "no net $rail"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set straps 0
  foreach inst $partitions {
    set mterm [[$inst getMaster] findMTerm $rail]
    if {$mterm eq "NULL"} {
      give_up "ldpc_core has no pin $rail"
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        lassign [to_top $inst [$shape xMin] [$shape yMin]] x0 y0
        lassign [to_top $inst [$shape xMax] [$shape yMax]] x1 y1
        odb::dbSBox_create $wire $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
        incr straps
      }
    }
    set iterm [$inst findITerm $rail]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  dict set pin_shapes $rail $straps
  puts "ir_partitions $rail: [expr {$straps / [llength $partitions]}] pin shapes a partition drawn on the top"
}

# Read where the partition draws its current
# The partition's own run feeds its M6 pins as ideal sources, so its M5-M6 via currents are the shares that each
# point of a pin carries.
proc read_shares {path} {
  set handle [open $path]
  gets $handle
  set shares {}
  set sum 0.0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {$layer0 eq "M5" && $layer1 eq "M6"} {
      lappend shares [list $x1 $y1 $current]
      set sum [expr {$sum + $current}]
    } elseif {$layer0 eq "M6" && $layer1 eq "M5"} {
      lappend shares [list $x0 $y0 $current]
      set sum [expr {$sum + $current}]
    }
  }
  close $handle
  if {[llength $shares] == 0 || $sum <= 0} {
    give_up "no M5-M6 via currents in $path"
  }
  return [list $shares $sum]
}

# Place the loads on the pins
set dbu_per_um [$tech getDbUnitsPerMicron]
set pin_dbu [expr {round($pin_um * $dbu_per_um)}]
set partition_current [expr {$partition_mw * 1e-3 / $supply}]
foreach rail $rails {
  lassign [read_shares $partition_ir/$rail.current.csv] shares share_sum
  set master [[ord::get_db] findMaster ir_load_$rail]
  set net [$block findNet $rail]
  set count 0
  foreach inst $partitions {
    foreach share $shares {
      lassign $share x y current
      lassign [to_top $inst [expr {round($x * $dbu_per_um)}] [expr {round($y * $dbu_per_um)}]] top_x top_y
      set name ir_load_${rail}_[incr count]
      set load [odb::dbInst_create $block $master $name]
      $load setLocation [expr {$top_x - $pin_dbu / 2}] [expr {$top_y - $pin_dbu / 2}]
      $load setPlacementStatus FIRM
      [$load findITerm $rail] connect $net
      set power [expr {$partition_current * $current / $share_sum * $supply}]
      set_pdnsim_inst_power -inst $name -power $power
    }
  }
  dict set load_counts $rail $count
  puts [format "ir_partitions %s: %d loads, %d a partition, %.3f mA a partition (partition's own run: %.3f mA)" \
          $rail $count [llength $shares] [expr {1e3 * $partition_current}] [expr {1e3 * $share_sum}]]
}

# Set the layer resistances
# M1 to M7 and the vias take the platform's values. M8 and M9 have none there, so they take the extraction rules'.
source $platform_dir/setRC.tcl
proc rule_resistance {path metal} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set start [lsearch -exact $lines "Metal $metal RESOVER 0"]
  if {$start < 0} {
    give_up "no Metal $metal RESOVER table in $path"
  }
  set value [lindex [lindex $lines [expr {$start + 2}]] 3]
  if {![string is double -strict $value] || $value <= 0} {
    give_up "no resistance for Metal $metal in $path"
  }
  return $value
}
foreach metal {8 9} {
  set resistance [rule_resistance $rules $metal]
  set_layer_rc -layer M$metal -resistance $resistance
  puts "ir_partitions M$metal resistance $resistance from [file tail $rules]"
}

# Write the feed points
proc write_sources {rail points voltage path} {
  set handle [open $path w]
  foreach point $points {
    lassign $point layer x y
    if {$layer ne "M9"} {
      give_up "source of $rail on $layer, expected M9"
    }
    puts $handle [format "%.4f, %.4f, 0.1, %.3f" $x $y $voltage]
  }
  close $handle
}

# Judge a rail from the pin voltages
proc judge_rail {rail voltage_file} {
  global supply top_limit stack_limit partition_drop
  set handle [open $voltage_file]
  gets $handle
  set worst [dict create pins {-1 ""} cells {-1 ""}]
  set rows [dict create pins 0 cells 0]
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      close $handle
      give_up "unparsed line in $voltage_file: $line"
    }
    lassign $fields inst terminal layer x y voltage
    set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
    set kind [expr {[string match ir_load_* $inst] ? "pins" : "cells"}]
    dict incr rows $kind
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop "$inst ($x, $y)"]
    }
  }
  close $handle
  foreach kind {pins cells} {
    if {[dict get $rows $kind] == 0} {
      give_up "$voltage_file has no rows of $kind"
    }
  }
  lassign [dict get $worst pins] pin_drop pin_where
  lassign [dict get $worst cells] cell_drop cell_where
  set pin_pct [expr {100.0 * $pin_drop / $supply}]
  set cell_pct [expr {100.0 * $cell_drop / $supply}]
  set stack_pct [expr {$pin_pct + $partition_drop}]
  verdict "$rail pins" [expr {$pin_pct <= $top_limit}] \
    [format "%.3f %% (%.2f mV) at %s, of %d partition pin loads, at most %.1f %%" \
       $pin_pct [expr {1e3 * $pin_drop}] $pin_where [dict get $rows pins] $top_limit]
  # Show the top's own cells without a verdict
  # The sign-off run judges them, with the bench's activity; this run takes a default activity.
  puts [format "ir_partitions %s cells: %.3f %% (%.2f mV) at %s, of %d top pins, judged by the sign-off run" \
          $rail $cell_pct [expr {1e3 * $cell_drop}] $cell_where [dict get $rows cells]]
  verdict "$rail stack" [expr {$stack_pct <= $stack_limit}] \
    [format "%.3f %% = %.3f %% to the worst partition pin + %.3f %% in the partition, at most %.1f %%" \
       $stack_pct $pin_pct $partition_drop $stack_limit]
}

# Check where the partitions' current enters
# The straps are off the instance, so every ampere of a partition must come down the top's M6-M7 vias over it. The
# file gives no direction, so the vias must carry at least that sum, and nearly all of them must take a share.
proc judge_entry {rail em_file} {
  global partitions partition_current current_tolerance dbu_per_um
  set boxes {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] / double($dbu_per_um)}] [expr {[$box yMin] / double($dbu_per_um)}] \
                     [expr {[$box xMax] / double($dbu_per_um)}] [expr {[$box yMax] / double($dbu_per_um)}]]
  }
  set handle [open $em_file]
  gets $handle
  set vias [dict create]
  set strap [dict create]
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    set pair $layer0-$layer1
    if {$pair ni {M6-M7 M7-M6 M6-M6}} {
      continue
    }
    foreach box $boxes {
      lassign $box name left bottom right top
      if {$x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top} {
        if {$pair eq "M6-M6"} {
          if {$current > [value_of $strap $name 0.0]} {
            dict set strap $name $current
          }
        } else {
          dict lappend vias $name $current
        }
        break
      }
    }
  }
  close $handle
  foreach box $boxes {
    set name [lindex $box 0]
    set currents [value_of $vias $name {}]
    set count [llength $currents]
    set entered 0.0
    foreach current $currents {
      set entered [expr {$entered + $current}]
    }
    set taking 0
    if {$count > 0} {
      set least [expr {0.01 * $partition_current / $count}]
      foreach current $currents {
        if {$current >= $least} {
          incr taking
        }
      }
    }
    set share [expr {$count > 0 ? double($taking) / $count : 0.0}]
    set ok [expr {$entered >= (1.0 - $current_tolerance) * $partition_current && $share >= 0.9}]
    verdict "$rail entry $name" $ok \
      [format "%.3f mA down %d M6-M7 vias for %.3f mA of loads, %.1f %% of the vias take over 1 %% of a mean share\
 (at least %.0f %% of the load and 90 %% of the vias); largest M6 piece inside %.3f mA" [expr {1e3 * $entered}] $count \
         [expr {1e3 * $partition_current}] [expr {100 * $share}] [expr {100 * (1.0 - $current_tolerance)}] \
         [expr {1e3 * [value_of $strap $name 0.0]}]]
  }
}

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach rail $rails {
  set started [clock seconds]
  set vsrc $work/$rail.vsrc
  write_sources $rail [dict get $sources $rail] [expr {$rail eq "VDD" ? $supply : 0.0}] $vsrc
  set voltage_file $work/$rail.voltage.csv
  set em_file $work/$rail.current.csv
  file delete -force $voltage_file $em_file
  puts "ir_partitions $rail: solving"
  analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $voltage_file -enable_em -em_outfile $em_file
  if {![file exists $voltage_file] || ![file exists $em_file]} {
    give_up "analyze_power_grid wrote no results for $rail"
  }
  puts "ir_partitions $rail: solved in [expr {[clock seconds] - $started}] s"
  judge_rail $rail $voltage_file
  judge_entry $rail $em_file
}

finish
