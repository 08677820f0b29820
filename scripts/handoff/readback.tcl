# ----------------------------------------------------------------------------
# readback.tcl  Hand-off views read back by the tools that use them
# ----------------------------------------------------------------------------

set script_dir   [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $script_dir]]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {[llength $argv] < 1} {
  puts "usage: tclsh scripts/handoff/readback.tcl FOLDER ?SESSION ...?"
  puts "  SESSION: layout:LEVEL, liberty:LEVEL:CORNER or timing:LEVEL:MODE:CORNER (all by default)"
  exit 2
}
set folder   [file normalize [lindex $argv 0]]
set sessions [lrange $argv 1 end]
set work     [file join $folder readback]
set threads  [env_or HANDOFF_THREADS 2]
set klayout  [env_or KLAYOUT klayout]
set sta      [env_or STA sta]
set reports  [file normalize [env_or HANDOFF_SIGNOFF $project_root/build/signoff]]

set levels   {wta_port wta_top}
set corners  {ss tt ff}
set modes    {func shift}

set ::env(FLOW_HOME)   [env_or FLOW_HOME /opt/orfs/flow]
set ::env(KIT_LIB_DIR) [file normalize [env_or KIT_LIB_DIR $project_root/build/kit/lib]]

# Reserved M6 band, as fractions of the partition's height
set ::env(LEVEL)     wta_port
set ::env(BUILD_DIR) $project_root/build/wta_port
source $project_root/flow/settings.tcl
set band "$band_bottom $band_top"
set ::env(READBACK_TECH_LEF) $tech_lef

if {[llength $sessions] == 0} {
  foreach level $levels {
    lappend sessions layout:$level
    foreach corner $corners {
      lappend sessions liberty:$level:$corner
    }
    foreach mode $modes {
      foreach corner $corners {
        lappend sessions timing:$level:$mode:$corner
      }
    }
  }
}

file delete -force $work
file mkdir $work

set passed 0
set failed 0

proc report {status name text} {
  global passed failed
  if {$status eq "PASS"} {
    incr passed
  } else {
    incr failed
  }
  puts [format "%-4s %-24s %s" $status $name $text]
  flush stdout
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Runs one tool session with its own log. Every item that it owns gets a
# result: its own line, or a failure where the session printed none. A view
# whose file a warning or error of the session names fails too, and so does
# every view of a session that ends with an error.
proc run_session {name expected env_pairs args} {
  global work
  set log [file join $work $name.log]
  foreach {key value} $env_pairs {
    set ::env($key) $value
  }
  set start [clock milliseconds]
  set status [catch {exec {*}$args > $log 2>@1} message]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

  set lines {}
  if {[file exists $log]} {
    set channel [open $log r]
    set lines [split [read $channel] \n]
    close $channel
  }
  set results [dict create]
  foreach line $lines {
    if {[regexp {^RESULT (PASS|FAIL) (\S+) (.*)$} $line -> verdict item text]} {
      dict set results $item [list $verdict $text]
    }
  }

  foreach item $expected {
    if {![dict exists $results $item]} {
      set reason "no result, the session stopped"
      if {$status} {
        set reason "no result, [lindex $args 0] failed: [lindex [split [string trim $message] \n] 0]"
      }
      report FAIL $item "$reason (see [file tail $log])"
      continue
    }
    lassign [dict get $results $item] verdict text
    set view [lindex [split $item :] 0]
    set notices [lsearch -all -inline -regexp $lines "^(Warning|Error).*[string map {. \\.} $view]"]
    if {$verdict eq "PASS" && [llength $notices] > 0} {
      set verdict FAIL
      set text "warnings or errors on reading: [llength $notices], the first: [lindex $notices 0]"
    }
    if {$verdict eq "PASS" && $status} {
      set verdict FAIL
      set text "[lindex $args 0] ended with an error: [lindex [split [string trim $message] \n] 0]"
    }
    report $verdict $item $text
  }
  puts [format "     %-24s %.1f s" "($name)" $seconds]
}

foreach session $sessions {
  lassign [split $session :] kind level detail corner
  set base [list READBACK_LEVEL $level READBACK_FOLDER $folder READBACK_WORK $work \
                 LEVEL $level BUILD_DIR $project_root/build/$level]
  switch $kind {
    layout {
      set expected [list $level.gds $level.lef $level.lef:outline $level.lef:band]
      set pairs [concat $base [list READBACK_BAND $band]]
      run_session layout_$level $expected $pairs \
        $klayout -b -r $script_dir/layout.py
    }
    liberty {
      run_session liberty_${level}_$detail [list ${level}_$detail.lib] \
        [concat $base [list READBACK_CORNER [string toupper $detail]]] \
        $sta -no_init -no_splash -threads $threads -exit $script_dir/liberty.tcl
    }
    timing {
      set expected {}
      if {$detail eq "func" && $corner eq "ss"} {
        lappend expected $level.v
      }
      if {$detail eq "func"} {
        lappend expected ${level}_$corner.spef
      }
      lappend expected ${level}_$detail.sdc:$corner
      run_session timing_${level}_${detail}_$corner $expected \
        [concat $base [list READBACK_MODE $detail READBACK_CORNER [string toupper $corner]]] \
        $sta -no_init -no_splash -threads $threads -exit $script_dir/timing.tcl
    }
    default {
      puts "unknown session $session"
      exit 2
    }
  }
}

# ----------------------------------------------------------------------------
# Corners of each Liberty view
# ----------------------------------------------------------------------------

# Each view is written in a session of its own corner, so its clock-to-output
# must fall from SS through TT to FF. A view written with the slow corner
# loaded beside its own would carry the slow delays.
foreach level $levels {
  set complete 1
  foreach corner $corners {
    if {"liberty:$level:$corner" ni $sessions} {
      set complete 0
    }
  }
  if {!$complete} {
    continue
  }
  set delays {}
  foreach corner $corners {
    set file [file join $work ${level}_$corner.clock_to_output]
    if {[file exists $file]} {
      set channel [open $file r]
      lappend delays [string trim [read $channel]]
      close $channel
    } else {
      lappend delays ""
    }
  }
  lassign $delays slow typical fast
  set name ${level}_*.lib:corners
  if {"" in $delays} {
    report FAIL $name "not compared, a view's clock-to-output was not read"
  } elseif {$slow > $typical && $typical > $fast} {
    report PASS $name [format "clock-to-output SS %.1f > TT %.1f > FF %.1f ps" $slow $typical $fast]
  } else {
    report FAIL $name [format "clock-to-output SS %.1f, TT %.1f, FF %.1f ps does not fall from SS to FF" $slow $typical $fast]
  }
}

# ----------------------------------------------------------------------------
# Slack against sign-off
# ----------------------------------------------------------------------------

# Each timing session on the views must read the worst setup and hold slack
# of its mode and corner within 5 ps of the sign-off run on the same final
# database. The figures come from that run's report.json.
package require json

set tolerance 5.0

# Manifest rows by file name: the checksum of the file, the file it was
# copied from and the checksum of its database
proc manifest_rows {} {
  global folder
  set rows [dict create]
  set manifest [file join $folder MANIFEST.tsv]
  if {![file exists $manifest]} {
    return $rows
  }
  set channel [open $manifest r]
  set lines [lrange [split [read $channel] \n] 1 end]
  close $channel
  foreach line $lines {
    set fields [split $line \t]
    if {[llength $fields] >= 7} {
      dict set rows [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 3] [lindex $fields 6]]
    }
  }
  return $rows
}

# The sign-off figures of a level, or an error that says why there are none.
# The run must have read the database of the level's netlist, and any file
# that a view was copied from (the SDC, and at the top the partition's
# Liberty) must have been read as the view holds it.
proc signoff_figures {level} {
  global reports
  set file [file join $reports $level report.json]
  if {![file exists $file]} {
    error "no sign-off report $file"
  }
  set channel [open $file r]
  if {[catch {json::json2dict [read $channel]} report]} {
    close $channel
    error "sign-off report $file not read: [lindex [split $report \n] 0]"
  }
  close $channel
  set rows [manifest_rows]
  if {![dict exists $rows $level.v]} {
    error "the manifest gives no database for $level.v"
  }
  set database [lindex [dict get $rows $level.v] 2]
  set inputs [expr {[dict exists $report inputs] ? [dict get $report inputs] : {}}]
  set signed ""
  dict for {name sum} $inputs {
    if {[string match *$level/6_final.odb $name]} {
      set signed $sum
    }
  }
  set others {}
  dict for {view row} $rows {
    lassign $row sum source
    if {[dict exists $inputs $source] && [dict get $inputs $source] ne $sum} {
      lappend others $view
    }
  }
  if {$signed ne $database} {
    error "sign-off report $file was not run on the database of these views"
  }
  if {[llength $others] > 0} {
    error "sign-off report $file read other files than the views: [join $others {, }]"
  }
  if {![dict exists $report figures]} {
    error "sign-off report $file holds no figures"
  }
  return [dict get $report figures]
}

foreach level $levels {
  set figures ""
  set reason ""
  foreach mode $modes {
    foreach corner $corners {
      if {"timing:$level:$mode:$corner" ni $sessions} {
        continue
      }
      if {$figures eq "" && $reason eq "" && [catch {signoff_figures $level} figures]} {
        set reason $figures
        set figures ""
      }
      set name ${level}_${mode}_$corner:slack
      set upper [string toupper $corner]
      if {$reason ne ""} {
        report FAIL $name "not compared: $reason"
        continue
      }
      set file [file join $work timing_${level}_${mode}_$corner.slack]
      if {![file exists $file]} {
        report FAIL $name "not compared, the session gave no slack"
        continue
      }
      set channel [open $file r]
      set session [dict create {*}[read $channel]]
      close $channel

      set problems {}
      set texts {}
      foreach check {setup hold} {
        set key ${check}_slack_${mode}_${upper}_ns
        if {![dict exists $figures $key]} {
          lappend problems "sign-off gives no $key"
          continue
        }
        set reference [expr {1000.0 * [dict get $figures $key]}]
        set own [dict get $session $check]
        set difference [expr {$own - $reference}]
        lappend texts [format "%s %+.1f ps (sign-off %+.1f)" $check $own $reference]
        if {abs($difference) > $tolerance} {
          lappend problems [format "%s %+.1f ps against sign-off's %+.1f ps, %.1f ps apart" $check $own $reference [expr {abs($difference)}]]
        }
      }
      if {[llength $problems] > 0} {
        report FAIL $name [join $problems "; "]
      } else {
        report PASS $name "[join $texts {, }], within [format %g $tolerance] ps"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "readback: $passed passed, $failed failed"
if {$failed > 0} {
  puts "handoff read-back: FAIL"
  exit 1
}
puts "handoff read-back: PASS"
