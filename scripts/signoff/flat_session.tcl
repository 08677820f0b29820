# ----------------------------------------------------------------------------
# flat_session.tcl  Flat timing of both levels, one mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set top       $::env(FLAT_TOP)
set output    $::env(FLAT_OUT)
set offsets   [env_or FLAT_OFFSETS ""]

source_flow_settings $top
if {[info commands suppress_message] ne ""} {
  source $kit_dir/liberty_suppressions.tcl
}

set report [open $output w]
proc record {args} {
  global report
  puts $report $args
  flush $report
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [concat [cell_libs $corner] $sram_libs] {
  read_liberty $lib
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

set partitions [get_cells -quiet -filter "ref_name == $partition_master" *]
record partitions [llength $partitions]

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through a clock gate whose ENA is held high
# by a tie cell, so its flops would have no clock arrival. Such enables are
# disconnected, which passes the clock as sign-off times it. Gates inside
# each partition instance are found by the hierarchical search. read_spef
# warns that those enables are not on their nets (1651), as expected.
set released 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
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
record released $released

# In shift mode scan_en holds every clock gate's SE high, and OpenSTA then
# passes only the falling edge, which leaves rising-edge flops unclocked.
# Shift sessions leave those SE pins open too, as the flow's shift hold
# repair does. A test enable driven by a tie cell is kept, so that a gate
# tied open shows as unclocked flops.
set test_released 0
if {$mode eq "shift"} {
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set test_enable ""
    foreach pin [get_pins -quiet -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        set test_enable $pin
      }
    }
    if {$test_enable eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $test_enable]
    if {[llength $net] == 0} {
      continue
    }
    set tied 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"
          && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set tied 1
      }
    }
    if {!$tied} {
      disconnect_pin $net $test_enable
      incr test_released
    }
  }
}
record test_enables_released $test_released

# Before the tree the constraints keep clocks ideal, as the flow does
if {$::env(FLAT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_TOP_SDC)

# ----------------------------------------------------------------------------
# Partition exceptions
# ----------------------------------------------------------------------------

# The partition's own exceptions (crossings, reset and scan bounds) are read
# again under each instance. Its pins and cells take the instance's path,
# its clocks the top clock on the same pin. Clocks, derates, drivers, loads,
# delays and case analysis come from the top's constraints. An exception
# that names a partition pin is left to the top's constraints, and one that
# matches nothing here fails the session.
set applied 0
set left_to_top 0

proc partition_ignored {args} {
  return ""
}

proc partition_ports {args} {
  set tokens {}
  foreach argument $args {
    if {[string index $argument 0] ne "-"} {
      foreach pattern $argument {
        lappend tokens port:$pattern
      }
    }
  }
  return $tokens
}

proc partition_objects {command instance args} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set argument [lindex $args $index]
    if {$argument eq "-quiet"} {
      lappend options $argument
    } elseif {$argument eq "-hierarchical"} {
      # The partition's netlist is flat, so its cells lie one level below
      # the instance, where a hierarchical search would not match the path
    } elseif {$argument eq "-filter"} {
      incr index
      lappend options -filter [lindex $args $index]
    } elseif {[string index $argument 0] eq "-"} {
      error "$command $argument is not read in a partition's exceptions"
    } else {
      foreach pattern $argument {
        lappend patterns $instance/$pattern
      }
    }
  }
  return [eval [concat [list $command -quiet] $options [list $patterns]]]
}

proc partition_clocks {clock_map args} {
  set names {}
  foreach argument $args {
    if {[string index $argument 0] eq "-"} {
      continue
    }
    foreach pattern $argument {
      if {![dict exists $clock_map $pattern]} {
        error "partition clock $pattern has no top clock"
      }
      lappend names [dict get $clock_map $pattern]
    }
  }
  return [get_clocks $names]
}

# OpenSTA parses every calling command as a list to name an SDC line, and
# neither the partition's lines nor {*} are lists. Exceptions are therefore
# collected in the partition's interpreter and applied from here, and no
# procedure here calls OpenSTA with {*}.
set collected {}

proc partition_collect {command args} {
  global collected
  lappend collected [list $command {*}$args]
}

proc partition_exception {command args} {
  global applied left_to_top
  foreach argument $args {
    if {[string match port:* [lindex $argument 0]]} {
      incr left_to_top
      return
    }
  }
  foreach option {-from -to -through} {
    set position [lsearch -exact $args $option]
    if {$position >= 0 && [llength [lindex $args [expr {$position + 1}]]] == 0} {
      error "$command $option matches nothing: $args"
    }
  }
  eval [linsert $args 0 $command]
  incr applied
}

proc apply_partition_exceptions {sdc_file instance clock_map} {
  set channel [open $sdc_file r]
  set text [read $channel]
  close $channel

  set child [interp create -safe]
  foreach command {create_clock create_generated_clock set_clock_uncertainty
                   set_propagated_clock set_clock_latency set_clock_transition
                   set_timing_derate set_case_analysis set_driving_cell set_load
                   set_input_delay set_output_delay set_input_transition
                   set_max_transition set_max_capacitance set_max_fanout
                   set_units source at_mean_arrival mean_clock_arrival} {
    interp alias $child $command {} partition_ignored
  }
  $child eval {namespace eval ::clock_arrival {}}
  interp alias $child ::clock_arrival::measure {} partition_ignored
  foreach command {get_ports all_inputs all_outputs} {
    interp alias $child $command {} partition_ports
  }
  foreach command {get_pins get_cells get_nets} {
    interp alias $child $command {} partition_objects $command $instance
  }
  interp alias $child get_clocks {} partition_clocks $clock_map
  interp alias $child all_clocks {} partition_clocks $clock_map [dict keys $clock_map]
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    interp alias $child $command {} partition_collect $command
  }
  global collected
  set collected {}
  set status [catch {$child eval $text} message]
  interp delete $child
  if {$status} {
    error "$instance: $message"
  }
  foreach entry $collected {
    eval [linsert $entry 0 partition_exception]
  }
}

set partition_sdc $::env(FLAT_PORT_SDC)
foreach cell $partitions {
  set instance [get_full_name $cell]
  regexp {(\d+)$} $instance -> number
  set clock_map [dict create]
  foreach {pin_clock top_clock} $partition_clocks {
    set top_clock [format $top_clock $number]
    if {[llength [get_clocks -quiet $top_clock]] > 0} {
      dict set clock_map $pin_clock $top_clock
    }
  }
  if {[catch {apply_partition_exceptions $partition_sdc $instance $clock_map} message]} {
    record error "partition exceptions not read: $message"
    close $report
    exit 1
  }
}
record exceptions $applied $left_to_top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach cell $partitions {
  read_spef -path [get_full_name $cell] $::env(FLAT_PORT_SPEF)
}

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

# Failing endpoints are listed once and summed by capturing clock
foreach {check path_delay} {setup max hold min} {
  set total  [dict create]
  set count  [dict create]
  set least  [dict create]
  foreach path_end [find_timing_paths -path_delay $path_delay -slack_max 0 \
                      -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [$path_end target_clk]
    set name [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [$path_end slack]
    dict incr count $name
    if {![dict exists $total $name]} {
      dict set total $name 0.0
      dict set least $name $slack
    }
    dict set total $name [expr {[dict get $total $name] + $slack}]
    if {$slack < [dict get $least $name]} {
      dict set least $name $slack
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    foreach path_end [find_timing_paths -path_delay $path_delay -to $clock -group_path_count 1] {
      set worst [$path_end slack]
    }
    if {$worst eq ""} {
      record $check $name none 0 0
      continue
    }
    set failing [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
    set sum [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
    record $check $name [format %.1f [sta::time_sta_ui $worst]] [format %.1f [sta::time_sta_ui $sum]] $failing
  }
  # A bound with no capturing clock (set_max_delay to a pin or an
  # unclocked port) is judged by its failing endpoints alone
  if {[dict exists $count unclocked]} {
    record $check unclocked [format %.1f [sta::time_sta_ui [dict get $least unclocked]]] \
      [format %.1f [sta::time_sta_ui [dict get $total unclocked]]] [dict get $count unclocked]
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Only when FLAT_SETUP_PATHS or FLAT_HOLD_PATHS names a folder. A folder
# rather than a file, so that every session of one flat_timing run writes
# its own report.
foreach {check path_delay variable} {setup max FLAT_SETUP_PATHS hold min FLAT_HOLD_PATHS} {
  set path_folder [env_or $variable ""]
  if {$path_folder eq ""} {
    continue
  }
  file mkdir $path_folder
  set path_report [file join $path_folder $mode.$corner.$check.txt]
  sta::redirect_file_begin $path_report
  report_checks -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1
  sta::redirect_file_end
  record ${check}_paths $path_report
}

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------

# Every register clock pin, flops and latches, must see both edges of a
# clock. A register without them has no setup or hold check at all.
set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}
set registers 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  incr registers
  if {![has_clock_arrival $pin $clock_sources]} {
    if {$unclocked < 5} {
      record unclocked_pin [get_full_name $pin]
    }
    incr unclocked
  }
}
record registers $registers $unclocked

# ----------------------------------------------------------------------------
# core_clk insertion and skew
# ----------------------------------------------------------------------------

# Latest rising arrival at every flop's clock pin, and at each SRAM clock
# pin. Pins of the offset table count for insertion only.
if {$mode eq "func" && [llength [get_clocks -quiet core_clk]] > 0} {
  set rows {}
  if {$offsets ne ""} {
    set rows [read_offset_table $offsets]
  }
  set sinks [dict create]
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }

  set counted 0
  set offset_pins 0
  set unreached 0
  set insertion_pin ""
  set early_pin ""
  set late_pin ""
  dict for {name pin} $sinks {
    set arrival [clock_arrival $pin [get_clocks core_clk]]
    if {$arrival eq ""} {
      if {$unreached < 5} {
        record unclocked_sink $name
      }
      incr unreached
      continue
    }
    if {$insertion_pin eq "" || $arrival > $insertion} {
      set insertion $arrival
      set insertion_pin $name
    }
    if {$rows ne {} && [offset_row $rows $name] ne ""} {
      incr offset_pins
      continue
    }
    incr counted
    if {$early_pin eq "" || $arrival < $early} {
      set early $arrival
      set early_pin $name
    }
    if {$late_pin eq "" || $arrival > $late} {
      set late $arrival
      set late_pin $name
    }
  }
  record sinks $counted $offset_pins $unreached
  if {$counted > 0} {
    record insertion [format %.1f $insertion] $insertion_pin
    record skew [format %.1f [expr {$late - $early}]] $early_pin [format %.1f $early] $late_pin [format %.1f $late]
  }
}

record done
close $report
