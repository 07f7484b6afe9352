# Metal-only revision on spare cells

set level $::env(LEVEL)
set flow_dir [file dirname [info script]]/../flow
source $flow_dir/common/setup.tcl
source $flow_dir/$level/settings.tcl
if {$level eq "top"} {
  source $flow_dir/top/route_settings.tcl
}
source $flow_dir/$level/corners.tcl

# Open the routed base layout
# The top reads its base as DEF, so that the partition master comes from the revised core's abstract.
read_corner_libraries
if {[string match *.odb $::env(BASE_LAYOUT)]} {
  read_db $::env(BASE_LAYOUT)
} else {
  read_def $::env(BASE_LAYOUT)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layout_rules
set_wire_rc -clock -layer $clock_wire_layer
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [to_microns [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]]
}

# Read the patch
set gates [dict create]
set rewires {}
set splits {}
set fixed [dict create]
set file [open $::env(PATCH)]
foreach line [split [read $file] \n] {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    gate {
      lassign $words - id cell output register
      set inputs [dict create]
      foreach item [lrange $words 5 end] {
        regexp {^([^=]+)=(.*)$} $item -> pin source
        dict set inputs $pin $source
      }
      dict set gates $id [dict create cell $cell output $output register $register inputs $inputs]
    }
    rewire {
      lappend rewires [lrange $words 1 end]
    }
    split {
      lappend splits [lrange $words 1 end]
    }
    spare {
      dict set fixed [lindex $words 1] [lindex $words 2]
    }
  }
}
close $file
puts "patch: [dict size $gates] gates, [llength $splits] nets driven anew, [llength $rewires] rewired pins"

# Find the free spares
# A spare is free while every input but the clock and scan pins hangs on its group's tie.
set free [dict create]
foreach inst [[block] getInsts] {
  if {![regexp {^spare_\d+_([A-Za-z0-9]+)_\d+$} [$inst getName] -> cell]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_\d+_tie_low$} [$net getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $cell $inst
  }
}
dict for {cell insts} $free {
  puts "free spares: [llength $insts] $cell"
}

# Note the registers the revision is built around
set anchor_insts {}
foreach inst [[block] getInsts] {
  if {[string match $::env(ANCHOR) [$inst getName]]} {
    lappend anchor_insts $inst
  }
}
if {![llength $anchor_insts]} {
  error "no register matches $::env(ANCHOR)"
}
set sum_x 0
set sum_y 0
foreach inst $anchor_insts {
  lassign [location $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set anchor [list [expr {$sum_x / [llength $anchor_insts]}] [expr {$sum_y / [llength $anchor_insts]}]]
puts [format "anchor: %d registers around (%.1f, %.1f) um" [llength $anchor_insts] \
        [to_microns [lindex $anchor 0]] [to_microns [lindex $anchor 1]]]

# Find a net of the base by its netlist name
proc base_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the base layout"
  }
  return $net
}

# Find an instance of the base by its netlist name
# A DEF keeps the escapes of a bus bit in an instance name, such as a register's.
proc base_inst {name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [[block] findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name in the base layout"
}

# Places that each gate is wired to
proc net_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    if {![regexp {^spare_} [[$iterm getInst] getName]]} {
      lappend places [location [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $places
}

set neighbours [dict create]
dict for {id gate} $gates {
  dict for {pin source} [dict get $gate inputs] {
    lassign [split $source :] kind value
    if {$kind eq "gate"} {
      dict lappend neighbours $id gate:$value
      dict lappend neighbours $value gate:$id
    } elseif {$kind in {net old}} {
      foreach place [net_places [base_net $value]] {
        dict lappend neighbours $id input:[join $place :]
      }
    }
  }
}
foreach item $splits {
  lassign $item target id
  foreach place [net_places [base_net $target]] {
    dict lappend neighbours $id sink:[join $place :]
  }
}
foreach rewire $rewires {
  lassign $rewire owner pin old_net source
  lassign [split $source :] kind value
  if {$owner eq "port"} {
    set bterm [[block] findBTerm $pin]
    set box [$bterm getBBox]
    dict lappend neighbours $value sink:[expr {([$box xMin] + [$box xMax]) / 2}]:[expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    dict lappend neighbours $value sink:[join [location [base_inst $owner]] :]
  }
}

# Pick the spares
# The gate with the most placed inputs and placed neighbour gates goes first, to the free spare of its type
# nearest the middle of them and of the pins it drives; a gate with none goes near the anchor.
set chosen [dict create]
set mapping [open $final_dir/eco_mapping.txt w]
puts $mapping [format "%-4s %-8s %-24s %-28s %10s %10s" gate cell register spare "to wires" "to anchor"]

# Take the spares that the patch names
dict for {id name} $fixed {
  set cell [dict get $gates $id cell]
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || ![dict exists $free $cell] || [lsearch -exact [dict get $free $cell] $inst] < 0} {
    error "spare $name for gate $id is not a free $cell"
  }
  dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $inst]
  dict set chosen $id $inst
  puts $mapping [format "%-4s %-8s %-24s %-28s %10s %8.1f um" $id $cell [dict get $gates $id register] \
                   $name named [distance [location $inst] $anchor]]
}
while {[dict size $chosen] < [dict size $gates]} {
  set best ""
  set best_count -1
  dict for {id gate} $gates {
    if {[dict exists $chosen $id]} {
      continue
    }
    set count 0
    foreach item [expr {[dict exists $neighbours $id] ? [dict get $neighbours $id] : {}}] {
      if {[string match gate:* $item] && [dict exists $chosen [string range $item 5 end]]} {
        incr count
      } elseif {[string match input:* $item]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $id
      set best_count $count
    }
  }
  set places {}
  foreach item [expr {[dict exists $neighbours $best] ? [dict get $neighbours $best] : {}}] {
    if {[string match gate:* $item]} {
      set other [string range $item 5 end]
      if {[dict exists $chosen $other]} {
        lappend places [location [dict get $chosen $other]]
      }
    } else {
      lappend places [lrange [split $item :] 1 end]
    }
  }
  set target $anchor
  if {[llength $places]} {
    set sum_x 0
    set sum_y 0
    foreach place $places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set target [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  }
  set cell [dict get $gates $best cell]
  if {![dict exists $free $cell] || ![llength [dict get $free $cell]]} {
    error "no free spare $cell left"
  }
  set nearest ""
  foreach inst [dict get $free $cell] {
    set gap [distance [location $inst] $target]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $inst
      set nearest_gap $gap
    }
  }
  dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $nearest]
  dict set chosen $best $nearest
  puts $mapping [format "%-4s %-8s %-24s %-28s %8.1f um %8.1f um" $best $cell [dict get $gates $best register] \
                   [$nearest getName] $nearest_gap [distance [location $nearest] $anchor]]
}
close $mapping
puts [read [open $final_dir/eco_mapping.txt]]

# Keep the global routes of the untouched nets
global_route -start_incremental

# Name each gate's output net
# A gate that drives a port drives the port's own net, and a spare flop keeps its scan link net.
set touched [dict create]
set outputs [dict create]
set old_nets [dict create]
foreach item $splits {
  lassign $item target id
  set net [base_net $target]
  set old [odb::dbNet_create [block] "eco_old_[regsub -all {[^A-Za-z0-9_]} $target _]"]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      puts "move [[$driver getInst] getName]/[[$driver getMTerm] getName] from $target to [$old getName]"
      $driver disconnect
      $driver connect $old
    }
  }
  dict set old_nets $target $old
  dict set outputs $id $net
  dict set touched [$old getName] $old
  dict set touched $target $net
}
foreach rewire $rewires {
  lassign $rewire owner pin old_net source
  if {$owner eq "port"} {
    dict set outputs [lindex [split $source :] 1] [base_net $pin]
  }
}
# Free the chosen spares for the edit; they are held again below
set held_nets {}
dict for {id inst} $chosen {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}
dict for {id gate} $gates {
  set inst [dict get $chosen $id]
  set iterm [$inst findITerm [dict get $gate output]]
  if {[dict exists $outputs $id]} {
    set net [dict get $outputs $id]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        puts "disconnect [[$driver getInst] getName]/[[$driver getMTerm] getName] from [$net getName]"
        $driver disconnect
      }
    }
    $iterm connect $net
  } elseif {[$iterm getNet] ne "NULL"} {
    dict set outputs $id [$iterm getNet]
  } else {
    set net [odb::dbNet_create [block] [format "eco_%s_%s" [$inst getName] [dict get $gate output]]]
    $iterm connect $net
    dict set outputs $id $net
  }
  dict set touched [[dict get $outputs $id] getName] [dict get $outputs $id]
}

# Cut the spare inputs from their tie and wire them
proc source_net {source} {
  lassign [split $source :] kind value
  if {$kind eq "gate"} {
    return [dict get $::outputs $value]
  } elseif {$kind eq "old"} {
    return [dict get $::old_nets $value]
  }
  return [base_net $value]
}

dict for {id gate} $gates {
  set inst [dict get $chosen $id]
  dict for {pin source} [dict get $gate inputs] {
    if {$source eq "tie:0"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    set net [source_net $source]
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}

# Move the changed pins of the base
foreach rewire $rewires {
  lassign $rewire owner pin old_net source
  if {$owner eq "port"} {
    continue
  }
  set iterm [[base_inst $owner] findITerm $pin]
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  set net [source_net $source]
  $iterm connect $net
  dict set touched [$net getName] $net
  puts "rewired $owner/$pin from $old_net to [$net getName]"
}

dict for {id inst} $chosen {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# Route the touched nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental

# Hold the wires of every other net
# The router moves untouched neighbours and clock wires to make room, and neither FIXED wires nor dont_touch
# stop it. Every other routed net is therefore made special for the detailed route, with its shapes copied
# as special wires, and gets its own wires back afterwards.
set held {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set copy [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $copy $via $x $y NONE
    } else {
      odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
  lappend held $net
}
puts "[llength $held] other nets held as special wires"

set violations_file $final_dir/eco_route_drc.rpt
file delete -force $violations_file
detailed_route -output_drc $violations_file -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1

# Count the violations
# The last check sees each held via twice, as its wire and as its copy, and reports a cut short with that
# net alone as its source. Such a marker is left out; a short between two nets names both.
set violations 0
set copies 0
if {[file exists $violations_file]} {
  set file [open $violations_file]
  set lines [split [read $file] \n]
  close $file
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {![string match "violation type:*" $line]} {
      continue
    }
    set sources [regexp -all -inline {net:\S+} [lindex $lines [expr {$index + 1}]]]
    if {$line eq "violation type: Cut Short" && [llength $sources] == 1} {
      incr copies
    } else {
      incr violations
    }
  }
}
puts "detailed route after the revision: $violations violations ($copies cut markers of held vias on their own copies left out)"

# Give the held nets back their own wires
foreach net $held {
  foreach copy [$net getSWires] {
    odb::dbSWire_destroy $copy
  }
  $net clearSpecial
}
if {$violations > 0} {
  error "$violations violations after the revision's routing, see $violations_file"
}

# Write the revised layout
global_connect
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
puts "wrote $final_dir/$design.odb, .def and .v"

# Time on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
report_corners "revision, extracted"
write_path_report $final_dir/eco_timing.rpt
