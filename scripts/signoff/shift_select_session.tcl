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

record done
close $report
