# ----------------------------------------------------------------------------
# hold_classes.tcl  Hold buffers of a routed top by path class
# ----------------------------------------------------------------------------

# Run in openroad, one mode and corner a session, each writing one table
# to HOLD_OUT. With HOLD_STEP=summary the tables are joined and nothing is
# loaded. Reads the databases and writes nothing into their folder.

set project_root [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(HOLD_OUT)
set step [expr {[info exists ::env(HOLD_STEP)] ? $::env(HOLD_STEP) : "session"}]

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Tables of every session, joined by buffer
proc read_table {file} {
  set channel [open $file r]
  set header [split [gets $channel] \t]
  set rows [dict create]
  while {[gets $channel line] >= 0} {
    set row [dict create]
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    dict set rows [dict get $row buffer] $row
  }
  close $channel
  return $rows
}

# Class of the path that a buffer serves, from its end and start pins
proc pin_class {end_pin start_pin} {
  if {[regexp {/SI$} $end_pin] || [regexp {^scan_lockup} $end_pin] || [regexp {^u_port[0-9]+/scan_in} $end_pin]
      || [regexp {^scan_out} $end_pin]} {
    return scan
  }
  if {[string match *first_stage* $end_pin]} {
    return crossing
  }
  if {[string match *.u_mem/* $end_pin] || [string match *.u_mem/* $start_pin]} {
    return sram
  }
  if {[regexp {^u_port[0-9]+/[^/]+$} $end_pin] || [regexp {^u_port[0-9]+/[^/]+$} $start_pin]} {
    return partition
  }
  if {![string match */* $end_pin] || ![string match */* $start_pin]} {
    return ports
  }
  return functional
}

# Buffers that a group of one endpoint keeps at a margin: as many as its
# least slack (column of each member) needs, at the group's mean delay
proc kept {members column margin} {
  set values {}
  foreach member $members {
    if {[lindex $member $column] ne ""} {
      lappend values [lindex $member $column]
    }
  }
  if {[llength $values] == 0} {
    return 0
  }
  set least [tcl::mathfunc::min {*}$values]
  set delay [mean [lmap member $members {lindex $member 2}]]
  set removable [expr {max(0, min([llength $members], int(floor(($least - $margin) / $delay))))}]
  return [expr {[llength $members] - $removable}]
}

proc say {channel args} {
  puts $channel [join $args]
  puts [join $args]
}

proc summarize {out_dir} {
  set tables [dict create]
  foreach mode {func shift} {
    foreach corner {FF SS} {
      set file $out_dir/$mode.$corner.tsv
      if {![file exists $file]} {
        puts "Error: $file is missing"
        exit 1
      }
      dict set tables $mode.$corner [read_table $file]
    }
  }
  set channel [open $out_dir/cell_area.metrics r]
  set cell_area [lindex [gets $channel] 1]
  close $channel
  set report [open $out_dir/summary.txt w]

  # Binding path: the mode at FF with the least slack through the buffer,
  # both test ports free as the repair stages time it
  set buffers [dict create]
  dict for {name row} [dict get $tables func.FF] {
    set best ""
    foreach mode {func shift} {
      set entry [dict get $tables $mode.FF $name]
      if {[dict get $entry slack_ps] ne "" && ($best eq "" || [dict get $entry slack_ps] < [dict get $best slack_ps])} {
        set best [dict merge $entry [dict create mode $mode]]
      }
    }
    if {$best eq ""} {
      dict set buffers $name [dict merge $row [dict create mode none path_class untimed]]
      continue
    }
    dict set best path_class [pin_class [dict get $best end_pin] [dict get $best start_pin]]
    dict set buffers $name $best
  }
  say $report "hold buffers [dict size $buffers], cell area $cell_area um2"

  # Class by stage
  set classes {scan functional partition sram crossing ports untimed}
  set stages {cts shift grt none}
  say $report ""
  say $report [format "%-12s %8s %8s %8s %8s %8s %10s %8s" Class cts shift grt none Total "Area um2" "Share"]
  set totals [dict create]
  foreach class $classes {
    set counts [dict create]
    set area 0.0
    dict for {name row} $buffers {
      if {[dict get $row path_class] ne $class} {
        continue
      }
      dict incr counts [dict get $row stage]
      dict incr counts all
      set area [expr {$area + [dict get $row area_um2]}]
    }
    if {![dict exists $counts all]} {
      continue
    }
    set line [format "%-12s" $class]
    foreach stage $stages {
      append line [format " %8d" [expr {[dict exists $counts $stage] ? [dict get $counts $stage] : 0}]]
      dict incr totals $stage [expr {[dict exists $counts $stage] ? [dict get $counts $stage] : 0}]
    }
    append line [format " %8d %10.1f %7.2f%%" [dict get $counts all] $area [expr {100.0 * $area / $cell_area}]]
    say $report $line
  }
  set line [format "%-12s" all]
  foreach stage $stages {
    append line [format " %8d" [dict get $totals $stage]]
  }
  say $report $line

  # Binding mode, and the walk's class against the path's
  say $report ""
  set modes [dict create]
  set agree 0
  dict for {name row} $buffers {
    dict incr modes [dict get $row stage]/[dict get $row mode]
    if {[dict get $row class] eq [dict get $row path_class]} {
      incr agree
    }
  }
  say $report "stage/binding mode: [lsort [dict keys $modes]] -> [lmap key [lsort [dict keys $modes]] {dict get $modes $key}]"
  say $report "walk class equal to path class: $agree of [dict size $buffers]"

  # Timed paths through the buffers by test-port state
  say $report ""
  say $report [format "%-10s %8s %8s %8s %8s" Session held scan_en scan_mode both]
  dict for {session table} $tables {
    set line [format "%-10s" $session]
    foreach variant {held scan_en scan_mode both} {
      set timed 0
      dict for {name row} $table {
        if {[dict get $row $variant] ne ""} {
          incr timed
        }
      }
      append line [format " %8d" $timed]
    }
    say $report $line
  }
  set mode_only 0
  set mode_changes 0
  dict for {name row} $buffers {
    foreach session [dict keys $tables] {
      set entry [dict get $tables $session $name]
      if {[dict get $entry both] ne "" && [dict get $entry scan_en] eq ""} {
        incr mode_only
        break
      }
    }
    foreach session [dict keys $tables] {
      set entry [dict get $tables $session $name]
      if {[dict get $entry both] ne "" && [dict get $entry scan_en] ne "" && abs([dict get $entry both] - [dict get $entry scan_en]) > 0.05} {
        incr mode_changes
        break
      }
    }
  }
  say $report "buffers on a path timed only with scan_mode free: $mode_only; whose slack scan_mode changes: $mode_changes"

  # Buffers that the functional mode needs with the test ports held, at
  # either corner: a path is timed there and its slack less the buffer's
  # own delay would fail
  set func_needed 0
  set func_timed 0
  dict for {name row} $buffers {
    set timed 0
    set needed 0
    foreach corner {FF SS} {
      set entry [dict get $tables func.$corner $name]
      if {[dict get $entry held] ne ""} {
        set timed 1
        if {[dict get $entry held] - [dict get $entry delay_ps] < 0} {
          set needed 1
        }
      }
    }
    incr func_timed $timed
    incr func_needed $needed
  }
  say $report "buffers on a functional-mode hold path with the test ports held: $func_timed; of them failing without the buffer itself: $func_needed"

  # Causes on the binding path. Raw slack leaves the path's hold buffers
  # out; with the clock skew taken away as well the path holds or not.
  say $report ""
  say $report [format "%-12s %-6s %6s %9s %9s %9s %9s %9s %9s %9s %9s" Class Mode Count "Cross" "Skew ps" "Raw ps" \
    "Skew" "Skew in" "Hold" "Held" "Mean HB"]
  say $report [format "%-12s %-6s %6s %9s %9s %9s %9s %9s %9s %9s %9s" "" "" "" gates mean mean "gates" "one gate" "time" "as built" "on path"]
  foreach class $classes {
    foreach mode {func shift} {
      set count 0
      set cross 0
      set skews {}
      set raws {}
      set causes [dict create across 0 within 0 hold 0 holds 0]
      set on_path {}
      dict for {name row} $buffers {
        if {[dict get $row path_class] ne $class || [dict get $row mode] ne $mode} {
          continue
        }
        incr count
        set raw [expr {[dict get $row slack_ps] - [dict get $row buffer_delay_on_path]}]
        lappend raws $raw
        lappend on_path [dict get $row buffers_on_path]
        set skew [dict get $row skew_ps]
        set across [expr {[dict get $row launch_domain] ne [dict get $row capture_domain]}]
        incr cross $across
        if {$skew eq ""} {
          set skew 0.0
        }
        lappend skews $skew
        if {$raw >= 0} {
          dict incr causes holds
        } elseif {$raw + $skew >= 0} {
          dict incr causes [expr {$across ? "across" : "within"}]
        } else {
          dict incr causes hold
        }
      }
      if {$count == 0} {
        continue
      }
      say $report [format "%-12s %-6s %6d %9d %9.1f %9.1f %9d %9d %9d %9d %9.1f" $class $mode $count $cross \
        [mean $skews] [mean $raws] [dict get $causes across] [dict get $causes within] [dict get $causes hold] \
        [dict get $causes holds] [mean $on_path]]
    }
  }

  # Gate pairs of the largest groups
  say $report ""
  say $report "Largest launch and capture domain pairs (binding mode, count, mean skew ps, mean raw slack ps)"
  set pairs [dict create]
  dict for {name row} $buffers {
    if {[dict get $row mode] eq "none"} {
      continue
    }
    set key "[dict get $row path_class] [dict get $row mode] [dict get $row launch_domain] -> [dict get $row capture_domain]"
    dict lappend pairs $key [list [dict get $row skew_ps] [expr {[dict get $row slack_ps] - [dict get $row buffer_delay_on_path]}]]
  }
  set ranked {}
  dict for {key values} $pairs {
    lappend ranked [list [llength $values] $key $values]
  }
  foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 24] {
    lassign $entry count key values
    set skews [lmap value $values {expr {[lindex $value 0] eq "" ? 0.0 : [lindex $value 0]}}]
    say $report [format "  %5d  %-100s %7.1f %7.1f" $count $key [mean $skews] [mean [lmap value $values {lindex $value 1}]]]
  }

  # Buffers kept at a margin, an estimate: buffers are grouped by the
  # endpoint of their binding path, and a group keeps only as many as its
  # least slack over both corners needs to reach the margin, at its mean
  # buffer delay. The last column keeps them for the functional mode alone,
  # with the test ports held.
  say $report ""
  set groups [dict create]
  dict for {name row} $buffers {
    if {[dict get $row mode] eq "none"} {
      continue
    }
    set mode [dict get $row mode]
    set slack [dict get $row slack_ps]
    set ss [dict get $tables $mode.SS $name both]
    if {$ss ne "" && $ss < $slack} {
      set slack $ss
    }
    set func ""
    foreach corner {FF SS} {
      set held [dict get $tables func.$corner $name held]
      if {$held ne "" && ($func eq "" || $held < $func)} {
        set func $held
      }
    }
    dict lappend groups "$mode [dict get $row end_pin]" [list $name $slack [dict get $row delay_ps] \
      [dict get $row path_class] $func]
  }
  set columns {{1 0} {1 8} {1 10} {1 20} {4 0}}
  say $report [format "%-12s %8s %8s %8s %8s %8s %10s" Class Buffers "0 ps" "8 ps" "10 ps" "20 ps" "func, 0 ps"]
  set totals [dict create]
  foreach class $classes {
    set counts [dict create]
    dict for {key members} $groups {
      if {[lindex $members 0 3] ne $class} {
        continue
      }
      dict incr counts all [llength $members]
      foreach column $columns {
        dict incr counts $column [kept $members {*}$column]
      }
    }
    if {![dict exists $counts all]} {
      continue
    }
    set line [format "%-12s %8d" $class [dict get $counts all]]
    dict incr totals all [dict get $counts all]
    foreach column $columns {
      append line [format " %8d" [dict get $counts $column]]
      dict incr totals $column [dict get $counts $column]
    }
    say $report $line
  }
  set line [format "%-12s %8d" all [dict get $totals all]]
  foreach column $columns {
    append line [format " %8d" [dict get $totals $column]]
  }
  say $report $line
  say $report "endpoint groups: [dict size $groups]"
  close $report
}

if {$step eq "summary"} {
  summarize $out_dir
  exit 0
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

source $project_root/flow/common.tcl

set mode      $::env(HOLD_MODE)
set corner    $::env(HOLD_CORNER)
set with_paths [expr {[info exists ::env(HOLD_PATHS)] && $::env(HOLD_PATHS)}]
file mkdir $out_dir

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Stage of each hold buffer
# ----------------------------------------------------------------------------

# Every stage renames its hold buffers with the first free index, so a
# name freed by a later repair can be taken again. A buffer belongs to the
# first stage whose database holds its name within 10 um of its place.
set stage_places [dict create]
set stage_order {}
foreach entry $::env(HOLD_STAGES) {
  lassign [split $entry =] stage file
  lappend stage_order $stage
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $file
  set places [dict create]
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    if {[string match $hold_buffer_prefix* [$inst getName]]} {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  dict set stage_places $stage $places
  odb::dbDatabase_destroy $stage_db
}

proc buffer_stage {inst} {
  global stage_places stage_order
  lassign [$inst getLocation] x y
  foreach stage $stage_order {
    set places [dict get $stage_places $stage]
    if {[dict exists $places [$inst getName]]} {
      lassign [dict get $places [$inst getName]] stage_x stage_y
      if {abs($stage_x - $x) + abs($stage_y - $y) <= [dbu 10.0]} {
        return $stage
      }
    }
  }
  return none
}

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

proc passes {master} {
  return [regexp {^(BUF|HB|INV)} $master]
}

proc sequential {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]
}

# Endpoints that a net feeds, through buffers and logic: each as
# kind:detail, and the number of logic cells passed
proc fanout_endpoints {net} {
  set ends [dict create]
  set logic 0
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 2000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict incr ends port:[regsub {\[.*} [$bterm getName] {}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        set kind [expr {[$master getName] eq $::partition_master ? "partition" : "sram"}]
        dict incr ends $kind:[regsub {\[.*} $pin {}]
      } elseif {[sequential [$master getName]]} {
        set name [$inst getName]
        if {[string match DLL* [$master getName]]} {
          dict incr ends latch:[expr {[string match scan_lockup* $name] ? "lockup" : "other"}]
        } elseif {[string match ICG* [$master getName]]} {
          dict incr ends gate:$pin
        } elseif {[string match $::scan_sync_first $name] && $pin eq "D"} {
          dict incr ends sync:D
        } else {
          dict incr ends flop:$pin
        }
      } else {
        if {![passes [$master getName]]} {
          incr logic
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $ends $logic]
}

# What drives a net, through buffers: kind:detail
proc fanin_start {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[regsub {\[.*} [$bterm getName] {}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind [expr {[$master getName] eq $::partition_master ? "partition" : "sram"}]
      return $kind:[regsub {\[.*} [[$driver getMTerm] getName] {}]
    }
    if {[sequential [$master getName]]} {
      return [expr {[string match DLL* [$master getName]] ? "latch" : "flop"}]
    }
    if {![passes [$master getName]]} {
      return logic
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Scan shift ends at a flop's SI, a lockup latch, a partition's scan_in or
# a scan_out port. The rest is taken in this order.
proc path_class {ends start} {
  set scan 0
  set other {}
  dict for {end count} $ends {
    if {$end in {flop:SI latch:lockup partition:scan_in port:scan_out}} {
      incr scan $count
    } else {
      lappend other $end
    }
  }
  if {[llength $other] == 0} {
    return [expr {$scan > 0 ? "scan" : "none"}]
  }
  set text [join $other " "]
  if {[string match *sync:* $text]} {
    return crossing
  }
  if {[string match *sram:* $text] || [string match sram:* $start]} {
    return sram
  }
  if {[string match *partition:* $text] || [string match partition:* $start]} {
    return partition
  }
  if {[string match *port:* $text] || [string match port:* $start]} {
    return ports
  }
  return functional
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set released [release_tied_gates $block]
read_corner_views [list $corner]
set ::clock_tree_built 1
read_sdc $project_root/constraints/wta_top_$mode.sdc
read_spef $::env(HOLD_SPEF)
set_propagated_clock [all_clocks]

# Input delays count from the register nearest each clock's mean arrival,
# which the constraints chose while they were read
set reference_pins [dict create]
foreach {key pin} [array get ::clock_arrival::chosen] {
  dict set reference_pins [lindex [split $key ,] 0] $pin
}

# Hold slack through a pin, empty where no hold check is reached
proc hold_slack {pin_name} {
  set value [get_property [get_pins $pin_name] slack_min]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [format %.1f $value]
}

set buffers {}
foreach inst [$block getInsts] {
  if {[string match $hold_buffer_prefix* [$inst getName]]} {
    lappend buffers $inst
  }
}

# Test ports as the mode holds them, then freed one by one and together,
# as the flow's repair stages leave them
set held [expr {$mode eq "shift" ? 1 : 0}]
set variants [list \
  held        [list $held $held] \
  scan_en     [list free $held] \
  scan_mode   [list $held free] \
  both        [list free free]]
set slacks [dict create]
foreach {variant values} $variants {
  foreach port $test_ports value $values {
    if {$value eq "free"} {
      catch {unset_case_analysis [get_ports $port]}
    } else {
      set_case_analysis $value [get_ports $port]
    }
  }
  set timed 0
  foreach inst $buffers {
    set value [hold_slack [$inst getName]/Y]
    dict set slacks [$inst getName] $variant $value
    if {$value ne ""} {
      incr timed
    }
  }
  puts "$mode $corner $variant: $timed of [llength $buffers] hold buffers on a timed hold path"
}

# Own delay of each hold buffer, the mean of its rising and falling
# edges; empty where the buffer has no arrival
proc buffer_delay {name} {
  set total 0.0
  foreach edge {rise fall} {
    set output [get_property [get_pins $name/Y] arrival_min_$edge]
    set input [get_property [get_pins $name/A] arrival_min_$edge]
    if {![string is double -strict $output] || ![string is double -strict $input]
        || abs($output) > 1e6 || abs($input) > 1e6} {
      return ""
    }
    set total [expr {$total + $output - $input}]
  }
  return [expr {$total / 2}]
}

# Clock gate or block above a clock pin; trunk where none is met
set domain_memo [dict create]
proc clock_domain {inst} {
  global domain_memo
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [regsub {/.*} [$inst getName] {}]
  }
  set clock ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clock [$iterm getNet]
    }
  }
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  set net $clock
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $domain_memo [$net getName]]} {
      return [dict get $domain_memo [$net getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set found trunk
      break
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set found [$driver getName]
      break
    }
    if {![passes $name]} {
      set found trunk
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  dict set domain_memo [$clock getName] $found
  return $found
}

# Instance of a pin, NULL for a port
proc pin_inst {pin} {
  if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst eq ""} {
    return NULL
  }
  return $inst
}

# Earliest clock arrival at a clock pin, in ps. The pin's own arrival
# property is not used, because with scan_mode free the select's data
# arrival reaches every clock pin through the multiplexers.
proc early_clock_arrival {pin} {
  if {$pin eq ""} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set earliest ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*(clock prop)*" [$path tag]]} {
        set value [expr {[$path arrival] * 1e12}]
        if {$earliest eq "" || $value < $earliest} {
          set earliest $value
        }
      }
    }
    $paths finish
  }
  return $earliest
}

# Both modes' constraints set 10 ps of hold uncertainty
set hold_uncertainty 10.0

set table [open $out_dir/$mode.$corner.tsv w]
puts $table [join {buffer stage master area_um2 class ends start logic held scan_en scan_mode both delay_ps \
  start_pin end_pin slack_ps launch_ps capture_ps skew_ps data_ps hold_ps buffers_on_path buffer_delay_on_path \
  launch_domain capture_domain} \t]
set delays [dict create]
foreach inst $buffers {
  dict set delays [$inst getName] [buffer_delay [$inst getName]]
}
set count 0
foreach inst $buffers {
  set name [$inst getName]
  lassign [fanout_endpoints [[$inst findITerm Y] getNet]] ends logic
  set start [fanin_start [[$inst findITerm A] getNet]]
  set end_text {}
  dict for {end number} $ends {
    lappend end_text $end=$number
  }
  set row [list $name [buffer_stage $inst] [[$inst getMaster] getName] \
    [format %.4f [master_area [$inst getMaster]]] [path_class $ends $start] [join $end_text ,] $start $logic]
  foreach variant {held scan_en scan_mode both} {
    lappend row [dict get $slacks $name $variant]
  }
  set delay [dict get $delays $name]
  lappend row [expr {$delay eq "" ? "" : [format %.1f $delay]}]

  # Worst hold path through the buffer with both test ports free
  set path_end ""
  set start_path ""
  if {$with_paths && [dict get $slacks $name both] ne ""} {
    set path_end [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] 0]
  }
  if {$path_end ne ""} {
    set path [$path_end path]
    set start_path [$path start_path]
  }
  if {$start_path ne "" && $start_path ne "NULL"} {
    set start_pin [$start_path pin]

    # The pins run from the endpoint back to the clock source, so the
    # launching clock pin follows the startpoint
    set pins [$path pins]
    set launch_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
    set launch [early_clock_arrival $launch_pin]
    set clock [get_name [$path_end target_clk]]
    if {$launch eq "" && [dict exists $reference_pins $clock]} {
      set launch [early_clock_arrival [dict get $reference_pins $clock]]
    }
    set end_pin [$path_end pin]
    set margin [expr {[$path_end margin] * 1e12}]
    set required [expr {[$path_end data_required_time] * 1e12}]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    set capture [expr {$required - $margin - $hold_uncertainty}]
    set on_path 0
    set on_path_delay 0.0
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      if {[regexp "^($hold_buffer_prefix\[0-9\]+)/Y\$" $pin_name -> buffer] && [dict exists $delays $buffer]
          && [dict get $delays $buffer] ne ""} {
        incr on_path
        set on_path_delay [expr {$on_path_delay + [dict get $delays $buffer]}]
      }
    }
    set start_inst [pin_inst $start_pin]
    set end_inst [pin_inst $end_pin]
    lappend row [get_full_name $start_pin] [get_full_name $end_pin] \
      [format %.1f [expr {[$path_end slack] * 1e12}]] [expr {$launch eq "" ? "" : [format %.1f $launch]}] \
      [format %.1f $capture] [expr {$launch eq "" ? "" : [format %.1f [expr {$capture - $launch}]]}] \
      [expr {$launch eq "" ? "" : [format %.1f [expr {$arrival - $launch}]]}] \
      [format %.1f $margin] $on_path [format %.1f $on_path_delay] \
      [expr {$start_inst eq "NULL" ? "port" : [clock_domain $start_inst]}] \
      [expr {$end_inst eq "NULL" ? "port" : [clock_domain $end_inst]}]
  }
  puts $table [join $row \t]
  incr count
  if {$count % 1000 == 0} {
    puts "$count of [llength $buffers] buffers"
    flush $table
  }
}
close $table

# Cell area as the flow counts it, taps and fill left out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
write_metrics $out_dir/cell_area.metrics [list cell_area_um2 [format %.1f $cell_area]]
exit 0
