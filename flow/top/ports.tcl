# Top port buffers

# List switching ports without a buffer
# An input must reach buffers alone, and an output must be driven by a buffer that drives nothing else. Clock ports
# are left out, since each feeds the root of its tree.
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $::clock_ports} {
      continue
    }
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal]} {
        lappend loads $master
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers $master
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength [lsearch -all -inline -not -glob $loads BUF*]] > 0} {
        lappend found $bterm
      }
    } elseif {[llength $drivers] != 1 || ![string match BUF* [lindex $drivers 0]] || [llength $loads] > 0} {
      lappend found $bterm
    }
  }
  return $found
}

# Buffer the switching ports
proc buffer_ports_by_hand {} {
  set added 0
  foreach bterm [unbuffered_ports] {
    set name [regsub -all {[\[\]]} [$bterm getName] _]_port
    while {[[block] findInst $name] ne "NULL"} {
      append name _
    }
    set net [$bterm getNet]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::port_buffer -buffer_name $name -net_name $name]
    if {[$bterm getIoType] eq "OUTPUT"} {
      # A register that drives its own port and logic beside it (the output slice) keeps the logic before the
      # buffer, so that the buffer drives the port alone.
      set input_net [[lindex [get_buffer_input_iterm $buffer] 0] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $buffer && [$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
    }
    incr added
  }
  puts "port buffers added: $added"
  return $added
}

# Input pin of a buffer instance
proc get_buffer_input_iterm {buffer} {
  set found {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Check every switching port has a buffer
proc check_port_buffers {} {
  set missing [unbuffered_ports]
  if {[llength $missing] > 0} {
    error "[llength $missing] ports meet logic without a buffer, such as [[lindex $missing 0] getName]"
  }
  puts "every switching port has a buffer"
}
