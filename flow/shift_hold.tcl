# ----------------------------------------------------------------------------
# shift_hold.tcl  Hold repair in the scan shift mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_1_cts.odb
set block [ord::get_db_block]
set released [concat [release_tied_gates $block] [release_gate_test_enables $block]]

# In shift one clock reaches every tree, so the functional paths between
# the clock domains, false for hold in the functional mode, are timed with
# the skew between their trees
read_corner_views $cts_corners
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)

# scan_en and scan_mode stay held as the shift SDC and sign-off hold them.
# The flops keep their unconditional D hold checks.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer($level) -clock $clock_layers($level)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner $cts_corners {
  report_timing_by_clock $report_dir/shift_raw_hold_[string tolower $corner].txt min $corner
}

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin($level) -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
set hold_index 0
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    while {[$block findInst $hold_buffer_prefix$hold_index] ne "NULL"} {
      incr hold_index
    }
    $inst rename $hold_buffer_prefix$hold_index
    incr added
  }
}
detailed_placement
check_placement -verbose
connect_supplies $block
estimate_parasitics -placement

restore_tied_gates $released
write_db $build_dir/6_1_shift.odb
set released [concat [release_tied_gates $block] [release_gate_test_enables $block]]

foreach corner $cts_corners {
  report_timing_by_clock $report_dir/shift_hold_[string tolower $corner].txt min $corner
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/shift_hold_paths.txt
write_metrics $report_dir/shift_hold.metrics [list hold_buffers_added $added]
