# Shared top layout settings

set design ldpc_top
set macro_masters {fakeram_256x64 fakeram_256x128 ldpc_core}

# Partition views
set core_views [file normalize [file dirname [info script]]/../../build/ldpc_core/place]
foreach {view variable} {lef CORE_LEF lib CORE_LIB} {
  set core_$view [expr {[info exists ::env($variable)] ? $::env($variable) : "$core_views/ldpc_core.$view"}]
}
set macro_views(ldpc_core) [list $core_lef $core_lib]

# Cells and layers
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set signal_layers M2-M7
set clock_layers M4-M7
set max_signal_layer M7

# Floorplan
set core_margin 0.54
set partition_master ldpc_core
set vertical_channel 10.0
set horizontal_channel 12.0
set band_height 90.0
set queue_master fakeram_256x128
set output_master fakeram_256x64
set queue_channel 14.0
set bank_halo 1.08
set partition_halo 1.08
set tap_distance 25.0
# Rows kept along the band's foot, up to this depth
set band_row_depth 16.0
# Rows kept along the north edge between the band's SRAMs, under the north pins, up to this depth
set north_row_depth 10.8
set growth_margin 0.15
set target_utilization 0.54

# Pins
set pin_pitch_tracks {4 3 2 1}
set pin_group_gap 1.0
set north_groups {
  llr   {clk_dec rst_dec_n llr_valid llr_ready llr_first llr_data}
  reg   {clk_reg rst_reg_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata {scan_in\[19\]} {scan_out\[19\]}}
}
set south_groups {
  out   {out_valid out_ready out_last out_fail out_data}
  test  {scan_en scan_mode scan_in scan_out}
}
# The clk_tx and clk_reg chains have their scan pins beside their flops, the other chains on the south edge.
set west_ports {clk_tx rst_tx_n tx_in {scan_in\[18\]}}
set east_ports {tx_out {scan_out\[18\]}}
set side_layers {M4 M6}

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# The M7 offset puts a strap of each rail over every partition edge, in both partition columns.
set m7_strap {width 0.544 spacing 0.256 pitch 10.8 offset 0.752}
# M8 and M9 carry no signals, so their straps are at M8's 2.0 um maximum width. Each VDD row lies 1.2 um above a
# VSS row (wide-metal spacing 1.0 um), so that both rails have a row within 7 um of the south and north edges.
set m8_strap {width 2.0 spacing 1.2 pitch 12.5 offset 3.25}
# M9 has a strap of each rail every 6.25 um, to carry the current of the bands up to 42 um beyond the last bump row.
set m9_strap {width 2.0 spacing 1.125 pitch 6.25 offset 4.77}
set sram_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.54}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# Scan
set scan_clock_port clk_dec
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_domains {clk_dec {16 17} clk_tx {18} clk_reg {19}}
set scan_band 2.7
set scan_out_buffer BUFx2_ASAP7_75t_R
set sync_first_stage {(^|\.)(u_sync_[a-z_]+|u_rst_[a-z]+)\.first\$}
# Registers at the partitions' scan pins: each samples one scan port or partition scan output in every mode, so
# its scan input takes the same net as its data input and it joins no chain of the top.
set scan_port_registers {^scan_(in|out)_stage\W}
# Flops within this distance of a shared pair of scan pins are dealt out among the chains that end there
set scan_end_reach 30.0

# Spare cells
set spare_share 0.03
# The clock tree and repair grow the other cells' area after the spares are placed (1.49 times in R20, most of it
# hold buffers), so the groups are sized for the final layout, which must hold at least the 3% share.
set spare_growth 1.6
set spare_reach 25.0
set spare_flops 4
set spare_set {NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 AO22x1 INVx2 INVx2 BUFx2 BUFx2}
set spare_flop SDFHx1
set spare_tie TIELOx1
set spare_flavour R

# Global placement
set place_density 0.55
set place_padding 1
# Output slice region: reach beyond the pins' span, and density of its rows
set slice_reach 10.0
set slice_density 0.5
# Other port regions: pins, edge and cells of each, their reach and density, and the deepest any region may grow
set port_regions {
  sample_input {^(tx_in|rst_tx_n$)} west {{^u_sample_pipe\.stage_one\W} {^u_rst_tx\.}}
  sample_output {^tx_out} east {{^u_sample_pipe\.stage_two\W}}
  llr_input {^(llr_|rst_dec_n$)} north {{^u_input_slice\.} {^u_rst_dec\.}}
  scan_ports {^scan_(in|out)\[([0-9]|1[0-5])\]$} south {{^scan_(in|out)_stage\W}}
  register_port {^(reg_|rst_reg_n$)} north {{^u_register_port\.} {^u_rst_reg\.}}
}
set port_reach 5.0
set port_density 0.5
set region_depth 100.0
