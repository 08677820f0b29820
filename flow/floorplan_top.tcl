# ----------------------------------------------------------------------------
# floorplan_top.tcl  Partition row, engine band, bank row and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_scan.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$block getTech]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

# Partitions by port number, SRAMs by bank number and kind
set partitions [dict create]
set srams      [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master && [regexp {u_port(\d+)} [$inst getName] -> port]} {
    dict set partitions $port $inst
  }
  foreach kind {hist state peak} {
    if {$master eq $sram_master($kind) && [regexp {u_bank(\d+)} [$inst getName] -> bank]} {
      dict set srams $bank $kind $inst
    }
  }
}
if {[dict size $partitions] != 8 || [dict size $srams] != 8} {
  puts "Error: found [dict size $partitions] partitions and [dict size $srams] banks, planned 8 of each"
  exit 1
}

set port_master  [$db findMaster $partition_master]
set port_width   [microns [$port_master getWidth]]
set port_height  [microns [$port_master getHeight]]
set hist_height  [microns [[$db findMaster $sram_master(hist)] getHeight]]
set stack_width  [microns [[$db findMaster $sram_master(state)] getWidth]]
set peak_height  [microns [[$db findMaster $sram_master(peak)] getHeight]]
set hist_width   [microns [[$db findMaster $sram_master(hist)] getWidth]]

# The SRAM widths must leave the planned pin channel in each bank tile
set channel [expr {$bank_width - $hist_width - $stack_width}]
if {abs($channel - $bank_pin_channel) > 0.5} {
  puts "Error: a bank tile leaves a $channel um pin channel, planned $bank_pin_channel um"
  exit 1
}

# ----------------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------------

# The host spine between banks 3 and 4 carries the north pins at their
# pitch, with a margin each side
set margin       $top_core_margin
set north_pins   [edge_pins north]
set spine_width  [snap_up [expr {max(40.0, [llength $north_pins] * $host_pin_pitch + 2 * $spine_margin)}] $site_width]
set bank_row     [expr {8 * $bank_width + $spine_width}]

# Partition x positions sit on the M5 track and site grids, so their pins
# meet the top's tracks
set grid         [expr {0.048 * 9}]
set port_pitch   [expr {$port_width + [snap $port_channel $grid]}]
set port_row     [expr {8 * $port_width + 7 * ($port_pitch - $port_width)}]
set core_width   [snap_up [expr {max($bank_row, $port_row + 2 * $spine_margin)}] $site_width]
set die_width    [expr {$core_width + 2 * $margin}]

# ----------------------------------------------------------------------------
# Heights
# ----------------------------------------------------------------------------

# The engine band carries the links of four partitions and the time bus
# past its middle, and holds the top's own cells at placement density
set link_bits 0
set time_bits 0
foreach mterm [$port_master getMTerms] {
  if {[string match desc_* [$mterm getName]]} {
    incr link_bits
  }
  if {[string match time_* [$mterm getName]]} {
    incr time_bits
  }
}
set crossing    [expr {4 * $link_bits + $time_bits}]
set wire_height [expr {$crossing / ($band_tracks_per_um * $band_track_share)}]

set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
set cell_height [expr {$cell_area / ($core_width * $place_density(wta_top))}]
set engine_band [snap_up [expr {max($engine_band_min, $wire_height, $cell_height)}] $row_height]

set port_y      [snap_up $port_strip $row_height]
set bank_y      [snap_up [expr {$port_y + $port_height + $engine_band}] 0.048]
set core_height [snap_up [expr {$bank_y + $bank_height - $margin}] $row_height]
set die_height  [expr {$core_height + 2 * $margin}]
set bank_y      [expr {$die_height - $margin - $bank_height}]
set bank_y      [expr {floor($bank_y / 0.048) * 0.048}]

puts [format "Engine band %.2f um: %d wires across its middle need %.1f um, %.0f um2 of cells need %.1f um" \
  $engine_band $crossing $wire_height $cell_area $cell_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      $site
source $kit_dir/openRoad/make_tracks.tcl

puts [format "Outline %.3f x %.3f um" $die_width $die_height]

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

# Centred under the bank row, so the links to the engine are alike on both
# sides
set row_x [snap [expr {($die_width - $port_row) / 2}] $grid]
dict for {port inst} $partitions {
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [expr {$row_x + $port * $port_pitch}] $port_y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------------

# Bank tile: the histogram SRAM mirrored on the west with its pins facing
# east into the pin channel, and the state SRAM above the peak SRAM on the
# east with their pins facing west. The state SRAM's lowest pin lies 0.048
# um above its edge, and a wire to it that abutted the peak SRAM's M4
# obstruction broke the M4 spacing in every bank. The peak SRAM therefore
# sits six M4 tracks lower, which leaves a free track and its spacing on
# both sides of the pin's via.
set m4_pitch  [microns [[$tech findLayer M4] getPitch]]
set stack_gap [expr {6 * $m4_pitch}]
dict for {bank kinds} $srams {
  set tile_x [expr {$margin + $bank * $bank_width + ($bank >= 4 ? $spine_width : 0)}]
  set stack_x [expr {$tile_x + $bank_width - $stack_width}]
  set hist_x  [snap_up $tile_x $site_width]
  set stack_x [expr {floor($stack_x / $site_width) * $site_width}]
  place_macro -macro_name [[dict get $kinds hist] getName] -orientation $sram_orient(hist) \
    -location [list $hist_x [expr {$bank_y + $bank_height - $hist_height}]]
  place_macro -macro_name [[dict get $kinds peak] getName] -orientation $sram_orient(peak) \
    -location [list $stack_x [expr {$bank_y - $stack_gap}]]
  place_macro -macro_name [[dict get $kinds state] getName] -orientation $sram_orient(state) \
    -location [list $stack_x [expr {$bank_y + $peak_height}]]
  foreach kind {hist state peak} {
    [dict get $kinds $kind] setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Reserved M6 band
# ----------------------------------------------------------------------------

# The band over the partitions runs the full width of the die, so the
# chip's capture buses can enter and leave it at both edges
lassign [band_span $port_height] band_low band_high
odb::dbObstruction_create $block [$tech findLayer $band_layer] \
  0 [dbu [expr {$port_y + $band_low}]] [dbu $die_width] [dbu [expr {$port_y + $band_high}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Host and core pins over the spine
set spine_x [expr {$margin + 4 * $bank_width}]
spread_pins $north_pins north [expr {$spine_x + $spine_margin}] [expr {$spine_x + $spine_width - $spine_margin}]

# Time of day on the west and scan on the east, both level with the engine band
set band_y [expr {$port_y + $port_height}]
spread_pins [edge_pins west] west [expr {$band_y + $spine_margin}] [expr {$band_y + $engine_band - $spine_margin}]
spread_pins [edge_pins east] east [expr {$band_y + $spine_margin}] [expr {$band_y + $engine_band - $spine_margin}]

# Each MAC stream pin lies straight under the partition pin that it feeds
foreach name [edge_pins south] {
  if {![regexp {^rx(\d+)_(.*)$} $name -> port suffix]} {
    puts "Error: south pin $name belongs to no partition"
    exit 1
  }
  set inst  [dict get $partitions $port]
  set mterm [$port_master findMTerm "rx_$suffix"]
  set box   [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set x     [expr {[microns [[$inst getBBox] xMin]] + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  place_edge_pin $name south $x
}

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
  -endcap_master  $tap_cell \
  -halo_width_x   2 \
  -halo_width_y   2

# ----------------------------------------------------------------------------
# Time bus repeaters
# ----------------------------------------------------------------------------

# The time bus runs east from the ToD unit along the south edge of the
# engine band, over the partitions' north pins. Each bit is a chain of one
# repeater per partition, placed above that partition's pin, which drives
# the pin and the next repeater, so no wire is longer than a port pitch.
# The repeaters are fixed and kept from buffer removal.
set repeater_master [$db findMaster [lindex $buffer_cell 0]]
set repeater_width  [$repeater_master getWidth]
set site_dbu        [dbu $site_width]
set row_top         [dbu [expr {$port_y + $port_height}]]
set band_rows {}
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y >= $row_top && $row_y < $row_top + [dbu 5.0]} {
    lappend band_rows [list $row_y $row]
  }
}
set band_rows [lsort -integer -index 0 $band_rows]

# Occupied x ranges of each of those rows
set occupied [dict create]
foreach entry $band_rows {
  dict set occupied [lindex $entry 0] {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $occupied [$box yMin]]} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_place {x_wanted} {
  set steps {0}
  for {set step 1} {$step <= 40} {incr step} {
    lappend steps $step -$step
  }
  foreach step $steps {
    foreach entry $::band_rows {
      lassign $entry row_y row
      set origin [lindex [$row getOrigin] 0]
      set x [expr {$origin + (($x_wanted - $origin) / $::site_dbu + $step) * $::site_dbu}]
      set x_end [expr {$x + $::repeater_width}]
      set span [$row getBBox]
      if {$x < [$span xMin] || $x_end > [$span xMax]} {
        continue
      }
      set clear 1
      foreach range [dict get $::occupied $row_y] {
        if {$x < [lindex $range 1] && $x_end > [lindex $range 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend ::occupied $row_y [list $x $x_end]
        return [list $x $row_y [$row getOrient]]
      }
    }
  }
  return {}
}

set repeaters 0
set repeater_insts {}
set bus_nets {}
foreach mterm [$port_master getMTerms] {
  set pin [$mterm getName]
  if {![string match time_* $pin]} {
    continue
  }
  set box    [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
  set bus    [[[dict get $partitions 0] findITerm $pin] getNet]
  set net    $bus
  set suffix [string map {[ _ ] {}} $pin]
  foreach port [lsort -integer [dict keys $partitions]] {
    set inst  [dict get $partitions $port]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $bus} {
      puts "Error: $pin of u_port$port is not on the time bus net [$bus getName]"
      exit 1
    }
    set repeater [odb::dbInst_create $block $repeater_master time_repeater_${port}_$suffix]
    set place [free_place [expr {[[$inst getBBox] xMin] + $pin_x - $repeater_width / 2}]]
    if {$place eq {}} {
      puts "Error: no room for the time bus repeater of $pin over u_port$port"
      exit 1
    }
    lassign $place x y orient
    $repeater setOrient $orient
    $repeater setLocation $x $y
    $repeater setPlacementStatus FIRM
    set tap [odb::dbNet_create $block time_tap_${port}_$suffix]
    [$repeater findITerm [lindex $buffer_cell 1]] connect $net
    [$repeater findITerm [lindex $buffer_cell 2]] connect $tap
    $iterm disconnect
    $iterm connect $tap
    lappend repeater_insts $repeater
    set net $tap
    incr repeaters
  }
  lappend bus_nets $bus
}

# Their supply pins are joined before they are kept from changes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach repeater $repeater_insts {
  $repeater setDoNotTouch 1
}

# The resizer cannot buffer a net with a dont-touch load (RSZ-3006), so the
# nets from the ToD unit into each chain are kept as they are too
foreach bus $bus_nets {
  $bus setDoNotTouch 1
}
puts "Time bus: $repeaters repeaters"

write_db $build_dir/3_floorplan.odb
