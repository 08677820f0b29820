# ----------------------------------------------------------------------------
# eco.tcl  Timing and electrical ECO on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

# The shift round repairs hold in shift mode and routes its nets globally.
# The functional round repairs slew, setup and hold in functional mode and
# routes the block again in detail.
set mode $::env(ECO_MODE)
if {$mode eq "shift"} {
  read_db $build_dir/6_3_route.odb
  set sdc_file $::env(SHIFT_SDC_FILE)
} else {
  read_db $build_dir/6_3_eco_shift.odb
  set sdc_file $::env(SDC_FILE)
}
set block [ord::get_db_block]

read_corner_views $cts_corners
set ::clock_tree_built 1
read_sdc $sdc_file
source $kit_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer($level) -clock $clock_layers($level)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Each instance's master and place, and each net's pins, before the
# repair and before any gate pin is released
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
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# The mode's case analysis stays as its SDC and sign-off set it. Nets that
# the shift round changed have no wires yet and are extracted as their
# pins alone.
set released [release_tied_gates $block]
if {$mode eq "shift"} {
  lappend released {*}[release_gate_test_enables $block]
}
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_3_eco_$mode.spef
foreach corner $cts_corners {
  read_spef -corner $corner $build_dir/6_3_eco_$mode.spef
}

foreach corner $cts_corners {
  report_timing_by_clock $report_dir/eco_${mode}_raw_setup_[string tolower $corner].txt max $corner
  report_timing_by_clock $report_dir/eco_${mode}_raw_hold_[string tolower $corner].txt min $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_${mode}_raw_electrical.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustment($level) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

if {$mode eq "func"} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -skip_gate_cloning -setup_margin $eco_setup_margin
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

detailed_placement
check_placement -verbose
connect_supplies $block

# Overflow left here is counted in the report and cleared by the
# detailed router, rather than ending the round
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_${mode}_congestion.rpt

# The released gate pins are joined again only now, outside the
# incremental route, which would otherwise take their nets for changed
# and strip their wires
restore_tied_gates $released

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net loses its wires when a pin of it was added, removed, moved or
# resized, so that the router draws it again
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $now} {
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
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco $mode: [dict size $changed] changed nets, $rerouted unrouted, $added new cells"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router, given a routed database, drew every net again over its old
# wires (625,000 markers in its first pass on the partition). Every signal
# wire therefore goes, and the nets are routed again from their guides.
# Nets without wires: this round's changes and the shift round's
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}

set markers 0
if {$mode eq "func" && $unwired == 0} {
  # Neither round changed a net, so the routed database passes unchanged.
  # It is copied rather than written from this session, because extraction
  # reorders every wire and drops the router's patches (7,199 M2 minimum
  # area markers at sign-off in a partition that kept them).
  file copy -force $build_dir/6_3_route.odb $build_dir/6_3_eco.odb

  # The copy keeps the routed database's date, older than the shift
  # round's, and make would then run this round again on every call
  file mtime $build_dir/6_3_eco.odb [clock seconds]
} elseif {$mode eq "func"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -droute_end_iter $route_end_iteration($level) \
    -output_drc      $report_dir/eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $report_dir/eco_antenna.rpt
  if {[file exists $report_dir/eco_drc.rpt]} {
    set channel [open $report_dir/eco_drc.rpt r]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $channel
  }
  write_db $build_dir/6_3_eco.odb
} else {
  write_db $build_dir/6_3_eco_shift.odb
}

write_metrics $report_dir/eco_$mode.metrics [list \
  changed_nets   [dict size $changed] \
  unrouted_nets  $rerouted \
  unwired_nets   $unwired \
  new_cells      $added \
  router_markers $markers]
