# ----------------------------------------------------------------------------
# cts_gates.tcl  Subtrees of the top's clock gates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_place.odb
read_corner_views $cts_corners
read_sdc $::env(SDC_FILE)
source $kit_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer($level) -clock $clock_layers($level)
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set released [release_tied_gates $block]

# The time bus repeaters and the nets into them were kept fixed and from
# the placer's buffer removal. Repair may now insert ahead of them or
# resize them.
foreach inst [$block getInsts] {
  if {[string match time_repeater_* [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    [[$inst findITerm A] getNet] setDoNotTouch 0
  }
}

# Built in one pass with the root trees, the gates' latencies were
# balanced while the root trees' long wires were still unbuffered, and
# every branch was padded to 0.8 ns. The gates' subtrees are therefore
# built first, in a session of their own: the tree builder fails a second
# run in one session (CTS-0065).
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 2} {
      lappend gated [$net getName]
    }
  }
}
clock_tree_synthesis \
  -buf_list        $cts_buffers \
  -root_buf        $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -dont_use_dummy_load \
  -clk_nets [join $gated " "]

detailed_placement
restore_tied_gates $released
write_db $build_dir/6_0_gates.odb
