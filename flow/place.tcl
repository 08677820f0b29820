# ----------------------------------------------------------------------------
# place.tcl  Design and timing repair and legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/5_2_stitch.odb
read_timing_views SS
read_sdc $::env(SDC_FILE)
source $kit_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer($level) -clock $clock_layers($level)

set block [ord::get_db_block]
set released [release_tied_gates $block]

# Test ports stay free, as in global placement
foreach port $test_ports {
  if {[$block findBTerm $port] ne "NULL"} {
    unset_case_analysis [get_ports $port]
  }
}

# ----------------------------------------------------------------------------
# Fanout trees by load cluster
# ----------------------------------------------------------------------------

# The top only, since the partition's wide nets meet the slew limit
if {$level ne $partition_master} {
  source [file join [file dirname [info script]] fanout_clusters.tcl]
}

# ----------------------------------------------------------------------------
# Design repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup at SS with the SDC's derates and uncertainty, ideal clocks, so the
# placed slack is the figure that the tree starts from. Gate cloning stays
# off: it cloned the top's core clock multiplexer, which split the tree at
# its root into a branch that the tree builder skipped and then padded
# every other branch against.
estimate_parasitics -placement
repair_timing -setup -skip_gate_cloning -setup_margin $place_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies $block
estimate_parasitics -placement

restore_tied_gates $released
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
set released [release_tied_gates $block]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_timing_by_clock $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
check_setup -verbose > $report_dir/place_check_setup.txt

set core_area [expr {[microns [[$block getCoreArea] dx]] * [microns [[$block getCoreArea] dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
write_metrics $report_dir/place.metrics [list \
  die_width_um     [format %.3f [microns [[$block getDieArea] dx]]] \
  die_height_um    [format %.3f [microns [[$block getDieArea] dy]]] \
  core_area_um2    [format %.1f $core_area] \
  cell_area_um2    [format %.1f $cell_area] \
  macro_area_um2   [format %.1f $macro_area] \
  utilization_pct  [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]] \
  cells            [llength [$block getInsts]] \
  wns_ps           [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  tns_ps           [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  released_gates   [llength $released] \
  {*}[vt_mix $block]]
