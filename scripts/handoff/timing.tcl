# ----------------------------------------------------------------------------
# timing.tcl  Read-back of netlist, SPEF and SDC of one mode
# ----------------------------------------------------------------------------

set level  $::env(READBACK_LEVEL)
set mode   $::env(READBACK_MODE)
set folder $::env(READBACK_FOLDER)
set work   $::env(READBACK_WORK)
set corners {SS TT FF}

source [file join [file dirname [info script]] session.tcl]

set netlist_name $level.v
set sdc_name     ${level}_$mode.sdc

# The functional session judges the netlist and the SPEF, and each session
# its mode's SDC. Anything that stops a session fails the items it owns.
if {$mode eq "func"} {
  set owned [list $netlist_name]
  foreach corner $corners {
    lappend owned ${level}_[string tolower $corner].spef
  }
  lappend owned $sdc_name
} else {
  set owned [list $sdc_name]
}

proc stop {reason} {
  global owned
  foreach name $owned {
    result FAIL $name "not timed: $reason"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Kit cells and SRAMs of each corner, and at the top the partition's
# hand-off Liberty of the same corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $sram_libs] {
    read_liberty -corner $corner $lib
  }
  if {$level ne $partition_master} {
    set partition_lib [file join $folder ${partition_master}_[string tolower $corner].lib]
    if {[catch {read_liberty -corner $corner $partition_lib} message]} {
      stop "[file tail $partition_lib] not read: [first_line $message]"
    }
  }
}

# Tap and filler cells have no timing view, so they are given empty modules
set physical [file join $work physical.v]
set channel [open $physical w]
foreach cell [concat $tap_cell $filler_cells] {
  puts $channel "module $cell ();\nendmodule"
}
close $channel
read_verilog $physical

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {[catch {read_verilog [file join $folder $netlist_name]} message]} {
  if {$mode eq "func"} {
    result FAIL $netlist_name "not read: [first_line $message]"
    set owned [lrange $owned 1 end]
  }
  stop "$netlist_name not read"
}
if {[catch {link_design $level} message] || [llength [get_ports -quiet *]] == 0} {
  if {$mode eq "func"} {
    result FAIL $netlist_name "module $level not linked: [first_line $message]"
    set owned [lrange $owned 1 end]
  }
  stop "$netlist_name not linked"
}

# Every instance must have a timing view: a cell that the libraries lack
# becomes a black box, which would leave its paths untimed
set instances 0
set unlinked {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr instances
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}

if {$mode eq "func"} {
  set ports {}
  foreach port [get_ports *] {
    lappend ports [get_full_name $port]
  }
  set lef_pins [signal_pins [read_lef_pins $level]]
  set problems {}
  if {[llength $unlinked] > 0} {
    lappend problems "instances without a timing view: [llength $unlinked] ([join [lrange $unlinked 0 2] {, }])"
  }
  set mismatch [compare_pins $ports $lef_pins]
  if {$mismatch ne ""} {
    lappend problems "ports against the LEF: $mismatch"
  }
  if {[llength $problems] > 0} {
    result FAIL $netlist_name [join $problems "; "]
  } else {
    result PASS $netlist_name "module $level linked, $instances instances all with a timing view, [llength $ports] ports as in the LEF"
  }
} elseif {[llength $unlinked] > 0} {
  stop "instances without a timing view: [llength $unlinked]"
}

# ----------------------------------------------------------------------------
# Clock gates with a tied enable
# ----------------------------------------------------------------------------

# OpenSTA passes no clock edge through a clock gate whose ENA is tied high,
# and the flow extracts the layout with those enables off their tie nets.
# They are disconnected here too, so that the SPEF covers every pin.
set released 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set enable ""
  foreach pin [get_pins -quiet -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      set enable $pin
    }
  }
  if {$enable eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $enable]
  if {[llength $net] == 0} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"
        && [string match TIEHI* [get_property [get_cells -of_objects $pin] ref_name]]} {
      disconnect_pin $net $enable
      incr released
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Loads of the net that a driver (port or pin) drives
proc load_count {name} {
  # A port's net has the port's name
  if {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      return -1
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {[llength $net] == 0} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs]}]
}

foreach corner $corners {
  set suffix [string tolower $corner]
  set spef_name ${level}_$suffix.spef
  set spef [file join $folder $spef_name]

  set design ""
  if {[file exists $spef]} {
    set channel [open $spef r]
    regexp {\*DESIGN\s+"?([^"\s]+)"?} [read $channel 4000] -> design
    close $channel
  }
  if {[catch {read_spef -name $suffix -corner $corner $spef} message]} {
    set report "not read: [first_line $message]"
    if {$mode eq "func"} {
      result FAIL $spef_name $report
      set owned [lsearch -all -inline -not -exact $owned $spef_name]
    }
    stop "$spef_name not read"
  }

  # Drivers that report_parasitic_annotation lists, by kind
  sta::redirect_string_begin
  report_parasitic_annotation -name $suffix -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated {}
  set unloaded 0
  set partial {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
      if {$section eq "partial"} {
        lappend partial $driver
      } elseif {$section eq "unannotated"} {
        # An input that nothing reads has no wire to extract
        if {[load_count $driver] == 0} {
          incr unloaded
        } else {
          lappend unannotated $driver
        }
      }
    }
  }

  if {$mode ne "func"} {
    if {[llength $unannotated] + [llength $partial] > 0 || $design ne $level} {
      stop "$spef_name does not annotate the netlist"
    }
    continue
  }
  set problems {}
  if {$design ne $level} {
    lappend problems "written for design '$design'"
  }
  if {[llength $unannotated] > 0} {
    lappend problems "[llength $unannotated] unannotated drivers ([join [lrange $unannotated 0 2] {, }])"
  }
  if {[llength $partial] > 0} {
    lappend problems "[llength $partial] partially annotated drivers ([join [lrange $partial 0 2] {, }])"
  }
  if {[llength $problems] > 0} {
    result FAIL $spef_name [join $problems "; "]
  } else {
    result PASS $spef_name "design $level, every loaded driver annotated at $corner ($unloaded unloaded inputs, $released tied clock-gate enables released)"
  }
}

# ----------------------------------------------------------------------------
# Constraints and timing
# ----------------------------------------------------------------------------

# Clocks propagated through the routed tree, as at sign-off
set ::clock_tree_built 1
if {[catch {read_sdc [file join $folder $sdc_name]} message]} {
  result FAIL $sdc_name "not read: [first_line $message]"
  exit 0
}

set clocks [llength [all_clocks]]
set figures {}
set untimed {}
foreach corner $corners {
  set slacks {}
  foreach path_delay {max min} {
    set path_end [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack -scenes $corner]
    if {[llength $path_end] == 0} {
      lappend untimed "$corner $path_delay"
      lappend slacks none
    } else {
      lappend slacks [format %.1f [sta::time_sta_ui [[lindex $path_end 0] slack]]]
    }
  }
  lappend figures "$corner [join $slacks /]"
}

# Worst path of each check and corner, for the reader
sta::redirect_file_begin [file join $work timing_${level}_$mode.paths]
foreach corner $corners {
  foreach path_delay {max min} {
    report_checks -path_delay $path_delay -group_path_count 1 -sort_by_slack -scenes $corner \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}
sta::redirect_file_end

if {$clocks == 0} {
  result FAIL $sdc_name "no clock defined"
} elseif {[llength $untimed] > 0} {
  result FAIL $sdc_name "no timed path at [join $untimed {, }]"
} else {
  set noun [expr {$clocks == 1 ? "clock" : "clocks"}]
  result PASS $sdc_name "$clocks $noun, worst setup/hold slack in ps: [join $figures {, }]"
}
