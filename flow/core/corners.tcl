# Sessions at both corners

# Read cells and banks at SS and FF
# The banks have a typical view only, so the same Liberty serves both corners, and the constraints derate it.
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
      read_liberty -corner $corner [macro_lib $macro]
    }
  }
}

# Open a stage behind the clock tree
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
  set setup [expr {[sta::worst_slack_scene $setup_scene max]}]
  set setup_total [expr {[sta::total_negative_slack_scene_cmd $setup_scene max]}]
  set hold [expr {[sta::worst_slack_scene $hold_scene min]}]
  set hold_total [expr {[sta::total_negative_slack_scene_cmd $hold_scene min]}]
  puts [format "%s: setup at SS %.1f ps, TNS %.1f ps; hold at FF %.1f ps, TNS %.1f ps" $label \
          [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_total] \
          [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_total]]
  return [list [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
}

# Write the worst paths of both corners
proc write_path_report {file} {
  report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap input_pins fanout} \
    -digits 1 > $file
  report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap input_pins fanout} \
    -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
