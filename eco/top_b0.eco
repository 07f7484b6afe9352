# Top B0 on spare cells

# RTL terms of the register file
define reset       u_rst_dec.second
define start       ~reset & ~u_register_file.hold_off[0] & ~u_register_file.hold_off[1] & ~u_register_file.hold_off[2] & ~u_register_file.hold_off[3] & ~u_register_file.hold_off[4] & ~u_register_file.hold_off[5] & ~u_register_file.state[0] & ~u_register_file.state[1] & u_register_file.u_sync_request.q & ~u_register_file.acknowledge
define high_zero   ~u_register_port.address[2] & ~u_register_port.address[3] & ~u_register_port.address[4] & ~u_register_port.address[5] & ~u_register_port.address[6] & ~u_register_port.address[7] & ~u_register_port.address[8] & ~u_register_port.address[9] & ~u_register_port.address[10] & ~u_register_port.address[11] & ~u_register_port.address[12] & ~u_register_port.address[13] & ~u_register_port.address[14] & ~u_register_port.address[15]

# Sample an access often enough to see its decode
# Uniform samples give an access to address 0x0003 in about one of 200,000, so the address's upper bits, the
# wait after reset, the state, the acknowledge and the reset are held near their idle levels.
bias 1/32  u_register_port.address[15:2]
bias 1/16  u_register_file.hold_off[5:0]
bias 1/8   u_register_file.state[1:0]
bias 1/8   u_register_file.acknowledge
bias 7/8   u_register_file.u_sync_request.q
bias 1/4   u_rst_dec.second

# Nets of A0 that the patch reads
signal reset_n      near ~reset
signal start        start
signal start_n      ~start
signal high_zero    high_zero
signal address_1_n  ~u_register_port.address[1]
signal address_0_n  ~u_register_port.address[0]
signal write        u_register_port.we
signal data_0       u_register_port.write_data[0]
signal data_1       u_register_port.write_data[1]
signal data_2       u_register_port.write_data[2]
signal data_3       u_register_port.write_data[3]
signal stall_0      u_core0.eco_out[0]
signal stall_1      u_core1.eco_out[0]
signal stall_2      u_core2.eco_out[0]
signal stall_3      u_core3.eco_out[0]

# Spares that the router can't reach with every other wire held are listed on an avoid line. The A0 top of
# run R13 had four, and that of run R16 none. On that of run R21 the router can't land the B pair of
# spare_18's AO22, beside read_data[2] and [3], with two nets or apart from the A pair. A rebuilt A0 gives the
# names to other cells.
avoid spare_18_AO22x1_9

# Each gate takes the free spare of its type in the group nearest the low read-data registers, in the order
# below, unless it names its spare or is marked near a gate, a signal's driver or the middle of two.

# Read data
# A0 loads 0 into read_data for a read of 0x0003, so each bit of SPILL_STALL is ORed in at the register's
# input, from the net ahead of the hold buffers that repair put there. Those buffers are left without a load,
# because their delay would leave no setup slack, and the two new gates give the hold margin back. Every read
# path of A0 is critical, so the gates take the group nearest the registers: bit 2 on INV and OAI22, bits 0
# and 1 on a paired NOR2 and an AOI22. Bit 3's path from core 0's cfg_ack has the least slack in A0, so its
# old data takes the group's AO22 (paired B inputs, the faster pair), and its set term arrives ready on the A
# pair from an OAI22 nearby with its pairs joined as a NOR2. XOR2x1 would do it in one gate, but the FF
# library has no arc from its A pin, which would leave a hold path untimed.
gate read_d_3       AO22x1  A1=set_3 A2=set_3 B1=root:u_register_file.read_data[3]/D B2=root:u_register_file.read_data[3]/D
gate loaded_2_n     INVx2   A=root:u_register_file.read_data[2]/D
gate loaded_0_n     NOR2x1  A=root:u_register_file.read_data[0]/D B=root:u_register_file.read_data[0]/D
gate loaded_1_n     NOR2x1  A=root:u_register_file.read_data[1]/D B=root:u_register_file.read_data[1]/D
gate read_d_2       OAI22x1 A1=loaded_2_n A2=loaded_2_n B1=spill_read_n B2=seen_2_far near=loaded_2_n
gate set_3          OAI22x1 A1=spill_read_n A2=seen_3_n B1=spill_read_n B2=seen_3_n near=read_d_3
gate read_d_0       AOI22x1 A1=loaded_0_n A2=spill_read_n B1=loaded_0_n B2=seen_0_far near=loaded_0_n
gate read_d_1       AOI22x1 A1=loaded_1_n A2=spill_read_n B1=loaded_1_n B2=seen_1_far near=loaded_1_n

# Access to SPILL_STALL
# The address and write enable are decoded apart from start, which arrives late and joins last. A0's start net
# takes one new load, a buffer, and its complement one, the clear. The group beside the registers has no room
# left, so the decode lies mostly in the next groups, with NOR and NAND functions on paired AOI22 and OAI22.
# The start buffer is a BUFx2 of the group beside the registers.
gate start_buffer   BUFx2   A=start
gate spill_read_n   NAND2x1 A=start_buffer B=read_three near=start_buffer
gate three_n        NAND2x1 A=high_zero B=low_three near=high_zero
gate three          INVx2   A=three_n near=three_n
gate write_three_n  NAND2x1 A=three B=write near=three
gate low_three      OAI22x1 A1=address_1_n A2=address_0_n B1=address_1_n B2=address_0_n near=address_1_n,address_0_n
gate read_three     OAI22x1 A1=three_n A2=write B1=three_n B2=write near=three_n
gate spill_clear    NOR2x1  A=start_n B=write_three_n near=start_n

# Sticky bits, set by a stall and cleared by a write of 1
# The flops have QN alone, so the gates read each bit's complement. A set wins over a clear in the same cycle.
# Each group has one AO22, and the group beside the registers gives its AO22 to bit 3's read data. Each bit's
# gates and flop lie together. The north partitions' bits lie beside their pins. The south partitions' stall
# wires reach the band through the vertical channel, so their bits take the two groups nearest its north mouth.
gate seen_d_3       AO22x1  A1=reset_n A2=kept_3 B1=reset_n B2=stall_3_buffer near=stall_3
gate seen_d_2       AO22x1  A1=reset_west A2=kept_2 B1=reset_west B2=stall_2_buffer near=stall_2
gate seen_d_0       AO22x1  A1=reset_west A2=kept_0 B1=reset_west B2=stall_0_relay spare=spare_10_AO22x1_9
gate seen_d_1       AO22x1  A1=reset_west A2=kept_1 B1=reset_west B2=stall_1_relay spare=spare_12_AO22x1_9
gate kept_3         AOI22x1 A1=seen_3_n A2=seen_3_n B1=clear_east B2=data_3 near=seen_d_3
gate kept_2         AOI22x1 A1=seen_2_n A2=seen_2_n B1=clear_west B2=data_2_far near=seen_d_2
gate kept_0         AOI22x1 A1=seen_0_n A2=seen_0_n B1=clear_west B2=data_0 near=seen_d_0
gate kept_1         AOI22x1 A1=seen_1_n A2=seen_1_n B1=clear_west B2=data_1_far near=seen_d_1

# The reset reaches the three western bits through a buffer among them, so that A0's net takes one new load
# for their six pins. The free buffers by A0's driver lie in spare_18, where the router can't land its input
# beside the clear's gate.
gate reset_west     BUFx2   A=reset_n spare=spare_10_BUFx2_12

# The clear reaches the groups through two buffers beside its gate, one for bit 3 and one for the western
# bits, so that the gate drives no long wire.
gate clear_east     BUFx2   A=spill_clear near=spill_clear
gate clear_west     BUFx2   A=spill_clear near=spill_clear

# Stall wires from the partitions
# The partition's view drives eco_out[0] with its slew limit already spent, so each pin feeds a buffer beside
# it. Each south core's wire is buffered again in the horizontal channel, at the group nearest the vertical
# channel on its side.
gate stall_0_buffer BUFx2   A=stall_0 near=stall_0
gate stall_1_buffer BUFx2   A=stall_1 near=stall_1
gate stall_2_buffer BUFx2   A=stall_2 near=stall_2
gate stall_3_buffer BUFx2   A=stall_3 near=stall_3
gate stall_0_relay  BUFx2   A=stall_0_buffer spare=spare_11_BUFx2_12
gate stall_1_relay  BUFx2   A=stall_1_buffer spare=spare_19_BUFx2_13

# Bits 1 and 2 read their write data through buffers beside A0's data inverters, and bits 0 to 2 send their
# state to the read-data gates through buffers beside their flops, so that neither the inverter nor the flop,
# whose QN also feeds its scan chain, drives the long wire between the groups.
gate data_1_far     BUFx2   A=data_1 near=data_1
gate data_2_far     BUFx2   A=data_2 near=data_2
gate seen_0_far     BUFx2   A=seen_0_n near=seen_d_0
gate seen_1_far     BUFx2   A=seen_1_n near=seen_d_1
gate seen_2_far     BUFx2   A=seen_2_n near=seen_d_2

# Registers
flop seen_0_n       u_register_file.spill_seen[0] D=seen_d_0 near=seen_d_0
flop seen_1_n       u_register_file.spill_seen[1] D=seen_d_1 near=seen_d_1
flop seen_2_n       u_register_file.spill_seen[2] D=seen_d_2 near=seen_d_2
flop seen_3_n       u_register_file.spill_seen[3] D=seen_d_3 near=seen_d_3

# Changes to A0
feed u_register_file.read_data[0] D read_d_0
feed u_register_file.read_data[1] D read_d_1
feed u_register_file.read_data[2] D read_d_2
feed u_register_file.read_data[3] D read_d_3
