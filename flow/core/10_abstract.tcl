# Core views for the top

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

# Leave the input drivers out, or the timing model counts the clock port's driver into every arc.
set ::timing_model 1
open_stage 9_place_repair
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef

# Open M6 to the top's routes
# The abstract blocks every layer in use, but the core routes signals on M5 and below, so its M6 holds only
# the supply straps, which stay in the view as pins.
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

write_timing_model -library_name ${design}_ss $results_dir/$design.lib
save_stage 10_abstract
