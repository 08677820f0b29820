# ----------------------------------------------------------------------------
# fanout_clusters.tcl  High-fanout logic nets rebuilt by load cluster
# ----------------------------------------------------------------------------

# Sourced by place.tcl at the top level, before design repair.
#
# The timing-driven placer buffers a wide select such as an arbiter grant
# as one buffer per 30 to 60 loads, spread over 40 to 55 um. Placement
# parasitics read the far-pin slew of such a net at about half of what
# global routing reads, so design repair leaves it as it is, and the
# routed net missed the slew limit at FF in run top_release. Each such
# tree is therefore rebuilt here from its loads' places, one buffer per
# cluster of nearby loads, and the flow's repair sizes the new buffers.

set cluster_loads     16
set cluster_span_um   20.0
set tree_min_loads    25
set group_clusters    16
set cluster_buffer    BUFx4f_ASAP7_75t_$primary_tag

proc driver_iterm {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port buffers stay, every other buffer is the placer's repair
proc repair_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    return 0
  }
  return [expr {[llength [$input getBTerms]] == 0 && [llength [$output getBTerms]] == 0}]
}

# The cell behind any inverters and buffers
proc source_cell {inst} {
  while {$inst ne "" && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    set driver [driver_iterm [[$inst findITerm A] getNet]]
    set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  }
  return $inst
}

# The last stage of a synchronizer, or an inverter behind it
proc synchronizer_output {inst} {
  set flop [source_cell $inst]
  if {$flop eq "" || ![[$flop getMaster] isSequential] || [$flop findITerm D] eq "NULL"} {
    return 0
  }
  set driver [driver_iterm [[$flop findITerm D] getNet]]
  if {$driver eq ""} {
    return 0
  }
  set first [source_cell [$driver getInst]]
  return [expr {$first ne "" && [string match $::scan_sync_first [$first getName]]}]
}

proc logic_load {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Input pins below a net, through repair buffers, and those buffers
proc tree_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repair_buffer $inst]} {
      lassign [tree_loads [[$inst findITerm Y] getNet]] below inner
      lappend loads {*}$below
      lappend buffers $inst {*}$inner
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Halves at the median of the longer side until each part is small
# enough. Items are {object x y}.
proc bisect {items limit span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && max($width, $height) <= $span || [llength $items] < 2} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$middle - 1}]] $limit $span] \
                 [bisect [lrange $sorted $middle end] $limit $span]]
}

# One buffer at the centre of its items, driven from a net
proc cluster_node {parent items name} {
  global block db cluster_buffer
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]
  set inst [odb::dbInst_create $block [$db findMaster $cluster_buffer] ${name}_buffer]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $parent
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  return [list $inst $net $x $y]
}

# ----------------------------------------------------------------------------
# Trees to rebuild
# ----------------------------------------------------------------------------

# A tree starts at a logic driver, or at a port buffer, and takes in the
# repair buffers below it. Clock, scan-enable and tie nets have no logic
# loads here. Synchronizer outputs, the reset trees among them, are left
# to design repair.
set db [ord::get_db]
set trees {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    continue
  }
  set root [$driver getInst]
  set master [[$root getMaster] getName]
  if {[repair_buffer $root] || [string match TIE* $master]} {
    continue
  }
  if {[synchronizer_output $root]} {
    continue
  }
  lassign [tree_loads $net] loads buffers
  set logic {}
  set other {}
  foreach iterm $loads {
    if {[logic_load $iterm]} {
      lappend logic $iterm
    } else {
      lappend other $iterm
    }
  }
  if {[llength $logic] >= $tree_min_loads} {
    lappend trees [list $net $logic $other $buffers]
  }
}

# ----------------------------------------------------------------------------
# Rebuild
# ----------------------------------------------------------------------------

# The repair buffers go, every logic load joins its cluster's buffer, and
# the root drives the cluster buffers and any other load of the tree. A
# tree of more than a group of clusters gets one more level, a buffer for
# each group.
set report {}
set tree_index 0
set buffer_count 0
set removed_count 0
foreach tree $trees {
  lassign $tree net logic other buffers
  set net_name [$net getName]
  set driver_name [[[driver_iterm $net] getInst] getName]
  foreach iterm [concat $logic $other] {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $other {
    $iterm connect $net
  }

  set items {}
  foreach iterm $logic {
    lassign [centre [$iterm getInst]] x y
    lappend items [list $iterm $x $y]
  }
  set clusters [bisect $items $cluster_loads $cluster_span_um]
  set groups [list $clusters]
  if {[llength $clusters] > $group_clusters} {
    set centres {}
    foreach cluster $clusters {
      set xs [lmap item $cluster {lindex $item 1}]
      set ys [lmap item $cluster {lindex $item 2}]
      lappend centres [list $cluster [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}] \
                                     [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]]
    }
    set groups [lmap part [bisect $centres $group_clusters 1e9] {lmap entry $part {lindex $entry 0}}]
  }

  # Repair never sizes a scan flop, so a flop drives the tree through a
  # buffer beside it. Driving eight cluster buffers itself, the report
  # unit's slot_valid flop gave 263 ps of slew and took 90 ps from the
  # output multiplexer's path.
  set top $net
  set root [[driver_iterm $net] getInst]
  set root_buffers 0
  if {[[$root getMaster] isSequential]} {
    lassign [cluster_node $net [list [concat - [centre $root]]] fanout${tree_index}_root] - top
    incr buffer_count
    incr root_buffers
  }

  set cluster_index 0
  set group_index 0
  foreach group $groups {
    set parent $top
    if {[llength $groups] > 1} {
      lassign [cluster_node $top [concat {*}$group] fanout${tree_index}_group${group_index}] - parent
      incr buffer_count
      incr group_index
    }
    foreach cluster $group {
      lassign [cluster_node $parent $cluster fanout${tree_index}_cluster${cluster_index}] - cluster_net
      foreach item $cluster {
        [lindex $item 0] connect $cluster_net
      }
      incr buffer_count
      incr cluster_index
    }
  }
  incr removed_count [llength $buffers]
  lappend report [list $tree_index $net_name $driver_name [llength $logic] [llength $other] \
    [llength $buffers] $root_buffers $group_index $cluster_index]
  incr tree_index
}

set channel [open $report_dir/place_fanout.txt w]
puts $channel [format "%-6s %-28s %-40s %6s %6s %8s %5s %6s %8s" Tree Net Driver Logic Other Removed Root Groups Clusters]
foreach row $report {
  puts $channel [format "%-6s %-28s %-40s %6d %6d %8d %5d %6d %8d" {*}$row]
}
puts $channel [format "%d trees, %d repair buffers removed, %d root, group and cluster buffers inserted" \
  [llength $report] $removed_count $buffer_count]
close $channel
puts [format "Fanout trees: %d rebuilt, %d repair buffers removed, %d buffers inserted" \
  [llength $report] $removed_count $buffer_count]
