# ----------------------------------------------------------------------------
# timing.tcl  Read-back of netlist, SPEF and SDC at one corner
# ----------------------------------------------------------------------------

set level  $::env(READBACK_LEVEL)
set mode   $::env(READBACK_MODE)
set folder $::env(READBACK_FOLDER)
set work   $::env(READBACK_WORK)

# The SDC is sourced at global level and loops over a variable named
# corner, so this session's corner goes by another name
set session_corner $::env(READBACK_CORNER)
set suffix [string tolower $session_corner]

source [file join [file dirname [info script]] session.tcl]

set netlist_name $level.v
set spef_name    ${level}_$suffix.spef
set sdc_name     ${level}_$mode.sdc

# The functional session at SS judges the netlist, each functional session
# its corner's SPEF, and every session its mode's SDC at its corner.
# Anything that stops a session fails the items it owns.
set owned {}
if {$mode eq "func" && $session_corner eq "SS"} {
  lappend owned $netlist_name
}
if {$mode eq "func"} {
  lappend owned $spef_name
}
lappend owned $sdc_name:$suffix

proc stop {reason} {
  global owned
  foreach name $owned {
    result FAIL $name "not timed: $reason"
  }
  exit 0
}

proc drop {name} {
  global owned
  set owned [lsearch -all -inline -not -exact $owned $name]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# One corner a session, as sign-off times. With several corners loaded the
# SDC's reference pins for the port delays are chosen across all of them.
foreach lib [concat [cell_libs $session_corner] $sram_libs] {
  read_liberty [timer_view $lib]
}
if {$level ne $partition_master} {
  set partition_lib [file join $folder ${partition_master}_$suffix.lib]
  if {[catch {read_liberty $partition_lib} message]} {
    stop "[file tail $partition_lib] not read: [first_line $message]"
  }
}

# Tap and filler cells have no timing view, so they are given empty modules
set physical [file join $work physical.v]
if {![file exists $physical]} {
  set channel [open $physical.part w]
  foreach cell [concat $tap_cell $filler_cells] {
    puts $channel "module $cell ();\nendmodule"
  }
  close $channel
  file rename -force $physical.part $physical
}
read_verilog $physical

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {[catch {read_verilog [file join $folder $netlist_name]} message]} {
  if {$netlist_name in $owned} {
    result FAIL $netlist_name "not read: [first_line $message]"
    drop $netlist_name
  }
  stop "$netlist_name not read"
}
if {[catch {link_design $level} message] || [llength [get_ports -quiet *]] == 0} {
  if {$netlist_name in $owned} {
    result FAIL $netlist_name "module $level not linked: [first_line $message]"
    drop $netlist_name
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

if {$netlist_name in $owned} {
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
  drop $netlist_name
} elseif {[llength $unlinked] > 0} {
  stop "instances without a timing view: [llength $unlinked]"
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

# Read without a name. A SPEF read with -name stays apart from the timing
# corner in this OpenSTA, and every path is then timed with pin loads and
# no wire, while report_parasitic_annotation -name still finds it complete.
set spef [file join $folder $spef_name]
set design ""
if {[file exists $spef]} {
  set channel [open $spef r]
  regexp {\*DESIGN\s+"?([^"\s]+)"?} [read $channel 4000] -> design
  close $channel
}
if {[catch {read_spef $spef} message]} {
  if {$spef_name in $owned} {
    result FAIL $spef_name "not read: [first_line $message]"
    drop $spef_name
  }
  stop "$spef_name not read"
}

# Drivers that report_parasitic_annotation lists, by kind
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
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
if {$spef_name in $owned} {
  if {[llength $problems] > 0} {
    result FAIL $spef_name [join $problems "; "]
  } else {
    result PASS $spef_name "design $level, every loaded driver annotated at $session_corner ($unloaded unloaded inputs)"
  }
  drop $spef_name
} elseif {[llength $problems] > 0} {
  stop "$spef_name does not annotate the netlist"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clocks propagated through the routed tree, on-chip variation with the
# SDC's derates, and the asynchronous and gating checks timed as well
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[catch {read_sdc [file join $folder $sdc_name]} message]} {
  result FAIL $sdc_name:$suffix "not read: [first_line $message]"
  exit 0
}
set_operating_conditions -analysis_type on_chip_variation

# The SDC's port delays ask for clock arrivals, after which the timer keeps
# the reduced wire models of that moment. Reading the SPEF again brings
# the later set_load and driving cells into them.
read_spef $spef

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set clocks [llength [all_clocks]]
set slacks {}
set untimed {}
foreach path_delay {max min} {
  set path_end [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {[llength $path_end] == 0} {
    lappend untimed [expr {$path_delay eq "max" ? "setup" : "hold"}]
  } else {
    lappend slacks [format %.1f [sta::time_sta_ui [[lindex $path_end 0] slack]]]
  }
}

# Worst path of each check, for the reader
sta::redirect_file_begin [file join $work timing_${level}_${mode}_$suffix.paths]
foreach path_delay {max min} {
  report_checks -path_delay $path_delay -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end

if {$clocks == 0} {
  result FAIL $sdc_name:$suffix "no clock defined"
} elseif {[llength $untimed] > 0} {
  result FAIL $sdc_name:$suffix "no timed path for [join $untimed { or }]"
} else {
  # Worst setup and hold for the comparison with sign-off
  set channel [open [file join $work timing_${level}_${mode}_$suffix.slack] w]
  puts $channel "setup [lindex $slacks 0]\nhold [lindex $slacks 1]"
  close $channel
  set noun [expr {$clocks == 1 ? "clock" : "clocks"}]
  result PASS $sdc_name:$suffix "$clocks $noun at $session_corner, worst setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
}
