# ----------------------------------------------------------------------------
# common.tcl  Procedures shared by the OpenROAD stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $kit_dir/liberty_suppressions.tcl
set_thread_count $threads

# Liberty of one corner, with the SRAMs and, at the top, the partition
proc read_timing_views {corner} {
  global sram_libs level partition_master
  foreach lib [cell_libs $corner] {
    read_liberty $lib
  }
  foreach lib $sram_libs {
    read_liberty $lib
  }
  if {$level ne $partition_master} {
    read_liberty $::env(PARTITION_LIB)
  }
}

# Liberty of several corners in one session, for repair across corners.
# The SRAMs have one view, read into every corner.
proc read_corner_views {corners} {
  global sram_libs level partition_master
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $sram_libs] {
      read_liberty -corner $corner $lib
    }
    if {$level ne $partition_master} {
      regsub {_ss\.lib$} $::env(PARTITION_LIB) "_[string tolower $corner].lib" partition_lib
      read_liberty -corner $corner $partition_lib
    }
  }
}

# OpenSTA passes no clock edge through a clock gate whose enable is tied
# high, so its flops would be untimed and the tree builder would find no
# arrival at them. While a session times or builds trees, such enables are
# left open, which passes the clock as sign-off does. They are joined to
# their tie cells again before the database is written.
proc release_tied_gates {block} {
  set released {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm ENA]
    set net [$enable getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        lappend released [list $enable $net]
        $enable disconnect
        break
      }
    }
  }
  return $released
}

# In shift mode scan_en holds every clock gate's SE high, and OpenSTA then
# passes no clock edge either. A shift session leaves those SE pins open
# as well, and joins them again before the database is written.
proc release_gate_test_enables {block} {
  set released {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      lappend released [list $enable $net]
      $enable disconnect
    }
  }
  return $released
}

proc restore_tied_gates {released} {
  foreach entry $released {
    lassign $entry enable net
    $enable connect $net
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cells by threshold flavor, taps and fill left out
proc vt_mix {block} {
  array set count {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      incr count($tag)
    }
  }
  set total [expr {$count(L) + $count(R) + $count(SL)}]
  set slvt_pct [expr {$total > 0 ? 100.0 * $count(SL) / $total : 0.0}]
  return [list cells_lvt $count(L) cells_rvt $count(R) cells_slvt $count(SL) \
    slvt_pct [format %.1f $slvt_pct]]
}

# Every supply pin must sit on a supply net; cells added since the grid
# are joined by the grid's own connection rules first
proc connect_supplies {block} {
  global_connect
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 5} {
          puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open > 0} {
    puts "Error: $open supply pins are unconnected"
    exit 1
  }
}

proc write_metrics {file pairs} {
  set channel [open $file w]
  foreach {key value} $pairs {
    puts $channel [format "%-24s %s" $key $value]
    puts [format "%-24s %s" $key $value]
  }
  close $channel
}

# SPEF with its write date blanked in place, so that two builds of one
# commit give the same file. The date keeps its length, so the rest of the
# file, which may run to gigabytes at the top, is not rewritten.
proc write_spef_undated {file} {
  write_spef $file
  set channel [open $file r+]
  fconfigure $channel -translation binary
  set offset 0
  set blanked 0
  for {set line_count 0} {$line_count < 20 && [gets $channel line] >= 0} {incr line_count} {
    if {[regexp {^(\*DATE ")([^"]*)"} $line -> head date]} {
      seek $channel [expr {$offset + [string length $head]}]
      puts -nonewline $channel [string repeat " " [string length $date]]
      set blanked 1
      break
    }
    set offset [tell $channel]
  }
  close $channel
  if {!$blanked} {
    puts "Warning: no *DATE line in the header of $file"
  }
}

proc read_metrics {file} {
  set pairs {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 2} {
      lappend pairs {*}$line
    }
  }
  close $channel
  return $pairs
}

# Outline of the reserved M6 band in a partition of the given height,
# as {bottom top} in microns from its lower edge
proc band_span {height} {
  global band_bottom band_top
  return [list [expr {$height * $band_bottom}] [expr {$height * $band_top}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Planned edge of a pin: the first pattern of the level that matches it
proc planned_edge {name} {
  global pin_edges level
  foreach {pattern edge} $pin_edges($level) {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return ""
}

proc signal_bterms {block} {
  set bterms {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# Pins of one edge in plan order, each bus in bit order
proc edge_pins {edge} {
  global pin_edges level
  set keyed {}
  foreach bterm [signal_bterms [ord::get_db_block]] {
    set name [$bterm getName]
    set rank 0
    foreach {pattern pin_edge} $pin_edges($level) {
      if {[string match $pattern $name]} {
        break
      }
      incr rank
    }
    if {[planned_edge $name] ne $edge} {
      continue
    }
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    lappend keyed [list [format "%03d %-40s %06d" $rank $base $bit] $name]
  }
  set names {}
  foreach entry [lsort -index 0 $keyed] {
    lappend names [lindex $entry 1]
  }
  return $names
}

proc edge_layer {edge} {
  global pin_layer_hor pin_layer_ver
  return [expr {$edge in {north south} ? $pin_layer_ver : $pin_layer_hor}]
}

# Track nearest to a position along an edge, on the edge's pin layer
proc snap_to_track {edge position} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer [edge_layer $edge]]
  set grid  [$block findTrackGrid $layer]
  set lines [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set origin [microns [lindex $lines 0]]
  set step   [expr {[microns [lindex $lines 1]] - $origin}]
  return [expr {$origin + round(($position - $origin) / $step) * $step}]
}

# One pin on an edge, centred on a track at the given position along it
proc place_edge_pin {name edge position} {
  global pin_length
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set width  [microns [$die dx]]
  set height [microns [$die dy]]
  set layer  [edge_layer $edge]
  set wire   [microns [[[$block getTech] findLayer $layer] getWidth]]
  set along  [snap_to_track $edge $position]
  switch $edge {
    north { set location [list $along [expr {$height - $pin_length / 2}]]; set size [list $wire $pin_length] }
    south { set location [list $along [expr {$pin_length / 2}]];           set size [list $wire $pin_length] }
    west  { set location [list [expr {$pin_length / 2}] $along];           set size [list $pin_length $wire] }
    east  { set location [list [expr {$width - $pin_length / 2}] $along];  set size [list $pin_length $wire] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  return $along
}

# Pins spread evenly between two positions along an edge, in list order
proc spread_pins {names edge low high} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {double($high - $low) / $count}]
  if {$step < 0.096} {
    error "$count pins do not fit on the $edge edge between $low and $high um"
  }
  set index 0
  foreach name $names {
    place_edge_pin $name $edge [expr {$low + ($index + 0.5) * $step}]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Worst and total negative slack of the paths that each clock captures, for
# setup (max) or hold (min), at one corner or the worst of all
proc report_timing_by_clock {file {path_delay max} {scene ""}} {
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set channel [open $file w]
  set line [format "%-12s %10s %12s %8s" Clock "WNS (ps)" "TNS (ps)" Failing]
  puts $channel $line
  puts $line
  foreach clock [all_clocks] {
    set wns "none"
    foreach path_end [find_timing_paths -path_delay $path_delay -to $clock -group_path_count 1 {*}$scenes] {
      if {$wns eq "none" || [$path_end slack] < $wns} {
        set wns [$path_end slack]
      }
    }
    set failing [find_timing_paths -path_delay $path_delay -to $clock -slack_max 0 {*}$scenes \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set tns 0.0
    foreach path_end $failing {
      set tns [expr {$tns + [$path_end slack]}]
    }
    if {$wns ne "none"} {
      set wns [format %.1f [sta::time_sta_ui $wns]]
    }
    set line [format "%-12s %10s %12.1f %8d" [get_name $clock] $wns [sta::time_sta_ui $tns] [llength $failing]]
    puts $channel $line
    puts $line
  }
  close $channel
}
