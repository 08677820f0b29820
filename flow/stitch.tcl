# ----------------------------------------------------------------------------
# stitch.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/5_1_global.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set chain_count $scan_chains($level)
set partition_level [expr {$level eq $partition_master}]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Net at the root of the tree that clocks a pin: up through buffers and
# clock gates to a clock port or a clock multiplexer's output
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $net
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match $::clock_mux_cell $master]} {
      return $net
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  error "clock net [$net getName] is deeper than 32 cells"
}

# Name of a tree: the functional clock port that feeds its root
proc tree_name {root} {
  foreach bterm [$root getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  set net [[$mux findITerm $::clock_mux_func_pin] getNet]
  while {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# ----------------------------------------------------------------------------
# Scan flops by tree
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set trees [dict create]
set roots [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match [lindex $scan_swap 1]* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    puts "Error: [$inst getName] is stitched already"
    exit 1
  }
  set root [tree_root [[$inst findITerm CLK] getNet]]
  set tree [tree_name $root]
  dict set roots $tree $root
  dict lappend trees $tree $inst
  incr flop_count
}

if {![dict exists $trees $scan_main_clock]} {
  puts "Error: no scan flop on the $scan_main_clock tree"
  exit 1
}
dict for {tree flops} $trees {
  puts [format "Tree %-10s %5d scan flops" $tree [llength $flops]]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Points {item x y} in a serpentine over their bounding box: stripes across
# the given direction, each walked the opposite way to the one before. The
# stripe pitch suits a path through uniformly spread points.
proc serpentine_points {points direction} {
  if {[llength $points] < 2} {
    return [lmap point $points {lindex $point 0}]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x0) * ([tcl::mathfunc::max {*}$ys] - $y0))}]
  set pitch [expr {max(1.0, sqrt(2.0 * $area / [llength $points]))}]

  set keyed {}
  foreach point $points {
    lassign $point item x y
    if {$direction eq "rows"} {
      set stripe [expr {int(($y - $y0) / $pitch)}]
      set along  [expr {$stripe % 2 ? -$x : $x}]
    } else {
      set stripe [expr {int(($x - $x0) / $pitch)}]
      set along  [expr {$stripe % 2 ? -$y : $y}]
    }
    lappend keyed [list $stripe $along $item]
  }
  # lsort is stable, so the stripe sort keeps the walk order inside each
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}]
}

# Flops of one tree in walk order. Flops behind one clock gate stay
# together, so that most scan paths start and end under one gate, where the
# tree's skew is least and hold needs fewest buffers. Groups are walked by
# their centres.
proc serpentine {flops direction} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set centres {}
  dict for {net members} $groups {
    set xs [lmap inst $members {lindex [centre $inst] 0}]
    set ys [lmap inst $members {lindex [centre $inst] 1}]
    lappend centres [list $net [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}] \
                               [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]]
  }
  set order {}
  foreach net [serpentine_points $centres $direction] {
    set members [dict get $groups $net]
    lappend order {*}[serpentine_points [lmap inst $members {list $inst {*}[centre $inst]}] $direction]
  }
  return $order
}

# Consecutive slices of a list with the given sizes
proc slices {items sizes} {
  set result {}
  set start 0
  foreach size $sizes {
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

# Sizes that differ by at most one and add up to total
proc balanced {total parts} {
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {$total / $parts + ($part < $total % $parts ? 1 : 0)}]
  }
  return $sizes
}

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

set main_flops [dict get $trees $scan_main_clock]
set other_flops {}
foreach tree $scan_other_clocks {
  if {[dict exists $trees $tree]} {
    lappend other_flops {*}[serpentine [dict get $trees $tree] rows]
  }
}
if {[llength $main_flops] + [llength $other_flops] != $flop_count} {
  puts "Error: scan flops on trees outside the plan: [dict keys $trees]"
  exit 1
}

# Every partition chain starts and ends on the core tree, so the top joins
# two chains, and its own core flops after them, with no lockup latch. The
# partition's other flops go in the middle of each chain.
if {$partition_level} {
  set lengths [balanced $flop_count $chain_count]
  set other_parts [slices $other_flops [balanced [llength $other_flops] $chain_count]]
  set main_sizes {}
  foreach length $lengths part $other_parts {
    set main_length [expr {$length - [llength $part]}]
    lappend main_sizes [expr {$main_length / 2}] [expr {$main_length - $main_length / 2}]
  }
  set main_parts [slices [serpentine $main_flops rows] $main_sizes]
  set plan {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend plan [concat [lindex $main_parts [expr {2 * $chain}]] [lindex $other_parts $chain] \
                         [lindex $main_parts [expr {2 * $chain + 1}]]]
  }
} else {
  # Top chain 2N + k already runs through chains 2k and 2k + 1 of
  # partition N. The top's own flops are shared so that all chains come
  # out equal, walked west to east in the order of the partitions.
  set partition_lengths [read_metrics $::env(PARTITION_CHAINS)]
  set partition_part {}
  set total $flop_count
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set k [expr {$chain % 2}]
    set part [expr {[dict get $partition_lengths chain_[expr {2 * $k}]_length] \
                  + [dict get $partition_lengths chain_[expr {2 * $k + 1}]_length]}]
    lappend partition_part $part
    incr total $part
  }
  set sizes {}
  foreach part $partition_part target [balanced $total $chain_count] {
    lappend sizes [expr {$target - $part}]
  }
  set plan [slices [concat $other_flops [serpentine $main_flops columns]] $sizes]
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc place_near {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc bterm_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Keep a placed cell inside the core
proc inside_core {x y} {
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [microns [$core xMin]]), [microns [$core xMax]] - 1.0)}]
  set y [expr {min(max($y, [microns [$core yMin]]), [microns [$core yMax]] - 0.3)}]
  return [list $x $y]
}

# Port buffer of a scan pin of the partition, where placement left none
proc port_buffer {bterm name} {
  set inst [odb::dbInst_create $::block [$::db findMaster [lindex $::buffer_cell 0]] $name]
  place_near $inst {*}[inside_core {*}[bterm_centre $bterm]]
  return $inst
}

# Head: the net that feeds a chain's first element. Tail: the input pin
# that its last element must drive.
set latch_master [$db findMaster $scan_lockup_cell]
set heads {}
set tails {}
set tie_nets [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input  [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$partition_level} {
    set buffer [port_buffer $input scan_in_buffer_$chain]
    set net    [$input getNet]
    if {$net eq "NULL"} {
      set net [new_net "scan_in\[$chain\]"]
      $input connect $net
    }
    [$buffer findITerm A] connect $net
    set head [new_net scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $head
    lappend heads $head

    # The RTL ties scan_out low
    set old_net [$output getNet]
    if {$old_net ne "NULL"} {
      dict set tie_nets [$old_net getName] $old_net
      $output disconnect
    }
    set port_net [new_net "scan_out\[$chain\]"]
    $output connect $port_net
    set buffer [port_buffer $output scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $port_net
    lappend tails [$buffer findITerm A]
  } else {
    # Top chain 2N + k leaves partition N at its scan_out[2k + 1], which the
    # RTL passes to the port buffer of scan_out
    set port   [expr {$chain / 2}]
    set k      [expr {$chain % 2}]
    set partition [$block findInst u_port$port]
    set head [[$partition findITerm "scan_out\[[expr {2 * $k + 1}]\]"] getNet]
    # Back from the port through its buffers to the partition's pin
    set tail ""
    set net [$output getNet]
    while {$tail eq "" && $net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set driver [[$iterm getInst] findITerm A]
        }
      }
      if {$driver eq ""} {
        break
      }
      set net [$driver getNet]
      if {$net eq $head} {
        set tail $driver
      }
    }
    if {$tail eq ""} {
      puts "Error: scan_out\[$chain\] is not buffered from u_port$port/scan_out\[[expr {2 * $k + 1}]\]"
      exit 1
    }
    $tail disconnect
    lappend heads $head
    lappend tails $tail
  }
}

# Tie cells left without a load go, in chain order. Sorted handles would
# go by memory address, and the lockup latches made next take the freed
# database ids in the order they were freed, so that order must repeat.
foreach net [dict values $tie_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc is_first_stage {inst} {
  return [string match $::scan_sync_first [$inst getName]]
}

# A synchronizer's first stage must be followed by a flop of its own tree,
# so it never drives a lockup latch or a chain output. It moves back in its
# run of one tree.
proc settle_first_stages {elements} {
  set result {}
  set run {}
  set run_tree ""
  foreach element [concat $elements [list {end {}}]] {
    lassign $element tree inst
    if {$tree ne $run_tree && [llength $run] > 0} {
      set last [expr {[llength $run] - 1}]
      set position $last
      while {$position >= 0 && [is_first_stage [lindex $run $position 1]]} {
        incr position -1
      }
      if {$position < 0} {
        error "a run of the $run_tree tree holds only synchronizer first stages"
      }
      if {$position != $last} {
        set moved [lindex $run $position]
        set run [linsert [lreplace $run $position $position] end $moved]
      }
      lappend result {*}$run
      set run {}
    }
    set run_tree $tree
    lappend run $element
  }
  return $result
}

set tree_of [dict create]
dict for {tree flops} $trees {
  foreach inst $flops {
    dict set tree_of $inst $tree
  }
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %7s %8s %10s  %s" Chain Flops Latches "Wire (um)" Trees]
set metrics {}
set latch_total 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [lmap inst [lindex $plan $chain] {list [dict get $tree_of $inst] $inst}]
  set elements [settle_first_stages $elements]

  # The partition's chains arrive at the top from its core tree
  set net  [lindex $heads $chain]
  set tree [expr {$partition_level ? "" : $scan_main_clock}]
  set last_point [expr {$partition_level ? [bterm_centre [$block findBTerm "scan_in\[$chain\]"]] \
    : [centre [$block findInst u_port[expr {$chain / 2}]]]}]
  set latches 0
  set wire 0.0
  set sequence [expr {$tree eq "" ? {} : [list $tree]}]

  foreach element $elements {
    lassign $element flop_tree inst
    lassign [centre $inst] x y

    # Lockup latch on a change of tree: transparent while the launching
    # clock is low, so the next tree captures half a cycle later
    if {$tree ne "" && $flop_tree ne $tree} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
      lassign $last_point lx ly
      place_near $latch {*}[inside_core [expr {($lx + $x) / 2}] [expr {($ly + $y) / 2}]]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [dict get $roots $tree]
      set net [new_net scan_lockup_${chain}_${latches}_q]
      [$latch findITerm Q] connect $net
      incr latches
    }
    if {$flop_tree ne $tree} {
      lappend sequence $flop_tree
    }
    set tree $flop_tree

    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [new_net "[$inst getName]_scan"]
      $output connect $net
    }
    lassign $last_point lx ly
    set wire [expr {$wire + abs($x - $lx) + abs($y - $ly)}]
    set last_point [list $x $y]
  }
  [lindex $tails $chain] connect $net

  incr latch_total $latches
  lappend metrics chain_${chain}_length [llength $elements] chain_${chain}_latches $latches
  puts $report [format "%-6d %7d %8d %10.0f  %s" $chain [llength $elements] $latches $wire [join $sequence " > "]]
}
close $report

connect_supplies $block

write_metrics $build_dir/scan_chains.metrics [list \
  chains      $chain_count \
  scan_flops  $flop_count \
  latches     $latch_total \
  {*}$metrics]

write_db $build_dir/5_2_stitch.odb
