rtl/common/clock_gate.v
rtl/common/sync_cell.v
rtl/common/reset_sync.v
rtl/common/bank_sram.v
rtl/common/queue_sram.v
rtl/core/gf_multiply.v
rtl/core/gf_inverse.v
rtl/core/message_lookup.v
rtl/core/message_sort.v
rtl/core/message_subtract.v
rtl/core/check_node_element.v
rtl/core/posterior_update.v
rtl/core/check_lane.v
rtl/core/bank_address.v
rtl/core/spill_buffer.v
rtl/core/read_shifter.v
rtl/core/write_shifter.v
rtl/core/layer_sequencer.v
rtl/core/codeword_loader.v
rtl/core/decision_unloader.v
rtl/core/core_regs.v
rtl/core/ldpc_core.v
sim/fakeram_256x64.v
sim/fakeram_256x128.v
sim/ICGx1_ASAP7_75t_R.v
tests/units/ldpc_core_tb.sv
