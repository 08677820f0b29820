# ----------------------------------------------------------------------------
# global_route.tcl  Global route, congestion and timing at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_1_shift.odb
read_corner_views $cts_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
foreach port $test_ports {
  if {[$block findBTerm $port] ne "NULL"} {
    unset_case_analysis [get_ports $port]
  }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The reserved M6 band is a routing blockage in the database since the
# floorplan. M2 and M3 carry most pin access, so they keep more room.
set_routing_layers -signal $min_layer-$max_layer($level) -clock $clock_layers($level)
foreach {layer adjustment} $route_adjustment($level) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_iterations 100 \
  -congestion_report_file $report_dir/grt_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair with global-route parasitics
# ----------------------------------------------------------------------------

set released [release_tied_gates $block]
estimate_parasitics -global_routing
report_timing_by_clock $report_dir/grt_raw_setup.txt max
report_timing_by_clock $report_dir/grt_raw_hold.txt min

# Slew and capacitance are repaired with the routed wires in every run.
# Setup and hold are repaired again only where global routing lost them.
# Moved and new cells are rerouted incrementally.
proc repair_steps {} {
  global block hold_cells cts_hold_margin level hold_buffer_percent hold_buffer_prefix
  global grt_setup_margin grt_slew_margin grt_hold_floor
  repair_design -slew_margin $grt_slew_margin($level) -cap_margin $grt_slew_margin($level)
  set margin $grt_setup_margin($level)
  if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $margin]
      || [sta::worst_slack_cmd min] < [sta::time_ui_sta $grt_hold_floor($level)]} {
    repair_timing -setup -skip_gate_cloning -setup_margin $margin
    set existing [dict create]
    foreach inst [$block getInsts] {
      dict set existing [$inst getName] 1
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin [expr {$cts_hold_margin($level) / 2.0}] \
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
  }
}

# The incremental route can stop inside the repair with GRT-0229 (an edge
# usage of 65533, a wrapped count). The repair then goes on with placement
# estimates, and the whole design is routed again.
set restored 0
set incremental_failed [catch {
  global_route -start_incremental
  repair_steps
  detailed_placement
  connect_supplies $block
  restore_tied_gates $released
  set restored 1
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_incremental.rpt
} message]
if {$incremental_failed} {
  puts "Incremental repair stopped ($message), repaired on placement estimates and global-route parasitics, routed again after each"
  if {$restored} {
    set released [release_tied_gates $block]
  }
  foreach source {placement global_routing} {
    estimate_parasitics -$source
    repair_steps
    detailed_placement
    connect_supplies $block
    restore_tied_gates $released
    global_route -congestion_iterations 100 -congestion_report_file $report_dir/grt_congestion_incremental.rpt -allow_congestion
    set released [release_tied_gates $block]
  }
  restore_tied_gates $released
}
set released [release_tied_gates $block]
estimate_parasitics -global_routing

check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so this finds nothing to
# repair. It runs so that a kit change would show.
check_antennas -report_file $report_dir/grt_antenna.rpt

restore_tied_gates $released
write_db $build_dir/6_2_grt.odb
set released [release_tied_gates $block]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach corner $cts_corners {
  report_timing_by_clock $report_dir/grt_setup_[string tolower $corner].txt max $corner
  report_timing_by_clock $report_dir/grt_hold_[string tolower $corner].txt min $corner
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.txt
