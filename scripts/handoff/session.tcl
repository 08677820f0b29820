# ----------------------------------------------------------------------------
# session.tcl  Shared procedures of the read-back's OpenSTA sessions
# ----------------------------------------------------------------------------

set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# The flow's kit settings: Liberty by corner and the SRAM views. The
# read-back sets LEVEL, BUILD_DIR, KIT_LIB_DIR and FLOW_HOME.
source $project_root/flow/settings.tcl

proc result {status name text} {
  puts "RESULT $status $name $text"
  flush stdout
}

# The kit's clock gates give their falling CLK to GCLK arc a condition
# that holds while ENA or SE is at 1. OpenSTA then disables the gate's
# default arc, which carries the rising edge, so a gate that a tie cell or
# the shift mode's scan_en holds open passes no clock. The session reads a
# copy without that condition, in which both edges pass.
proc timer_view {lib} {
  global work
  set channel [open $lib r]
  set text [read $channel]
  close $channel
  if {![string match *clock_gating_integrated_cell* $text]} {
    return $lib
  }
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "[file tail $lib]: no conditional falling arc on a clock gate"
  }
  file mkdir [file join $work liberty]
  set copy [file join $work liberty [file tail $lib]]
  set channel [open $copy.part w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.part $copy
  return $copy
}

proc first_line {message} {
  return [lindex [split [string trim $message] \n] 0]
}

# Pin names that the LEF session found, one a line with its layers
proc read_lef_pins {level} {
  global work
  set file [file join $work $level.pins]
  if {![file exists $file]} {
    return {}
  }
  set names {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend names [lindex $line 0]
    }
  }
  close $channel
  return $names
}

# Supply pins, which the LEF carries and a timing view may leave out
set supply_pins {VDD VSS}

proc signal_pins {names} {
  global supply_pins
  set signals {}
  foreach name $names {
    if {$name ni $supply_pins} {
      lappend signals $name
    }
  }
  return $signals
}

# Empty when both lists hold the same names, else what differs
proc compare_pins {names lef} {
  if {[llength $lef] == 0} {
    return "the LEF's pins were not read"
  }
  set missing {}
  set extra {}
  foreach name $names {
    if {$name ni $lef} {
      lappend missing $name
    }
  }
  foreach name $lef {
    if {$name ni $names} {
      lappend extra $name
    }
  }
  set parts {}
  if {[llength $missing] > 0} {
    lappend parts "[llength $missing] not in the LEF ([join [lrange $missing 0 4] { }])"
  }
  if {[llength $extra] > 0} {
    lappend parts "[llength $extra] of the LEF missing ([join [lrange $extra 0 4] { }])"
  }
  return [join $parts ", "]
}

# Nominal voltage and temperature of a Liberty text
proc operating_point_of {text} {
  set voltage ?
  set temperature ?
  regexp {nom_voltage\s*:\s*([-0-9.eE+]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*([-0-9.eE+]+)} $text -> temperature
  if {[string is double -strict $voltage]} {
    set voltage [format %g $voltage]
  }
  if {[string is double -strict $temperature]} {
    set temperature [format %g $temperature]
  }
  return [list $voltage $temperature]
}

proc operating_point {file} {
  set channel [open $file r]
  set text [read $channel 20000]
  close $channel
  return [operating_point_of $text]
}
