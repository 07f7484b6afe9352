# Layout session setup

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# Read libraries
proc read_libraries {} {
  global lef_dir lib_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef [macro_lef $macro]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
  }
  foreach macro $::macro_masters {
    read_liberty [macro_lib $macro]
  }
}

proc macro_lef {master} {
  if {[info exists ::macro_views($master)]} {
    return [lindex $::macro_views($master) 0]
  }
  return $::lef_dir/$master.lef
}

proc macro_lib {master} {
  if {[info exists ::macro_views($master)]} {
    return [lindex $::macro_views($master) 1]
  }
  return $::lib_dir/$master.lib
}

# Set wires, layers and dont_use
proc set_layout_rules {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
}

# Open a saved stage
proc open_stage {stage} {
  read_libraries
  read_db $::results_dir/$stage.odb
  read_sdc $::env(SDC)
  set_layout_rules
}

# Save a stage
proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
  puts "saved $stage"
}

proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
  return [expr {round($microns * [dbu])}]
}

proc to_microns {units} {
  return [expr {double($units) / [dbu]}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc master_area {master} {
  return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

proc is_filler {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc is_tap {master} {
  return [regexp {^TAPCELL} [$master getName]]
}

# Sum areas by kind
proc cell_areas {} {
  set areas [dict create cells 0.0 taps 0.0 macros 0.0 count 0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} {
      continue
    }
    set area [master_area $master]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[is_tap $master]} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
      dict incr areas count
    }
  }
  return $areas
}

proc core_area {} {
  set core [[block] getCoreArea]
  return [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
}

# Report utilization
proc report_utilization {} {
  set areas [cell_areas]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set share [expr {100.0 * $used / [core_area]}]
  puts [format "utilization %.1f %% (cells %.0f, taps %.0f, macros %.0f of core %.0f um2), %d cells" \
          $share [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] \
          [core_area] [dict get $areas count]]
  return $share
}

# Find instances by master
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Find ports in bus order
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp "^(${pattern})(\\\[(\\d+)\\\])?$" $name -> base - bit]} {
      if {$bit eq ""} {
        set bit 0
      }
      lappend found [list $base $bit $bterm]
    }
  }
  set found [lsort -integer -index 1 $found]
  set found [lsort -index 0 $found]
  set bterms {}
  foreach entry $found {
    lappend bterms [lindex $entry 2]
  }
  return $bterms
}

# Expand strap settings
proc strap_options {strap} {
  set options {}
  foreach key {width spacing pitch offset} {
    lappend options -$key [dict get $strap $key]
  }
  return $options
}
