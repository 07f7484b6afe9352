# Top sessions at both corners

# Read cells, SRAMs and partitions at SS and FF
# The SRAMs have a typical view only, so the same Liberty serves both corners and the constraints derate it. Each
# partition is read from the view of its corner.
proc read_corner_libraries {} {
  global lef_dir lib_dir
  define_corners {*}[dict keys $::corners]
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef [macro_lef $macro]
  }
  dict for {corner suffix} $::corners {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $suffix]
      }
    }
    foreach macro $::macro_masters {
      if {$macro eq $::partition_master} {
        read_liberty -corner $corner [dict get $::partition_libs $corner]
      } else {
        read_liberty -corner $corner [macro_lib $macro]
      }
    }
  }
  puts "partition views: [dict get $::partition_libs ss] (ss), [dict get $::partition_libs ff] (ff)"
}

# Open a stage behind the clock tree
# The constraints are read with the tree built, so clocks are propagated and the port budgets count from the
# registers' mean clock arrival.
proc open_clocked_stage {stage} {
  read_corner_libraries
  read_db $::results_dir/$stage.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_layout_rules
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Report setup at SS and hold at FF
proc report_corners {label} {
  set setup_scene [sta::find_scene ss]
  set hold_scene [sta::find_scene ff]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $setup_scene max]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $setup_scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $hold_scene min]]
  set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $hold_scene min]]
  puts [format "%s: setup at SS %.1f ps, TNS %.1f ps; hold at FF %.1f ps, TNS %.1f ps" $label \
          $setup $setup_total $hold $hold_total]
  return [list $setup $hold]
}

# Write the worst paths of both corners
proc write_path_report {file} {
  report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap input_pins fanout} \
    -digits 1 > $file
  report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap input_pins fanout} \
    -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Read a partition's clock latency from its view
# The view gives the latency inside the partition as max_clock_tree_path (late) and min_clock_tree_path (early)
# arcs on its clock pin, rising edge, in a table over the input slew, which is read at the slew given. A view
# without them, such as the placed core's, has no tree inside and counts as 0.
proc partition_latency {corner side slew} {
  set file [open [dict get $::partition_libs $corner]]
  set text [read $file]
  close $file
  set kind [expr {$side eq "late" ? "max_clock_tree_path" : "min_clock_tree_path"}]
  set pattern {timing_type\s*:\s*KIND\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?values\s*\(\s*"([^"]*)"}
  if {![regexp [string map [list KIND $kind] $pattern] $text -> template values]} {
    return 0.0
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern {lu_table_template\s*\(\s*NAME\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"}
  if {![regexp [string map [list NAME $template] $pattern] $text -> index]} {
    error "no template $template in [dict get $::partition_libs $corner]"
  }
  set index [split [string map {" " ""} $index] ,]
  if {[llength $index] != [llength $values]} {
    error "$kind of [dict get $::partition_libs $corner] has [llength $values] values for [llength $index] slews"
  }

  # Interpolate, or extend the end segments
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $slew > [lindex $index [expr {$at + 1}]]} {incr at} {}
  lassign [lrange $index $at [expr {$at + 1}]] low high
  lassign [lrange $values $at [expr {$at + 1}]] early late
  return [expr {$early + ($late - $early) * ($slew - $low) / ($high - $low)}]
}

# Write clock latency by group
# Latency is the clock arrival at each clock pin, late at SS and early at FF, derates included. A partition's
# registers are clocked at its pin's arrival plus the latency inside it, from its view of that corner.
proc write_latency_report {file_name} {
  set file [open $file_name w]
  foreach {corner side arrival slew} {ss late arrival_max_rise slew_max ff early arrival_min_rise slew_min} {
    set groups [dict create]
    foreach clock {clk_dec clk_tx clk_reg} {
      foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_name [[$pin instance] cell]]
        if {[string match ICG* $cell]} {
          continue
        }
        set time [get_property $pin $arrival]
        if {$cell in $::sram_masters} {
          dict lappend groups "$clock SRAM pins" $time
        } elseif {$cell eq $::partition_master} {
          set inside [partition_latency $corner $side [get_property $pin $slew]]
          dict lappend groups "$clock partition pins" $time
          dict lappend groups "$clock partition latency inside" $inside
          dict lappend groups "$clock partition registers" [expr {$time + $inside}]
        } else {
          dict lappend groups "$clock registers" $time
        }
      }
    }
    dict for {group times} $groups {
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "latency %s %s, %s: %d pins, %.1f to %.1f ps, mean %.1f, spread %.1f" $corner $side $group \
                  [llength $times] $least $most $mean [expr {$most - $least}]]
      puts $line
      puts $file $line
    }
  }
  close $file
}
