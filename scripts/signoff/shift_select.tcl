#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# shift_select.tcl  Hold-exempt flops take SI while scan_en is high
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set selected {}
foreach argument $argv {
  if {$argument ni $levels} {
    puts "shift_select.tcl: $argument is not a level ($levels)"
    exit 2
  }
  lappend selected $argument
}
if {[llength $selected] == 0} {
  set selected $levels
}
set folder $work_root/shift_select

proc level_sdc {level mode} {
  global project_root
  return [file normalize [env_or SIGNOFF_SDC_${level}_$mode $project_root/constraints/${level}_$mode.sdc]]
}

# ----------------------------------------------------------------------------
# Hold exceptions of the shift constraints
# ----------------------------------------------------------------------------

# The constraints are run in a safe interpreter in which only the object
# queries and the path exceptions do anything. Queries return their
# patterns tagged by kind (pin:u_sync.first_stage*/D).
proc sdc_objects {kind args} {
  set tokens {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set argument [lindex $args $index]
    if {$argument in {-filter -of_objects}} {
      incr index
    } elseif {[string index $argument 0] ne "-"} {
      foreach pattern $argument {
        lappend tokens $kind:$pattern
      }
    }
  }
  return $tokens
}

proc sdc_collect {command args} {
  global collected
  lappend collected [list $command {*}$args]
}

# Each exception that relaxes hold, as {command arguments}
proc hold_exceptions {sdc_file} {
  global collected
  set channel [open $sdc_file r]
  set text [read $channel]
  close $channel

  set child [interp create -safe]
  $child eval {proc unknown {args} {return ""}}
  foreach {command kind} {get_pins pin get_ports port get_cells cell get_nets net get_clocks clock} {
    interp alias $child $command {} sdc_objects $kind
  }
  foreach command {set_false_path set_multicycle_path} {
    interp alias $child $command {} sdc_collect $command
  }
  set collected {}
  set status [catch {$child eval $text} message]
  interp delete $child
  if {$status} {
    error "$sdc_file could not be read: $message"
  }

  # A false path without -setup covers hold too, a multicycle path only
  # with -hold
  set exceptions {}
  foreach entry $collected {
    set command [lindex $entry 0]
    set arguments [lrange $entry 1 end]
    if {$command eq "set_false_path" && ("-hold" in $arguments || "-setup" ni $arguments)} {
      lappend exceptions $entry
    } elseif {$command eq "set_multicycle_path" && "-hold" in $arguments} {
      lappend exceptions $entry
    }
  }
  return $exceptions
}

# Pin patterns that an exception ends on, from -to, -rise_to and -fall_to
proc exception_targets {entry} {
  set targets {}
  set arguments [lrange $entry 1 end]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    if {[lindex $arguments $index] in {-to -rise_to -fall_to}} {
      incr index
      lappend targets {*}[lindex $arguments $index]
    }
  }
  return $targets
}

# Port patterns that an exception starts from, from -from, -rise_from and
# -fall_from
proc exception_sources {entry} {
  set sources {}
  set arguments [lrange $entry 1 end]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    if {[lindex $arguments $index] in {-from -rise_from -fall_from}} {
      incr index
      foreach source [lindex $arguments $index] {
        if {[string match port:* $source]} {
          lappend sources [string range $source 5 end]
        }
      }
    }
  }
  return $sources
}

# ----------------------------------------------------------------------------
# Liberty next-state functions
# ----------------------------------------------------------------------------

# next_state of the one ff group of a cell, read from its Liberty file
set liberty_texts [dict create]

proc liberty_next_state {file cell} {
  global liberty_texts
  if {![dict exists $liberty_texts $file]} {
    if {![file exists $file]} {
      error "Liberty file $file does not exist"
    }
    set channel [open $file r]
    dict set liberty_texts $file [read $channel]
    close $channel
  }
  set text [dict get $liberty_texts $file]
  set name [regsub -all {\W} $cell {\\&}]
  set header [string map [list NAME $name] {\mcell\s*\(\s*"?NAME"?\s*\)\s*\{}]
  if {![regexp -indices $header $text found]} {
    error "$cell is not in $file"
  }
  set start [lindex $found 1]
  set end [string length $text]
  if {[regexp -indices -start $start {\mcell\s*\(} $text next]} {
    set end [lindex $next 0]
  }
  set body [string range $text $start $end]
  set groups [regexp -all {\mff\s*\(} $body]
  if {$groups != 1} {
    error "$cell has [expr {$groups == 0 ? "no ff group" : "$groups ff groups"}] in $file"
  }
  if {![regexp {\mff\s*\([^)]*\)\s*\{(.*)$} $body -> group]
      || ![regexp {\mnext_state\s*:\s*"((?:[^"\\]|\\.)*)"} $group -> expression]} {
    error "the ff group of $cell in $file has no next_state"
  }
  return [string trim [regsub -all {\\\n} $expression ""]]
}

# Liberty Boolean expressions, with OpenSTA's precedence: ! and ' first,
# then ^, then * & and juxtaposition, then + and |. Each is turned into a
# Tcl expression over value(N), where N indexes the variable list.
proc parse_expression {expression} {
  global parse_tokens parse_position parse_variables
  set parse_tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_.\[\]]*|[!'()+|*&^]|\S} $expression]
  set parse_position 0
  set parse_variables {}
  set code [parse_or]
  if {$parse_position < [llength $parse_tokens]} {
    error "'$expression' has '[lindex $parse_tokens $parse_position]' where it should end"
  }
  return [list $code $parse_variables]
}

proc parse_peek {} {
  global parse_tokens parse_position
  return [lindex $parse_tokens $parse_position]
}

proc parse_or {} {
  global parse_position
  set code [parse_and]
  while {[parse_peek] in {+ |}} {
    incr parse_position
    set code "($code || [parse_and])"
  }
  return $code
}

proc parse_and {} {
  global parse_position
  set code [parse_xor]
  while {1} {
    set token [parse_peek]
    if {$token in {* &}} {
      incr parse_position
    } elseif {$token eq "" || $token in {+ | ) ^ '}} {
      break
    }
    set code "($code && [parse_xor])"
  }
  return $code
}

proc parse_xor {} {
  global parse_position
  set code [parse_unary]
  while {[parse_peek] eq "^"} {
    incr parse_position
    set code "($code != [parse_unary])"
  }
  return $code
}

proc parse_unary {} {
  global parse_tokens parse_position parse_variables
  set token [parse_peek]
  if {$token eq "!"} {
    incr parse_position
    return "(![parse_unary])"
  }
  incr parse_position
  if {$token eq "("} {
    set code [parse_or]
    if {[parse_peek] ne ")"} {
      error "unbalanced parenthesis"
    }
    incr parse_position
  } elseif {$token in {0 1}} {
    set code $token
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    set index [lsearch -exact $parse_variables $token]
    if {$index < 0} {
      set index [llength $parse_variables]
      lappend parse_variables $token
    }
    set code "\$value($index)"
  } else {
    error "unexpected '$token'"
  }
  while {[parse_peek] eq "'"} {
    incr parse_position
    set code "(!$code)"
  }
  return $code
}

proc evaluate {code values} {
  set index 0
  foreach bit $values {
    set value($index) $bit
    incr index
  }
  return [expr $code]
}

# Reason why a next-state function is no scan flop that ignores its data
# pin while its enable is high, or "" when it is one. Every assignment of
# the other inputs is tried.
proc select_fault {expression data enable} {
  lassign [parse_expression $expression] code variables
  if {$enable ni $variables} {
    return "next_state '$expression' does not use $enable"
  }
  if {$data ni $variables} {
    return "next_state '$expression' does not use $data"
  }
  set others {}
  foreach variable $variables {
    if {$variable ni [list $data $enable]} {
      lappend others $variable
    }
  }
  set follows_in_function 0
  for {set combination 0} {$combination < (1 << [llength $others])} {incr combination} {
    foreach enable_value {0 1} {
      set results {}
      foreach data_value {0 1} {
        set values {}
        foreach variable $variables {
          if {$variable eq $data} {
            lappend values $data_value
          } elseif {$variable eq $enable} {
            lappend values $enable_value
          } else {
            lappend values [expr {($combination >> [lsearch -exact $others $variable]) & 1}]
          }
        }
        lappend results [evaluate $code $values]
      }
      if {[lindex $results 0] == [lindex $results 1]} {
        continue
      }
      if {$enable_value == 0} {
        set follows_in_function 1
        continue
      }
      set setting "$enable=1"
      foreach variable $others {
        append setting ", $variable=[expr {($combination >> [lsearch -exact $others $variable]) & 1}]"
      }
      return "next_state '$expression' follows $data with $setting"
    }
  }
  if {!$follows_in_function} {
    return "next_state '$expression' never follows $data, so the cell is no scan flop"
  }
  return ""
}

# The statetable of a clock gate, as {inputs rows}, each row {values next}
proc liberty_statetable {file cell} {
  global liberty_texts
  if {![dict exists $liberty_texts $file]} {
    if {![file exists $file]} {
      error "Liberty file $file does not exist"
    }
    set channel [open $file r]
    dict set liberty_texts $file [read $channel]
    close $channel
  }
  set text [dict get $liberty_texts $file]
  set name [regsub -all {\W} $cell {\\&}]
  set header [string map [list NAME $name] {\mcell\s*\(\s*"?NAME"?\s*\)\s*\{}]
  if {![regexp -indices $header $text found]} {
    error "$cell is not in $file"
  }
  set start [lindex $found 1]
  set end [string length $text]
  if {[regexp -indices -start $start {\mcell\s*\(} $text next]} {
    set end [lindex $next 0]
  }
  set body [string range $text $start $end]
  if {![regexp {\mstatetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)\s*\{\s*(?:\\\s*)?table\s*:\s*"((?:[^"\\]|\\.)*)"} $body -> inputs internal table]} {
    error "$cell has no statetable in $file"
  }
  set inputs [regexp -all -inline {\S+} $inputs]
  set table [regsub -all {\\\n} $table ""]
  set rows {}
  foreach row [split $table ,] {
    set fields [split $row :]
    if {[llength $fields] != 3} {
      error "statetable row '[string trim $row]' of $cell has [llength $fields] fields"
    }
    set values [string trim [lindex $fields 0]]
    set next   [string trim [lindex $fields 2]]
    if {[llength $values] != [llength $inputs]} {
      error "statetable row '[string trim $row]' of $cell has [llength $values] inputs for [llength $inputs]"
    }
    lappend rows [list $values $next]
  }
  return [list $inputs $rows]
}

# Reason why a clock gate's statetable does not ignore its enable while its
# test enable is high, or "" when it does. Each row's don't-cares are
# expanded, and the next state is compared for both enable values under
# every setting of the other inputs.
proc gate_fault {statetable enable test_enable} {
  lassign $statetable inputs rows
  if {$enable ni $inputs} {
    return "its statetable does not use $enable"
  }
  if {$test_enable ni $inputs} {
    return "its statetable does not use $test_enable"
  }
  set next [dict create]
  foreach row $rows {
    lassign $row values state
    set settings {{}}
    foreach value $values {
      set expanded {}
      foreach setting $settings {
        switch -- $value {
          L       { lappend expanded [concat $setting 0] }
          H       { lappend expanded [concat $setting 1] }
          -       { lappend expanded [concat $setting 0] [concat $setting 1] }
          default { return "its statetable has input value '$value'" }
        }
      }
      set settings $expanded
    }
    foreach setting $settings {
      if {[dict exists $next $setting] && [dict get $next $setting] ne $state} {
        return "its statetable gives [dict get $next $setting] and $state for $inputs = $setting"
      }
      dict set next $setting $state
    }
  }
  set enable_index [lsearch -exact $inputs $enable]
  set test_index   [lsearch -exact $inputs $test_enable]
  set follows_in_function 0
  for {set combination 0} {$combination < (1 << [llength $inputs])} {incr combination} {
    set setting {}
    for {set index 0} {$index < [llength $inputs]} {incr index} {
      lappend setting [expr {($combination >> $index) & 1}]
    }
    if {[lindex $setting $enable_index] != 0} {
      continue
    }
    set other [lreplace $setting $enable_index $enable_index 1]
    foreach candidate [list $setting $other] {
      if {![dict exists $next $candidate]} {
        return "its statetable has no row for $inputs = $candidate"
      }
    }
    if {[dict get $next $setting] eq [dict get $next $other]} {
      continue
    }
    if {[lindex $setting $test_index] == 0} {
      set follows_in_function 1
      continue
    }
    return "its statetable follows $enable with $inputs = $setting"
  }
  if {!$follows_in_function} {
    return "its statetable never follows $enable, so the cell is no clock gate"
  }
  return ""
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

set views [dict create]
foreach level $levels {
  if {$level eq "wta_port" || $level in $selected} {
    if {[catch {dict set views $level [level_views $level]} message]} {
      result FAIL $level/views $message
      continue
    }
  }
}

foreach level $selected {
  set sdc_file [level_sdc $level shift]
  if {![file exists $sdc_file]} {
    result FAIL $level/constraints "$sdc_file does not exist"
    continue
  }
  if {[catch {set exceptions [hold_exceptions $sdc_file]} message]} {
    result FAIL $level/constraints $message
    continue
  }

  # Exceptions that end on D pins are judged by those pins, exceptions from
  # input ports with no end by every check that the ports reach
  set patterns {}
  set port_patterns {}
  set others 0
  foreach entry $exceptions {
    set targets [exception_targets $entry]
    set ends_on_data 0
    foreach target $targets {
      if {[string match pin:*/D $target]} {
        lappend patterns [string range $target 4 end]
        set ends_on_data 1
      }
    }
    set sources [exception_sources $entry]
    if {!$ends_on_data && [llength $targets] == 0 && [llength $sources] > 0} {
      lappend port_patterns {*}$sources
    } elseif {!$ends_on_data} {
      incr others
    }
  }
  set shown [string map [list $project_root/ ""] $sdc_file]
  if {$others > 0} {
    note "$level: $others of the hold exceptions in $shown end on no D pin and are not judged here"
  }
  if {[llength $patterns] == 0 && [llength $port_patterns] == 0} {
    note "$level: no hold exception in $shown ends on a D pin or starts at a port, so there is nothing to prove"
    continue
  }
  if {[llength $patterns] > 0} {
    note "$level: [llength $patterns] D pin patterns of hold exceptions in $shown ([join $patterns {, }])"
  }
  if {[llength $port_patterns] > 0} {
    note "$level: [llength $port_patterns] port patterns of hold exceptions from ports in $shown ([join $port_patterns {, }]); every check they reach is judged"
  }

  if {![dict exists $views $level] || ![dict exists $views wta_port]} {
    result FAIL $level/netlist "no netlist"
    continue
  }
  note [describe_views [dict get $views $level]]
  set netlists [list [dict get $views wta_port netlist]]
  if {$level ne "wta_port"} {
    lappend netlists [dict get $views $level netlist]
  }
  set missing 0
  foreach netlist $netlists {
    if {![file exists $netlist]} {
      result FAIL $level/netlist "$netlist does not exist"
      incr missing
    }
  }
  if {$missing > 0} {
    continue
  }

  file mkdir $folder
  set out $folder/$level.txt
  file delete -force $out
  set ran [sta_run $folder/$level.log $signoff_dir/shift_select_session.tcl \
    [list SELECT_LEVEL $level SELECT_PATTERNS $patterns SELECT_PORTS $port_patterns \
       SELECT_SDC $sdc_file SELECT_NETLISTS $netlists SELECT_OUT $out]]
  if {!$ran || [catch {set pairs [read_pairs $out]}] || ![dict exists $pairs done]} {
    result FAIL $level/session "the sta session did not finish, see $folder/$level.log"
    continue
  }

  # One line per flop: its cell's function, then its scan enable
  set channel [open $out r]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    switch -- [lindex $line 0] {
      pattern {
        lassign $line - pattern count
        if {$count == 0} {
          result FAIL $level/$pattern "matches no pin of the netlist"
        }
      }
      port_pattern {
        lassign $line - pattern count
        if {$count == 0} {
          result FAIL $level/$pattern "matches no port of the netlist"
        } else {
          note "$level: $pattern matches [llength [lrange $line 3 end]] input port(s) ([lindex $line 3] ...)"
        }
      }
      reached {
        lassign $line - count
        note "$level: the hold-exempt ports reach $count timing checks"
        if {$count == 0} {
          result FAIL $level/ports "the hold-exempt ports reach no timing check, so the session read no paths"
        }
      }
      other {
        lassign $line - pin text
        result FAIL $level/$pin "a hold-exempt port reaches it, and it is $text"
      }
      gate {
        lassign $line - instance ref liberty_file enable_pin enable_ok enable_text
        set faults {}
        if {[catch {set statetable [liberty_statetable $liberty_file $ref]} message]} {
          lappend faults $message
        } elseif {[set fault [gate_fault $statetable $enable_pin $scan_enable_pin]] ne ""} {
          lappend faults $fault
        }
        if {!$enable_ok} {
          lappend faults "$scan_enable_pin is $enable_text"
        }
        if {[llength $faults] > 0} {
          result FAIL $level/$instance "$ref: [join $faults {; }]"
        } else {
          result PASS $level/$instance "$ref passes every clock edge while $scan_enable_pin is high, whatever $enable_pin is, $scan_enable_pin $enable_text"
        }
      }
      flop {
        lassign $line - instance ref liberty_file data_pin enable_ok enable_text
        set faults {}
        if {[catch {set expression [liberty_next_state $liberty_file $ref]} message]} {
          lappend faults $message
        } elseif {[catch {set fault [select_fault $expression $data_pin $scan_enable_pin]} message]} {
          lappend faults "next_state '$expression' could not be read: $message"
        } elseif {$fault ne ""} {
          lappend faults $fault
        }
        if {!$enable_ok} {
          lappend faults "$scan_enable_pin is $enable_text"
        }
        if {[llength $faults] > 0} {
          result FAIL $level/$instance "$ref: [join $faults {; }]"
        } else {
          result PASS $level/$instance "$ref ignores $data_pin while $scan_enable_pin is high (next_state '$expression'), $scan_enable_pin $enable_text"
        }
      }
    }
  }
}

finish shift_select
