# ----------------------------------------------------------------------------
# route.tcl  Detailed route and antenna check
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_2_grt.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$max_layer($level) -clock $clock_layers($level)
detailed_route \
  -droute_end_iter      $route_end_iteration($level) \
  -output_drc           $report_dir/route_drc.rpt \
  -verbose 1

# No antenna rules in the kit's technology LEF, as at global route
check_antennas -report_file $report_dir/route_antenna.rpt

write_db $build_dir/6_3_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt r]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}

write_metrics $report_dir/route.metrics [list router_markers $markers]
