# Shared top, both modes

set here [file dirname [info script]]
set clocks [get_clocks {clk_dec clk_tx clk_reg}]

# Clock margins
set_clock_uncertainty -setup 30 $clocks
set_clock_uncertainty -hold 10 $clocks
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock $clocks
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue and output SRAMs have a typical view only, so they carry twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
# Set ::timing_model to 1 to leave the drivers out when the top's timing views are written, because the model
# would otherwise count the clock ports' drivers into every arc.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
source [file join $here port_budget.tcl]

# Decoder clock: LLR input and decoded output
set outside [at_mean_arrival clk_dec]
port_budget $outside 400 {llr_valid llr_first llr_data[*]} {llr_ready}
port_budget $outside 500 {out_ready} {out_valid out_data[*] out_last out_fail}

# Decoder clock: scan chains 0 to 17
# Chains 0 to 15 meet a register at each scan pin, and their other ends lie in the cores.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
set scan_budget [expr {0.4 * $period_dec}]
port_budget $outside $scan_budget $scan_inputs $scan_outputs

# Decoder clock: test controls
# Both are held by case analysis in every mode, so one clock serves, although they reach all three domains.
port_budget $outside $scan_budget {scan_en scan_mode} {}

# Sample clock: pass-through and scan chain 18
set outside [at_mean_arrival clk_tx]
port_budget $outside 600 {tx_in[*]} {tx_out[*]}
port_budget $outside [expr {0.4 * $period_tx}] {scan_in[18]} {scan_out[18]}

# Register clock: register port and scan chain 19
set outside [at_mean_arrival clk_reg]
port_budget $outside 4500 {reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
port_budget $outside [expr {0.4 * $period_reg}] {scan_in[19]} {scan_out[19]}

# Raw resets
# Each raw reset enters only the first stage of its own reset synchronizer. Bound it to one decoder period and
# cut its hold check, because the synchronizer resolves the asynchronous edge.
set reset_bound 1000
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_dec_n rst_tx_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_dec_n rst_tx_n rst_reg_n}]

# Register port crossing
# Only the register port handshake joins clk_reg and clk_dec: request and acknowledge through two-flop
# synchronizers, and address, write data and read data held stable while they are sampled. Bound these paths to one
# decoder period so that the held words settle before a synchronized strobe can sample them, and cut their hold checks.
set crossing_bound 1000
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_reg] -to [get_clocks clk_dec]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_dec] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_dec]
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_reg]
