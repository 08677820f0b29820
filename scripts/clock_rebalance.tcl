# ----------------------------------------------------------------------------
# clock_rebalance.tcl  Core tree delay stages re-balanced on routed parasitics
# ----------------------------------------------------------------------------

# Run in openroad on a routed top, one corner a session. The views of two
# corners never share a session, so the FF session takes the SS session's
# edits and model from files (STUDY_EDITS, STUDY_OTHER_MODEL).

source [file join [file dirname [info script]] .. flow common.tcl]

set project_root [file dirname [file dirname [file normalize [info script]]]]
set corner       [expr {[info exists ::env(STUDY_CORNER)] ? $::env(STUDY_CORNER) : "SS"}]
set out_dir      $::env(STUDY_OUT)
file mkdir $out_dir

read_db $::env(STUDY_DB)
set block [ord::get_db_block]
set released [release_tied_gates $block]
read_corner_views [list $corner]
set ::clock_tree_built 1
read_sdc $project_root/constraints/wta_top_func.sdc
read_spef $::env(STUDY_SPEF)

set partition_clocks [read_metrics $::env(PARTITION_CLOCKS)]
if {[dict get $partition_clocks corner] ne $corner} {
  puts "Error: $::env(PARTITION_CLOCKS) holds corner [dict get $partition_clocks corner], not $corner"
  exit 1
}
set partition_mean [dict get $partition_clocks ${scan_main_clock}_mean_ps]
set partition_min  [dict get $partition_clocks ${scan_main_clock}_min_ps]
set partition_max  [dict get $partition_clocks ${scan_main_clock}_max_ps]
set partition_flops [dict get $partition_clocks ${scan_main_clock}_flops]

set summary [open $out_dir/summary.$corner.txt w]
proc say {args} {
  puts $::summary [join $args]
  puts [join $args]
  flush $::summary
}

proc rise {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc is_core_mux {inst} {
  return [expr {[string match $::clock_mux_cell [[$inst getMaster] getName]] \
    && [string match u_clock_reset.u_mux_core* [$inst getName]]}]
}

# ----------------------------------------------------------------------------
# Groups of the core tree
# ----------------------------------------------------------------------------

# A group is a clock gate with the flops behind it, a partition's core_clk
# pin, or a flop on the trunk itself. Latches (the lockup latch) are left
# out, as flat timing leaves them out of the skew.
set groups [dict create]
set sram_pins {}
set latches 0
set others {}
set pending [list [list [[$block findBTerm $scan_main_clock] getNet] ""]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net gate
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set mterm [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {[$master isBlock]} {
      if {$master_name eq $partition_master} {
        dict set groups $name [dict create kind partition pin $iterm sinks {}]
      } else {
        lappend sram_pins [pin_name $iterm]
      }
    } elseif {[string match ICG* $master_name] && $mterm eq "CLK"} {
      dict set groups $name [dict create kind gate pin $iterm sinks {}]
      lappend pending [list [[$inst findITerm GCLK] getNet] $name]
    } elseif {[regexp {^(BUF|HB)} $master_name] && $mterm eq "A"} {
      lappend pending [list [[$inst findITerm Y] getNet] $gate]
    } elseif {[is_core_mux $inst] && $mterm eq $clock_mux_func_pin} {
      lappend pending [list [[$inst findITerm Y] getNet] $gate]
    } elseif {[string match DLL* $master_name]} {
      incr latches
    } elseif {$mterm eq "CLK"} {
      if {$gate eq ""} {
        dict set groups $name [dict create kind flop pin $iterm sinks [list [pin_name $iterm]]]
      } else {
        set sinks [dict get $groups $gate sinks]
        lappend sinks [pin_name $iterm]
        dict set groups $gate sinks $sinks
      }
    } else {
      lappend others [pin_name $iterm]
    }
  }
}
if {[llength $others] > 0} {
  puts "Error: core_clk reaches pins that are neither stages nor sinks: [lrange $others 0 4]"
  exit 1
}

# Delay stages ahead of a pin, nearest first: BUFx12 chain buffers of the
# tree stage, each driving the next alone. The branch and root stages
# (clock_delay_partitions_, _srams_, _flops_) are shared and stop the chain.
proc own_stage {inst} {
  set name [regsub {^u_bank[0-9]+/} [$inst getName] {}]
  return [expr {[[$inst getMaster] getName] eq $::offset_buffer \
    && [regexp {^clock_(delay|trim)_} $name] && ![regexp {^clock_delay_(flops|srams|partitions)_} $name]}]
}

proc chain_ahead {iterm} {
  set stages {}
  while {1} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [load_count $net] != 1 || ![own_stage [$driver getInst]]} {
      return $stages
    }
    lappend stages [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

# Instances between a pin and the core_clk port, nearest first
proc path_up {iterm} {
  set insts {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend insts $inst
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_core_mux $inst]} {
      set net [[$inst findITerm $::clock_mux_func_pin] getNet]
    } else {
      break
    }
  }
  return $insts
}

# Time that a stage adds: from its input to the pin that it drives
proc stage_delay {inst load_pin} {
  return [expr {[rise $load_pin] - [rise [$inst getName]/A]}]
}

# ----------------------------------------------------------------------------
# Arrivals and stages now
# ----------------------------------------------------------------------------

# Mean, earliest and latest flop of a group, and its pin's arrival. A
# partition's flops lie its own insertion (min, mean, max) behind its pin.
proc group_arrivals {group} {
  global partition_mean partition_min partition_max partition_flops
  set pin_arrival [rise [pin_name [dict get $group pin]]]
  if {[dict get $group kind] eq "partition"} {
    return [dict create mean [expr {$pin_arrival + $partition_mean}] low [expr {$pin_arrival + $partition_min}] \
      high [expr {$pin_arrival + $partition_max}] flops $partition_flops pin_arrival $pin_arrival unclocked 0]
  }
  set arrivals {}
  set unclocked 0
  foreach sink [dict get $group sinks] {
    set value [rise $sink]
    if {$value eq ""} {
      incr unclocked
    } else {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals] == 0} {
    return [dict create flops 0 unclocked $unclocked]
  }
  return [dict create mean [mean $arrivals] low [tcl::mathfunc::min {*}$arrivals] \
    high [tcl::mathfunc::max {*}$arrivals] flops [llength $arrivals] pin_arrival $pin_arrival unclocked $unclocked]
}

set stage_file [open $out_dir/stages.$corner.tsv w]
puts $stage_file [join {stage group position outermost delay_ps} \t]
set inner_delays {}
set outer_delays {}
set shared_partition_stages ""
set shared_flop_stages 0
set unclocked 0
set empty_gates {}
dict for {name group} $groups {
  set pin [pin_name [dict get $group pin]]
  set measured [group_arrivals $group]
  incr unclocked [dict get $measured unclocked]
  if {[dict get $measured flops] == 0} {
    lappend empty_gates $name
    dict unset groups $name
    continue
  }
  set pin_arrival [dict get $measured pin_arrival]

  set stages [chain_ahead [dict get $group pin]]
  set load_pin $pin
  set position 0
  foreach inst $stages {
    set delay [stage_delay $inst $load_pin]
    set outermost [expr {$position == [llength $stages] - 1}]
    if {$outermost} {
      lappend outer_delays $delay
    } else {
      lappend inner_delays $delay
    }
    puts $stage_file [join [list [$inst getName] $name $position $outermost [format %.1f $delay]] \t]
    set load_pin [$inst getName]/A
    incr position
  }
  set chain_ps [expr {$pin_arrival - [rise $load_pin]}]

  # Shared stages further up
  set shared {}
  foreach inst [path_up [expr {[llength $stages] > 0 ? [[lindex $stages end] findITerm A] : [dict get $group pin]}]] {
    if {[regexp {^clock_delay_(partitions|flops)_} [$inst getName]]} {
      lappend shared [$inst getName]
    }
  }
  if {[dict get $group kind] eq "partition"} {
    if {$shared_partition_stages eq ""} {
      set shared_partition_stages $shared
    } elseif {$shared ne $shared_partition_stages} {
      puts "Error: partition branches share no common stages ($shared against $shared_partition_stages)"
      exit 1
    }
  } else {
    set shared_flop_stages [llength $shared]
  }

  dict set groups $name [dict merge $group $measured [dict create stages [llength $stages] chain_ps $chain_ps \
    chain $stages]]
}
if {$unclocked > 0} {
  puts "Error: $unclocked flops of the core tree have no clock arrival"
  exit 1
}

# Shared partition stages
set shared_delays {}
foreach stage $shared_partition_stages {
  set inst [$block findInst $stage]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [pin_name $iterm]
    }
  }
  set delay [stage_delay $inst $load]
  lappend shared_delays $delay
  puts $stage_file [join [list $stage partitions shared 1 [format %.1f $delay]] \t]
}
close $stage_file

set step_ps [mean $inner_delays]
set kinds [dict create gate 0 flop 0 partition 0]
dict for {name group} $groups {
  dict incr kinds [dict get $group kind]
}
say [format "corner %s: %d gates, %d trunk flops and %d partitions; %d latches left out, %d SRAM pins" \
  $corner [dict get $kinds gate] [dict get $kinds flop] [dict get $kinds partition] $latches [llength $sram_pins]]
if {[llength $empty_gates] > 0} {
  say "gates without flops, left out: [join $empty_gates {, }]"
}
say [format "delay stage inside a chain: %.1f ps mean (%.1f to %.1f, %d stages); outermost stage %.1f ps mean (%.1f to %.1f, %d)" \
  $step_ps [tcl::mathfunc::min {*}$inner_delays] [tcl::mathfunc::max {*}$inner_delays] [llength $inner_delays] \
  [mean $outer_delays] [tcl::mathfunc::min {*}$outer_delays] [tcl::mathfunc::max {*}$outer_delays] [llength $outer_delays]]
say [format "shared stages: partition branch %s (%s ps), flop tree root %d" \
  [expr {[llength $shared_partition_stages] ? [join $shared_partition_stages ,] : "none"}] \
  [join [lmap delay $shared_delays {format %.1f $delay}] ,] $shared_flop_stages]
say [format "partition insertion at %s: %.1f / %.1f / %.1f ps (min / mean / max)" $corner \
  $partition_min $partition_mean $partition_max]

# ----------------------------------------------------------------------------
# Projection
# ----------------------------------------------------------------------------

# Model of one corner
set model [dict create corner $corner groups $groups step $step_ps shared $shared_delays]

# Time that k stages more (or fewer, k < 0) move a group. Stages inside a
# chain take the measured chain step. Removing a group's last stage puts its
# pin back on the wire ahead of the chain, which gives back the chain's whole
# measured time, the outermost stage included.
proc shift {model group k} {
  if {$k < 0 && [dict get $group stages] + $k == 0} {
    return [expr {-[dict get $group chain_ps]}]
  }
  return [expr {$k * [dict get $model step]}]
}

proc shared_shift {model removed} {
  return [expr {-[tcl::mathop::+ 0.0 {*}[lrange [dict get $model shared] 0 [expr {$removed - 1}]]]}]
}

# Flat figures of a set of edits
proc project {model counts removed} {
  set result [dict create]
  set earliest ""
  set latest ""
  dict for {name group} [dict get $model groups] {
    set move [shift $model $group [dict get $counts $name]]
    if {[dict get $group kind] eq "partition"} {
      set move [expr {$move + [shared_shift $model $removed]}]
    }
    set low  [expr {[dict get $group low] + $move}]
    set high [expr {[dict get $group high] + $move}]
    dict set result moves $name $move
    if {$earliest eq "" || $low < $earliest} {
      set earliest $low
      dict set result earliest_group $name
    }
    if {$latest eq "" || $high > $latest} {
      set latest $high
      dict set result latest_group $name
    }
  }
  dict set result earliest $earliest
  dict set result latest $latest
  dict set result spread [expr {$latest - $earliest}]
  return $result
}

# Stage count nearest the target
proc nearest_count {model group want} {
  set stages [dict get $group stages]
  set floor [expr {int(floor($want / [dict get $model step]))}]
  set best ""
  foreach k [list $floor [expr {$floor + 1}] [expr {-$stages}]] {
    set k [expr {max($k, -$stages)}]
    set error [expr {abs([shift $model $group $k] - $want)}]
    if {$best eq "" || $error < $best_error - 1e-9 || ($error < $best_error + 1e-9 && $k < $best)} {
      set best $k
      set best_error $error
    }
  }
  return $best
}

# Counts centred on one target
proc centred_counts {model target removed centring} {
  set counts [dict create]
  dict for {name group} [dict get $model groups] {
    set centre [expr {$centring eq "mean" ? [dict get $group mean] : ([dict get $group low] + [dict get $group high]) / 2.0}]
    set base [expr {[dict get $group kind] eq "partition" ? [shared_shift $model $removed] : 0.0}]
    dict set counts $name [nearest_count $model $group [expr {$target - $centre - $base}]]
  }
  return $counts
}

# Targets in 0.5 ps steps over the range of the group centres, each with
# every choice of shared partition stages removed. The best target gives the
# least spread with the latest flop within the limit, then the least latest
# flop.
proc best_target {model limit {centring middle} {choices ""}} {
  set groups [dict get $model groups]
  set centres [lmap {name group} $groups {expr {([dict get $group low] + [dict get $group high]) / 2.0}}]
  if {$choices eq ""} {
    for {set removed 0} {$removed <= [llength [dict get $model shared]]} {incr removed} {
      lappend choices $removed
    }
  }
  set best ""
  for {set target [expr {floor([tcl::mathfunc::min {*}$centres]) - 60.0}]} \
      {$target <= [tcl::mathfunc::max {*}$centres] + 60.0} {set target [expr {$target + 0.5}]} {
    foreach removed $choices {
      set counts [centred_counts $model $target $removed $centring]
      set figures [project $model $counts $removed]
      if {$limit ne "" && [dict get $figures latest] > $limit} {
        continue
      }
      if {$best eq "" || [dict get $figures spread] < [dict get $best spread] - 1e-9 \
          || (abs([dict get $figures spread] - [dict get $best spread]) < 1e-9 \
              && [dict get $figures latest] < [dict get $best latest])} {
        set best [dict merge $figures [dict create target $target removed $removed counts $counts]]
      }
    }
  }
  return $best
}

# Least spread of any stage counts, each group as early as a window allows
proc best_window {model limit} {
  set groups [dict get $model groups]
  set lows [lmap {name group} $groups {dict get $group low}]
  set best ""
  for {set start [expr {floor([tcl::mathfunc::min {*}$lows]) - 60.0}]} \
      {$start <= [tcl::mathfunc::max {*}$lows] + 60.0} {set start [expr {$start + 0.5}]} {
    for {set removed 0} {$removed <= [llength [dict get $model shared]]} {incr removed} {
      set counts [dict create]
      dict for {name group} $groups {
        set base [expr {[dict get $group kind] eq "partition" ? [shared_shift $model $removed] : 0.0}]
        set chosen [expr {-[dict get $group stages]}]
        for {set k $chosen} {$k <= 8} {incr k} {
          set chosen $k
          if {[dict get $group low] + $base + [shift $model $group $k] >= $start} {
            break
          }
        }
        dict set counts $name $chosen
      }
      set figures [project $model $counts $removed]
      if {$limit ne "" && [dict get $figures latest] > $limit} {
        continue
      }
      if {$best eq "" || [dict get $figures spread] < [dict get $best spread]} {
        set best [dict merge $figures [dict create removed $removed counts $counts]]
      }
    }
  }
  return $best
}

proc read_edits {file} {
  set counts [dict create]
  set removed 0
  set channel [open $file r]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is integer -strict [lindex $fields 1]]} {
      error "$file: unreadable line \"$line\""
    }
    if {[lindex $fields 0] eq "shared_partition_stages_removed"} {
      set removed [lindex $fields 1]
    } else {
      dict set counts [lindex $fields 0] [lindex $fields 1]
    }
  }
  close $channel
  return [list $counts $removed]
}

proc write_edits {file counts removed} {
  set channel [open $file w]
  puts $channel [join {group stages} \t]
  dict for {name count} $counts {
    puts $channel [join [list $name $count] \t]
  }
  puts $channel [join [list shared_partition_stages_removed $removed] \t]
  close $channel
}

# A corner's model as written by its own session, for choosing edits that
# serve both corners without loading two corners' views
proc write_model {file model} {
  set channel [open $file w]
  puts $channel [join [list corner [dict get $model corner]] \t]
  puts $channel [join [list step [dict get $model step]] \t]
  puts $channel [join [concat shared [dict get $model shared]] \t]
  dict for {name group} [dict get $model groups] {
    puts $channel [join [list group $name [dict get $group kind] [dict get $group flops] [dict get $group mean] \
      [dict get $group low] [dict get $group high] [dict get $group stages] [dict get $group chain_ps]] \t]
  }
  close $channel
}

proc read_model {file} {
  set model [dict create groups [dict create]]
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      corner { dict set model corner [lindex $fields 1] }
      step   { dict set model step [lindex $fields 1] }
      shared { dict set model shared [lrange $fields 1 end] }
      group {
        lassign [lrange $fields 1 end] name kind flops mean low high stages chain_ps
        dict set model groups $name [dict create kind $kind flops $flops mean $mean low $low high $high \
          stages $stages chain_ps $chain_ps]
      }
      default {
        error "$file: unreadable line \"$line\""
      }
    }
  }
  close $channel
  return $model
}

# Score over both corners
proc score {models counts removed} {
  set spreads {}
  foreach model $models {
    set figures [project $model $counts $removed]
    if {[dict get $model corner] eq "SS" && [dict get $figures latest] > $::insertion_limit_ps} {
      return ""
    }
    lappend spreads [dict get $figures spread]
  }
  return [list [tcl::mathfunc::max {*}$spreads] [tcl::mathop::+ {*}$spreads]]
}

proc better {score best} {
  return [expr {$score ne "" && ([lindex $score 0] < [lindex $best 0] - 0.05 \
    || ([lindex $score 0] < [lindex $best 0] + 0.05 && [lindex $score 1] < [lindex $best 1] - 0.05))}]
}

set insertion_limit_ps 600.0
write_model $out_dir/model.$corner.tsv $model

set no_edits [dict create]
dict for {name group} $groups {
  dict set no_edits $name 0
}
set now [project $model $no_edits 0]
say [format "now: flops %.1f to %.1f ps, spread %.1f ps (earliest in %s, latest in %s)" \
  [dict get $now earliest] [dict get $now latest] [dict get $now spread] \
  [dict get $now earliest_group] [dict get $now latest_group]]

if {[info exists ::env(STUDY_EDITS)]} {
  lassign [read_edits $::env(STUDY_EDITS)] counts removed
  dict for {name group} $groups {
    if {![dict exists $counts $name]} {
      puts "Error: $::env(STUDY_EDITS) has no edit for $name"
      exit 1
    }
  }
  set chosen [dict merge [project $model $counts $removed] [dict create target "" removed $removed counts $counts]]
  say [format "edits of %s: flops %.1f to %.1f ps, spread %.1f ps (earliest in %s, latest in %s)" $::env(STUDY_EDITS) \
    [dict get $chosen earliest] [dict get $chosen latest] [dict get $chosen spread] \
    [dict get $chosen earliest_group] [dict get $chosen latest_group]]
} else {
  set limit [expr {$corner eq "SS" ? $insertion_limit_ps : ""}]
  set on_mean [best_target $model $limit mean]
  set chosen [best_target $model $limit]
  set free [best_target $model ""]
  set kept [best_target $model $limit middle 0]
  set window [best_window $model $limit]
  say [format "target %.1f ps (group centres midway between earliest and latest flop): spread %.1f ps, latest %.1f ps" \
    [dict get $chosen target] [dict get $chosen spread] [dict get $chosen latest]]
  say [format "  centred on the group means instead: target %.1f ps, spread %.1f ps" \
    [dict get $on_mean target] [dict get $on_mean spread]]
  say [format "  without the insertion limit: target %.1f ps, spread %.1f ps, latest %.1f ps" \
    [dict get $free target] [dict get $free spread] [dict get $free latest]]
  set kept_added 0
  dict for {name count} [dict get $kept counts] {
    incr kept_added [expr {max($count, 0)}]
  }
  say [format "  with the shared partition stages kept: target %.1f ps, spread %.1f ps, latest %.1f ps, %d stages added" \
    [dict get $kept target] [dict get $kept spread] [dict get $kept latest] $kept_added]
  say [format "  best of any stage counts (each group as early as a window start allows): spread %.1f ps, latest %.1f ps" \
    [dict get $window spread] [dict get $window latest]]
  write_edits $out_dir/edits.$corner.tsv [dict get $chosen counts] [dict get $chosen removed]
}

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------

# Given the other corner's model, the edits are refined one stage at a
# time while that lowers the larger of the two spreads (then their sum),
# the latest flop at SS staying within the limit. The centred edits leave
# the partitions late at FF, because the padded top gates lose more of
# their delay there than the partitions' long branch does.
if {[info exists ::env(STUDY_OTHER_MODEL)]} {
  set other [read_model $::env(STUDY_OTHER_MODEL)]
  if {[dict get $other corner] eq $corner} {
    puts "Error: $::env(STUDY_OTHER_MODEL) is a model of $corner itself"
    exit 1
  }
  if {[lsort [dict keys [dict get $other groups]]] ne [lsort [dict keys $groups]]} {
    puts "Error: $::env(STUDY_OTHER_MODEL) holds other groups than this database"
    exit 1
  }
  set models [list $model $other]
  set counts [dict get $chosen counts]
  set removed [dict get $chosen removed]
  set best [score $models $counts $removed]
  for {set pass 0} {$pass < 40} {incr pass} {
    set improved 0
    dict for {name group} $groups {
      foreach change {-1 1} {
        set count [expr {[dict get $counts $name] + $change}]
        if {$count < -[dict get $group stages]} {
          continue
        }
        set trial [dict replace $counts $name $count]
        set value [score $models $trial $removed]
        if {[better $value $best]} {
          set counts $trial
          set best $value
          set improved 1
        }
      }
    }
    for {set trial_removed 0} {$trial_removed <= [llength $shared_delays]} {incr trial_removed} {
      set value [score $models $counts $trial_removed]
      if {[better $value $best]} {
        set removed $trial_removed
        set best $value
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }
  set both [dict merge [project $model $counts $removed] [dict create target "" removed $removed counts $counts]]
  foreach each $models {
    set figures [project $each $counts $removed]
    say [format "edits for both corners, at %s: flops %.1f to %.1f ps, spread %.1f ps (earliest in %s, latest in %s)" \
      [dict get $each corner] [dict get $figures earliest] [dict get $figures latest] [dict get $figures spread] \
      [dict get $figures earliest_group] [dict get $figures latest_group]]
  }
  write_edits $out_dir/edits.both.tsv $counts $removed
  set chosen $both
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set counts [dict get $chosen counts]
set removed [dict get $chosen removed]
set channel [open $out_dir/groups.$corner.tsv w]
puts $channel [join {group kind flops mean_ps min_ps max_ps stages chain_ps edit new_mean_ps new_min_ps new_max_ps} \t]
set rows {}
dict for {name group} $groups {
  set move [dict get $chosen moves $name]
  lappend rows [list $name [dict get $group kind] [dict get $group flops] [dict get $group mean] [dict get $group low] \
    [dict get $group high] [dict get $group stages] [dict get $group chain_ps] [dict get $counts $name] \
    [expr {[dict get $group mean] + $move}] [expr {[dict get $group low] + $move}] [expr {[dict get $group high] + $move}]]
}
set rows [lsort -real -index 3 $rows]
foreach row $rows {
  puts $channel [join [lmap value $row {expr {[string is double -strict $value] && ![string is integer -strict $value] \
    ? [format %.1f $value] : $value}}] \t]
}
close $channel

say ""
say [format "%-46s %-9s %5s %7s %7s %7s %6s %6s %7s %7s %7s" Group Kind Flops Mean Min Max Stages Edit \
  "New mean" "New min" "New max"]
foreach row $rows {
  lassign $row name kind flops mean low high stages chain edit new_mean new_low new_high
  say [format "%-46s %-9s %5d %7.1f %7.1f %7.1f %6d %+6d %7.1f %7.1f %7.1f" $name $kind $flops $mean $low $high \
    $stages $edit $new_mean $new_low $new_high]
}

set added 0
set taken 0
set first_stages {}
dict for {name count} $counts {
  if {$count > 0} {
    incr added $count
    if {[dict get $groups $name stages] == 0} {
      lappend first_stages $name
    }
  } else {
    incr taken [expr {-$count}]
  }
}
say ""
say [format "edits: %d stages added, %d removed at groups, %d shared partition stages removed" $added $taken $removed]
say "first stage ahead of a pin with none (counted at the chain step, not measured): [join $first_stages {, }]"
say [format "projected at %s: flops %.1f to %.1f ps, spread %.1f ps (earliest in %s, latest in %s)" $corner \
  [dict get $chosen earliest] [dict get $chosen latest] [dict get $chosen spread] \
  [dict get $chosen earliest_group] [dict get $chosen latest_group]]

# What limits the spread
set widest ""
dict for {name group} $groups {
  set width [expr {[dict get $group high] - [dict get $group low]}]
  if {$widest eq "" || $width > $widest} {
    set widest $width
    set widest_group $name
  }
}
say [format "widest group: %s, %.1f ps from its earliest to its latest flop" $widest_group $widest]
if {[dict get $chosen target] ne ""} {
  set target [dict get $chosen target]
  set worst_offset 0.0
  dict for {name group} $groups {
    set centre [expr {([dict get $group low] + [dict get $group high]) / 2.0 + [dict get $chosen moves $name]}]
    set offset [expr {$centre - $target}]
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst_group $name
    }
    if {[dict get $counts $name] == -[dict get $group stages] && $offset > $step_ps / 2.0} {
      say [format "  %s cannot be made earlier: %d own stages, centre %+.1f ps from the target" \
        $name [dict get $group stages] $offset]
    }
  }
  say [format "largest centre offset from the target: %s, %+.1f ps" $worst_group $worst_offset]
}

# Mean over all flops of both levels, and the SRAM pins against it
set weighted 0.0
set weights 0
dict for {name group} $groups {
  set weighted [expr {$weighted + [dict get $group flops] * ([dict get $group mean] + [dict get $chosen moves $name])}]
  incr weights [dict get $group flops]
}
set sram_arrivals [lmap pin $sram_pins {rise $pin}]
say [format "flop mean of both levels after the edits %.1f ps over %d flops; SRAM pins (unchanged) %.1f to %.1f ps" \
  [expr {$weighted / $weights}] $weights [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]

# ----------------------------------------------------------------------------
# Check on an edited copy
# ----------------------------------------------------------------------------

# With STUDY_CHECK set, the edits are made in this session's database and
# timed again. Every net whose wire stays keeps its extracted network: a net
# whose load pin goes to a new stage, or whose stage is removed, has the
# new load's pin put in the old pin's place. Only the new nets, from a new
# stage to the pin that it drives, take the flow's placement estimate.
# Nothing is routed.
set renames [dict create]
set new_nets {}
set dropped_nets {}
set new_stages {}

proc canonical {name} {
  return [string map [list \\ {}] $name]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc spef_pin {iterm} {
  return [canonical [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]
}

# Name as the SPEF writer escapes it
proc spef_escape {name} {
  return [string map [list . \\. \[ \\\[ \] \\\]] $name]
}

# A stage out: its load joins the stage's input net
proc remove_stage {inst} {
  global renames dropped_nets
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  dict lappend renames [canonical [$input getName]] \
    [list [canonical [$inst getName]]:A [spef_escape [spef_pin $load]] [[[$load getInst] getMaster] getName]]
  lappend dropped_nets [canonical [$output getName]]
  $load disconnect
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $load connect $input
}

# A stage in, next to the pin that it drives
proc add_stage {iterm} {
  global renames new_nets new_stages
  set net [$iterm getNet]
  set old_net [canonical [$net getName]]
  set old_pin [spef_pin $iterm]
  # The net's name differs from the buffer's, so that the estimate's
  # internal nodes (net:1) are not read as the buffer's pins
  set index [llength $new_stages]
  insert_buffer -buffer_cell $::offset_buffer -load_pins [get_pins [pin_name $iterm]] \
    -location [iterm_point $iterm] -buffer_name clock_rebalance_$index -net_name clock_rebalance_net_$index
  set net [$iterm getNet]
  if {[canonical [$net getName]] eq $old_net} {
    puts "Error: insert_buffer left $old_pin on $old_net"
    exit 1
  }
  set buffer [[driver_of $net] getInst]
  lappend new_stages $buffer
  if {$old_net ni $new_nets} {
    dict lappend renames $old_net [list $old_pin [spef_escape [canonical [$buffer getName]]]:A $::offset_buffer]
  }
  lappend new_nets [canonical [$net getName]]
}

# Failing endpoints by units joined
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set unit [lindex [split $name ./] 0]
  if {![string match u_* $unit]} {
    return wta_top
  }
  return [regsub {[0-9]+$} $unit N]
}

proc miss_classes {path_delay} {
  set classes [dict create]
  foreach path_end [find_timing_paths -path_delay $path_delay -to [get_clocks $::scan_main_clock] -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set key "[unit_of [get_property $path_end startpoint]] to [unit_of [get_property $path_end endpoint]]"
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $classes $key]} {
      dict set classes $key [list 0 $slack]
    }
    lassign [dict get $classes $key] count worst
    dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
  }
  set rows {}
  dict for {key value} $classes {
    lappend rows [format "%s %d (%.1f ps)" $key {*}$value]
  }
  return $rows
}

# Named nets' sections of a SPEF file
proc spef_sections {file nets renames} {
  set channel [open $file r]
  set names [dict create]
  set header {}
  set sections {}
  set section ""
  set part header
  while {[gets $channel line] >= 0} {
    if {$part eq "header"} {
      if {$line eq "*NAME_MAP"} {
        set part map
        continue
      }
      if {![string match {\*D_NET *} $line]} {
        lappend header $line
        continue
      }
      set part body
    }
    if {$part eq "map"} {
      if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
        if {![string match FILLER* $name]} {
          dict set names $index $name
        }
        continue
      }
      if {$line eq ""} {
        continue
      }
      set part body
    }
    if {[string match {\*D_NET *} $line]} {
      set words [split $line]
      set index [string range [lindex $words 1] 1 end]
      set net [expr {[dict exists $names $index] ? [dict get $names $index] : [lindex $words 1]}]
      set section [expr {[canonical $net] in $nets ? [canonical $net] : ""}]
      if {$section ne ""} {
        dict set sections $section [list [join [lreplace $words 1 1 $net]]]
      }
      continue
    }
    if {$section eq ""} {
      continue
    }
    set words {}
    foreach word [split $line] {
      if {[regexp {^\*([0-9]+)(:.*)?$} $word -> index rest] && [dict exists $names $index]} {
        set word [dict get $names $index]$rest
      }
      lappend words $word
    }
    dict lappend sections $section [join $words]
    if {[string match {\*END*} $line]} {
      set section ""
    }
  }
  close $channel

  # Renamed pins, in the order made
  dict for {net lines} $sections {
    if {![dict exists $renames $net]} {
      continue
    }
    foreach rename [dict get $renames $net] {
      lassign $rename old_pin new_pin master
      set renamed {}
      foreach line $lines {
        set words [split $line]
        set found [lsearch -exact [lmap word $words {canonical $word}] $old_pin]
        if {$found >= 0} {
          set words [lreplace $words $found $found $new_pin]
          set cell [lsearch -exact $words *D]
          if {$cell >= 0} {
            set words [lreplace $words [expr {$cell + 1}] [expr {$cell + 1}] $master]
          }
        }
        lappend renamed [join $words]
      }
      set lines $renamed
    }
    dict set sections $net $lines
  }
  return [list $header $sections]
}

if {[info exists ::env(STUDY_CHECK)]} {
  say ""
  say "Check on an edited copy of the database"
  foreach inst [path_up [dict get [lindex [dict values $groups] 0] pin]] {
    if {[is_core_mux $inst]} {
      set mux_output [$inst getName]/Y
    }
  }
  set mux_before [rise $mux_output]
  foreach {check path_delay} {setup max hold min} {
    report_timing_by_clock $out_dir/${check}_before.$corner.txt $path_delay
  }

  # Removals, then new stages
  foreach stage [lrange $shared_partition_stages 0 [expr {$removed - 1}]] {
    remove_stage [$block findInst $stage]
  }
  dict for {name group} $groups {
    set count [dict get $counts $name]
    if {$count < 0} {
      foreach inst [lrange [dict get $group chain] 0 [expr {-$count - 1}]] {
        remove_stage $inst
      }
    }
  }
  dict for {name group} $groups {
    for {set stage 0} {$stage < [dict get $counts $name]} {incr stage} {
      add_stage [dict get $group pin]
    }
  }
  say [format "  %d stages added, %d removed" [llength $new_stages] [llength $dropped_nets]]

  # Only the new stages are placed. The fillers are taken out to make room
  # for them, and every other cell is held.
  set requested [dict create]
  foreach inst $new_stages {
    dict set requested [$inst getName] [$inst getLocation]
  }
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $requested [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held [list $inst [$inst getLocation]]
    }
  }
  detailed_placement
  set moved 0
  foreach entry $held {
    lassign $entry inst location
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  set displacements {}
  foreach inst $new_stages {
    lassign [dict get $requested [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    lappend displacements [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
  say [format "  new stages moved %.1f um at most by placement; %d held cells moved" \
    [tcl::mathfunc::max {*}$displacements] $moved]
  if {$moved > 0} {
    puts "Error: placement moved $moved cells that were held"
    exit 1
  }

  # Parasitics of the edited copy
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement -spef_file $out_dir/estimate.$corner.spef
  read_spef $::env(STUDY_SPEF)
  # Each part keeps its own file's header, since the units differ
  set renamed_nets {}
  foreach net [dict keys $renames] {
    if {$net ni $dropped_nets} {
      lappend renamed_nets $net
    }
  }
  foreach {part file nets} [list routed $::env(STUDY_SPEF) $renamed_nets \
                                 estimated $out_dir/estimate.$corner.spef $new_nets] {
    lassign [spef_sections $file $nets $renames] header sections
    set $part $sections
    set channel [open $out_dir/changed_$part.$corner.spef w]
    puts $channel [join $header \n]
    dict for {net lines} $sections {
      puts $channel ""
      puts $channel [join $lines \n]
    }
    close $channel
  }
  foreach net [concat $renamed_nets $new_nets] {
    if {![dict exists $routed $net] && ![dict exists $estimated $net]} {
      puts "Error: no parasitics found for changed net $net"
      exit 1
    }
  }
  read_spef $out_dir/changed_routed.$corner.spef
  read_spef $out_dir/changed_estimated.$corner.spef
  say [format "  %d nets renamed from the routed parasitics, %d new nets estimated, %d dropped" \
    [dict size $routed] [dict size $estimated] [llength $dropped_nets]]

  # Timed against projected
  set channel [open $out_dir/check.$corner.tsv w]
  puts $channel [join {group edit projected_mean_ps timed_mean_ps projected_min_ps timed_min_ps projected_max_ps timed_max_ps} \t]
  set earliest ""
  set latest ""
  set errors {}
  dict for {name group} $groups {
    set timed [group_arrivals $group]
    set move [dict get $chosen moves $name]
    set error [expr {[dict get $timed mean] - [dict get $group mean] - $move}]
    lappend errors [list $name [dict get $counts $name] $error]
    puts $channel [join [list $name [dict get $counts $name] \
      [format %.1f [expr {[dict get $group mean] + $move}]] [format %.1f [dict get $timed mean]] \
      [format %.1f [expr {[dict get $group low] + $move}]] [format %.1f [dict get $timed low]] \
      [format %.1f [expr {[dict get $group high] + $move}]] [format %.1f [dict get $timed high]]] \t]
    if {$earliest eq "" || [dict get $timed low] < $earliest} {
      set earliest [dict get $timed low]
      set earliest_group $name
    }
    if {$latest eq "" || [dict get $timed high] > $latest} {
      set latest [dict get $timed high]
      set latest_group $name
    }
  }
  close $channel
  say [format "  timed at %s: flops %.1f to %.1f ps, spread %.1f ps (earliest in %s, latest in %s)" $corner \
    $earliest $latest [expr {$latest - $earliest}] $earliest_group $latest_group]
  # The top's own setup and hold, core_clk, before and after the edits
  foreach {check path_delay} {setup max hold min} {
    report_timing_by_clock $out_dir/${check}_after.$corner.txt $path_delay
    set figures {}
    foreach stage {before after} {
      set channel [open $out_dir/${check}_$stage.$corner.txt r]
      foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq $scan_main_clock} {
          lappend figures [format "%s ps (%d failing)" [lindex $line 1] [lindex $line 3]]
        }
      }
      close $channel
    }
    say "  $check at $corner, $scan_main_clock WNS before and after: [join $figures { and }]"
    set classes [miss_classes $path_delay]
    if {[llength $classes] > 0} {
      say "    failing after, by units joined: [join $classes {, }]"
    }
  }
  set sram_arrivals [lmap pin $sram_pins {rise $pin}]
  say [format "  multiplexer output %.1f ps (%.1f before); SRAM pins %.1f to %.1f ps" [rise $mux_output] $mux_before \
    [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
  set errors [lsort -real -index 2 $errors]
  foreach {label rows} [list "  most early against the projection" [lrange $errors 0 4] \
                             "  most late against the projection" [lreverse [lrange $errors end-4 end]]] {
    say "$label: [join [lmap row $rows {format "%s (%+d) %+.1f ps" {*}$row}] {, }]"
  }
  foreach kind {unchanged added} {
    set values {}
    foreach row $errors {
      if {($kind eq "unchanged") == ([lindex $row 1] == 0)} {
        lappend values [lindex $row 2]
      }
    }
    if {[llength $values] > 0} {
      say [format "  groups %s: mean error %+.1f ps, %+.1f to %+.1f ps" $kind [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }

  if {[info exists ::env(STUDY_CHECK_DB)]} {
    restore_tied_gates $released
    write_db $::env(STUDY_CHECK_DB)
  }
}

close $summary
