# Registers at the ports

set check ports
source [file dirname [info script]]/common.tcl

# Set the limits
# Every cell that a port meets through buffers and one gate, and the register, clock gate or hardened block
# behind it, must lie within this distance of its pin. scan_en and scan_mode are left out, because they are held constant in the functional mode and
# feed every scan flop of the block.
set reach 40.0
if {[info exists ::env(PORT_REACH)]} {
  set reach $::env(PORT_REACH)
}
set static_ports {scan_en scan_mode}
set clock_names {clk clk_dec clk_tx clk_reg}

open_layout

# Classify cells
proc passes_through {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc stops_at {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [centre_of $box]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow an input port through buffers to the pins it reaches
# Returns a list of {pin_name kind position}, kind being stop (a register, clock gate or block) or logic.
# One gate is allowed before the register, such as a synchronous reset's.
proc input_ends {net {depth 0} {gates 0}} {
  set ends {}
  if {$depth > 30} {
    return [list [list "[$net getName] (30 buffers deep)" logic {0 0}]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {[passes_through $inst] && $output ne "" && [$output getNet] ne "NULL"} {
      lappend ends {*}[input_ends [$output getNet] [expr {$depth + 1}] $gates]
    } elseif {[stops_at $inst]} {
      lappend ends [list "[$inst getName]/[[$iterm getMTerm] getName]" stop [iterm_centre $iterm]]
    } elseif {$gates == 0 && $output ne "" && [$output getNet] ne "NULL"} {
      lappend ends {*}[input_ends [$output getNet] [expr {$depth + 1}] 1]
    } else {
      lappend ends [list "[$inst getName]/[[$iterm getMTerm] getName]" logic [iterm_centre $iterm]]
    }
  }
  return $ends
}

# Follow an output port back through buffers to its driver
proc output_driver {net {depth 0}} {
  if {$depth > 30} {
    return [list "[$net getName] (30 buffers deep)" logic {0 0}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_through $inst]} {
      set input [input_iterm $inst]
      if {$input ne "" && [$input getNet] ne "NULL"} {
        return [output_driver [$input getNet] [expr {$depth + 1}]]
      }
    }
    set kind [expr {[stops_at $inst] ? "stop" : "logic"}]
    return [list "[$inst getName]/[[$iterm getMTerm] getName]" $kind [iterm_centre $iterm]]
  }
  return [list "[$net getName] (no driver)" logic {0 0}]
}

# Check every switching port
set checked 0
set far {}
set unregistered {}
set farthest 0.0
set farthest_name ""
set group_far [dict create]
set group_logic [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_names} {
    continue
  }
  if {[regsub {\[.*} $name ""] in $static_ports} {
    continue
  }
  set pin [centre_of [$bterm getBBox]]
  if {[$bterm getIoType] eq "INPUT"} {
    set ends [input_ends $net]
  } else {
    set ends [list [output_driver $net]]
  }
  if {[llength $ends] == 0} {
    lappend unregistered "$name (reaches nothing)"
    continue
  }
  incr checked
  set group [regsub {\[.*} $name ""]
  if {![dict exists $group_far $group]} {
    dict set group_far $group {0.0 ""}
    dict set group_logic $group 0
  }
  foreach end $ends {
    lassign $end end_name kind position
    if {$kind ne "stop"} {
      lappend unregistered "$name at $end_name"
      dict incr group_logic $group
    }
    set length [distance $pin $position]
    if {$length > [lindex [dict get $group_far $group] 0]} {
      dict set group_far $group [list $length $end_name]
    }
    if {$length > $farthest} {
      set farthest $length
      set farthest_name "$name to $end_name"
    }
    if {$length > $reach} {
      lappend far [format "%s to %s, %.1f um" $name $end_name $length]
    }
  }
}
puts [format "ports: %d switching ports followed; farthest register %.1f um (%s)" $checked $farthest $farthest_name]
foreach group [lsort [dict keys $group_far]] {
  lassign [dict get $group_far $group] length end_name
  puts [format "ports group %-12s farthest %6.1f um, %d pins meet a second gate (%s)" $group $length \
          [dict get $group_logic $group] $end_name]
}
foreach item [lrange $far 0 9] {
  puts "ports far: $item"
}
foreach item [lrange $unregistered 0 9] {
  puts "ports logic: $item"
}

if {$checked == 0} {
  verdict registered 0 "no switching port found"
} else {
  puts "ports: [llength $unregistered] port pins meet a second gate before a register, clock gate or block"
  verdict reach [expr {[llength $far] == 0}] \
    [format "%d port paths longer than %.0f um from the pin, the farthest %.1f um" [llength $far] $reach $farthest]
}

finish
