# ----------------------------------------------------------------------------
# clock_study.tcl  Latency budget of the top's core clock tree
# ----------------------------------------------------------------------------

# Run in openroad on a routed top, one corner a session. Reads the database
# and writes nothing into its folder: tables go to STUDY_OUT.

source [file join [file dirname [info script]] .. flow common.tcl]

set project_root [file dirname [file dirname [file normalize [info script]]]]
set database     $::env(STUDY_DB)
set spef_file    $::env(STUDY_SPEF)
set corner       [expr {[info exists ::env(STUDY_CORNER)] ? $::env(STUDY_CORNER) : "SS"}]
set out_dir      $::env(STUDY_OUT)
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]
set released [release_tied_gates $block]
read_corner_views [list $corner]
set ::clock_tree_built 1
read_sdc $project_root/constraints/wta_top_func.sdc
read_spef $spef_file
set_propagated_clock [all_clocks]

set summary [open $out_dir/summary.$corner.txt w]
proc say {args} {
  puts $::summary [join $args]
  puts [join $args]
  flush $::summary
}

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

proc stage_kind {name master} {
  if {[string match ICG* $master]} {
    return gate
  }
  # Stages inside a bank carry its instance name in front
  switch -regexp -- [regsub {^u_bank[0-9]+/} $name {}] {
    {^u_clock_reset\.u_mux_core}               { return mux }
    {^clock_trunk$}                            { return root }
    {^clock_trunk_[0-9]+$}                     { return trunk_1 }
    {^clock_trunk_[0-9]+_[0-9]+$}              { return trunk_2 }
    {^clock_trunk_[0-9]+_[0-9]+_[0-9]+$}       { return trunk_3 }
    {^clock_trunk_}                            { return trunk_4 }
    {^clock_delay_flops_}                      { return flop_delay }
    {^clock_delay_(srams|partitions)_}         { return branch_delay }
    {^clock_branch_}                           { return branch }
    {^clock_leaf_}                             { return branch_leaf }
    {^clock_trim_}                             { return trim }
    {^clock_delay_}                            { return gate_delay }
    {^clkbuf_}                                 { return subtree }
    {^(wire|max_length|split|rebuffer)}        { return repeater }
  }
  return other
}

proc rise {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Routed length of a net by layer, in um
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      dict incr lengths [[$shape cget -layer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  set result [dict create]
  dict for {layer length} $lengths {
    dict set result $layer [microns $length]
  }
  return $result
}

proc passes_clock {inst mterm} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  if {[string match ICG* $master] && $mterm eq "CLK"} {
    return GCLK
  }
  if {[regexp {^(BUF|HB)} $master] && $mterm eq "A"} {
    return Y
  }
  if {[string match $::clock_mux_cell $master] && [string match u_clock_reset.u_mux_core* [$inst getName]]} {
    return Y
  }
  return ""
}

# Each stage: kind, master, location, depth, parent, input and output
# arrivals, fanout, routed length by layer and latest sink arrival
set port [$block findBTerm $scan_main_clock]
set port_box [$port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
# Arrivals count from the clock edge at the port
set port_arrival 0.0
set stages [dict create]
set sinks [dict create]
set pending [list [list [$port getNet] port $port_arrival 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net parent parent_out depth
  set pending [lrange $pending 1 end]
  set latest $parent_out
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    set name [$inst getName]
    set output [passes_clock $inst $mterm]
    set in_arrival [rise $name/$mterm]
    if {$in_arrival ne "" && $in_arrival > $latest} {
      set latest $in_arrival
    }
    if {$output eq ""} {
      set master [$inst getMaster]
      set type [expr {[$master isBlock] ? ([$master getName] eq $partition_master ? "partition" : "sram") \
        : ([string match DLL* [$master getName]] ? "latch" : "flop")}]
      dict set sinks $name/$mterm [dict create parent $parent arrival $in_arrival type $type inst $name]
      continue
    }
    set out_arrival [rise $name/$output]
    set out_net [[$inst findITerm $output] getNet]
    set fanout 0
    foreach load [$out_net getITerms] {
      if {[$load isInputSignal]} {
        incr fanout
      }
    }
    lassign [inst_xy $inst] x y
    set master [[$inst getMaster] getName]
    dict set stages $name [dict create kind [stage_kind $name $master] master $master x $x y $y \
      depth [expr {$depth + 1}] parent $parent in_pin $name/$mterm in $in_arrival out $out_arrival fanout $fanout \
      layers [layer_lengths $out_net] net [$out_net getName] latest $out_arrival]
    lappend pending [list $out_net $name $out_arrival [expr {$depth + 1}]]
  }
  if {$parent ne "port"} {
    dict set stages $parent latest $latest
  }
}
say "stages [dict size $stages] sinks [dict size $sinks]"

# Gate of each stage: the clock gate above it, or trunk
proc stage_gate {name} {
  global stages
  while {$name ne "port"} {
    if {[dict get $stages $name kind] eq "gate"} {
      return $name
    }
    set name [dict get $stages $name parent]
  }
  return trunk
}

# Time of a sink's path by kind of the driving stage: each stage's own
# delay and the wire that it drives
proc path_budget {sink} {
  global stages sinks port_arrival
  set budget [dict create]
  set child_in [dict get $sinks $sink arrival]
  set name [dict get $sinks $sink parent]
  while {$name ne "port"} {
    set stage [dict get $stages $name]
    set kind [dict get $stage kind]
    dict set budget $kind [expr {([dict exists $budget $kind] ? [dict get $budget $kind] : 0.0) \
      + $child_in - [dict get $stage in]}]
    if {$kind eq "gate_delay"} {
      dict incr budget gate_delay_stages
    }
    set child_in [dict get $stage in]
    set name [dict get $stage parent]
  }
  dict set budget port [expr {$child_in - $port_arrival}]
  return $budget
}

# Delay of the padding stages (gate balancing, branch delays, trims) on a
# sink's path
proc padding {sink} {
  global stages sinks
  set total 0.0
  set child_pin $sink
  set name [dict get $sinks $sink parent]
  while {$name ne "port"} {
    if {[dict get $stages $name kind] in {gate_delay flop_delay branch_delay trim}} {
      set total [expr {$total + [rise $child_pin] - [rise [dict get $stages $name in_pin]]}]
    }
    set child_pin [dict get $stages $name in_pin]
    set name [dict get $stages $name parent]
  }
  return $total
}

# Arrival where a sink's path leaves the trunk: the input of its first
# padding stage, or of its gate
proc trunk_end {sink} {
  global stages sinks
  set end $sink
  set name [dict get $sinks $sink parent]
  while {$name ne "port"} {
    if {[dict get $stages $name kind] in {gate gate_delay flop_delay}} {
      set end [dict get $stages $name in_pin]
    }
    set name [dict get $stages $name parent]
  }
  return [rise $end]
}

set stage_file [open $out_dir/stages.$corner.tsv w]
puts $stage_file [join {stage kind master x_um y_um depth parent in_ps out_ps fanout latest_sink_ps layers_um} \t]
dict for {name stage} $stages {
  set row [list $name]
  foreach key {kind master x y depth parent in out fanout latest} {
    set value [dict get $stage $key]
    lappend row [expr {[string is double -strict $value] && ![string is integer -strict $value] \
      ? [format %.1f $value] : $value}]
  }
  set layers {}
  dict for {layer length} [dict get $stage layers] {
    lappend layers $layer=[format %.1f $length]
  }
  lappend row [join $layers ,]
  puts $stage_file [join $row \t]
}
close $stage_file

# ----------------------------------------------------------------------------
# Root and trunk
# ----------------------------------------------------------------------------

set die [$block getDieArea]
say [format "die %.1f x %.1f um, %s port at (%.1f, %.1f)" [microns [$die dx]] [microns [$die dy]] \
  $scan_main_clock $port_x $port_y]
dict for {name stage} $stages {
  if {[dict get $stage kind] in {mux root}} {
    say [format "%-6s %-34s %-22s (%.1f, %.1f) in %.1f out %.1f ps" [dict get $stage kind] $name \
      [dict get $stage master] [dict get $stage x] [dict get $stage y] [dict get $stage in] [dict get $stage out]]
  }
}
set pin_ys {}
dict for {sink entry} $sinks {
  if {[dict get $entry type] eq "partition"} {
    set iterm [[$block findInst [dict get $entry inst]] findITerm $scan_main_clock]
    lassign [$iterm getAvgXY] ok x y
    lappend pin_ys [microns $y]
  }
}
say [format "partition core_clk pins at y %.1f to %.1f um, %.1f um south of the port" \
  [tcl::mathfunc::min {*}$pin_ys] [tcl::mathfunc::max {*}$pin_ys] [expr {$port_y - [tcl::mathfunc::max {*}$pin_ys]}]]

# Per kind of stage: count, cells, delays and routed wire
proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

say ""
say [format "%-13s %6s %-32s %9s %9s %9s %9s %10s %9s  %s" Kind Count Cells "Cell ps" "Wire ps" \
  "Max wire" "Out ps" "Length um" "Max um" "Layers (share of length)"]
foreach kind {mux root repeater trunk_1 trunk_2 trunk_3 trunk_4 flop_delay gate_delay gate subtree \
              branch branch_delay branch_leaf trim other} {
  set cells [dict create]
  set cell_delays {}
  set wire_delays {}
  set outs {}
  set lengths {}
  set layer_total [dict create]
  dict for {name stage} $stages {
    if {[dict get $stage kind] ne $kind} {
      continue
    }
    dict incr cells [dict get $stage master]
    lappend cell_delays [expr {[dict get $stage out] - [dict get $stage in]}]
    lappend wire_delays [expr {[dict get $stage latest] - [dict get $stage out]}]
    lappend outs [dict get $stage out]
    set length 0.0
    dict for {layer value} [dict get $stage layers] {
      set length [expr {$length + $value}]
      dict set layer_total $layer [expr {([dict exists $layer_total $layer] ? [dict get $layer_total $layer] : 0.0) + $value}]
    }
    lappend lengths $length
  }
  if {[llength $cell_delays] == 0} {
    continue
  }
  set all [tcl::mathop::+ 0.0 {*}$lengths]
  set shares {}
  foreach layer [lsort [dict keys $layer_total]] {
    if {$all > 0} {
      lappend shares [format "%s %.0f%%" $layer [expr {100.0 * [dict get $layer_total $layer] / $all}]]
    }
  }
  set names {}
  dict for {master count} $cells {
    lappend names [regsub {_ASAP7_75t_} $master _]x$count
  }
  say [format "%-13s %6d %-32s %9.1f %9.1f %9.1f %9.1f %10.1f %9.1f  %s" $kind [llength $cell_delays] \
    [join [lrange $names 0 2] ,] [mean $cell_delays] [mean $wire_delays] [tcl::mathfunc::max {*}$wire_delays] \
    [mean $outs] [mean $lengths] [tcl::mathfunc::max {*}$lengths] [join $shares ", "]]
}

# ----------------------------------------------------------------------------
# Path budgets
# ----------------------------------------------------------------------------

set budget_kinds {port mux root repeater trunk_1 trunk_2 trunk_3 trunk_4 flop_delay gate_delay gate subtree \
                  branch branch_delay branch_leaf trim other}
set sink_file [open $out_dir/sinks.$corner.tsv w]
puts $sink_file [join [concat sink type gate arrival_ps delay_stages $budget_kinds] \t]
set flop_sinks {}
set gate_arrivals [dict create]
dict for {sink entry} $sinks {
  set arrival [dict get $entry arrival]
  if {$arrival eq ""} {
    continue
  }
  set budget [path_budget $sink]
  set gate [stage_gate [dict get $entry parent]]
  dict set sinks $sink budget $budget
  dict set sinks $sink gate $gate
  set row [list $sink [dict get $entry type] $gate [format %.1f $arrival] \
    [expr {[dict exists $budget gate_delay_stages] ? [dict get $budget gate_delay_stages] : 0}]]
  foreach kind $budget_kinds {
    lappend row [format %.1f [expr {[dict exists $budget $kind] ? [dict get $budget $kind] : 0.0}]]
  }
  puts $sink_file [join $row \t]
  if {[dict get $entry type] in {flop latch}} {
    lappend flop_sinks $sink
    dict lappend gate_arrivals $gate $arrival
  }
}
close $sink_file

proc budget_line {label sinks_chosen} {
  global sinks budget_kinds
  set totals [dict create]
  set arrivals {}
  foreach sink $sinks_chosen {
    lappend arrivals [dict get $sinks $sink arrival]
    set budget [dict get $sinks $sink budget]
    foreach kind [concat $budget_kinds gate_delay_stages] {
      if {[dict exists $budget $kind]} {
        dict set totals $kind [expr {([dict exists $totals $kind] ? [dict get $totals $kind] : 0.0) + [dict get $budget $kind]}]
      }
    }
  }
  set count [llength $sinks_chosen]
  set parts {}
  foreach kind [concat $budget_kinds gate_delay_stages] {
    if {[dict exists $totals $kind] && abs([dict get $totals $kind]) >= 0.05} {
      lappend parts [format "%s %.1f" $kind [expr {[dict get $totals $kind] / $count}]]
    }
  }
  say [format "%-40s %5d sinks, arrival %.1f ps: %s" $label $count [mean $arrivals] [join $parts ", "]]
}

proc by_arrival {sink_list} {
  global sinks
  set keyed {}
  foreach sink $sink_list {
    lappend keyed [list [dict get $sinks $sink arrival] $sink]
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

set ordered [by_arrival $flop_sinks]
set partition_sinks {}
set sram_sinks {}
dict for {sink entry} $sinks {
  if {[dict get $entry arrival] eq ""} {
    continue
  }
  switch [dict get $entry type] {
    partition { lappend partition_sinks $sink }
    sram      { lappend sram_sinks $sink }
  }
}
set partition_ordered [by_arrival $partition_sinks]
set sram_ordered [by_arrival $sram_sinks]

say ""
say "Path budgets (mean over the sinks named, ps)"
budget_line "top flops and latches, all" $flop_sinks
budget_line "earliest top flop [lindex $ordered 0]" [lrange $ordered 0 0]
budget_line "latest top flop [lindex $ordered end]" [lrange $ordered end end]
budget_line "partition pins, all" $partition_sinks
budget_line "earliest partition pin [lindex $partition_ordered 0]" [lrange $partition_ordered 0 0]
budget_line "latest partition pin [lindex $partition_ordered end]" [lrange $partition_ordered end end]
budget_line "SRAM clock pins, all" $sram_sinks
budget_line "latest SRAM pin [lindex $sram_ordered end]" [lrange $sram_ordered end end]

set top_arrivals [lmap sink $flop_sinks {dict get $sinks $sink arrival}]
say [format "top flops and latches: %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $top_arrivals] \
  [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals] [mean $top_arrivals]]
foreach {label list} [list partition $partition_ordered sram $sram_ordered] {
  set values [lmap sink $list {dict get $sinks $sink arrival}]
  say [format "%s pins: %d, arrival %.1f to %.1f ps" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Distance from the port and the time taken per mm, padding left out
dict for {name stage} $stages {
  if {[dict get $stage kind] eq "mux"} {
    set mux_out [dict get $stage out]
  }
}
foreach sink $partition_ordered {
  set inst [$block findInst [dict get $sinks $sink inst]]
  lassign [[$inst findITerm $scan_main_clock] getAvgXY] ok x y
  set distance [expr {abs([microns $x] - $port_x) + abs([microns $y] - $port_y)}]
  set natural [expr {[dict get $sinks $sink arrival] - [padding $sink]}]
  say [format "  %-18s at (%5.1f, %5.1f), %5.1f um from the port: %6.1f ps, %6.1f ps unpadded, %4.0f ps/mm after the multiplexer" \
    $sink [microns $x] [microns $y] $distance [dict get $sinks $sink arrival] $natural \
    [expr {1000.0 * ($natural - $mux_out) / $distance}]]
}

# ----------------------------------------------------------------------------
# Gate subtrees
# ----------------------------------------------------------------------------

# A gate's own latency is its mean flop arrival less its delay stages. The
# gate with the largest one sets the balanced target of all the others.
say ""
say [format "%-48s %6s %7s %8s %8s %8s %8s %8s" Gate Flops Stages "Mean ps" "Min ps" "Max ps" "Spread" "Own ps"]
set gate_rows {}
dict for {gate arrivals} $gate_arrivals {
  set stage_time 0.0
  set stage_count 0
  foreach sink $flop_sinks {
    if {[dict get $sinks $sink gate] eq $gate} {
      set budget [dict get $sinks $sink budget]
      if {[dict exists $budget gate_delay]} {
        set stage_time [dict get $budget gate_delay]
        set stage_count [dict get $budget gate_delay_stages]
      }
      break
    }
  }
  set gate_mean [mean $arrivals]
  lappend gate_rows [list $gate [llength $arrivals] $stage_count $gate_mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$gate_mean - $stage_time}]]
}
foreach row [lsort -real -decreasing -index 6 $gate_rows] {
  lassign $row gate count stage_count gate_mean low high own
  say [format "%-48s %6d %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $gate $count $stage_count $gate_mean $low $high \
    [expr {$high - $low}] $own]
}
set slowest_gate [lindex [lsort -real -decreasing -index 6 $gate_rows] 0 0]
set slowest_flops {}
foreach sink $flop_sinks {
  if {[dict get $sinks $sink gate] eq $slowest_gate} {
    lappend slowest_flops $sink
  }
}
budget_line "flops of $slowest_gate" $slowest_flops
set delay_stage_count 0
dict for {name stage} $stages {
  if {[dict get $stage kind] eq "gate_delay"} {
    incr delay_stage_count
  }
}
say "gate delay stages on the core tree: $delay_stage_count"

# The tree stage's own report of the balanced gate means, weighted by each
# gate's flops, where STUDY_GATES names it
if {[info exists ::env(STUDY_GATES)]} {
  set channel [open $::env(STUDY_GATES) r]
  gets $channel
  set weighted 0.0
  set weights 0
  while {[gets $channel line] >= 0} {
    # Gate names keep their escaped brackets, so the line is not read as a list
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)} $line -> gate first final] && [dict exists $gate_arrivals $gate]} {
      set count [llength [dict get $gate_arrivals $gate]]
      set weighted [expr {$weighted + $count * $final}]
      incr weights $count
    }
  }
  close $channel
  say [format "tree stage's gate means weighted by flops: %.1f ps over %d flops" [expr {$weighted / $weights}] $weights]
}

# ----------------------------------------------------------------------------
# Wire resistance and capacitance
# ----------------------------------------------------------------------------

# The kit's layer figures, which the flow's estimates use, against the
# extraction of the routed trunk nets (total R and C over routed length)
set layer_rc [dict create]
set channel [open $kit_dir/setRC.tcl r]
foreach line [split [read $channel] \n] {
  if {[regexp {set_layer_rc -layer (M[0-9]+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict set layer_rc $layer [list $resistance $capacitance]
  }
}
close $channel
say ""
say "Layer RC of the kit's estimate, ohm/um and fF/um, and the distributed delay of a 150 um segment"
foreach layer {M4 M5 M6 M7} {
  lassign [dict get $layer_rc $layer] resistance capacitance
  say [format "  %-3s %6.2f ohm/um %6.3f fF/um  rcL^2/2 = %.1f ps" $layer [expr {$resistance * 1000}] \
    $capacitance [expr {0.5 * $resistance * 1000 * $capacitance * 150.0 * 150.0 * 1e-3}]]
}

# Extracted totals of the trunk's and branches' nets, read from the SPEF
set wanted [dict create]
dict for {name stage} $stages {
  if {[dict get $stage kind] in {root repeater trunk_1 trunk_2 trunk_3 branch branch_delay branch_leaf mux}} {
    dict set wanted [dict get $stage net] $name
  }
}
set channel [open $spef_file r]
set name_map [dict create]
set current ""
set extracted [dict create]
while {[gets $channel line] >= 0} {
  if {[string match {\*[0-9]* *} $line] && $current eq "" && ![string match *D_NET* $line]} {
    lassign $line key value
    if {[dict exists $wanted $value]} {
      dict set name_map $key $value
    }
    continue
  }
  if {[string match {\*D_NET *} $line]} {
    lassign $line keyword key total
    set current [expr {[dict exists $name_map $key] ? [dict get $name_map $key] : "-"}]
    if {$current ne "-"} {
      dict set extracted $current [dict create cap $total res 0.0]
    }
    set section ""
    continue
  }
  if {$current eq "" || $current eq "-"} {
    if {[string match {\*END*} $line]} {
      set current "-"
    }
    continue
  }
  if {[string match {\*RES*} $line]} {
    set section res
  } elseif {[string match {\*CAP*} $line] || [string match {\*CONN*} $line]} {
    set section other
  } elseif {[string match {\*END*} $line]} {
    set current "-"
  } elseif {$section eq "res" && [llength $line] == 4} {
    dict set extracted $current res [expr {[dict get $extracted $current res] + [lindex $line 3]}]
  }
}
close $channel

say [format "%-28s %-10s %9s %9s %9s %9s %9s  %s" "Trunk net" Driver "Length um" "R ohm" "C fF" "ohm/um" "fF/um" Layers]
dict for {net driver} $wanted {
  if {![dict exists $extracted $net]} {
    say "  $net: not found in the SPEF"
    continue
  }
  set layers [dict get $stages $driver layers]
  set length [tcl::mathop::+ 0.0 {*}[dict values $layers]]
  if {$length < 20.0} {
    continue
  }
  set resistance [dict get $extracted $net res]
  set capacitance [expr {[dict get $extracted $net cap] * 1000.0}]
  set shares {}
  dict for {layer value} $layers {
    lappend shares [format "%s %.0f%%" $layer [expr {100.0 * $value / $length}]]
  }
  say [format "%-28s %-10s %9.1f %9.1f %9.1f %9.2f %9.3f  %s" $net [dict get $stages $driver kind] $length \
    $resistance $capacitance [expr {$resistance / $length}] [expr {$capacitance / $length}] [join $shares ", "]]
}

# ----------------------------------------------------------------------------
# Balanced target
# ----------------------------------------------------------------------------

# One flop of each gate stands for the gate's padding and trunk end
set gate_sample [dict create]
foreach sink $flop_sinks {
  set gate [dict get $sinks $sink gate]
  if {$gate eq "trunk"} {
    set gate $sink
  }
  if {![dict exists $gate_sample $gate]} {
    dict set gate_sample $gate $sink
  }
}

# Subtree spread of each gate around its mean, from the routed arrivals.
# Trunk flops stand alone.
set spread_low 0.0
set spread_high 0.0
dict for {gate arrivals} $gate_arrivals {
  if {$gate eq "trunk"} {
    continue
  }
  set gate_mean [mean $arrivals]
  set spread_low [expr {min($spread_low, [tcl::mathfunc::min {*}$arrivals] - $gate_mean)}]
  set spread_high [expr {max($spread_high, [tcl::mathfunc::max {*}$arrivals] - $gate_mean)}]
}

set partition_clocks [read_metrics $::env(PARTITION_CLOCKS)]
set partition_mean [dict get $partition_clocks ${scan_main_clock}_mean_ps]
set partition_min  [dict get $partition_clocks ${scan_main_clock}_min_ps]
set partition_max  [dict get $partition_clocks ${scan_main_clock}_max_ps]
set sram_offset 100.0

# Each gate's own latency (mean flop arrival less padding) and trunk end,
# the partitions' and SRAMs' pins less padding, and from them the least
# balanced target and the latest flop and skew that it gives flat. The
# partitions' flops lie their own insertion (min to max) behind the pin.
proc tree_figures {label {reference ""}} {
  global flop_sinks partition_sinks sram_sinks sinks gate_sample spread_low spread_high
  global partition_mean partition_min partition_max sram_offset
  set flop_values [lmap sink $flop_sinks {rise $sink}]
  set gate_values [dict create]
  foreach sink $flop_sinks {
    set gate [dict get $sinks $sink gate]
    dict lappend gate_values [expr {$gate eq "trunk" ? $sink : $gate}] [rise $sink]
  }
  set own [dict create]
  set ends [dict create]
  dict for {gate sample} $gate_sample {
    dict set own $gate [expr {[mean [dict get $gate_values $gate]] - [padding $sample]}]
    dict set ends $gate [trunk_end $sample]
  }
  set natural_partitions [lmap sink $partition_sinks {expr {[rise $sink] - [padding $sink]}}]
  set natural_srams [lmap sink $sram_sinks {expr {[rise $sink] - [padding $sink]}}]

  # With a reference, each gate's own latency moves by its trunk end
  # alone, so that a change of the clock wire counts on the trunk only
  set slowest ""
  dict for {gate value} $own {
    if {$reference ne ""} {
      set value [expr {[dict get $reference own $gate] + [dict get $ends $gate] - [dict get $reference ends $gate]}]
    }
    if {$slowest eq "" || $value > $slowest} {
      set slowest $value
      set slowest_gate $gate
    }
  }
  set partition_need [expr {[tcl::mathfunc::max {*}$natural_partitions] + $partition_mean}]
  set sram_need [expr {[tcl::mathfunc::max {*}$natural_srams] + $sram_offset}]
  set target [expr {max($slowest, $partition_need, $sram_need)}]
  set latest [expr {max($target + $spread_high, $target - $partition_mean + $partition_max)}]
  set earliest [expr {min($target + $spread_low, $target - $partition_mean + $partition_min)}]
  set end_values [dict values $ends]
  say [format "%-46s flops %5.1f mean (%5.1f to %5.1f) | trunk ends %5.1f mean, %5.1f max | partitions %5.1f to %5.1f, SRAMs to %5.1f, unpadded | slowest gate %5.1f (%s) | target %5.1f, latest flat %5.1f, skew flat %5.1f" \
    $label [mean $flop_values] [tcl::mathfunc::min {*}$flop_values] [tcl::mathfunc::max {*}$flop_values] \
    [mean $end_values] [tcl::mathfunc::max {*}$end_values] \
    [tcl::mathfunc::min {*}$natural_partitions] [tcl::mathfunc::max {*}$natural_partitions] \
    [tcl::mathfunc::max {*}$natural_srams] $slowest $slowest_gate $target $latest [expr {$latest - $earliest}]]
  return [dict create own $own ends $ends gates $gate_values]
}

say ""
say [format "Subtree spread around the gate means %.1f to +%.1f ps; partition insertion %.1f to %.1f ps, mean %.1f ps" \
  $spread_low $spread_high $partition_min $partition_max $partition_mean]
say "Balanced target and flat figures, ps at $corner (every case but the first is an estimate)"
set routed [tree_figures "routed, extracted"]

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------

# Each case below is timed with placement parasitics, as the tree stage
# timed it, and changes only this session's copy of the database. Cases
# add up in the order given, and the first is the flow's own estimate.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set estimate [tree_figures "flow estimate, clock wire RC of $clock_wire_layer"]

# Drift of each gate's mean from the estimate to the routed tree
set drifts {}
dict for {gate values} [dict get $routed gates] {
  lappend drifts [expr {[mean $values] - [mean [dict get $estimate gates $gate]]}]
}
say [format "gate means, routed less estimated: %.1f to %.1f ps" [tcl::mathfunc::min {*}$drifts] [tcl::mathfunc::max {*}$drifts]]

# A repeater is taken out by joining its loads to its input net. The
# connections are returned, so that the change can be undone.
proc bypass {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set undo [list [list [$inst findITerm A] $input]]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend undo [list $iterm $output]
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$inst findITerm A] disconnect
  return $undo
}

proc undo {changes} {
  foreach change $changes {
    lassign $change iterm net
    $iterm disconnect
    $iterm connect $net
  }
}

proc trunk_end_mean {} {
  global gate_sample
  return [mean [lmap sink [dict values $gate_sample] {trunk_end $sink}]]
}

# Single changes against the flow estimate, undone after each
set base_end [trunk_end_mean]
set stacked {}
dict for {name stage} $stages {
  set parent [dict get $stage parent]
  if {[dict get $stage kind] eq "repeater" && $parent ne "port" && [dict get $stages $parent kind] in {root repeater}} {
    set between [tcl::mathop::+ 0.0 {*}[dict values [dict get $stages $parent layers]]]
    if {$between < 5.0} {
      lappend stacked $name
    }
  }
}
foreach name $stacked {
  set changes [bypass $name]
  estimate_parasitics -placement
  say [format "  %-44s trunk ends %+.1f ps" "without $name" [expr {[trunk_end_mean] - $base_end}]]
  undo $changes
}

# The branches' first stages load the multiplexer beside the trunk's root
set branch_inputs {}
dict for {name stage} $stages {
  set parent [dict get $stage parent]
  if {$parent ne "port" && [dict get $stages $parent kind] eq "mux" && [dict get $stage kind] ne "root"} {
    lappend branch_inputs [[$block findInst $name] findITerm A]
  }
}
set changes {}
foreach iterm $branch_inputs {
  lappend changes [list $iterm [$iterm getNet]]
  $iterm disconnect
}
estimate_parasitics -placement
say [format "  %-44s trunk ends %+.1f ps" "multiplexer without the branches' loads" [expr {[trunk_end_mean] - $base_end}]]
undo $changes
estimate_parasitics -placement

# Changes that add up, in the order given. Repeaters with under 5 um of
# wire from the one before them add a stage and no reach.
foreach name $stacked {
  bypass $name
}
estimate_parasitics -placement
tree_figures "stacked trunk repeaters removed" $estimate
say "  removed: [join $stacked { }]"

# The multiplexer at the root is the only RVT cell on the trunk
dict for {name stage} $stages {
  if {[dict get $stage kind] eq "mux"} {
    set mux [$block findInst $name]
  }
}
set fast_mux [regsub {_R$} [[$mux getMaster] getName] _SL]
$mux swapMaster [[ord::get_db] findMaster $fast_mux]
estimate_parasitics -placement
tree_figures "and the root multiplexer on SLVT ($fast_mux)" $estimate

set_wire_rc -clock -layer M7
estimate_parasitics -placement
tree_figures "and clock wire RC of M7" $estimate

# A double-width, double-space rule halves the resistance. The kit's
# extraction rules hold one width only, so the capacitance is scaled by
# an assumed 1.1.
lassign [dict get $layer_rc M7] resistance capacitance
set_wire_rc -clock -resistance [expr {$resistance / 2}] -capacitance [expr {$capacitance * 1.1}]
estimate_parasitics -placement
tree_figures "and a 2W2S rule on M7" $estimate

# The middle trunk level bypassed: each first-level buffer drives the
# leaf buffers of its quarter
set middle {}
dict for {name stage} $stages {
  if {[dict get $stage kind] eq "trunk_2"} {
    lappend middle $name
  }
}
foreach name $middle {
  bypass $name
}
estimate_parasitics -placement
tree_figures "and the second trunk level removed ([llength $middle])" $estimate

close $summary
