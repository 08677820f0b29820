#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# flat_timing.tcl  Both levels timed flat, by mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set folder  $work_root/flat_timing
set offsets [env_or SIGNOFF_OFFSETS $project_root/constraints/wta_top_offsets.csv]

proc level_sdc {level mode} {
  global project_root
  return [file normalize [env_or SIGNOFF_SDC_${level}_$mode $project_root/constraints/${level}_$mode.sdc]]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set views [dict create]
foreach level $levels {
  if {[catch {dict set views $level [level_views $level]} message]} {
    result FAIL $level/views $message
    continue
  }
  note [describe_views [dict get $views $level]]
}
if {[dict size $views] < 2} {
  finish flat_timing
}

set missing 0
foreach level $levels {
  foreach file [list [dict get $views $level netlist] [dict get $views $level spef]] {
    if {$file eq "" || ![file exists $file]} {
      result FAIL $level/views "[expr {$file eq "" ? "no parasitics given" : "$file does not exist"}]"
      incr missing
    }
  }
  foreach mode $modes {
    if {![file exists [level_sdc $level $mode]]} {
      result FAIL $level/$mode "constraints [level_sdc $level $mode] do not exist"
      incr missing
    }
  }
}
if {$missing > 0} {
  finish flat_timing
}

set tree [expr {[dict get $views wta_port tree] && [dict get $views wta_top tree]}]
set estimated [expr {[dict get $views wta_port parasitics] eq "estimated" || [dict get $views wta_top parasitics] eq "estimated"}]
set basis ""
if {!$tree} {
  set basis " (ideal clocks"
} elseif {$estimated} {
  set basis " (propagated clocks"
}
if {$estimated} {
  append basis [expr {$basis eq "" ? " (" : ", "}] "estimated parasitics)"
} elseif {$basis ne ""} {
  append basis ")"
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta session per mode and corner, so that no corner's latency leaks
# into another's. Up to SIGNOFF_THREADS sessions run at once.
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions [list $mode $corner]
  }
}

set running [dict create]
set waiting $sessions
file mkdir $folder
while {[llength $waiting] > 0 || [dict size $running] > 0} {
  while {[llength $waiting] > 0 && [dict size $running] < $threads} {
    lassign [lindex $waiting 0] mode corner
    set waiting [lrange $waiting 1 end]
    set name $mode.$corner
    file delete -force $folder/$name.txt $folder/$name.status
    set ::env(FLAT_MODE)          $mode
    set ::env(FLAT_CORNER)        $corner
    set ::env(FLAT_TOP)           wta_top
    set ::env(FLAT_OUT)           $folder/$name.txt
    set ::env(FLAT_OFFSETS)       $offsets
    set ::env(FLAT_TREE)          $tree
    set ::env(FLAT_PORT_NETLIST)  [dict get $views wta_port netlist]
    set ::env(FLAT_TOP_NETLIST)   [dict get $views wta_top netlist]
    set ::env(FLAT_PORT_SPEF)     [dict get $views wta_port spef]
    set ::env(FLAT_TOP_SPEF)      [dict get $views wta_top spef]
    set ::env(FLAT_PORT_SDC)      [level_sdc wta_port $mode]
    set ::env(FLAT_TOP_SDC)       [level_sdc wta_top $mode]
    set command "sta -no_init -no_splash -exit [list $signoff_dir/flat_session.tcl] > [list $folder/$name.log] 2>&1; echo \$? > [list $folder/$name.status]"
    exec sh -c $command &
    dict set running $name 1
  }
  after 2000
  foreach name [dict keys $running] {
    if {[file exists $folder/$name.status]} {
      dict unset running $name
    }
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

foreach session $sessions {
  lassign $session mode corner
  set name $mode.$corner
  set status [string trim [exec cat $folder/$name.status]]
  if {[catch {set pairs [read_pairs $folder/$name.txt]} message] || ![dict exists $pairs done]} {
    set reason [expr {[info exists pairs] && [dict exists $pairs error] ? [dict get $pairs error] : "session ended with status $status"}]
    result FAIL flat/$mode/$corner "no timing: $reason, see $folder/$name.log"
    unset -nocomplain pairs
    continue
  }
  if {[lindex [dict get $pairs partitions] 0] == 0} {
    result FAIL flat/$mode/$corner "no partition instance linked"
  }

  # An exception whose -from or -to is a partition pin matches no path once
  # flat, and sta says so only by a warning. A leaf pin, warned of alike,
  # still ends its path, so only partition pins are counted.
  set dropped {}
  set channel [open $folder/$name.log r]
  while {[gets $channel line] >= 0} {
    if {[regexp {'([^']+)' is not a valid (?:start|end)point} $line -> pin]
        && [string match $partition_pattern/* $pin] && [llength [split $pin /]] == 2} {
      lappend dropped $pin
    }
  }
  close $channel
  if {[llength $dropped] > 0} {
    note "flat/$mode/$corner: [llength $dropped] exception pins of the top's constraints are partition pins, which no path starts or ends on once flat, so those exceptions were not applied ([join [lrange $dropped 0 2] {, }][expr {[llength $dropped] > 3 ? ", ..." : ""}])"
  }

  set released [lindex [dict get $pairs released] 0]
  set test_released [expr {[dict exists $pairs test_enables_released] ? [lindex [dict get $pairs test_enables_released] 0] : 0}]
  if {$mode eq "shift"} {
    note "flat/$mode/$corner: released $released clock gate enables (ENA) tied high and $test_released test enables (SE)"
  } else {
    note "flat/$mode/$corner: released $released clock gate enables (ENA) tied high"
  }

  # Setup is signed off at SS, hold at SS and FF
  set unclocked_pins {}
  set unclocked_sinks {}
  set channel [open $folder/$name.txt r]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "unclocked_pin"} {
      lappend unclocked_pins [lindex $line 1]
    } elseif {[lindex $line 0] eq "unclocked_sink"} {
      lappend unclocked_sinks [lindex $line 1]
    }
    if {![regexp {^(setup|hold) (\S+) (\S+) (\S+) (\d+)$} $line -> check clock worst total count]} {
      continue
    }
    set item flat/$mode/$corner/$check/$clock
    if {$worst eq "none"} {
      note "$item: no constrained path"
      continue
    }
    set text "WNS $worst ps, TNS $total ps ($count endpoints)$basis"
    if {$check eq "setup" && $corner ne "SS"} {
      note "$item: $text, not a sign-off corner for setup"
    } elseif {$worst >= 0} {
      result PASS $item $text
    } else {
      result FAIL $item $text
    }
  }
  close $channel

  # Every register clock pin needs a clock edge, in every mode. In func,
  # every core_clk flop and SRAM clock pin needs a core_clk edge as well.
  if {![dict exists $pairs registers]} {
    result FAIL flat/$mode/$corner/clocked "register clock pins were not counted, see $folder/$name.log"
  } else {
    lassign [dict get $pairs registers] registers unclocked
    set unreached [expr {[dict exists $pairs sinks] ? [lindex [dict get $pairs sinks] 2] : 0}]
    set problems {}
    if {$unclocked > 0} {
      lappend problems "$unclocked of $registers register clock pins have no clock arrival ([join $unclocked_pins {, }][expr {$unclocked > [llength $unclocked_pins] ? ", ..." : ""}])"
    }
    if {$unreached > 0} {
      set named {}
      foreach pin $unclocked_sinks {
        if {$pin ni $unclocked_pins} {
          lappend named $pin
        }
      }
      set text "$unreached core_clk flop and SRAM clock pins have no core_clk arrival"
      if {[llength $named] > 0} {
        append text " ([join $named {, }][expr {$unreached > [llength $unclocked_sinks] ? ", ..." : ""}])"
      }
      lappend problems $text
    }
    if {[llength $problems] > 0} {
      result FAIL flat/$mode/$corner/clocked [join $problems "; "]
    } elseif {$registers == 0} {
      result FAIL flat/$mode/$corner/clocked "no register clock pin found"
    } else {
      result PASS flat/$mode/$corner/clocked "$registers register clock pins, each with a clock arrival"
    }
  }

  if {$mode ne "func"} {
    continue
  }
  if {!$tree} {
    result FAIL flat/$mode/$corner/insertion "no clock tree in the databases yet"
    result FAIL flat/$mode/$corner/skew "no clock tree in the databases yet"
    continue
  }
  if {![dict exists $pairs insertion]} {
    result FAIL flat/$mode/$corner/insertion "no core_clk flop found"
    continue
  }
  lassign [dict get $pairs sinks] counted offset_pins
  lassign [dict get $pairs insertion] insertion insertion_pin
  lassign [dict get $pairs skew] skew early_pin early late_pin late
  set sink_text "$counted flops and pins, $offset_pins with planned offsets left out of skew"
  result [expr {$insertion <= $limit(insertion_ps) ? "PASS" : "FAIL"}] flat/$mode/$corner/insertion \
    "$insertion ps at $insertion_pin (limit $limit(insertion_ps))$basis"
  result [expr {$skew <= $limit(skew_ps) ? "PASS" : "FAIL"}] flat/$mode/$corner/skew \
    "$skew ps from $early ps ($early_pin) to $late ps ($late_pin), $sink_text (limit $limit(skew_ps))$basis"
}

finish flat_timing
