# ----------------------------------------------------------------------------
# final.tcl  Fill, final database and extracted timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_3_eco.odb
set block [ord::get_db_block]

source [file join [file dirname [info script]] net_names.tcl]
puts "final: [separate_net_names $block] nets renamed apart from instances"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row is filled, so that wells and rails run through. The kit has no
# metal density rules, so no metal fill is drawn.
filler_placement $filler_cells
connect_supplies $block
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing at SS and FF
# ----------------------------------------------------------------------------

set released [release_tied_gates $block]
read_corner_views $cts_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# One set of extraction rules in the kit, read into every corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef_undated $build_dir/6_final.spef
foreach corner $cts_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

foreach corner $cts_corners {
  report_timing_by_clock $report_dir/final_setup_[string tolower $corner].txt max $corner
  report_timing_by_clock $report_dir/final_hold_[string tolower $corner].txt min $corner
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/final_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_clock_latency > $report_dir/final_latency.txt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set core_area [expr {[microns [[$block getCoreArea] dx]] * [microns [[$block getCoreArea] dy]]}]
set cell_area  0.0
set macro_area 0.0
set hold_area  0.0
set hold_cells 0
set fill_area  0.0
set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
    if {[string match $hold_buffer_prefix* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
write_metrics $report_dir/final.metrics [list \
  core_area_um2    [format %.1f $core_area] \
  cell_area_um2    [format %.1f $cell_area] \
  macro_area_um2   [format %.1f $macro_area] \
  utilization_pct  [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]] \
  hold_buffers     $hold_cells \
  hold_area_pct    [format %.2f [expr {100.0 * $hold_area / $cell_area}]] \
  wns_ps           [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  tns_ps           [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_wns_ps      [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  cells            $logic_cells \
  slvt_pct         [format %.1f [expr {100.0 * $slvt_cells / $logic_cells}]]]
