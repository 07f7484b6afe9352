# Placement reports

# Report a buffer tree
proc report_buffer_tree {port_name} {
  set net [[[block] findBTerm $port_name] getNet]
  set level [list $net]
  set depth 0
  set buffers 0
  set widest 0
  set sinks 0
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set level $next
  }
  puts [format "%s tree: %d sinks, %d buffers in %d levels, widest fanout %d" \
          $port_name $sinks $buffers $depth $widest]
  return [list $sinks $buffers $depth $widest]
}

# Report a placed stage
proc report_placement {stage} {
  set file $::results_dir/$stage.rpt
  report_design_area
  set utilization [report_utilization]
  set worst [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "worst setup slack %.1f ps, TNS %.1f ps" [expr {$worst * 1e12}] [expr {$tns * 1e12}]]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} \
    -digits 1 > $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  return [list $utilization [expr {$worst * 1e12}] [expr {$tns * 1e12}]]
}
