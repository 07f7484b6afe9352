# Synthesis onto spare cells

# Arguments: the level, its output folder, then name=value settings: rtl (the RTL folder), cells (the spare
# cell types), flop (the plain flop that stands for the spare scan flop), threads
set top [lindex $argv 0]
set out [lindex $argv 1]
set options [dict create threads 4 rtl "" cells "" flop DFFHQNx1]
foreach word [lrange $argv 2 end] {
    set name [lindex [split $word =] 0]
    dict set options $name [string range $word [string length $name]+1 end]
}
set root [file dirname [file dirname [file normalize [info script]]]]
set rtl [file normalize [dict get $options rtl]]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $out
puts "eco synthesis: $top from $rtl into $out"

set_thread_count [dict get $options threads]

# Read the slow corner in RVT, the flavour of the spares
foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
set srams [dict get {ldpc_core {fakeram_256x64} ldpc_top {fakeram_256x64 fakeram_256x128}} $top]
foreach sram $srams {
    read_liberty $libs/$sram.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}

# Bar every cell but the spare types, the plain flop, the tie and the RTL's clock gates
# Each gate of the netlist then stands for one spare of its type.
set allowed [dict get $options cells]
lappend allowed [dict get $options flop] TIELOx1 TIEHIx1 ICGx1
set_dont_use *
unset_dont_use [concat [lmap cell $allowed {format %s_ASAP7_75t_R $cell}] $srams]
set_tie_cells -per_port

# Keep registers by name and polarity, as the netlist of the level does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get {ldpc_core {rst_n} ldpc_top {rst_dec_n rst_tx_n rst_reg_n}} $top]

# Read the RTL; the top takes the core as a hardened block
set files [glob $rtl/common/*.v $rtl/core/*.v]
if {$top eq "ldpc_top"} {
    lappend files {*}[glob $rtl/top/*.v]
    read_rtl -top $top -blackbox ldpc_core {*}$files
} else {
    read_rtl -top $top {*}$files
}
read_sdc -read_dir /opt/signoff $root/constraints/$top.sdc

# Keep the clock gates
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort low -provable
write_netlist $out/$top.v
report_cell_usage > $out/cells.txt
puts "eco synthesis: done"
