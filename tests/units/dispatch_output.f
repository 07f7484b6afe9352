sim/ICGx1_ASAP7_75t_R.v
sim/fakeram_256x64.v
rtl/common/clock_gate.v
rtl/common/bank_sram.v
rtl/top/dispatcher.v
rtl/top/output_buffer.v
tests/units/dispatch_output_tb.sv
