# Flat timing across partitions

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [setting PLATFORM_DIR]
set lib_dir $platform_dir/lib/NLDM
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set sdc_file [setting FLAT_SDC]
set out_dir [setting FLAT_OUT .]
set core_netlist [setting FLAT_CORE_NETLIST]
set core_spef [setting FLAT_CORE_SPEF]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set top_wires [setting FLAT_TOP_WIRES spef]
set path_count [setting FLAT_PATHS 5]
set top_design ldpc_top
set partition_master ldpc_core
set macro_masters {fakeram_256x64 fakeram_256x128}
set physical_only {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}

set_thread_count [setting THREADS 4]
file mkdir $out_dir

# Misses and figures
set misses {}
set figures {}

proc miss {text} {
  lappend ::misses $text
  puts "flat timing: MISS $text"
}

proc figure {name args} {
  lappend ::figures [join [list $name $::mode $::corner {*}$args]]
}

proc finish {} {
  set verdict [expr {[llength $::misses] ? "fail" : "pass"}]
  figure verdict $verdict
  set handle [open $::out_dir/figures.txt w]
  puts $handle [join $::figures \n]
  close $handle
  set handle [open $::out_dir/misses.txt w]
  puts -nonewline $handle [join [lmap text $::misses { string cat $text \n }] ""]
  close $handle
  puts "flat timing: $::mode at $::corner, [llength $::misses] misses, [string toupper $verdict]"
  exit [expr {$verdict eq "pass" ? 0 : 1}]
}

# Check the inputs
puts "flat timing: $mode at $corner, top wires $top_wires"
figure wires $top_wires
if {$corner ni {SS FF}} {
  miss "corner '$corner' is neither SS nor FF"
}
if {$mode eq ""} {
  miss "no mode named"
}
if {$top_wires ni {spef estimate ideal}} {
  miss "top wires '$top_wires' are none of spef, estimate, ideal"
}
set inputs [list "core netlist" $core_netlist "core parasitics" $core_spef "top netlist" $top_netlist \
              "constraints" $sdc_file]
if {$top_wires ne "ideal"} {
  lappend inputs "top parasitics" $top_spef
}
foreach {label file} $inputs {
  if {$file eq "" || ![file isfile $file] || ![file readable $file]} {
    miss "$label missing: '$file'"
  }
}
if {[llength $misses]} {
  finish
}

# Check that each module is defined once
proc defined_modules {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $text] {
    lappend names [string trimleft $name \\]
  }
  return $names
}

set core_modules [defined_modules $core_netlist]
set top_modules [defined_modules $top_netlist]
puts "flat timing: core netlist defines [llength $core_modules] modules, top netlist [llength $top_modules]"
set all_modules [concat $core_modules $top_modules]
if {[llength [lsearch -all -exact $core_modules $partition_master]] != 1} {
  miss "the core netlist defines $partition_master [llength [lsearch -all -exact $core_modules $partition_master]] times"
}
if {[llength [lsearch -all -exact $all_modules $top_design]] != 1 || $top_design ni $top_modules} {
  miss "$top_design is not defined exactly once, in the top netlist"
}
foreach name [lsort -unique $all_modules] {
  set count [llength [lsearch -all -exact $all_modules $name]]
  if {$count > 1} {
    miss "module $name is defined $count times across the two netlists"
  }
}
if {[llength $misses]} {
  finish
}

# Read the cells at the corner
# The SRAMs have a typical view only, which serves both corners; the constraints derate it.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Link the top with the core as its netlist
read_verilog $core_netlist
read_verilog $top_netlist
if {[catch {link_design -hier $top_design} result] || $result eq "0"} {
  miss "link of $top_design failed: $result"
  finish
}

# Find the partitions by their master
set partitions {}
foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $partition_master" *] {
  set name [get_full_name $inst]
  if {![get_property $inst is_hierarchical]} {
    miss "$name is linked as a box, not as the netlist of $partition_master"
  }
  lappend partitions $name
}
set partitions [lsort $partitions]
puts "flat timing: partitions $partitions"
figure partitions [llength $partitions]
if {![llength $partitions]} {
  miss "no instance of $partition_master"
}

# Check that only physical cells are left as empty boxes
set boxes [dict create]
foreach inst [get_cells -hierarchical -quiet -filter "is_hierarchical == false" *] {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    dict incr boxes [get_property $inst ref_name]
  }
}
set physical_boxes 0
dict for {master count} $boxes {
  set known 0
  foreach pattern $physical_only {
    if {[string match $pattern $master]} {
      set known 1
    }
  }
  if {$known} {
    incr physical_boxes $count
  } else {
    miss "$count instances of $master have no timing view"
  }
}
puts "flat timing: [dict size $boxes] masters without timing views, $physical_boxes physical-only cells"
if {[llength $misses]} {
  finish
}

# Parse an annotation report strictly
proc annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set lists [dict create unannotated {} partial {}]
  set counts [dict create]
  set section ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
      puts $line
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> pin]} {
      dict lappend lists $section $pin
    } else {
      error "unparsed line in the annotation report: '$line'"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $lists $section]]} {
      error "the annotation report's $section count does not match its list"
    }
  }
  return $lists
}

# Describe the whole net of a pin: its load count and the names of its drivers and loads
proc net_members {name} {
  if {[catch {with_output_to_variable text { report_net $name }} error]} {
    if {[string match *STA-0231* $error]} {
      return [dict create loads 0 members {}]
    }
    error "report_net $name: $error"
  }
  if {![regexp -line {^\s*Number of loads: (\d+)$} $text -> loads]} {
    error "no load count in the net report of $name"
  }
  set members {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^(Driver|Load|Hierarchical) pins$} $line -> section]} {
      continue
    }
    if {$section in {Driver Load} && [regexp {^ (\S+)} $line -> member]} {
      lappend members $member
    } elseif {[string trim $line] eq ""} {
      set section ""
    }
  }
  return [dict create loads $loads members $members]
}

proc partition_of {name} {
  foreach partition $::partitions {
    if {[string first $partition/ [string map {\\ ""} $name]] == 0} {
      return $partition
    }
  }
  return ""
}

proc outside {members partition} {
  lmap member $members { expr {[partition_of $member] ne $partition ? $member : [continue]} }
}

# Read each partition's parasitics, then the top's
# The report lists partial nets of the last file read only, so it is taken after each file. A partition's
# partial nets must all reach outside it, and the top's file, read last, must join every one of them.
foreach partition $partitions {
  read_spef -path $partition $core_spef
  if {[catch {annotation} result]} {
    miss $result
    finish
  }
  set boundary 0
  foreach driver [dict get $result partial] {
    if {![llength [outside [dict get [net_members $driver] members] $partition]]} {
      miss "partial parasitics inside $partition on the net of $driver"
    } else {
      incr boundary
    }
  }
  puts "flat timing: read $core_spef for $partition, $boundary boundary nets wait for the top"
}
if {$top_wires ne "ideal"} {
  read_spef $top_spef
  puts "flat timing: read $top_spef for $top_design"
}
if {[catch {annotation} result]} {
  miss $result
  finish
}

# Judge the drivers left without parasitics
# A driver passes only if its net has no load, so nothing to wire. With ideal top wires, a driver of a
# net that lies wholly outside the partitions passes too, and a partial net passes if it reaches outside.
set floating 0
set ideal_top 0
set failed_unannotated 0
foreach driver [dict get $result unannotated] {
  set net [net_members $driver]
  if {[dict get $net loads] == 0} {
    incr floating
  } elseif {$top_wires eq "ideal" && [llength [outside [dict get $net members] ""]] == 0} {
    incr ideal_top
  } else {
    incr failed_unannotated
    if {$failed_unannotated <= 20} {
      miss "no parasitics on the net of $driver"
    }
  }
}
if {$failed_unannotated > 20} {
  miss "[expr {$failed_unannotated - 20}] more drivers without parasitics"
}

set failed_partial 0
foreach driver [dict get $result partial] {
  set members [dict get [net_members $driver] members]
  if {$top_wires eq "ideal" && [llength [outside $members [partition_of $driver]]]} {
    incr ideal_top
  } else {
    incr failed_partial
    if {$failed_partial <= 20} {
      miss "partial parasitics on the net of $driver"
    }
  }
}
if {$failed_partial > 20} {
  miss "[expr {$failed_partial - 20}] more drivers with partial parasitics"
}
puts "flat timing: [llength [dict get $result unannotated]] drivers without parasitics,\
      [llength [dict get $result partial]] partial; $floating with no load, $ideal_top on ideal top wires,\
      [expr {$failed_unannotated + $failed_partial}] failed"
figure unannotated $failed_unannotated
figure partial $failed_partial
figure no_load $floating
figure ideal_top_wires $ideal_top

# Check that the top's parasitics cover every net at a partition's pins
proc spef_nets {file} {
  set names [dict create]
  set map [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set map *$index $name
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      if {[dict exists $map $name]} {
        set name [dict get $map $name]
      }
      dict set names [string map {\\ ""} $name] 1
    }
  }
  close $handle
  return $names
}

if {$top_wires ne "ideal"} {
  set described [spef_nets $top_spef]
  set boundary_nets 0
  foreach partition $partitions {
    foreach hpin [get_pins -quiet $partition/*] {
      set net [get_nets -quiet -of_objects $hpin]
      if {$net eq ""} {
        continue
      }
      # A partition output that nothing at the top reads, such as eco_out, has no wire to describe.
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
          && [llength [get_ports -quiet -of_objects $net]] == 0} {
        continue
      }
      incr boundary_nets
      set name [string map {\\ ""} [get_full_name $net]]
      if {![dict exists $described $name]} {
        miss "the top's parasitics lack net $name at [get_full_name $hpin]"
      }
    }
  }
  puts "flat timing: $boundary_nets partition pins on nets of the top's parasitics"
}

# Read the mode's constraints behind the clock trees
set ::clock_tree_built 1
read_sdc $sdc_file

with_output_to_variable text { report_units }
if {![regexp -line {^\s*time\s+1(ps|ns)\s*$} $text -> time_unit]} {
  miss "time unit not read from report_units"
  finish
}
set to_ns [expr {$time_unit eq "ps" ? 0.001 : 1.0}]

proc in_ns {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  return [format %.4f [expr {$value * $::to_ns}]]
}

# Worst and total slack
foreach {side option} {setup -max hold -min} {
  with_output_to_variable text { report_worst_slack $option -digits 4 }
  if {![regexp {worst slack \S+ (\S+)} $text -> worst] || ![string is double -strict $worst]} {
    miss "$side worst slack not read: [string trim $text]"
    set worst none
  } elseif {$worst < 0} {
    miss "$side slack [in_ns $worst] ns"
  }
  with_output_to_variable text { report_tns $option -digits 4 }
  if {![regexp {tns \S+ (\S+)} $text -> total] || ![string is double -strict $total]} {
    miss "$side total negative slack not read: [string trim $text]"
    set total none
  }
  figure $side [in_ns $worst] ns
  figure ${side}_tns [in_ns $total] ns
  puts "flat timing: $side WNS [in_ns $worst] ns, TNS [in_ns $total] ns"
}

# Unconstrained endpoints
check_setup -verbose > $out_dir/check_setup.rpt
check_setup -unconstrained_endpoints -verbose > $out_dir/unconstrained.rpt
set handle [open $out_dir/unconstrained.rpt]
set text [read $handle]
close $handle
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
} elseif {[string trim $text] eq ""} {
  set unconstrained 0
} else {
  miss "unconstrained endpoints not read from $out_dir/unconstrained.rpt"
  set unconstrained none
}
figure unconstrained $unconstrained
puts "flat timing: $unconstrained unconstrained endpoints"

# Worst paths
set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -fields $fields \
  -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded -fields $fields \
  -digits 1 > $out_dir/hold.rpt

# Worst paths across each partition's boundary
# Every such path passes a pin of the partition, so the partition's pins select exactly these.
set boundary_file $out_dir/boundary.rpt
close [open $boundary_file w]
foreach partition $partitions {
  set pins [get_pins -quiet $partition/*]
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      miss "no $side path crosses the boundary of $partition"
      figure boundary_$side $partition none
      continue
    }
    set worst [get_property [lindex $ends 0] slack]
    figure boundary_$side $partition [in_ns $worst] ns
    puts "flat timing: $partition boundary $side [in_ns $worst] ns"
    set handle [open $boundary_file a]
    puts $handle "# $partition, $side"
    close $handle
    report_checks -through $pins -path_delay $delay -group_path_count $path_count -sort_by_slack \
      -format full_clock_expanded -fields $fields -digits 1 >> $boundary_file
  }
}

finish
