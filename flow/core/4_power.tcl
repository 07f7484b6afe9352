# Core power grid

source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage 3_pins

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]

# Feed the row ends beside the banks
# A row that ends at a bank's halo is fed from one side only, and its last cells lay up to 4.1 um from a strap,
# more than the 2.7 um of open rows, where the banks' clock buffers gather. Such an end gets a strap pair of its own.
set strap_pitch [dict get $m5_strap pitch]
set strap_pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set core_lx [to_microns [[[block] getCoreArea] xMin]]
set strap_first [expr {$core_lx + [dict get $m5_strap offset]}]
set segments {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  set segment [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
  if {$segment ni $segments} {
    lappend segments $segment
  }
}
foreach segment [lsort -real -index 0 $segments] {
  lassign $segment segment_lx segment_ux
  set first [expr {$strap_first + ceil(($segment_lx - $strap_first) / $strap_pitch) * $strap_pitch}]
  set last [expr {$strap_first + floor(($segment_ux - $strap_pair - $strap_first) / $strap_pitch) * $strap_pitch}]
  set ends {}
  if {$first - $segment_lx > $strap_pitch / 2} {
    lappend ends [expr {$segment_lx + $row_end_inset}]
  }
  if {$segment_ux - $last - $strap_pair > $strap_pitch / 2} {
    lappend ends [expr {$segment_ux - $row_end_inset - $strap_pair}]
  }
  foreach x $ends {
    add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
      -pitch $strap_pitch -offset [expr {$x - $core_lx}] -number_of_straps 1
    puts [format "row end strap pair at x = %.3f um, rows %.3f to %.3f um" $x $segment_lx $segment_ux]
  }
}
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Build the bank grids
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 {*}[strap_options $bank_m5_strap]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# Close the strip above the north pairs
# Over the channel rows the blockage keeps two M4 pitches from the top rail and its vias to M5, both above
# them and past the ends of the rows. The router counts a short or a spacing fault between them as a violation.
set die_uy [[[block] getDieArea] yMax]
set core_uy [[[block] getCoreArea] yMax]
set halo [to_dbu $bank_halo]
set rail_clearance [to_dbu 0.096]
set rail_top [expr {$core_uy + $rail_clearance}]
set north_numbers [dict get $bank_rows north]
set pairs [dict create]
foreach inst [insts_of_master "^${bank_master}$"] {
  regexp {bank\D{0,3}(\d+)} [$inst getName] -> number
  set position [lsearch -exact $north_numbers $number]
  if {$position >= 0} {
    dict lappend pairs [expr {$position / 2}] [$inst getBBox]
  }
}
foreach pair [lsort -integer [dict keys $pairs]] {
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $pairs $pair]] west east
  set bank_top [expr {min([$west yMax], [$east yMax])}]
  set channel_lx [expr {[$west xMax] + $halo - $rail_clearance}]
  set channel_ux [expr {[$east xMin] - $halo + $rail_clearance}]
  set strips [list [list [$west xMin] $bank_top $channel_lx $die_uy] \
                [list $channel_lx $rail_top $channel_ux $die_uy] \
                [list $channel_ux $bank_top [$east xMax] $die_uy]]
  foreach strip $strips {
    foreach layer $bank_top_block_layers {
      odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $layer] {*}$strip
    }
    puts [format "strip blocked on %s over (%.3f %.3f) to (%.3f %.3f)" [join $bank_top_block_layers ","] \
            {*}[lmap value $strip {to_microns $value}]]
  }
}

save_stage 4_power
