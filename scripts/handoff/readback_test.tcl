# ----------------------------------------------------------------------------
# readback_test.tcl  Read-back on good and broken hand-off views
# ----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]

if {[llength $argv] < 1} {
  puts "usage: tclsh scripts/handoff/readback_test.tcl FOLDER ?CASE ...?"
  exit 2
}
set chosen [lrange $argv 1 end]
set folder  [file normalize [lindex $argv 0]]
set root    [file join [file dirname $folder] handoff_test]
set project_root [file dirname [file dirname $script_dir]]

# Sign-off reports of both levels, each in a folder named after its level
if {[info exists ::env(HANDOFF_SIGNOFF)] && $::env(HANDOFF_SIGNOFF) ne ""} {
  set reports [file normalize $::env(HANDOFF_SIGNOFF)]
} else {
  set reports [file join $project_root build signoff]
}

file delete -force $root
file mkdir $root

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each case reads a copy of the folder in which one view is broken: the
# broken view, how it is broken, the failure line that must name it, the
# checks against that view, which fail with it, and the sessions that run.
# The good case runs every one of those sessions on the views as they are.
set cases {
  good    {}               {}        {}
          {}
          {layout:wta_port layout:wta_top liberty:wta_port:ss liberty:wta_port:tt liberty:wta_port:ff
           timing:wta_port:func:ss timing:wta_port:func:tt timing:wta_port:func:ff
           timing:wta_port:shift:ss timing:wta_port:shift:tt timing:wta_port:shift:ff}
  gds     wta_port.gds     truncate  {^FAIL wta_port\.gds +not read: Unexpected end-of-file}
          {wta_port.lef:outline wta_port.lef:band}
          {layout:wta_port}
  liberty wta_port_ss.lib  syntax    {^FAIL wta_port_ss\.lib +not read: .*line \d+, syntax error}
          {}
          {layout:wta_port liberty:wta_port:ss}
  spef    wta_port_ss.spef other     {^FAIL wta_port_ss\.spef +written for design 'wta_top'; \d+ unannotated drivers}
          {wta_port_func_ss:slack}
          {layout:wta_port timing:wta_port:func:ss}
  band    wta_port.lef     band      {^FAIL wta_port\.lef:band +the M6 obstruction leaves part of the band open}
          {}
          {layout:wta_port}
  topband wta_top.lef      closed    {^FAIL wta_top\.lef:band +the M6 obstruction covers [0-9.]+ um2 of the band}
          {}
          {layout:wta_top}
  netlist wta_port.v       master    {^FAIL wta_port\.v +instances without a timing view: 1 \(\S+ \(\S+_ASAP7_75t_X\)\)}
          {}
          {layout:wta_port timing:wta_port:func:ss}
  sdc     wta_port_shift.sdc unknown {^FAIL wta_port_shift\.sdc:ss +warnings or errors on reading: \d+, the first: Warning \d+: \S*wta_port_shift\.sdc line \d+, port 'no_such_port' not found}
          {}
          {layout:wta_port timing:wta_port:shift:ss}
  corners wta_port_ff.lib  slow      {^FAIL wta_port_\*\.lib:corners +clock-to-output .* does not fall from SS to FF}
          {}
          {layout:wta_port liberty:wta_port:ss liberty:wta_port:tt liberty:wta_port:ff}
  slack   wta_port_ff.spef doubled   {^FAIL wta_port_func_ff:slack +.*ps apart}
          {wta_port_shift_ff:slack}
          {layout:wta_port timing:wta_port:func:ff timing:wta_port:shift:ff}
  stale   report.json      stale     {^FAIL wta_port_func_ff:slack +not compared: sign-off report \S+ was not run on the database of these views}
          {}
          {layout:wta_port timing:wta_port:func:ff}
}

# A view of the other level stands in for the partition's SPEF
set other(wta_port_ss.spef) wta_top_ss.spef

proc mirror {case} {
  global folder root
  set target [file join $root $case]
  file mkdir $target
  foreach file [glob -directory $folder -types f *] {
    file link -symbolic [file join $target [file tail $file]] $file
  }
  return $target
}

proc break_view {target view how} {
  global folder other reports
  set source [file join $folder $view]
  set broken [file join $target $view]
  file delete $broken
  switch $how {
    truncate {
      # The first half of the stream, as an interrupted copy leaves it
      set size [file size $source]
      set input [open $source rb]
      set output [open $broken wb]
      fcopy $input $output -size [expr {$size / 2}]
      close $input
      close $output
    }
    syntax {
      # The first pin group loses its closing parenthesis
      set channel [open $source r]
      set text [read $channel]
      close $channel
      if {![regsub {pin\(("[^"]*")\)} $text {pin(\1} text]} {
        error "no pin group in $view"
      }
      set channel [open $broken w]
      puts -nonewline $channel $text
      close $channel
    }
    other {
      file link -symbolic $broken [file join $folder $other($view)]
    }
    master {
      # One instance of a cell that no library holds
      set channel [open $source r]
      set text [read $channel]
      close $channel
      if {![regsub -line {^(\s*)((?!TAPCELL|FILLER)[A-Za-z0-9]+_ASAP7_75t_)(L|R|SL)(\s)} $text {\1\2X\4} text]} {
        error "no kit cell in $view"
      }
      set channel [open $broken w]
      puts -nonewline $channel $text
      close $channel
    }
    unknown {
      # A delay on a port that the design does not have
      file copy $source $broken
      set channel [open $broken a]
      puts $channel "set_input_delay 0 -clock scan_clk \[get_ports no_such_port\]"
      close $channel
    }
    band {
      # The M6 obstruction keeps only its lowest quarter, below the band
      set channel [open $source r]
      set text [read $channel]
      close $channel
      set start [string first "\n  OBS" $text]
      set head [string range $text 0 $start-1]
      set tail [string range $text $start end]
      if {![regexp {LAYER M6 ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $tail match x1 y1 x2 y2]} {
        error "no M6 obstruction in $view"
      }
      set quarter [expr {$y1 + ($y2 - $y1) / 4.0}]
      set tail [string map [list $match "LAYER M6 ;\n     RECT  $x1 $y1 $x2 $quarter ;"] $tail]
      set channel [open $broken w]
      puts -nonewline $channel $head$tail
      close $channel
    }
    closed {
      # The top's M6 obstruction made whole again, as the abstract writes it
      set channel [open $source r]
      set text [read $channel]
      close $channel
      set start [string first "\n  OBS" $text]
      set head [string range $text 0 $start-1]
      set tail [string range $text $start end]
      if {![regexp {LAYER M6 ;\s*RECT\s+(\S+) (\S+) (\S+) \S+ ;\s*RECT\s+\S+ \S+ \S+ (\S+) ;} $tail match x1 y1 x2 y2]} {
        error "no opened M6 obstruction in $view"
      }
      set tail [string map [list $match "LAYER M6 ;\n     RECT  $x1 $y1 $x2 $y2 ;"] $tail]
      set channel [open $broken w]
      puts -nonewline $channel $head$tail
      close $channel
    }
    doubled {
      # Every capacitance twice its extracted value
      set channel [open $source r]
      set text [read $channel]
      close $channel
      if {![regsub {\*C_UNIT 1 } $text {*C_UNIT 2 } text]} {
        error "no capacitance unit in $view"
      }
      set channel [open $broken w]
      puts -nonewline $channel $text
      close $channel
    }
    stale {
      # The partition's sign-off report as a run on another database
      # leaves it, in a folder of the case's own
      set channel [open [file join $reports wta_port report.json] r]
      set text [read $channel]
      close $channel
      if {![regsub {("[^"]*6_final\.odb": ")[0-9a-f]+"} $text {\1000000"} text]} {
        error "no database in the sign-off report"
      }
      file mkdir [file join $target signoff wta_port]
      set channel [open [file join $target signoff wta_port report.json] w]
      puts -nonewline $channel $text
      close $channel
    }
    slow {
      # The SS delays under the FF view's name and operating point, as a
      # session with both corners loaded would write them
      set channel [open [file join $folder [string map {_ff. _ss.} $view]] r]
      set text [read $channel]
      close $channel
      set channel [open $source r]
      set fast [read $channel]
      close $channel
      regexp {nom_temperature\s*:\s*[^;]*;} $fast temperature
      regexp {nom_voltage\s*:\s*[^;]*;} $fast voltage
      regsub {library \(\S+_ss\)} $text "library ([file rootname $view])" text
      regsub {nom_temperature\s*:\s*[^;]*;} $text $temperature text
      regsub {nom_voltage\s*:\s*[^;]*;} $text $voltage text
      set channel [open $broken w]
      puts -nonewline $channel $text
      close $channel
    }
  }
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc verdict {status case text} {
  global passed failed
  if {$status eq "PASS"} {
    incr passed
  } else {
    incr failed
  }
  puts [format "%-4s %-8s %s" $status $case $text]
  flush stdout
}

foreach {case view how pattern dependents sessions} $cases {
  if {[llength $chosen] > 0 && $case ni $chosen} {
    continue
  }
  set target [mirror $case]
  set ::env(HANDOFF_SIGNOFF) $reports
  if {$how eq "stale"} {
    set ::env(HANDOFF_SIGNOFF) [file join $target signoff]
  }
  if {$view ne ""} {
    if {[catch {break_view $target $view $how} message]} {
      verdict FAIL $case "the broken view was not made: $message"
      continue
    }
  }
  set log [file join $root $case.log]
  set status [catch {exec tclsh $script_dir/readback.tcl $target {*}$sessions > $log 2>@1}]
  set channel [open $log r]
  set lines [split [read $channel] \n]
  close $channel
  set failures [lsearch -all -inline -regexp $lines {^FAIL }]

  if {$case eq "good"} {
    if {$status == 0 && [llength $failures] == 0 && "handoff read-back: PASS" in $lines} {
      verdict PASS $case "every view passes ([lsearch -inline -regexp $lines {^readback: }])"
    } else {
      verdict FAIL $case "the good views did not pass (see [file tail $log]): [lindex $failures 0]"
    }
    continue
  }

  # The broken view must fail with its own message, and nothing else may
  # but the checks against it
  set expected [lsearch -all -inline -regexp $failures $pattern]
  set others {}
  foreach line $failures {
    regexp {^FAIL (\S+)} $line -> item
    if {$line ni $expected && $item ni $dependents} {
      lappend others $line
    }
  }
  if {$status == 0} {
    verdict FAIL $case "the read-back passed a broken $view"
  } elseif {[llength $expected] != 1} {
    verdict FAIL $case "no failure line of the expected form for $view: [lindex $failures 0]"
  } elseif {[llength $others] > 0} {
    verdict FAIL $case "other views failed too: [lindex $others 0]"
  } else {
    verdict PASS $case "fails as expected: [string range [lindex $expected 0] 0 199]"
  }
}

puts "test-handoff: $passed passed, $failed failed"
if {$failed > 0} {
  puts "test-handoff: FAIL"
  exit 1
}
puts "test-handoff: PASS"
