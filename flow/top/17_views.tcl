# Top views for the chip

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

# Read one corner
# Each view is written in a session that holds its own corner alone, as the core's are. The partitions are read from
# their view of the same corner, given as CORE_LIB. The SRAMs have a typical view only, which serves every corner
# under the constraints' derate.
set corner $::env(VIEW_CORNER)
set suffix [string toupper $corner]
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef [macro_lef $macro]
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $suffix]
  }
}
foreach macro $macro_masters {
  read_liberty [macro_lib $macro]
}
puts "partition view: [macro_lib $partition_master] ($corner)"

# Time the top on its extracted wires
# The constraints leave the input drivers out, or the model counts the clock ports' drivers into every arc.
set ::timing_model 1
set ::clock_tree_built 1
read_db $::env(ROUTED_DB)
read_sdc $::env(SDC)
read_spef $::env(ROUTED_SPEF)
report_parasitic_annotation

write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib
puts "wrote $results_dir/${design}_$corner.lib"

# Write the abstract with the slow view
if {$corner ne "ss"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
puts "wrote $results_dir/$design.lef"
