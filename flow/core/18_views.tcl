# Core views for the top

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

# Read one corner
# Each view is written in a session that holds its own corner alone. With several corners loaded, every view
# took the slow corner's clock-to-output, which hides hold misses at the top.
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

# Time the core on its extracted wires
# The constraints leave the input drivers out, or the model counts the clock port's driver into every arc. A
# placed core, whose views serve the top's placement and early checks, is timed with ideal clocks on wires
# estimated from the placement.
set ::timing_model 1
set ::clock_tree_built [expr {$::env(ROUTED_SPEF) ne ""}]
read_db $::env(ROUTED_DB)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  read_spef $::env(ROUTED_SPEF)
  report_parasitic_annotation
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib
puts "wrote $results_dir/${design}_$corner.lib"

# Write the abstract with the slow view of the routed core
# M6 holds only the supply straps, which stay in the abstract as pins, so M6 is opened to the top's routes.
if {$corner ne "ss" || !$::clock_tree_built} {
  exit
}
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
set file [open $results_dir/$design.lef]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set dropping 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set dropping [expr {$layer in $open_layers}]
  }
  if {!$dropping} {
    lappend kept $line
  }
}
set file [open $results_dir/$design.lef w]
puts -nonewline $file [join $kept \n]
close $file
puts "wrote $results_dir/$design.lef"
