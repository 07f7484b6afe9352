# Core B0 on spare cells

# RTL terms of the spill buffer
define read_valid   u_sequencer.read_valid
define write_valid  u_write_shifter.write_valid
define write_last   u_write_shifter.write_last
define write_next   u_lane0.out_valid
define first_full   u_spill_buffer.first_full
define second_full  u_spill_buffer.second_full
define second_next  (read_valid & (second_full | (first_full & write_valid))) | (~read_valid & second_full & write_valid)
define first_load   (read_valid & write_valid & ~first_full) | (~read_valid & first_full & ~second_full & write_valid) | (~read_valid & second_full)
define second_load  (read_valid & write_valid & first_full & ~second_full) | (~read_valid & second_full & write_valid)
define spill_block  write_next & second_next
define column_wait  (u_sequencer.entry_select[0] & u_sequencer.g_column[0].waiting) | (u_sequencer.entry_select[1] & u_sequencer.g_column[1].waiting) | (u_sequencer.entry_select[2] & u_sequencer.g_column[2].waiting) | (u_sequencer.entry_select[3] & u_sequencer.g_column[3].waiting) | (u_sequencer.entry_select[4] & u_sequencer.g_column[4].waiting) | (u_sequencer.entry_select[5] & u_sequencer.g_column[5].waiting) | (u_sequencer.entry_select[6] & u_sequencer.g_column[6].waiting) | (u_sequencer.entry_select[7] & u_sequencer.g_column[7].waiting)

# Nets of A0 that the patch reads
# Each takes the copy nearest the register unless it is marked near or quiet (see eco/map_patch.py).
signal reset                near reset
signal reset_n              near ~reset
signal read_valid           read_valid
signal write_valid          write_valid
signal first_full_n         ~first_full
signal read_valid_n         ~read_valid
signal write_valid_n        ~write_valid
signal write_last_n         ~write_last
signal second_full_n        ~second_full
signal first_from_second_n  ~(~read_valid & second_full)
signal first_enable         first_load | reset
signal second_enable        second_load | reset
signal second_next_n        ~second_next
signal write_next_n         quiet ~write_next

# The read issue, and the input of its gate that carries the open state
# B0 holds the issue back on an age stall through that input, which has more slack than the
# spill stall's own inputs, so that the gate keeps driving the issue net.
signal issue                u_sequencer.open & ~column_wait & ~spill_block
signal issue_open           u_sequencer.open & ~(u_sequencer.entry_select[0] & u_sequencer.g_column[0].waiting) & ~(u_sequencer.entry_select[1] & u_sequencer.g_column[1].waiting) & ~(u_sequencer.entry_select[2] & u_sequencer.g_column[2].waiting) & ~(u_sequencer.entry_select[3] & u_sequencer.g_column[3].waiting) & ~(u_sequencer.entry_select[4] & u_sequencer.g_column[4].waiting)

# Layer end and the aged terms
# The flops have QN alone, so the age logic reads the inverted ages. Gates that name their spare spread
# the pins at the group's west end, where the router found no room for them with every other wire held
# (spare_27_NAND2x1_4 can't reach its pins there, nor spare_27_AOI22x1_6 beside it). An OAI22 with
# its inputs paired stands for the missing NAND2, and shift_in, which has slack to spare, goes to the
# next group. The second age register drives the aged term alone, and a buffer beside it feeds the
# next states, because the register's load sets the delay of the age stall.
gate layer_end       NOR2x1  A=write_valid_n B=write_last_n spare=spare_27_NOR2x1_5
gate layer_end_n     INVx2   A=layer_end
gate second_age_copy BUFx2   A=second_age_n spare=spare_27_BUFx2_12
gate second_held     OAI22x1 A1=second_age_copy A2=second_age_copy B1=layer_end_n B2=layer_end_n spare=spare_27_OAI22x1_17
gate first_held      NAND2x1 A=first_age_n B=layer_end_n
gate second_aged     NOR2x1  A=second_full_n B=second_age_n spare=spare_27_NOR2x1_15
gate second_aged_n   INVx2   A=second_aged
gate aged            OAI22x1 A1=read_valid_n A2=first_age_n B1=read_valid B2=second_aged_n

# Next states of the age registers, reset included
# While first_enable is low the first entry stays, and when it is high only a shift from the second
# register keeps an age (shift_in holds the reset too).
gate shift_in        AOI22x1 A1=first_from_second_n A2=first_from_second_n B1=reset B2=reset spare=spare_05_AOI22x1_27
gate first_enable_n  INVx2   A=first_enable
gate first_age_d     AO22x1  A1=shift_in A2=second_held B1=first_enable_n B2=first_held
gate second_age_d    AOI22x1 A1=second_age_copy A2=layer_end_n B1=second_enable B2=second_enable

# Age stall, and the read issue of B0
# The layer end is taken apart here to keep the late write_last two gates from the issue. The stall
# takes first_full from its own inverter on the register, since A0's copy drives 14 loads. The open
# state is gated in spare_04 beside the issue gates, and the stall crosses the 30 um from spare_27 on
# an INVx2, so that no x1 gate drives the long wire and the open state does not travel there and back.
gate first_full_copy INVx2   A=first_full_n spare=spare_27_INVx2_21
gate valid_full_n    AOI22x1 A1=write_valid A2=first_full_copy B1=tie B2=tie spare=spare_27_AOI22x1_16
gate ended_full      NOR2x1  A=write_last_n B=valid_full_n spare=spare_27_NOR2x1_26
gate age_stall_n     NAND2x1 A=ended_full B=aged spare=spare_27_NAND2x1_25
gate age_stall       INVx2   A=age_stall_n spare=spare_27_INVx2_32
gate issue_open_n    INVx2   A=issue_open spare=spare_04_INVx2_32
gate issue_open_b0   NOR2x1  A=issue_open_n B=age_stall spare=spare_04_NOR2x1_26

# Registered spill stall on eco_out[0]
# The pin lies at the north edge, about 150 um from the spill registers. The output has 40% of the period
# after a clock that arrives late at the spare flops, while the register's input has a whole cycle, so
# the register takes the spare flop nearest the pin, and its next state crosses on a relay buffer half way.
# An inverter beside the pin drives the port, whose slew then follows the top's load alone.
gate spill_block_b0  OAI22x1 A1=second_next_n A2=write_next_n B1=age_stall_n B2=age_stall_n
gate spill_stall_d   AO22x1  A1=reset_n A2=spill_block_b0 B1=tie B2=tie
gate stall_relay     BUFx2   A=spill_stall_d near=spill_stall_d,port:eco_out[0]
gate eco_out_0       INVx2   A=spill_stall_n near=port:eco_out[0]

# Registers
flop first_age_n     u_spill_buffer.first_age  D=first_age_d
flop second_age_n    u_spill_buffer.second_age D=second_age_d
flop spill_stall_n   spill_stall               D=stall_relay near=port:eco_out[0]

# Changes to A0
rewire issue issue_open issue_open_b0
port eco_out[0] eco_out_0
