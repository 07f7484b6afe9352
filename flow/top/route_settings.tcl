# Top clock tree and routing settings

# Partition views at each corner
# The routed core gives one Liberty file a corner. Until it does, the placed core's single view serves both corners.
set partition_libs [dict create \
  ss [expr {[info exists ::env(CORE_LIB_SS)] ? $::env(CORE_LIB_SS) : $core_lib}] \
  ff [expr {[info exists ::env(CORE_LIB_FF)] ? $::env(CORE_LIB_FF) : $core_lib}]]
set partition_clock_pin clk_dec

# Clock tree
# Skew and the hold margin are in ps, the unit of the libraries. The tree's long runs cross the partitions, where
# the abstract leaves only M6 and M7 open, so the clock wires are estimated on M6.
set clock_wire_layer M6
set clock_max_skew 60
set sram_masters {fakeram_256x128 fakeram_256x64}
set sram_clock_pin clk
set sram_clock_lead 2
# Partition clock delay: the buffer, its delay in ps and the most buffers a partition
set partition_clock_buffer BUFx4_ASAP7_75t_R
set partition_clock_step 20
set partition_clock_steps 6

# Timing repair after the tree
set corners {ss SS ff FF}
set setup_margin 5
set hold_margin 20
set routed_hold_margin 20
set port_buffer BUFx2_ASAP7_75t_R

# Repair on the routed wires
# The slew limit of the cells and the partitions' pins is 320 ps; nets within the margin of it are repaired.
set partition_pin_slew 320
set slew_margin 10
set clock_ports {clk_dec clk_tx clk_reg}

# Routing
set route_setup_floor -25
set route_time_limit 3000
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
