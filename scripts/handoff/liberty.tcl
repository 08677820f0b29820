# ----------------------------------------------------------------------------
# liberty.tcl  Read-back of one level's Liberty at one corner
# ----------------------------------------------------------------------------

set level  $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set folder $::env(READBACK_FOLDER)
set work   $::env(READBACK_WORK)
set suffix [string tolower $corner]
set name   ${level}_$suffix.lib
set file   [file join $folder $name]

source [file join [file dirname [info script]] session.tcl]

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

if {[catch {read_liberty $file} message]} {
  result FAIL $name "not read: [first_line $message]"
  exit 0
}

set cell [get_lib_cells -quiet ${level}_$suffix/$level]
if {[llength $cell] == 0} {
  result FAIL $name "no cell $level in a library named ${level}_$suffix"
  exit 0
}

set problems {}

# Bus pins are listed whole and by bit; the bits are compared
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  lappend pins [get_name $pin]
}
set bits {}
foreach pin $pins {
  if {[lsearch -glob $pins "$pin\\\[*"] < 0 && $pin ni $supply_pins} {
    lappend bits $pin
  }
}
set mismatch [compare_pins $bits [signal_pins [read_lef_pins $level]]]
if {$mismatch ne ""} {
  lappend problems "pins against the LEF: $mismatch"
}

# ----------------------------------------------------------------------------
# Operating point and clock-to-output
# ----------------------------------------------------------------------------

set channel [open $file r]
set text [read $channel]
close $channel

set kit_point [operating_point [lindex [cell_libs $corner] 0]]
set view_point [operating_point_of $text]
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  lappend problems "time unit is not 1ps"
}
if {$view_point ne $kit_point} {
  lappend problems "operating point $view_point V/C, the kit's $corner cells $kit_point"
}

# Smallest-load delay of every clock-to-output arc, the largest kept
set clock_to_output ""
foreach {match values} [regexp -all -inline {timing_type\s*:\s*rising_edge\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*index_1\s*\([^)]*\)\s*;\s*values\s*\(\s*"([^"]*)"} $text] {
  set delay [lindex [split $values ,] 0]
  if {$clock_to_output eq "" || $delay > $clock_to_output} {
    set clock_to_output $delay
  }
}
if {$clock_to_output eq ""} {
  lappend problems "no clock-to-output arc"
} else {
  set channel [open [file join $work ${level}_$suffix.clock_to_output] w]
  puts $channel $clock_to_output
  close $channel
}

if {[llength $problems] > 0} {
  result FAIL $name [join $problems "; "]
} else {
  result PASS $name [format "cell %s, %d signal pins as in the LEF, %s V %s C as the kit's %s cells, clock-to-output up to %.1f ps" \
    $level [llength $bits] {*}$view_point $corner $clock_to_output]
}
