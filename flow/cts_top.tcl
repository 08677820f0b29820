# ----------------------------------------------------------------------------
# cts_top.tcl  Top clock trees and planned arrivals
# ----------------------------------------------------------------------------

# Sourced by cts.tcl at the top level, after the databases and
# constraints are read

# ----------------------------------------------------------------------------
# Pins with a planned arrival
# ----------------------------------------------------------------------------

# The trees are built and measured in the functional mode. With scan_mode
# left free, the select's input delay reaches every clock pin as a data
# arrival through the clock multiplexers and hides the clock's own.
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}

# Offset table: a header line, then a tree row and one row for each group
# of SRAM clock pins (patterns joined by semicolons)
proc read_offset_rows {file} {
  set columns {group pins path offset_ps arrival_ss_ps arrival_ff_ps}
  set channel [open $file r]
  set rows {}
  set header 0
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [lmap field [split $line ,] {string trim $field}]
    if {!$header} {
      # The routed arrivals of a run may follow; the tree never reads them
      if {$fields ne $columns && $fields ne [concat $columns routed_ss_ps routed_ff_ps]} {
        error "offset table header is \"$line\""
      }
      set header 1
      continue
    }
    set row [dict create]
    foreach column $columns field [lrange $fields 0 [expr {[llength $columns] - 1}]] {
      dict set row $column $field
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

proc offset_row {rows name} {
  foreach row $rows {
    if {[dict get $row group] eq "tree"} {
      continue
    }
    foreach pattern [split [dict get $row pins] ";"] {
      if {[string match [string trim $pattern] $name]} {
        return $row
      }
    }
  }
  return ""
}

# At the top, the SRAM clock pins and the partitions' core_clk pins leave
# the core tree before it is built. The tree builder would put them on a
# macro tree of its own, balanced apart from the flops. Each group gets a
# branch of its own from the tree's root instead, and the branches and the
# flop tree are then delayed to their planned arrivals.
set core_port [$block findBTerm $scan_main_clock]
set groups [dict create]
set offsets [read_offset_rows $::env(OFFSET_TABLE)]
set tree_plan [dict get [lindex $offsets 0] arrival_ss_ps]
set partition_clocks [read_metrics $::env(PARTITION_CLOCKS)]
set partition_insertion [dict get $partition_clocks ${scan_main_clock}_mean_ps]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $partition_master} {
    set group partitions
    set iterm [$inst findITerm $scan_main_clock]
    set offset [expr {-$partition_insertion}]
    set path "flops of [$inst getName], behind its own tree of $partition_insertion ps at SS"
  } else {
    set group srams
    set iterm [$inst findITerm $sram_clock_pin]
    set name "[$inst getName]/$sram_clock_pin"
    set row [offset_row $offsets $name]
    if {$row eq ""} {
      puts "Error: $name has no row in the offset table"
      exit 1
    }
    set offset [dict get $row offset_ps]
    set path [dict get $row path]
  }
  dict lappend groups $group [list $iterm $offset $path]
  $iterm disconnect
}

# Late rising arrival at a pin in ps, the worst corner's (SS)
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc mean_flop_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $::scan_main_clock] -edge_triggered -clock_pins] {
    set value [arrival $pin]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
}

# One more delay buffer in front of the given input pins, next to the
# first. Returns the new buffer's input.
proc delay_stage {iterms name {estimate 1} {master ""}} {
  lassign [iterm_location [lindex $iterms 0]] x y
  set pins [lmap iterm $iterms {get_pins [pin_name $iterm]}]
  set cell [expr {$master eq "" ? $::offset_buffer : $master}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name
  if {$estimate} {
    estimate_parasitics -placement
  }
  foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "no buffer in front of [pin_name [lindex $iterms 0]]"
}

# ----------------------------------------------------------------------------
# Root trees and gates
# ----------------------------------------------------------------------------

# The gates' subtrees are built, so the root trees are built now and the
# gates balanced against each other afterwards
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] >= 2} {
      lappend gates $inst
    }
  }
}
set roots {}
foreach inst [$block getInsts] {
  if {[string match $clock_mux_cell [[$inst getMaster] getName]] && [string match u_clock_reset* [$inst getName]]} {
    lappend roots [[[$inst findITerm Y] getNet] getName]
  }
}

# The core tree's root net reaches about a hundred gates over the whole
# die. The tree builder joined them over long, slowly repaired wires
# (1.0 to 1.3 ns at SS), so that net gets a planned trunk instead: a root
# buffer at the multiplexer and buffers at the centres of recursive
# quarters of the sinks, down to clusters of a few gates each. The other
# roots (rx and tod) are small and left to the tree builder.
set pending [list [$core_port getNet]]
set core_root ""
while {$core_root eq "" && [llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match $clock_mux_cell $master]} {
      set core_root [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match BUF* $master]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$core_root eq ""} {
  puts "Error: no clock multiplexer behind the $scan_main_clock port"
  exit 1
}
set other_roots [lsearch -all -inline -exact -not $roots [$core_root getName]]
set trunk_buffer      BUFx16f_ASAP7_75t_$primary_tag
set trunk_leaf_buffer BUFx12f_ASAP7_75t_$primary_tag
set trunk_leaf_size   6
# One delay stage (BUFx12) in a chain at SS, as measured in run top_rebuilt
set gate_stage_ps     23.0

proc trunk_node {parent sinks name} {
  global block db trunk_leaf_size trunk_buffer trunk_leaf_buffer
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set leaf [expr {[llength $sinks] <= $trunk_leaf_size}]
  set master [expr {$leaf ? $trunk_leaf_buffer : $trunk_buffer}]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [dbu [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}]] \
                    [dbu [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $parent
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if {$leaf} {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return
  }
  set index 0
  foreach half [trunk_split $sinks] {
    foreach quarter [trunk_split $half] {
      if {[llength $quarter] > 0} {
        trunk_node $net $quarter ${name}_$index
        incr index
      }
    }
  }
}

# Halves at the median of the longer side
proc trunk_split {sinks} {
  if {[llength $sinks] <= $::trunk_leaf_size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

set trunk_sinks {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [iterm_location $iterm] x y
    lappend trunk_sinks [list $iterm $x $y]
    $iterm disconnect
  }
}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [iterm_location $iterm] root_x root_y
  }
}
set root [odb::dbInst_create $block [$db findMaster $trunk_buffer] clock_trunk]
$root setLocation [dbu $root_x] [dbu $root_y]
$root setPlacementStatus PLACED
[$root findITerm A] connect $core_root
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
[$root findITerm Y] connect $trunk_net
set index 0
foreach half [trunk_split $trunk_sinks] {
  foreach quarter [trunk_split $half] {
    trunk_node $trunk_net $quarter clock_trunk_$index
    incr index
  }
}
puts "Core trunk: [llength $trunk_sinks] sinks"

# The tree builder's wire repair covers every clock net, so the core root
# must be buffered first: left bare, it was strung with repeaters along
# its whole length, 0.4 ns ahead of the first gate
if {[llength $other_roots] > 0} {
  clock_tree_synthesis {*}$cts_options -no_insertion_delay -clk_nets [join $other_roots " "]
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets -max_wire_length $branch_wire_um
detailed_placement

# Leaf nets of the small trees
# The tree builder gave the tod tree no leaf buffers. One repeater drove
# eleven sinks over 70 by 56 um, and the routed clock slew reached 159 ps
# at TT at the lockup latch and the tod reset synchronizers, against 60.
# A leaf net whose registers lie beyond the reach below therefore gets a
# small planned subtree like the trunk's, with leaves of three sinks.
set leaf_reach_um 40.0
proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}
set pending [lmap name $other_roots {$block findNet $name}]
set split_nets {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver ""
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [iterm_location $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[register_clock_pin $iterm]} {
      lassign [iterm_location $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach_um} {
        set far 1
      }
    }
  }
  if {$far} {
    lappend split_nets $net
  }
}
set trunk_leaf_size 3
set index 0
foreach net $split_nets {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_location $iterm] x y
      lappend sinks [list $iterm $x $y]
      $iterm disconnect
    }
  }
  puts "Leaf net [$net getName]: [llength $sinks] sinks behind a subtree"
  trunk_node $net $sinks clock_split_$index
  incr index
}
set trunk_leaf_size 6
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pins below a net, through buffers
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks {*}[gate_sinks [[[$iterm getInst] findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sinks_mean {net} {
  set arrivals {}
  foreach iterm [gate_sinks $net] {
    set value [arrival [get_pins [pin_name $iterm]]]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
}

# The multiplexer whose tree clocks a gate
proc gate_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# Leaf buffers below a gate's output, each driving register clock pins
proc leaf_buffers {net} {
  set leaves {}
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set below [leaf_buffers [[$inst findITerm Y] getNet]]
      if {[lindex $below 1] > 0} {
        lappend leaves $inst
      }
      lappend leaves {*}[lindex $below 0]
    } else {
      incr direct
    }
  }
  return [list $leaves $direct]
}

# Each gate and each flop on the trunk itself (the reset synchronizer) is
# delayed at its clock input until the mean arrival at its flops meets the
# latest gate's of the same tree. A timing update after every stage took
# minutes at this size. Every sink short of the target therefore gets one
# stage first, which measures the stage delay there, and then in each
# pass the stages that its remaining shortfall needs at that delay. The
# first stage also takes the gate's load off the trunk's wire and can
# measure as little as 8 ps. With that step, run top_rebuilt put up to 40
# ps too many stages on a gate and lifted the tree 47 ps over its plan, so
# the step is never taken below one chain stage, the count is rounded
# down, and later passes add what is still missing.
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set core_mux [[$iterm getInst] getName]
  }
}

proc entry_mean {inst entry} {
  if {[dict exists $entry sink]} {
    return [arrival [get_pins [pin_name [dict get $entry sink]]]]
  }
  return [sinks_mean [dict get $entry net]]
}

proc stage_prefix {kind inst} {
  return clock_${kind}_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
}

proc balance_targets {entries} {
  set targets [dict create]
  dict for {inst entry} $entries {
    set root [dict get $entry root]
    if {![dict exists $targets $root] || [dict get $targets $root] < [dict get $entry mean]} {
      dict set targets $root [dict get $entry mean]
    }
  }
  return [list $targets]
}

proc balance_entries {entries} {
  global gate_stage_ps offset_tolerance_ps
  set targets [lindex [balance_targets $entries] 0]
  set delays 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set added 0
    dict for {inst entry} $entries {
      set shortfall [expr {[dict get $targets [dict get $entry root]] - [dict get $entry mean]}]
      if {$shortfall < $offset_tolerance_ps} {
        continue
      }
      set step [expr {max($gate_stage_ps, [dict get $entry step])}]
      set count [expr {$pass == 0 ? 1 : int($shortfall / $step + 0.25)}]
      if {$count == 0} {
        continue
      }
      set name [stage_prefix delay $inst]
      for {set stage 0} {$stage < $count} {incr stage} {
        set index [dict get $entry stages]
        dict set entry input [delay_stage [list [dict get $entry input]] ${name}_$index 0]
        dict set entry stages [incr index]
      }
      dict set entry added $count
      dict set entries $inst $entry
      incr added $count
    }
    incr delays $added
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
    dict for {inst entry} $entries {
      set mean [entry_mean $inst $entry]
      if {[dict get $entry added] > 0 && $mean > [dict get $entry mean]} {
        dict set entry step [expr {($mean - [dict get $entry mean]) / [dict get $entry added]}]
      }
      dict set entry mean $mean
      dict set entry added 0
      dict set entries $inst $entry
    }
    set means [lmap {inst entry} $entries {dict get $entry mean}]
    puts [format "  pass %d: %d stages, mean flop arrivals %.1f to %.1f ps" $pass $added \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
  return [list $entries $delays]
}

set entries [dict create]
foreach inst $gates {
  set net [[$inst findITerm GCLK] getNet]
  set mean [sinks_mean $net]
  if {$mean ne ""} {
    dict set entries $inst [dict create root [gate_root $inst] input [$inst findITerm CLK] \
      base [$inst findITerm CLK] net $net first $mean mean $mean stages 0 step $gate_stage_ps added 0]
  }
}
foreach sink $trunk_sinks {
  set iterm [lindex $sink 0]
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    set mean [arrival [get_pins [pin_name $iterm]]]
    dict set entries $inst [dict create root $core_mux input $iterm base $iterm sink $iterm \
      first $mean mean $mean stages 0 step $gate_stage_ps added 0]
  }
}
dict for {root target} [lindex [balance_targets $entries] 0] {
  puts [format "Gates of %s: latest mean flop arrival %.1f ps" $root $target]
}
lassign [balance_entries $entries] entries gate_delays
puts "Gate balancing: $gate_delays delay buffers"

set channel [open $report_dir/cts_gates.txt w]
puts $channel [format "%-48s %9s %9s %7s" Sink "First ps" "Final ps" Stages]
dict for {inst entry} $entries {
  puts $channel [format "%-48s %9.1f %9.1f %7d" [$inst getName] [dict get $entry first] \
    [dict get $entry mean] [dict get $entry stages]]
}
close $channel

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Planned arrivals at the top
# ----------------------------------------------------------------------------

# A buffer at the far end of a wire, with repeaters spaced evenly along it
# so that no buffer drives more than one segment. Returns the far buffer's
# output net. The partition pins lie 419 um of wire from the multiplexer.
# With 65 um segments of BUFx12f they took 9 stages and 370 ps at SS, and
# with 100 um of BUFx16f and a leaf buffer at each pin 7 stages and 360
# ps. Segments of 125 um, with the last node driving the two pins of its
# pair itself, take 5 stages and 335 ps. A bank keeps its leaf buffer:
# driven from the node, its three pins came 60 to 90 ps later.
set branch_buffer      BUFx16f_ASAP7_75t_$primary_tag
set branch_segment_um  125.0
# The partitions' branch has no stage to take out, so its arrival sets the
# latest flop of both levels: pin plus the partition's own insertion, up to
# 612.2 ps at SS against the 600 ps limit in run top_correlated, with every
# other group balanced up to it. Its buffers are therefore of the SLVT
# flavour, whose BUFx16f is about 7.5 ps faster a stage at SS (43.3 against
# 35.7 ps at 40 ps of input slew and 46 fF in the Liberty tables).
set partition_branch_buffer BUFx16f_ASAP7_75t_SL

proc clock_buffer {master name location input} {
  lassign $location x y
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc clock_wire {input from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / $::branch_segment_um - 0.05)))}]
  set net $input
  for {set index 1} {$index <= $segments} {incr index} {
    set fraction [expr {double($index) / $segments}]
    set location [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    set suffix [expr {$index == $segments ? "" : "_repeater_$index"}]
    set net [clock_buffer $::branch_buffer $name$suffix $location $net]
  }
  return $net
}

# Branch tree: a node buffer at the centre of its leaves, then the leaves
# halved at the median of the longer side. Leaves at one pitch give every
# leaf the same buffers and the same wire.
proc branch_node {input from leaves name} {
  set xs [lmap leaf $leaves {lindex $leaf 1}]
  set ys [lmap leaf $leaves {lindex $leaf 2}]
  set centre [list [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}] \
                   [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]]
  if {[llength $leaves] == 1} {
    lassign $from x y
    set net $input
    if {$::branch_leaf_buffers || abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) > $::branch_segment_um} {
      set net [clock_wire $input $from $centre $name]
    }
    foreach iterm [lindex $leaves 0 0] {
      $iterm connect $net
    }
    return
  }
  set net [clock_wire $input $from $centre $name]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $leaves]
  set middle [expr {[llength $sorted] / 2}]
  branch_node $net $centre [lrange $sorted 0 [expr {$middle - 1}]] ${name}_0
  branch_node $net $centre [lrange $sorted $middle end] ${name}_1
}

if {[dict size $groups] > 0} {
  set root $core_root
  set flop_tree_inputs {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flop_tree_inputs $iterm
    } else {
      set root_driver $iterm
    }
  }
  set root_location [iterm_location $root_driver]

  # A branch from the root for each group: a root buffer at the
  # multiplexer and a tree to one leaf buffer for each partition or bank.
  # The partition branch was a chain of 132, 217 and 150 um wires on M4 and
  # M5, whose wire delay (45 and 58 ps at FF on the last two) does not
  # shrink at FF as cell delay does, so the partitions fell late at FF, and
  # its 135 to 175 ps of slew at FF set the hold at their desc_ready pins.
  # A partition's leaf lies just north of its pin, in the top's rows.
  set leaf_rise_um 2.0
  set lvt_branch_buffer $branch_buffer
  dict for {group members} $groups {
    set branch_buffer [expr {$group eq "partitions" ? $partition_branch_buffer : $lvt_branch_buffer}]
    set branch [clock_buffer $branch_buffer clock_branch_$group $root_location $root]
    set owners [dict create]
    foreach member $members {
      set iterm [lindex $member 0]
      dict lappend owners [lindex [split [[$iterm getInst] getName] /] 0] $iterm
    }
    set leaves {}
    dict for {owner iterms} $owners {
      set xs [lmap iterm $iterms {lindex [iterm_location $iterm] 0}]
      set ys [lmap iterm $iterms {lindex [iterm_location $iterm] 1}]
      set x [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]
      if {$group eq "partitions"} {
        set y [expr {$y + $leaf_rise_um}]
      }
      lappend leaves [list $iterms $x $y]
    }
    set branch_leaf_buffers [expr {$group ne "partitions"}]
    branch_node $branch $root_location $leaves clock_tree_$group
  }
  set branch_buffer $lvt_branch_buffer
  detailed_placement
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $branch_wire_um
  detailed_placement
  estimate_parasitics -placement

  # The flop tree's mean sets the plan, unless a branch cannot be early
  # enough for it
  set flop_mean [mean_flop_arrival]
  set tree_target [expr {max($tree_plan, $flop_mean)}]
  dict for {group members} $groups {
    foreach member $members {
      lassign $member iterm offset
      set value [arrival [get_pins [pin_name $iterm]]]
      puts [format "  %-34s %8.1f ps, offset %6.1f" [pin_name $iterm] $value $offset]
      set tree_target [expr {max($tree_target, $value - $offset)}]
    }
  }
  puts [format "Core tree: flops %.1f ps, planned %.1f ps, target %.1f ps" $flop_mean $tree_plan $tree_target]

  # Flop tree delayed at its root
  set flop_root_stages 0
  while {[mean_flop_arrival] < $tree_target - $offset_tolerance_ps && $flop_root_stages < 12} {
    set flop_tree_inputs [list [delay_stage $flop_tree_inputs clock_delay_flops_$flop_root_stages]]
    incr flop_root_stages
  }
  set tree_mean [mean_flop_arrival]
  puts [format "Core tree: flops %.1f ps after %d delay stages" $tree_mean $flop_root_stages]

  # Each branch delayed at its root until its earliest pin is due
  set branch_stages [dict create]
  dict for {group members} $groups {
    set branch_input [[$block findInst clock_branch_$group] findITerm A]
    set stage 0
    while {$stage < 12} {
      set least ""
      foreach member $members {
        lassign $member iterm offset
        set room [expr {$tree_mean + $offset - [arrival [get_pins [pin_name $iterm]]]}]
        set least [expr {$least eq "" ? $room : min($least, $room)}]
      }
      if {$least < $offset_tolerance_ps} {
        break
      }
      set branch_input [delay_stage [list $branch_input] clock_delay_${group}_$stage]
      incr stage
    }
    dict set branch_stages $group $stage
  }

  # Pins trimmed in passes, as the gates were. The first stage at a pin
  # also takes the pin's load off the leaf's long wire, so it measured as
  # little as 8 ps where each later stage adds about 28 ps at SS. A pin
  # 62 um from its leaf then got six stages at once and ended 108 ps late.
  # The measured step is therefore never taken below one gate stage, and
  # the count is rounded down.
  set trims [dict create]
  dict for {group members} $groups {
    foreach member $members {
      lassign $member iterm offset path
      dict set trims $iterm [dict create group $group offset $offset path $path input $iterm \
        stages 0 step $gate_stage_ps added 0 target [expr {$tree_mean + $offset}] \
        arrival [arrival [get_pins [pin_name $iterm]]]]
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set added 0
    dict for {iterm entry} $trims {
      set shortfall [expr {[dict get $entry target] - [dict get $entry arrival]}]
      if {$shortfall < $offset_tolerance_ps} {
        continue
      }
      set count [expr {$pass == 0 ? 1 : max(1, int($shortfall / [dict get $entry step]))}]
      set name [stage_prefix trim [$iterm getInst]]
      for {set stage 0} {$stage < $count} {incr stage} {
        set index [dict get $entry stages]
        dict set entry input [delay_stage [list [dict get $entry input]] ${name}_$index 0]
        dict set entry stages [incr index]
      }
      dict set entry added $count
      dict set trims $iterm $entry
      incr added $count
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
    dict for {iterm entry} $trims {
      set value [arrival [get_pins [pin_name $iterm]]]
      if {[dict get $entry added] > 0 && $value > [dict get $entry arrival]} {
        dict set entry step [expr {max($gate_stage_ps, ($value - [dict get $entry arrival]) / [dict get $entry added])}]
      }
      dict set entry arrival $value
      dict set entry added 0
      dict set trims $iterm $entry
    }
  }
}

# ----------------------------------------------------------------------------
# Balance at both corners on global-route parasitics
# ----------------------------------------------------------------------------

# Balanced at SS on placement parasitics alone, routed gate means moved by
# -56.7 to +8.9 ps and the far partition pin by +38.9 ps (run top_rebuilt),
# and at FF the SRAM pins came 69.5 ps late against the offset table (run
# top_release). Every group is therefore measured again at SS and FF with
# the design globally routed, and moved by whole stages towards both
# columns of the table: a gate, a cluster or a trunk flop by the centre of
# its flops, a partition by its pin plus the centre of its own insertion at
# that corner, an SRAM pin by its own arrival.
foreach {layer adjustment} $route_adjustment($level) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The balance needs the clock nets' routes, and the stage global route that
# follows is the one judged for congestion
global_route -congestion_iterations 100 -congestion_report_file $report_dir/cts_congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# Late rising arrival at a pin in one corner, in ps
proc corner_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene [get_full_name $pin]
  set text [sta::redirect_string_end]
  if {[regexp "\\($::scan_main_clock \\^\\) r \[^:\]+:(\[-0-9.\]+)" $text -> value]} {
    return $value
  }
  return ""
}

# One BUFx12 chain stage, measured on the routed tree of run top_closure,
# and a fine stage (BUFx6f driving a chain stage), measured in a session
# on the partition's tree. The fine stage halves the step, so that a group
# or pin ends within about 7 ps of its plan at SS rather than 12.
set stage_step  [dict create SS 23.8 FF 14.3]
set fine_buffer BUFx6f_ASAP7_75t_$primary_tag
set fine_step   [dict create SS 14.6 FF 8.0]
set corners {SS FF}

# Where the flop groups could not be brought down to the plan at SS, the
# tree target rose, and the FF target rises by the cell share of that rise
set plan_row [lindex $offsets 0]
set cell_ratio 0.601
set plan [dict create SS $tree_target \
  FF [expr {[dict get $plan_row arrival_ff_ps] + $cell_ratio * ($tree_target - [dict get $plan_row arrival_ss_ps])}]]
# Above 561 ps at SS a partition's latest flop can pass the 600 ps limit:
# its own insertion reaches 13.7 ps past its mean, a pin can end 18 ps
# from its plan, and flat timing reads up to 7 ps more than the Liberty
# view
set target_ceiling 561.0
if {$tree_target > [dict get $plan_row arrival_ss_ps] + $offset_tolerance_ps} {
  puts [format "Core tree: target raised to %.1f ps at SS and %.1f ps at FF" [dict get $plan SS] [dict get $plan FF]]
}
if {$tree_target > $target_ceiling} {
  puts [format "Warning: core tree target %.1f ps at SS is above %.1f ps" $tree_target $target_ceiling]
}
regsub {_ss\.metrics$} $::env(PARTITION_CLOCKS) _ff.metrics partition_clocks_ff
set insertion [dict create]
foreach corner $corners file [list $::env(PARTITION_CLOCKS) $partition_clocks_ff] {
  set metrics [read_metrics $file]
  if {[dict get $metrics corner] ne $corner} {
    puts "Error: $file holds corner [dict get $metrics corner], not $corner"
    exit 1
  }
  dict set insertion $corner [list [dict get $metrics ${scan_main_clock}_min_ps] \
    [dict get $metrics ${scan_main_clock}_max_ps]]
}

# Groups: kind, pins measured, stage prefix, input without stages, and the
# class whose shared stages move all its groups. A gate's subtree spreads
# its own flops (the engine's U and E1 gates over 71 and 64 ps at SS in
# run top_closure), more than a stage at the gate can correct, so each of
# the tree builder's sink clusters, the flops of one leaf buffer, is a
# group of its own, with the gate's stages as its class. A branch is the
# class of its pins.
proc flop_pins {pins} {
  set flops {}
  foreach iterm $pins {
    if {![string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  return $flops
}

proc leaf_pins {leaf} {
  set pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return [flop_pins $pins]
}

set balance [dict create]
set classes [dict create]
dict for {inst entry} $entries {
  if {[dict exists $entry sink]} {
    set flops [flop_pins [list [dict get $entry sink]]]
    set leaves {}
  } else {
    set flops [flop_pins [gate_sinks [dict get $entry net]]]
    lassign [leaf_buffers [dict get $entry net]] leaves direct
    if {$direct > 0} {
      set leaves {}
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  if {[llength $leaves] < 2} {
    dict set balance [$inst getName] [dict create kind flops pins $flops prefix [stage_prefix delay $inst] \
      base [dict get $entry base] loads [list [dict get $entry base]] class "" target $plan]
    continue
  }
  dict set classes [$inst getName] [dict create base [dict get $entry base] prefix [stage_prefix delay $inst]]
  # The tree builder can hang a few flops on a branch buffer beside the
  # leaf buffers that it drives. Stages at such a buffer's input delayed
  # every leaf below it (three stages for one flop on the engine's E2 gate
  # in run top_scrub, 70 ps on nine leaves), so they go in front of its own
  # flops.
  foreach leaf $leaves {
    set pins [leaf_pins $leaf]
    if {[llength $pins] == 0} {
      continue
    }
    set loads [list [$leaf findITerm A]]
    if {[llength [lindex [leaf_buffers [[$leaf findITerm Y] getNet]] 0]] > 0} {
      set loads $pins
    }
    dict set balance [$leaf getName] [dict create kind leaf pins $pins prefix [stage_prefix delay $leaf] \
      base [lindex $loads 0] loads $loads class [$inst getName] target $plan]
  }
}
dict for {iterm entry} $trims {
  set group [dict get $entry group]
  set target [dict create]
  foreach corner $corners {
    if {$group eq "partitions"} {
      dict set target $corner [dict get $plan $corner]
    } else {
      set row [offset_row $offsets [pin_name $iterm]]
      dict set target $corner [dict get $row arrival_[string tolower $corner]_ps]
    }
  }
  dict set balance [pin_name $iterm] [dict create kind $group pins [list $iterm] \
    prefix [stage_prefix trim [$iterm getInst]] base $iterm loads [list $iterm] \
    class $group target $target offset [dict get $entry offset] path [dict get $entry path]]
}
foreach group [dict keys $groups] {
  dict set classes $group [dict create base [[$block findInst clock_branch_$group] findITerm A] \
    prefix clock_delay_$group]
}

# The resizer makes each stage's name unique by a number, so a chain of
# stages is found from the pin that it drives, innermost first
proc stage_chain {base prefix} {
  set chain {}
  set iterm $base
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match ${prefix}_* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
}

proc fine_count {chain} {
  set count 0
  foreach inst $chain {
    if {[[$inst getMaster] getName] eq $::fine_buffer} {
      incr count
    }
  }
  return $count
}

dict for {name group} $balance {
  dict set balance $name stages [stage_chain [dict get $group base] [dict get $group prefix]]
}
dict for {class entry} $classes {
  dict set classes $class stages [stage_chain [dict get $entry base] [dict get $entry prefix]]
}

# Global-route parasitics read the top's clock arrivals apart from the
# routed and extracted ones, by sink: in run top_scrub_routed the top's
# flops came 12 to 75 ps earlier than this stage measured them at SS (the
# trunk's M4 and M5 wires carry about half the capacitance per um that the
# platform's layer values give them), and the partitions' pins 7 to 29 ps
# later (their M6 wires run between the power straps). The correlation
# table holds each sink's difference, routed minus estimated, at SS and FF
# (make tree-correlation), and the balance adds it to every arrival that it
# measures, so that it balances the arrivals that routing will give. A sink
# that the table lacks is taken as estimated, and counted.
proc read_correlation {file} {
  set table [dict create]
  set channel [open $file r]
  set header 0
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {!$header} {
      if {$fields ne {pin routed_minus_estimated_ss_ps routed_minus_estimated_ff_ps}} {
        error "correlation table header is \"$line\""
      }
      set header 1
      continue
    }
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
        || ![string is double -strict [lindex $fields 2]]} {
      error "correlation table: unparsed line \"$line\""
    }
    dict set table [lindex $fields 0] [dict create SS [lindex $fields 1] FF [lindex $fields 2]]
  }
  close $channel
  if {[dict size $table] == 0} {
    error "correlation table $file holds no sink"
  }
  return $table
}
set correlation [read_correlation $::env(TREE_CORRELATION)]
set uncorrelated [dict create]

# A partition's flops, timed flat, came later than its view's insertion
# (its clock_insertion metrics) by the slew at its clock pin, at their
# mean 8.8 to 10.4 ps at SS and 4.3 to 4.9 ps at FF in run
# top_scrub_routed; at u_port4, whose pin had a trim stage of its own, 4.7
# and 1.1 ps
set partition_flat_ps [dict create SS 9.5 FF 4.5]

proc correlated_arrival {iterm corner} {
  set pin [get_pins [pin_name $iterm]]
  set value [corner_arrival $pin $corner]
  if {$value eq ""} {
    return ""
  }
  set name [get_full_name $pin]
  if {[dict exists $::correlation $name]} {
    return [expr {$value + [dict get $::correlation $name $corner]}]
  }
  dict set ::uncorrelated $name 1
  return $value
}

# Earliest, centre and latest arrival of a group's flops at each corner,
# as routing is expected to give them
proc measure_group {group} {
  set figures [dict create]
  foreach corner $::corners {
    set values {}
    foreach iterm [dict get $group pins] {
      set value [correlated_arrival $iterm $corner]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {[llength $values] == 0} {
      return ""
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {[dict get $group kind] eq "partitions"} {
      lassign [dict get $::insertion $corner] first last
      set flat [dict get $::partition_flat_ps $corner]
      set low  [expr {$low + $first + $flat}]
      set high [expr {$high + $last + $flat}]
    }
    dict set figures $corner [list $low [expr {($low + $high) / 2.0}] $high]
  }
  return $figures
}

# A stage out: its loads join its input net
proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

# Chain stages and fine stages that bring a group's centre nearest both
# targets, the worse corner counted. A change is worth a stage only where
# it gains stage_penalty ps. A negative count takes stages from the group's
# class. With 2 ps a stage, the first pass of run top_scrub changed 550
# stages, and the global route after it moved the other groups so far that
# the spread of both levels' flops grew from 68.8 to 103.2 ps at SS. A
# group now moves in the first pass only where it ends about 10 ps nearer,
# and in later passes about 16 ps.
set stage_penalty 5.0
proc best_move {figures target chain least} {
  set fine [fine_count $chain]
  set full [expr {[llength $chain] - $fine}]
  set best [list $full $fine]
  set best_cost ""
  for {set count $least} {$count <= $full + 8} {incr count} {
    foreach fines {0 1} {
      set cost 0.0
      foreach corner $::corners {
        set centre [lindex [dict get $figures $corner] 1]
        set moved [expr {$centre + ($count - $full) * [dict get $::stage_step $corner] \
          + ($fines - $fine) * [dict get $::fine_step $corner]}]
        set cost [expr {max($cost, abs($moved - [dict get $target $corner]))}]
      }
      set cost [expr {$cost + $::stage_penalty * (abs($count - $full) + abs($fines - $fine))}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $count $fines]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc measure_all {} {
  set measured [dict create]
  dict for {name group} $::balance {
    set figures [measure_group $group]
    if {$figures ne ""} {
      dict set measured $name $figures
    }
  }
  return $measured
}

# Spread and latest flop of both levels, and the worst SRAM pin against the
# table, at one corner
proc balance_summary {measured corner} {
  set low ""
  set high ""
  set worst ""
  dict for {name figures} $measured {
    set group [dict get $::balance $name]
    lassign [dict get $figures $corner] first centre last
    if {[dict get $group kind] eq "srams"} {
      set miss [expr {$centre - [dict get $group target $corner]}]
      if {$worst eq "" || abs($miss) > abs($worst)} {
        set worst $miss
      }
      continue
    }
    set low  [expr {$low eq "" ? $first : min($low, $first)}]
    set high [expr {$high eq "" ? $last : max($high, $last)}]
  }
  return [list $low $high [expr {$high - $low}] $worst]
}

# The last pass moves the SRAM pins alone. After the second pass of run
# top_correlated they read up to +19.8 ps at SS and +18.6 ps at FF against
# the table (limit 20), each with a trim stage that the first passes had
# set before the global routes after them moved the pins (bank 4 and 6's,
# 15 to 20 ps late at both corners), and routing added 2 to 3 ps. A pin's
# trim stages load no other group, so any move that gains 2 ps is taken.
set balance_passes 3
for {set pass 0} {$pass <= $balance_passes} {incr pass} {
  set measured [measure_all]
  foreach corner $corners {
    lassign [balance_summary $measured $corner] low high spread worst
    puts [format "Balance, pass %d, %s: flops of both levels %.1f to %.1f ps (%.1f ps), SRAM pins %+.1f ps against the table" \
      $pass $corner $low $high $spread $worst]
  }
  set latest [lsort -real -decreasing -index 1 [lmap {name figures} $measured {
    list $name [lindex [dict get $figures SS] 2] [llength [dict get $balance $name stages]]}]]
  foreach row [lrange $latest 0 4] {
    puts [format "  latest at SS: %-50s %6.1f ps, %d stages" {*}$row]
  }
  if {$pass == $balance_passes} {
    break
  }
  set sram_pass [expr {$pass == $balance_passes - 1}]
  set stage_penalty [expr {$sram_pass ? 2.0 : ($pass == 0 ? 5.0 : 8.0)}]

  # Moves of each group, then the shared stages of a class that its
  # earliest group wants removed
  set moves [dict create]
  dict for {name figures} $measured {
    set group [dict get $balance $name]
    set class [dict get $group class]
    set shared [expr {$class eq "" ? 0 : [llength [dict get $classes $class stages]]}]
    if {$sram_pass && [dict get $group kind] ne "srams"} {
      continue
    }
    dict set moves $name [best_move $figures [dict get $group target] [dict get $group stages] [expr {-$shared}]]
  }
  set removed [dict create]
  dict for {class entry} $classes {
    set short 0
    dict for {name move} $moves {
      if {[dict get $balance $name class] eq $class} {
        set short [expr {max($short, -[lindex $move 0])}]
      }
    }
    dict set removed $class [expr {min($short, [llength [dict get $entry stages]])}]
  }
  set common [dict create]

  # Where every group of a class wants more stages, they go to the class
  dict for {name move} $moves {
    set group [dict get $balance $name]
    set class [dict get $group class]
    if {$class eq ""} {
      continue
    }
    set chain [dict get $group stages]
    set full [expr {max(0, [lindex $move 0] + [dict get $removed $class])}]
    dict set moves $name [list $full [lindex $move 1]]
    set more [expr {$full - ([llength $chain] - [fine_count $chain])}]
    if {![dict exists $common $class] || $more < [dict get $common $class]} {
      dict set common $class $more
    }
  }
  # The stages go in on placement parasitics: with global-route parasitics
  # current, each insertion routes its nets incrementally, and that stopped
  # with GRT-0183 (heap underflow in the 3D maze route) on a delay stage of
  # link 7's control gate in the first pass of a trial
  estimate_parasitics -placement
  # Stages are added first and removed after: the resizer stops on a
  # buffer inserted after a cell was taken out in the same routing update
  # (EST-0104). Each pass ends in a full global route, since the
  # incremental one stopped with GRT-0183 (heap underflow in the 3D maze
  # route) on a gated clock net.
  set changed 0
  set doomed {}
  dict for {class count} $removed {
    set chain [dict get $classes $class stages]
    lappend doomed {*}[lrange $chain end-[expr {$count - 1}] end]
    set chain [lrange $chain 0 end-$count]
    set shared [expr {[dict exists $common $class] ? max(0, [dict get $common $class]) : 0}]
    for {set stage 0} {$stage < $shared} {incr stage} {
      set input [expr {[llength $chain] == 0 ? [dict get $classes $class base] : [[lindex $chain end] findITerm A]}]
      set input [delay_stage [list $input] [dict get $classes $class prefix]_[llength $chain] 0]
      lappend chain [$input getInst]
    }
    incr changed [expr {$count + $shared}]
    dict set classes $class stages $chain
    dict set common $class $shared
  }
  dict for {name move} $moves {
    set group [dict get $balance $name]
    set chain [dict get $group stages]
    set class [dict get $group class]
    lassign $move full fine
    if {$class ne ""} {
      set full [expr {$full - [dict get $common $class]}]
    }
    set kept {}
    set fulls {}
    set fines {}
    foreach inst $chain {
      if {[[$inst getMaster] getName] eq $fine_buffer} {
        lappend fines $inst
      } else {
        lappend fulls $inst
      }
    }
    while {[llength $fulls] > $full} {
      lappend doomed [lindex $fulls end]
      set fulls [lrange $fulls 0 end-1]
      incr changed
    }
    while {[llength $fines] > $fine} {
      lappend doomed [lindex $fines end]
      set fines [lrange $fines 0 end-1]
      incr changed
    }
    foreach inst $chain {
      if {$inst in $fulls || $inst in $fines} {
        lappend kept $inst
      }
    }
    set outer [expr {[llength $chain] == 0 ? "" : [lindex $chain end]}]
    foreach {master count} [list $offset_buffer [expr {$full - [llength $fulls]}] \
                                 $fine_buffer [expr {$fine - [llength $fines]}]] {
      for {set stage 0} {$stage < $count} {incr stage} {
        set loads [expr {$outer eq "" ? [dict get $group loads] : [list [$outer findITerm A]]}]
        set input [delay_stage $loads [dict get $group prefix]_[llength $chain]_$stage 0 $master]
        set outer [$input getInst]
        lappend kept $outer
        incr changed
      }
    }
    dict set balance $name stages $kept
  }
  foreach inst $doomed {
    remove_stage $inst
  }
  detailed_placement
  global_route -congestion_iterations 100 -allow_congestion
  estimate_parasitics -global_routing
  puts "Balance, pass $pass: $changed stages added or removed"
  if {$changed == 0} {
    set measured [measure_all]
    break
  }
}

# Report of every group at both corners
set tree_target [dict get $plan SS]
set flop_sum 0.0
set flop_count 0
set channel [open $report_dir/cts_balance.txt w]
# A group's own spread is held to 35 ps at SS and 25 ps at FF
set spread_limit [dict create SS 35.0 FF 25.0]
set wide {}
puts $channel [format "%-56s %-10s %6s  %-23s  %-23s" Group Kind Stages "SS min/centre/max" "FF min/centre/max"]
dict for {name figures} $measured {
  set group [dict get $balance $name]
  set cells {}
  foreach corner $corners {
    lassign [dict get $figures $corner] low centre high
    lappend cells [format "%6.1f %6.1f %6.1f" $low $centre $high]
    if {[dict get $group kind] in {flops leaf} && $high - $low > [dict get $spread_limit $corner]} {
      lappend wide [format "%s %.1f ps at %s" $name [expr {$high - $low}] $corner]
    }
  }
  puts $channel [format "%-56s %-10s %6d  %-23s  %-23s" $name [dict get $group kind] \
    [llength [dict get $group stages]] {*}$cells]
}
set gate_range [dict create]
dict for {name figures} $measured {
  set group [dict get $balance $name]
  if {[dict get $group kind] ne "leaf"} {
    continue
  }
  set class [dict get $group class]
  foreach corner $corners {
    lassign [dict get $figures $corner] low centre high
    if {[dict exists $gate_range $class $corner]} {
      lassign [dict get $gate_range $class $corner] first last
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
    }
    dict set gate_range $class $corner [list $low $high]
  }
}
puts $channel "Gates balanced by sink cluster, own spread at SS and FF:"
dict for {class ranges} $gate_range {
  set cells {}
  foreach corner $corners {
    lassign [dict get $ranges $corner] low high
    lappend cells [format "%6.1f to %6.1f (%5.1f)" $low $high [expr {$high - $low}]]
    if {$high - $low > [dict get $spread_limit $corner]} {
      lappend wide [format "%s %.1f ps at %s" $class [expr {$high - $low}] $corner]
    }
  }
  puts $channel [format "  %-54s %s  %s" $class {*}$cells]
}
puts $channel "Groups over their own spread: [expr {[llength $wide] == 0 ? "none" : [join $wide {, }]}]"
puts "Groups over their own spread: [llength $wide]"
puts $channel "Arrivals are estimated plus the correlation table's routed minus estimated difference ([file tail $::env(TREE_CORRELATION)]); [dict size $uncorrelated] sinks not in the table were taken as estimated"
puts "Balance: [dict size $uncorrelated] sinks not in the correlation table, taken as estimated"
foreach corner $corners {
  lassign [balance_summary $measured $corner] low high spread worst
  puts $channel [format "%s: flops of both levels %.1f to %.1f ps, spread %.1f ps; SRAM pins %+.1f ps against the table" \
    $corner $low $high $spread $worst]
}
puts $channel "Branch stages: [join [lmap group [dict keys $groups] {list $group [llength [dict get $classes $group stages]]}] {, }]"
close $channel

foreach iterm [all_registers -clock [get_clocks $scan_main_clock] -edge_triggered -clock_pins] {
  set value [corner_arrival $iterm SS]
  if {$value ne ""} {
    set flop_sum [expr {$flop_sum + $value}]
    incr flop_count
  }
}
set tree_mean [expr {$flop_sum / max(1, $flop_count)}]
dict for {name group} $balance {
  if {[dict get $group kind] in {flops leaf} || ![dict exists $measured $name]} {
    continue
  }
  set figures [dict get $measured $name]
  lappend offset_report [list $name [dict get $group offset] [dict get $group target SS] \
    [lindex [dict get $figures SS] 1] [dict get $group target FF] [lindex [dict get $figures FF] 1] \
    [llength [dict get $classes [dict get $group kind] stages]] [llength [dict get $group stages]] \
    [dict get $group path]]
}
