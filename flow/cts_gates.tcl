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

# Branch buffers
# The tree builder drives up to 16 leaf buffers, spread over 90 um, from
# one BUFx12f. At global route that left 85 to 105 ps of slew at the leaf
# inputs of the engine's U gate and its far leaves 40 ps behind the near
# ones (run top_scrub), so a branch of eight leaves or more gets a BUFx24.
set branch_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_$primary_tag]
set branch_count 0
proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
set pending [lmap name $gated {$block findNet $name}]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach inst [buffer_loads $net] {
    set output [[$inst findITerm Y] getNet]
    set below [buffer_loads $output]
    if {[llength $below] >= 8} {
      $inst swapMaster $branch_master
      incr branch_count
    }
    lappend pending $output
  }
}
puts "Branch buffers of the gates' subtrees resized to [$branch_master getName]: $branch_count"

detailed_placement
restore_tied_gates $released
write_db $build_dir/6_0_gates.odb
