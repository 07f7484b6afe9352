rtl/common/clock_gate.v
sim/ICGx1_ASAP7_75t_R.v
rtl/core/gf_multiply.v
rtl/core/gf_inverse.v
rtl/core/message_lookup.v
rtl/core/message_sort.v
rtl/core/message_subtract.v
rtl/core/check_node_element.v
rtl/core/posterior_update.v
rtl/core/check_lane.v
tests/units/check_lane_tb.sv
