# ----------------------------------------------------------------------------
# floorplan_port.tcl  Partition outline, M6 band, pins and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_scan.odb
set block [ord::get_db_block]
set tech  [$block getTech]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is the outline of the RTL freeze, which was sized for the
# scan-mapped cells at the target utilization with a 1:2 aspect
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
}

set margin $port_core_margin
lassign $port_outline die_width die_height

set core_width  [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set rows        [expr {2 * round(($die_height - 2 * $margin) / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      $site
source $kit_dir/openRoad/make_tracks.tcl

puts [format "Outline %.3f x %.3f um, core utilization %.2f%%" $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Reserved M6 band
# ----------------------------------------------------------------------------

# A third of the M6 tracks, over the full width, stays free for the chip's
# capture buses. The blockage keeps the router out, and the grid leaves
# the band without straps.
lassign [band_span $die_height] band_low band_high
odb::dbObstruction_create $block [$tech findLayer $band_layer] \
  0 [dbu $band_low] [dbu $die_width] [dbu $band_high]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# MAC stream on the south edge under the rx units, every other pin on the
# north edge toward the top's engine band
set edge_margin 2.0
spread_pins [edge_pins south] south $edge_margin [expr {$die_width - $edge_margin}]
spread_pins [edge_pins north] north $edge_margin [expr {$die_width - $edge_margin}]

foreach bterm [signal_bterms $block] {
  if {[planned_edge [$bterm getName]] eq ""} {
    puts "Error: pin [$bterm getName] has no planned edge"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell

write_db $build_dir/3_floorplan.odb
