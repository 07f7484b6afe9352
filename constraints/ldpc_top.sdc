# Shared top, functional mode

# Clocks
set period_dec 1000
set period_tx 1356.3
set period_reg 10000
create_clock -name clk_dec -period $period_dec [get_ports clk_dec]
create_clock -name clk_tx -period $period_tx [get_ports clk_tx]
create_clock -name clk_reg -period $period_reg [get_ports clk_reg]

# Hold the test inputs at their functional values
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ldpc_top_common.tcl]
