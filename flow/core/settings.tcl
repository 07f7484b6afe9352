# Decoder core layout settings

set design ldpc_core
set macro_masters {fakeram_256x64}

# Cells and layers
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set signal_layers M2-M5
set clock_layers M4-M5
set max_signal_layer M5

# Floorplan
set target_utilization 0.54
set growth_margin 0.15
set core_margin 0.54
set tap_distance 25.0
# Hold the core at the outline of release 1.0, so that the top keeps its floorplan, pins and bumps after a change
# of the netlist; the size derived from the netlist is still reported
set core_outline {151.632 151.740}

# Banks
set bank_master fakeram_256x64
set bank_rows {north {0 1 2 3} south {4 5 6 7}}
set bank_orient_west MY
set bank_orient_east R0
set bank_channel 14.0
set bank_halo 1.08
# Nothing is routed on these layers between the north pairs' tops and the die edge, where no row lies.
set bank_top_block_layers {M2 M3 M4}

# Pins, west to east
set pin_layer M5
set pin_pitch_tracks {4 3 2}
set pin_group_gap 1.0
set pin_groups {
  cfg   {cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata}
  ch    {ch_valid ch_ready ch_data}
  clock {clk_dec rst_n}
  hd    {hd_valid hd_ready hd_last hd_fail hd_data}
  test  {scan_en scan_in scan_out eco_in eco_out}
}

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
# Row ends beside a bank get their own M5 pair this far inside the row
set row_end_inset 0.4
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set bank_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.54}

# Scan
set scan_clock_port clk_dec
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {0 1 2 3}
set scan_band 2.7
set scan_out_buffer BUFx2_ASAP7_75t_R
set sync_first_stage {}

# Spare cells
# ASAP7 has no MUX2, so each set holds an AO22x1, which makes a mux with one of its inverters.
set spare_share 0.03
# The clock tree and repair grow the other cells' area after the spares are placed (1.13 times in R09),
# so the groups are sized for the final layout, which must hold at least the 3% share.
set spare_growth 1.20
set spare_reach 25.0
set spare_grid_pitch 35.0
set spare_flops 4
set spare_set {NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 AO22x1 INVx2 INVx2 BUFx2 BUFx2}
set spare_flop SDFHx1
set spare_tie TIELOx1
set spare_flavour R

# Global placement
set place_density 0.62
set place_padding 1
set control_modules {u_sequencer u_regs u_loader u_unloader}
set control_width 26.0
# The control fence ends this far below the north banks' halo, so the mouth of the bank 0 and 1 channel stays open.
set control_clearance 10.0
set link_depth 8.0

# Abstract for the top
set open_layers {M6}

# Clock tree
# Skew and the hold margin are in ps, the unit of the libraries.
set clock_port clk_dec
set clock_wire_layer M5
set clock_max_skew 60
# The tree is evened out on the timer after it is built, to this limit
set clock_even_skew 40
set bank_clock_pin clk
set bank_clock_lead 2

# Timing repair after the tree
set corners {ss SS ff FF}
set setup_margin 5
set hold_margin 20
set port_buffer BUFx2_ASAP7_75t_R
set slew_margin 10

# Routing
set route_setup_floor -25
set route_time_limit 2400
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
