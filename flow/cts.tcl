# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, planned offsets and repair at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

# At the top the clock gates' subtrees are built already
read_db $build_dir/[expr {$level eq $partition_master ? "5_place" : "6_0_gates"}].odb
read_corner_views $cts_corners
read_sdc $::env(SDC_FILE)
source $kit_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer($level) -clock $clock_layers($level)

set db    [ord::get_db]
set block [ord::get_db_block]
set partition_level [expr {$level eq $partition_master}]
set released [release_tied_gates $block]

# Test ports stay free, so that shift paths get hold repair
proc free_test_ports {} {
  foreach port $::test_ports {
    if {[$::block findBTerm $port] ne "NULL"} {
      unset_case_analysis [get_ports $port]
    }
  }
}
free_test_ports

# The kit's clock wire estimate is M2-like. Trees are routed on M4 to M6.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The dummy loads that balance a tree's leaves would be CKINVDC cells,
# which have no layout in the kit
set cts_options [list \
  -buf_list        $cts_buffers \
  -root_buf        $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -repair_clock_nets \
  -dont_use_dummy_load]

set offset_report {}
if {$partition_level} {
  clock_tree_synthesis {*}$cts_options
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  source [file join [file dirname [info script]] cts_top.tcl]
}

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_test_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_timing_by_clock $report_dir/cts_raw_setup.txt max
report_timing_by_clock $report_dir/cts_raw_hold.txt min

repair_timing -setup -skip_gate_cloning -setup_margin $cts_setup_margin

# Hold buffers are renamed after the repair, so that they can be counted
# in every later database
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin($level) \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
set hold_index 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    while {[$block findInst $hold_buffer_prefix$hold_index] ne "NULL"} {
      incr hold_index
    }
    $inst rename $hold_buffer_prefix$hold_index
  }
}
detailed_placement
check_placement -verbose
connect_supplies $block
estimate_parasitics -placement

restore_tied_gates $released
write_db $build_dir/6_1_cts.odb
set released [release_tied_gates $block]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach corner $cts_corners {
  report_timing_by_clock $report_dir/cts_setup_[string tolower $corner].txt max $corner
  report_timing_by_clock $report_dir/cts_hold_[string tolower $corner].txt min $corner
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/cts_hold_paths.txt
report_clock_latency > $report_dir/cts_latency.txt
report_clock_skew > $report_dir/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt

if {[llength $offset_report] > 0} {
  set channel [open $report_dir/cts_offsets.txt w]
  puts $channel [format "Core tree target %.1f ps at SS, flop mean %.1f ps" $tree_target $tree_mean]
  puts $channel [format "%-34s %7s %8s %8s %8s %8s %7s %6s  %s" Pin Offset "SS plan" "SS" "FF plan" "FF" \
    Branch Trims "Path served"]
  foreach entry $offset_report {
    lassign $entry name offset target value target_ff value_ff stages trims path
    puts $channel [format "%-34s %7.1f %8.1f %8.1f %8.1f %8.1f %7d %6d  %s" $name $offset $target $value \
      $target_ff $value_ff $stages $trims $path]
  }
  close $channel
}

# Clock-tree and hold buffers by name
set tree_cells 0
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $hold_buffer_prefix* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_cells
  }
}
# Buffers of the core clock network, from its port through buffers, the
# clock multiplexer and the gates
set core_buffers 0
set core_buffer_area 0.0
set visited [dict create]
set pending [list [[$block findBTerm $scan_main_clock] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [dict exists $visited [$inst getName]]} {
      continue
    }
    if {[string match BUF* $master]} {
      dict set visited [$inst getName] 1
      incr core_buffers
      set core_buffer_area [expr {$core_buffer_area + [master_area [$inst getMaster]]}]
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set visited [$inst getName] 1
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[string match $clock_mux_cell $master]} {
      dict set visited [$inst getName] 1
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

write_metrics $report_dir/cts.metrics [list \
  cell_area_um2          [format %.1f $cell_area] \
  tree_buffers           $tree_cells \
  core_clock_buffers     $core_buffers \
  core_clock_buffer_um2  [format %.2f $core_buffer_area] \
  hold_buffers           $hold_cells \
  hold_area_um2          [format %.2f $hold_area] \
  hold_area_pct          [format %.2f [expr {100.0 * $hold_area / $cell_area}]] \
  cells                  [llength [$block getInsts]] \
  {*}[vt_mix $block]]
