# ----------------------------------------------------------------------------
# eco_round.tcl  One ECO round on a routed, extracted database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

set mode   $::env(ECO_MODE)
set round  $::env(ECO_ROUND)
set repair $::env(ECO_REPAIR)
set tag    eco_${mode}_$round
set sdc_file [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(SDC_FILE)}]

source [file join [file dirname [info script]] net_names.tcl]

read_db $::env(ECO_IN)
set block [ord::get_db_block]
# As in the extraction session, so that the round's SPEF reads whole
puts "eco $mode round $round: [separate_net_names $block] nets renamed apart from instances"

read_corner_views $cts_corners
set ::clock_tree_built 1
read_sdc $sdc_file
source $kit_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer($level) -clock $clock_layers($level)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Database before the round
# ----------------------------------------------------------------------------

# Each instance's master and place, each net's pins and each net's wire
# shapes, before any gate pin is released
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The router writes every wire back in its own order, so a wire is
# compared by its shapes, not by its encoding
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $piece
  return [lsort -unique $shapes]
}

set before_nets   [dict create]
set before_shapes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
    dict set before_shapes [$net getName] [wire_shapes $net]
  }
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Routed nets are timed on the round's own extraction. Nets that the
# repair changes lose their parasitics and are estimated from placement,
# the source that estimate_parasitics sets.
set released [release_tied_gates $block]
if {$mode eq "shift"} {
  lappend released {*}[release_gate_test_enables $block]
}
estimate_parasitics -placement
foreach corner $cts_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

foreach corner $cts_corners {
  report_timing_by_clock $report_dir/${tag}_setup_[string tolower $corner].txt max $corner
  report_timing_by_clock $report_dir/${tag}_hold_[string tolower $corner].txt min $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${tag}_electrical.txt

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# The shift round judges hold alone: its setup is sign-off's shift setup,
# which has thousands of picoseconds to spare
set met [expr {$hold_wns >= $eco_hold_margin($mode)}]
if {$mode eq "func"} {
  set met [expr {$met && $setup_wns >= $eco_setup_margin && $electrical == 0}]
}
puts [format "eco %s round %d: extracted setup %.1f ps, hold %.1f ps, %d electrical violations, margins %s" \
  $mode $round $setup_wns $hold_wns $electrical [expr {$met ? "met" : "not met"}]]

set metrics [list \
  setup_wns_ps          [format %.1f $setup_wns] \
  hold_wns_ps           [format %.1f $hold_wns] \
  electrical_violations $electrical \
  margins_met           $met]

if {$met || !$repair} {
  write_metrics $report_dir/$tag.metrics $metrics
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustment($level) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The setup repair removes no buffer: on the routed top its first move
# stopped in the incremental global route with GRT-0703 (no segment
# reaching a pin position), the same with the slew repair's buffers routed
# in a session of their own before it, and with the nets' old names
if {$mode eq "func"} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -skip_gate_cloning -skip_buffer_removal -setup_margin $eco_setup_margin
}
unset_dont_use $hold_cells
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin($mode) \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# Hold buffers are counted by name
set hold_index 0
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    while {[$block findInst $hold_buffer_prefix$hold_index] ne "NULL"} {
      incr hold_index
    }
    if {[string match HB* [[$inst getMaster] getName]]} {
      $inst rename $hold_buffer_prefix$hold_index
    }
    incr added
  }
}

# Cells that the repair left as they were stay where they are, so that
# legalization moves only new and resized cells and no unchanged net loses
# a pin position
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies $block

# Overflow left here is counted in the report and cleared by the
# detailed router, rather than ending the round
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${tag}_congestion.rpt

# The released gate pins are joined again only now, outside the
# incremental route, which would otherwise take their nets for changed
restore_tied_gates $released

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net is changed when a pin of it was added, removed, moved or resized.
# Only changed nets lose their wires, and the router draws them again
# while every other net keeps its wires.
set changed [dict create]
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $now} {
    lappend placed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}

# A cell that the round placed or moved can sit under wires of other
# nets on M1 and M2, which its pins and their access then short or crowd.
# Those nets are changed too, so that the router's first passes draw them
# again rather than its later passes ripping up wires near the markers.
set tile [dbu 2.0]
set halo [dbu 0.1]
set low_layers {M1 M2}
set layers_of [dict create]
set tiles [dict create]
dict for {name shapes} $before_shapes {
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {![dict exists $layers_of $layer]} {
      set via [[$block getTech] findVia $layer]
      if {$via eq "NULL"} {
        set via [$block findVia $layer]
      }
      if {$via eq "NULL"} {
        dict set layers_of $layer [list $layer]
      } else {
        dict set layers_of $layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
    }
    set low 0
    foreach layer_name [dict get $layers_of $layer] {
      if {$layer_name in $low_layers} {
        set low 1
      }
    }
    if {!$low} {
      continue
    }
    for {set ix [expr {$x0 / $tile}]} {$ix <= $x1 / $tile} {incr ix} {
      for {set iy [expr {$y0 / $tile}]} {$iy <= $y1 / $tile} {incr iy} {
        dict lappend tiles $ix,$iy [list $name $x0 $y0 $x1 $y1]
      }
    }
  }
}
set crossed 0
foreach inst $placed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  for {set ix [expr {$x0 / $tile}]} {$ix <= $x1 / $tile} {incr ix} {
    for {set iy [expr {$y0 / $tile}]} {$iy <= $y1 / $tile} {incr iy} {
      if {![dict exists $tiles $ix,$iy]} {
        continue
      }
      foreach entry [dict get $tiles $ix,$iy] {
        lassign $entry name sx0 sy0 sx1 sy1
        if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0 && ![dict exists $changed $name]} {
          dict set changed $name 1
          incr crossed
        }
      }
    }
  }
}
unset tiles

set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}

# A cell placed beside a pin can leave it without an access point, and
# the router stops (DRT-1231) when it reaches such a pin on a net that
# kept its wires. Those nets are routed again as well. The pins of the
# SRAMs and partitions have their access points from the router alone.
pin_access
set blocked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      if {$blocked < 5} {
        puts "eco $mode round $round: no access point on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      dict set changed [$net getName] 1
      odb::dbWire_destroy [$net getWire]
      incr unrouted
      incr blocked
      break
    }
  }
}
puts "eco $mode round $round: [dict size $changed] changed nets ($crossed under placed cells, $blocked for pin access), $unrouted unrouted, [llength $placed] cells placed or moved, $added new"

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

# Nets that keep their wires are read by the router as routed, and its
# first passes route only the nets without wires
#
# The router can stop with DRT-1231 on a pin whose access points lie
# outside the part of the die that one of its later passes works on, on a
# net that kept its wires. That net is routed again as well and the route
# is repeated, at most twice. A changed net that stops it ends the stage.
set changed_file [open $report_dir/${tag}_changed_nets.txt w]
puts $changed_file [join [lsort [dict keys $changed]] \n]
close $changed_file
# A round whose repair changed no net has nothing to route. On the routed
# top the router's first pass takes about 35 minutes whatever it routes.
for {set attempt 1} {[dict size $changed] > 0} {incr attempt} {
  set route_log $report_dir/${tag}_route_$attempt.log
  utl::teeFileBegin $route_log
  set failed [catch {
    detailed_route \
      -droute_end_iter $route_end_iteration($level) \
      -output_drc      $report_dir/${tag}_drc.rpt \
      -verbose 1
  } message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set channel [open $route_log r]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set retried 0
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    puts "eco $mode round $round: [$net getName] routed again for pin $pin"
    dict set changed [$net getName] 1
    odb::dbWire_destroy [$net getWire]
    incr unrouted
    incr retried
  }
  if {$retried == 0 || $attempt >= 3} {
    error "detailed route failed: $message"
  }
}
check_antennas -report_file $report_dir/${tag}_antenna.rpt

set markers 0
if {[file exists $report_dir/${tag}_drc.rpt]} {
  set channel [open $report_dir/${tag}_drc.rpt r]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Unchanged nets
# ----------------------------------------------------------------------------

# Nets outside the changed set are compared with the shapes they had
set kept 0
set moved {}
dict for {name shapes} $before_shapes {
  if {[dict exists $changed $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_shapes $net] ne $shapes} {
    lappend moved $name
  } else {
    incr kept
  }
}
set channel [open $report_dir/${tag}_moved_nets.txt w]
puts $channel [join $moved \n]
close $channel
puts "eco $mode round $round: $kept unchanged nets kept their wires, [llength $moved] moved"

lappend metrics \
  changed_nets   [dict size $changed] \
  unrouted_nets  $unrouted \
  new_cells      $added \
  placed_cells   [llength $placed] \
  crossed_nets   $crossed \
  access_nets    $blocked \
  router_markers $markers \
  kept_nets      $kept \
  moved_nets     [llength $moved]
write_metrics $report_dir/$tag.metrics $metrics

# The router's repair passes may redraw nets that the round did not
# change. They are listed, and the next round extracts and times them with
# the rest, so no database leaves the stage untimed.
write_db $::env(ECO_OUT)
if {[llength $moved] > 0} {
  puts "Warning: [llength $moved] nets that the round did not change were redrawn by the router, listed in ${tag}_moved_nets.txt"
}
