# Shared top, scan shift mode

# Clocks, all at the tester's shift rate
set period_dec 10000
set period_tx 10000
set period_reg 10000
create_clock -name clk_dec -period $period_dec [get_ports clk_dec]
create_clock -name clk_tx -period $period_tx [get_ports clk_tx]
create_clock -name clk_reg -period $period_reg [get_ports clk_reg]

# Hold the synchronized resets inactive and every scan flop on its scan input while the chains shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ldpc_top_common.tcl]
