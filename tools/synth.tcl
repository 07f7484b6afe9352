# Synthesis of one level

# Arguments: the level, its output folder, and optional name=value settings; other names are parameters of the level
set top [lindex $argv 0]
set out [lindex $argv 1]
set options [dict create threads 8 effort high slvt_limit 0.32 core_lib "" rtl ""]
set parameters {}
foreach word [lrange $argv 2 end] {
    set name [lindex [split $word =] 0]
    set value [string range $word [string length $name]+1 end]
    if {[dict exists $options $name]} {
        dict set options $name $value
    } else {
        lappend parameters -parameter $name=$value
        puts "synth: parameter $name = $value"
    }
}
set root [file dirname [file dirname [file normalize [info script]]]]
# A revision's RTL may stand in a copy of rtl/
set rtl [expr {[dict get $options rtl] eq "" ? "$root/rtl" : [file normalize [dict get $options rtl]]}]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $out
puts "synth: $top into $out"

set_thread_count [dict get $options threads]

# Read the slow corner in RVT, LVT and SLVT, and the SRAM views last
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
set srams [dict get {ldpc_core {fakeram_256x64} ldpc_top {fakeram_256x64 fakeram_256x128}} $top]
foreach sram $srams {
    read_liberty $libs/$sram.lib
}

# Read the wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $srams {
    read_lef $platform/lef/$sram.lef
}
flow_source $platform/setRC.tcl

# Bar the platform's weak cells, flops without a scan twin, latches, and scan flops and clock gates, which
# come only from the scan flow and the RTL's own instances
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

# Give every constant output a tie cell of its own, which the scan and revision flows rewire
set_tie_cells -per_port

# Keep every register of the RTL, stored as written, so that equivalence and sign-off can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get {ldpc_core {rst_n} ldpc_top {rst_dec_n rst_tx_n rst_reg_n}} $top]

# Read the RTL; the top takes the core as a hardened block
set files [glob $rtl/common/*.v $rtl/core/*.v]
if {$top eq "ldpc_top"} {
    lappend files {*}[glob $rtl/top/*.v]
    read_rtl -top $top -blackbox ldpc_core {*}$parameters {*}$files
} else {
    read_rtl -top $top {*}$parameters {*}$files
}
if {[dict get $options core_lib] ne ""} {
    read_liberty [dict get $options core_lib]
}

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $root/constraints/$top.sdc

# Keep every instantiated clock gate, including any whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Build without the rewrites that the equivalence checker can't follow. A netlist of high effort without this
# left the checker with no answer after 14 minutes, where this one is proved in under a minute.
synthesize -effort [dict get $options effort] -provable -stages $out/stages

# Netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_design_area >> $out/cells.txt
report_checks -path_count 20 -format end > $out/timing.txt
report_checks -path_count 5 >> $out/timing.txt
report_wns > $out/timing_summary.txt
report_tns >> $out/timing_summary.txt

# Count the standard cells of each threshold voltage
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {double([dict get $counts SL]) / $total}]
set report [open $out/vt.txt w]
foreach {vt name} {R RVT L LVT SL SLVT} {
    puts $report [format "%-5s %7d %6.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts $report [format "%-5s %7d" all $total]
close $report
puts "synth: [format %.1f [expr {100 * $slvt_share}]]% of $total standard cells are SLVT"

# Fail the level if SLVT takes more than its share
set slvt_limit [dict get $options slvt_limit]
if {$slvt_share > $slvt_limit} {
    puts "synth: FAIL, SLVT exceeds [format %.0f [expr {100 * $slvt_limit}]]% of the cells"
    exit 1
}
puts "synth: done"
