# Decoder core, both modes

set here [file dirname [info script]]

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks clk_dec]
set_clock_uncertainty -hold 10 [get_clocks clk_dec]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_dec]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank SRAMs have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
# Set ::timing_model to 1 to leave the drivers out when the core's timing views are written, because the
# model would otherwise count the clock port's driver into every arc.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Boundary budgets
# Every core port is registered next to its pin, so the core keeps 40% of the period and leaves 60% to the top.
source /opt/signoff/sdc.tcl
source [file join $here port_budget.tcl]
set outside [at_mean_arrival clk_dec]
set budget [expr {0.6 * $period}]

# Channel messages
port_budget $outside $budget {ch_valid ch_data[*]} {ch_ready}

# Hard decisions
port_budget $outside $budget {hd_ready} {hd_valid hd_data[*] hd_last hd_fail}

# Configuration port
port_budget $outside $budget {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_rdata[*]}

# Synchronous reset from the top
port_budget $outside $budget {rst_n} {}

# Scan
port_budget $outside $budget {scan_en scan_in[*]} {scan_out[*]}

# Revision ports
port_budget $outside $budget {eco_in[*]} {eco_out[*]}
