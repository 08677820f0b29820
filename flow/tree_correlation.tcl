# ----------------------------------------------------------------------------
# tree_correlation.tcl  Clock arrivals of the top's sinks in one corner
# ----------------------------------------------------------------------------

# One session of 'make tree-correlation': the late rising core_clk arrival
# at every flop clock pin of the top, at each SRAM clock pin and at each
# partition's core_clk pin, in one corner, either as the tree stage reads
# it (CORRELATION_SOURCE = estimated: the global-route database routed
# again, global-route parasitics) or as routed (CORRELATION_SOURCE =
# routed: the final database with its extracted parasitics).

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORRELATION_CORNER)
set source $::env(CORRELATION_SOURCE)
read_db $::env(CORRELATION_DB)
read_corner_views $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit_dir/setRC.tcl
set block [ord::get_db_block]
# Functional mode, as the tree stage measures
foreach port $test_ports {
  if {[$block findBTerm $port] ne "NULL"} {
    set_case_analysis 0 [get_ports $port]
  }
}
set_propagated_clock [all_clocks]
set released [release_tied_gates $block]

if {$source eq "estimated"} {
  set_routing_layers -signal $min_layer-$max_layer($level) -clock $clock_layers($level)
  foreach {layer adjustment} $route_adjustment($level) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -allow_congestion
  estimate_parasitics -global_routing
} elseif {$source eq "routed"} {
  read_spef $::env(CORRELATION_SPEF)
} else {
  error "CORRELATION_SOURCE is $source, not estimated or routed"
}

set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [expr {[$master getName] eq $partition_master ? $scan_main_clock : $sram_clock_pin}]
  lappend pins [get_pins [$inst getName]/$pin]
}
lappend pins {*}[all_registers -clock [get_clocks $scan_main_clock] -edge_triggered -clock_pins]

set channel [open $::env(CORRELATION_OUT) w]
set missing 0
foreach pin $pins {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    incr missing
    continue
  }
  puts $channel "[get_full_name $pin] [format %.2f $value]"
}
close $channel
puts "tree correlation $source $corner: [expr {[llength $pins] - $missing}] pins, $missing without an arrival"
