sim/ICGx1_ASAP7_75t_R.v
sim/fakeram_256x128.v
rtl/common/clock_gate.v
rtl/common/queue_sram.v
rtl/top/llr_queue.v
rtl/top/symbol_converter.v
tests/units/queue_converter_tb.sv
