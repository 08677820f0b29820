# ----------------------------------------------------------------------------
# shift_select_session.tcl  Scan enables of hold-exempt flops, one level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set level    $::env(SELECT_LEVEL)
set patterns $::env(SELECT_PATTERNS)
set output   $::env(SELECT_OUT)

source_flow_settings $level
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

# The top links the partition's netlist as its module
foreach lib [concat [cell_libs SS] $sram_libs] {
  read_liberty $lib
}
foreach netlist $::env(SELECT_NETLISTS) {
  read_verilog $netlist
}
link_design $level

# ----------------------------------------------------------------------------
# Scan enable source
# ----------------------------------------------------------------------------

proc counted {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

# Walks back from a pin to the driver of its net, through cells whose only
# input is passed straight (buffer) or inverted (inverter). Returns
# {1 text} when the walk ends at the scan enable port with an even number
# of inversions, else {0 reason}.
proc enable_source {pin} {
  global scan_enable_port
  set buffers 0
  set inverters 0
  set current $pin
  set passed [dict create]
  while {1} {
    set net [get_nets -quiet -of_objects $current]
    if {[llength $net] == 0} {
      return [list 0 "[get_full_name $current] is not connected"]
    }
    set drivers {}
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        lappend drivers [list port $port]
      }
    }
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        lappend drivers [list pin $candidate]
      }
    }
    # A net inside a partition instance with no driver there is driven
    # through the instance's input pin of the same name
    if {[llength $drivers] == 0} {
      set boundary [get_pins -quiet [get_full_name $net]]
      if {[llength $boundary] == 1 && [get_property $boundary is_hierarchical]
          && [get_property $boundary direction] eq "input"
          && ![dict exists $passed [get_full_name $boundary]]} {
        dict set passed [get_full_name $boundary] 1
        set current $boundary
        continue
      }
    }
    if {[llength $drivers] != 1} {
      return [list 0 "net [get_full_name $net] has [llength $drivers] drivers"]
    }
    lassign [lindex $drivers 0] kind driver

    if {$kind eq "port"} {
      set name [get_full_name $driver]
      if {$name ne $scan_enable_port} {
        return [list 0 "driven from port $name through [counted $buffers buffer] and [counted $inverters inverter]"]
      }
      if {$inverters % 2} {
        return [list 0 "driven from $name through [counted $buffers buffer] and [counted $inverters inverter], so it is low while $name is high"]
      }
      return [list 1 "from $name through [counted $buffers buffer] and [counted $inverters inverter]"]
    }

    set cell [get_cells -of_objects $driver]
    set ref  [get_property $cell ref_name]
    if {[dict exists $passed [get_full_name $cell]]} {
      return [list 0 "the walk meets [get_full_name $cell] twice"]
    }
    dict set passed [get_full_name $cell] 1
    set liberty_port [$driver liberty_port]
    set function [expr {$liberty_port eq "NULL" ? "" : [$liberty_port function]}]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] == 1} {
      set input_name [get_property [lindex $inputs 0] lib_pin_name]
      if {$function eq $input_name} {
        incr buffers
        set current [lindex $inputs 0]
        continue
      }
      if {$function eq "!$input_name"} {
        incr inverters
        set current [lindex $inputs 0]
        continue
      }
    }
    return [list 0 "driven by [get_full_name $cell] ($ref, function '$function') after [counted $buffers buffer] and [counted $inverters inverter]"]
  }
}

# ----------------------------------------------------------------------------
# Hold-exempt flops
# ----------------------------------------------------------------------------

set seen [dict create]
foreach pattern $patterns {
  set pins [get_pins -quiet $pattern]
  record pattern $pattern [llength $pins]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set instance [get_full_name $cell]
    if {[dict exists $seen $instance]} {
      continue
    }
    dict set seen $instance 1
    set ref [get_property $cell ref_name]
    set data_pin [get_property $pin lib_pin_name]

    set liberty_cell [$cell liberty_cell]
    if {$liberty_cell eq "NULL"} {
      record flop $instance $ref "" $data_pin 0 "$ref is no Liberty cell"
      continue
    }
    sta::redirect_string_begin
    report_lib_cell $liberty_cell
    set listing [sta::redirect_string_end]
    set liberty_file ""
    regexp -line {^File (.*)$} $listing -> liberty_file

    set enable ""
    foreach candidate [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $candidate lib_pin_name] eq $scan_enable_pin} {
        set enable $candidate
      }
    }
    if {$enable eq ""} {
      record flop $instance $ref $liberty_file $data_pin 0 "$ref has no $scan_enable_pin pin"
      continue
    }
    record flop $instance $ref $liberty_file $data_pin {*}[enable_source $enable]
  }
}

# ----------------------------------------------------------------------------
# Hold-exempt ports
# ----------------------------------------------------------------------------

# Every timing check that a hold-exempt input port reaches must be a scan
# flop's D pin or a clock gate's enable, each with its scan enable pin on
# the scan enable port. The clock gates' scan enables are judged before
# they are opened below.
set port_patterns [expr {[info exists ::env(SELECT_PORTS)] ? $::env(SELECT_PORTS) : ""}]
if {[llength $port_patterns] > 0} {
  set gate_enables [dict create]
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  foreach gate $gates {
    set test_enable ""
    foreach pin [get_pins -quiet -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq $scan_enable_pin} {
        set test_enable $pin
      }
    }
    if {$test_enable eq ""} {
      dict set gate_enables [get_full_name $gate] [list 0 "[get_property $gate ref_name] has no $scan_enable_pin pin"]
    } else {
      dict set gate_enables [get_full_name $gate] [enable_source $test_enable]
    }
  }

  # With scan_en held high OpenSTA passes no rising edge through a clock
  # gate, and its flops would have no checks: the gates' test enables are
  # left open in this session, as in the flat shift sessions
  foreach gate $gates {
    foreach pin [get_pins -quiet -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq $scan_enable_pin} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] > 0} {
          disconnect_pin $net $pin
        }
      }
    }
  }
  read_sdc $::env(SELECT_SDC)

  set ports {}
  foreach pattern $port_patterns {
    set found [get_ports -quiet $pattern]
    set names {}
    foreach port $found {
      if {[get_property $port direction] eq "input"} {
        lappend ports $port
        lappend names [get_full_name $port]
      }
    }
    record port_pattern $pattern [llength $names] {*}$names
  }

  # Setup paths stand for the checks: the exception removes only hold
  set ends {}
  if {[llength $ports] > 0} {
    set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  set checked [dict create]
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[dict exists $checked $name]} {
      continue
    }
    dict set checked $name 1
    if {[$pin is_top_level_port]} {
      record other $name "output port"
      continue
    }
    set cell [get_cells -of_objects $pin]
    set instance [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set lib_pin [get_property $pin lib_pin_name]
    set liberty_cell [$cell liberty_cell]
    set liberty_file ""
    if {$liberty_cell ne "NULL"} {
      sta::redirect_string_begin
      report_lib_cell $liberty_cell
      set listing [sta::redirect_string_end]
      regexp -line {^File (.*)$} $listing -> liberty_file
    }
    if {[dict exists $gate_enables $instance]} {
      if {$lib_pin ne "ENA"} {
        record other $name "pin $lib_pin of clock gate $ref"
      } else {
        record gate $instance $ref $liberty_file $lib_pin {*}[dict get $gate_enables $instance]
      }
      continue
    }
    if {$lib_pin ne "D"} {
      record other $name "pin $lib_pin of $ref"
      continue
    }
    set enable ""
    foreach candidate [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $candidate lib_pin_name] eq $scan_enable_pin} {
        set enable $candidate
      }
    }
    if {$enable eq ""} {
      record flop $instance $ref $liberty_file $lib_pin 0 "$ref has no $scan_enable_pin pin"
    } elseif {![dict exists $seen $instance]} {
      dict set seen $instance 1
      record flop $instance $ref $liberty_file $lib_pin {*}[enable_source $enable]
    }
  }
  record reached [dict size $checked]
}

record done
close $report
