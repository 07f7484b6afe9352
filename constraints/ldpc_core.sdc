# Decoder core, functional mode

# Decoder clock
set period 1000
create_clock -name clk_dec -period $period [get_ports clk_dec]

# Hold scan shift off, as the chip does in operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ldpc_core_common.tcl]
