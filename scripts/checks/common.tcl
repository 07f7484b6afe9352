# Common steps of the own checks

# Choose the level and its database
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set level core
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
if {$level ni {core top}} {
  puts "$check: FAIL, unknown level $level"
  exit 1
}
set design ldpc_$level
set database $root/build/$design/final/$design.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set out_dir $root/build/checks
if {[info exists ::env(CHECK_OUT)]} {
  set out_dir $::env(CHECK_OUT)
}
set threads 2
if {[info exists ::env(CHECK_THREADS)]} {
  set threads $::env(CHECK_THREADS)
}
set passed 0
set failed 0

source $root/flow/$level/settings.tcl
set_thread_count $threads
puts "$check: $design from $database"

# Judge and count items
proc verdict {item ok detail} {
  if {$ok} {
    incr ::passed
    puts "$::check $item: PASS, $detail"
  } else {
    incr ::failed
    puts "$::check $item: FAIL, $detail"
  }
}

proc give_up {reason} {
  puts "$::check: FAIL, $reason"
  exit 1
}

proc finish {} {
  puts "$::check $::level: $::passed passed, $::failed failed"
  if {$::failed > 0 || $::passed == 0} {
    exit 1
  }
  exit 0
}

# Read the layout
# A DEF needs the LEFs first, and an .odb carries its own. Pass lefs_read when the caller has read them.
proc open_layout {{lefs_read 0}} {
  global database platform_dir
  if {![file exists $database]} {
    give_up "no database $database"
  }
  if {[file extension $database] eq ".def"} {
    if {!$lefs_read} {
      read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
      foreach flavour {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
      }
      foreach master $::macro_masters {
        if {$master eq "ldpc_core"} {
          read_lef $::core_lef
        } else {
          read_lef $platform_dir/lef/$master.lef
        }
      }
    }
    read_def $database
  } else {
    read_db $database
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    give_up "$database holds no placed design"
  }
  set ::block $block
  set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return $block
}

# Measure instances
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    return fill
  }
  if {[regexp {^TAPCELL} $name]} {
    return tap
  }
  return cell
}

proc centre_of {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
