# Decoder core, scan shift mode

# Decoder clock at the tester's shift rate
set period 10000
create_clock -name clk_dec -period $period [get_ports clk_dec]

# Hold every scan flop on its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ldpc_core_common.tcl]
