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
proc delay_stage {iterms name {estimate 1}} {
  lassign [iterm_location [lindex $iterms 0]] x y
  set pins [lmap iterm $iterms {get_pins [pin_name $iterm]}]
  insert_buffer -buffer_cell $::offset_buffer -load_pins $pins -location [list $x $y] \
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

# Each gate is delayed at its clock input until the mean arrival at its
# flops meets the latest gate's of the same tree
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

proc gate_mean {inst} {
  set arrivals {}
  foreach iterm [gate_sinks [[$inst findITerm GCLK] getNet]] {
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

# Each gate, and each flop on the trunk itself (the reset synchronizer),
# is delayed at its clock input until the mean arrival at its flops meets
# the latest gate's of the same tree. A timing update after every stage
# took minutes at this size. Every sink short of the target therefore
# gets one stage first, which measures the stage delay there, and then in
# each pass the stages that its remaining shortfall needs at that delay.
# The first stage also takes the gate's load off the trunk's wire and can
# measure as little as 8 ps. With that step, run top_rebuilt put up to 40
# ps too many stages on a gate and lifted the tree 47 ps over its plan, so
# the step is never taken below one chain stage, the count is rounded
# down, and later passes add what is still missing.
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set core_mux [[$iterm getInst] getName]
  }
}
set entries [dict create]
foreach inst $gates {
  set mean [gate_mean $inst]
  if {$mean ne ""} {
    dict set entries $inst [dict create root [gate_root $inst] input [$inst findITerm CLK] \
      first $mean mean $mean stages 0 step $gate_stage_ps added 0]
  }
}
foreach sink $trunk_sinks {
  set iterm [lindex $sink 0]
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    set mean [arrival [get_pins [pin_name $iterm]]]
    dict set entries $inst [dict create root $core_mux input $iterm sink $iterm \
      first $mean mean $mean stages 0 step $gate_stage_ps added 0]
  }
}

proc entry_mean {inst entry} {
  if {[dict exists $entry sink]} {
    return [arrival [get_pins [pin_name [dict get $entry sink]]]]
  }
  return [gate_mean $inst]
}

set targets [dict create]
dict for {inst entry} $entries {
  set root [dict get $entry root]
  if {![dict exists $targets $root] || [dict get $targets $root] < [dict get $entry mean]} {
    dict set targets $root [dict get $entry mean]
  }
}
dict for {root target} $targets {
  puts [format "Gates of %s: latest mean flop arrival %.1f ps" $root $target]
}
set gate_delays 0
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
    set name clock_delay_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    for {set stage 0} {$stage < $count} {incr stage} {
      set index [dict get $entry stages]
      dict set entry input [delay_stage [list [dict get $entry input]] ${name}_$index 0]
      dict set entry stages [incr index]
    }
    dict set entry added $count
    dict set entries $inst $entry
    incr added $count
  }
  incr gate_delays $added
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
  puts [format "Gate balancing, pass %d: %d stages, mean flop arrivals %.1f to %.1f ps" $pass $added \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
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
  lassign [iterm_location $root_driver] root_x root_y

  # A branch from the root for each group: a buffer at the root, and one
  # leaf buffer for each partition or bank next to its pins. Repeaters go
  # on the long wires between them.
  dict for {group members} $groups {
    set buffer [odb::dbInst_create $block [$db findMaster $cts_root_buffer] clock_branch_$group]
    $buffer setLocation [dbu $root_x] [dbu $root_y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root
    set branch [odb::dbNet_create $block ${scan_main_clock}_$group]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch

    set leaves [dict create]
    foreach member $members {
      set iterm [lindex $member 0]
      dict lappend leaves [lindex [split [[$iterm getInst] getName] /] 0] $iterm
    }
    dict for {owner iterms} $leaves {
      set xs [lmap iterm $iterms {lindex [iterm_location $iterm] 0}]
      set ys [lmap iterm $iterms {lindex [iterm_location $iterm] 1}]
      set name [regsub -all {[^A-Za-z0-9]} $owner _]
      set leaf [odb::dbInst_create $block [$db findMaster $offset_buffer] clock_leaf_$name]
      $leaf setLocation [dbu [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}]] \
                        [dbu [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]]
      $leaf setPlacementStatus PLACED
      [$leaf findITerm A] connect $branch
      set net [odb::dbNet_create $block ${scan_main_clock}_leaf_$name]
      $net setSigType CLOCK
      [$leaf findITerm Y] connect $net
      foreach iterm $iterms {
        $iterm connect $net
      }
    }
  }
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
  set stage 0
  while {[mean_flop_arrival] < $tree_target - $offset_tolerance_ps && $stage < 12} {
    set flop_tree_inputs [list [delay_stage $flop_tree_inputs clock_delay_flops_$stage]]
    incr stage
  }
  set tree_mean [mean_flop_arrival]
  puts [format "Core tree: flops %.1f ps after %d delay stages" $tree_mean $stage]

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
      set name clock_trim_[regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] _]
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
  dict for {iterm entry} $trims {
    lappend offset_report [list [pin_name $iterm] [dict get $entry offset] [dict get $entry target] \
      [dict get $entry arrival] [dict get $branch_stages [dict get $entry group]] \
      [dict get $entry stages] [dict get $entry path]]
  }
}
