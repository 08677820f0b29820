# ----------------------------------------------------------------------------
# common.tcl  Shared procedures of the sign-off scripts
# ----------------------------------------------------------------------------

set signoff_dir  [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $signoff_dir]]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_home [env_or FLOW_HOME /opt/orfs/flow]
set kit_dir   $flow_home/platforms/asap7
set work_root [file normalize [env_or SIGNOFF_WORK $project_root/build/signoff_scripts]]
set threads   [env_or SIGNOFF_THREADS 2]
set levels    {wta_port wta_top}
set corners   {SS FF}
set modes     {func shift}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# From the requirements' targets; times in ps, areas and shares in percent
set limit(insertion_ps)        600
set limit(skew_ps)             100
set limit(offset_ps)           150
set limit(arrival_ps)          20
set limit(hold_area,wta_port)  8.0
set limit(hold_area,wta_top)   10.0
set limit(slvt)                35.0
set limit(channel_um)          12.0

# Hold buffers are known by name: the flow renames those of its hold repair
# hold_buffer_<N>, and OpenROAD's own name is hold<N>
set hold_buffer_patterns {hold_buffer_* hold[0-9]*}

# Stages whose database has no clock tree yet
set pre_tree_stages {synth scan floorplan pdn global stitch place}

# Partition instances at the top, and the top clock that each partition
# clock pin receives (%d is the instance's number)
set partition_master  wta_port
set partition_pattern {u_port[0-9]*}
set partition_clocks  {core_clk core_clk rx_clk rx%d_clk tod_clk tod_clk scan_clk scan_clk}

# The kit's scan flops name their scan enable pin SE
set scan_enable_pin SE

# ----------------------------------------------------------------------------
# Result lines
# ----------------------------------------------------------------------------

set failures 0

# One line per target. Anything but PASS counts as a failure.
proc result {status item text} {
  global failures
  if {$status ne "PASS"} {
    incr failures
  }
  puts [format "%-4s %-28s %s" $status $item $text]
  flush stdout
}

proc note {text} {
  puts "note: $text"
  flush stdout
}

proc finish {script} {
  global failures
  if {$failures == 0} {
    puts "$script PASS"
    exit 0
  }
  puts "$script FAIL ($failures items)"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# Runs a tool with its output in a log. Returns 1 when it ended with
# status 0, else 0 with the log's last lines shown.
proc run_tool {log args} {
  file mkdir [file dirname $log]
  set status [catch {exec {*}$args > $log 2>@1} message]
  if {$status == 0} {
    return 1
  }
  note "[lindex $args 0] failed, see $log"
  if {[file exists $log]} {
    set channel [open $log r]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    foreach line [lrange $lines end-9 end] {
      puts "  | $line"
    }
  }
  return 0
}

# Runs a tool with some environment variables set for it alone
proc run_with_env {env_pairs log args} {
  set saved [dict create]
  foreach {name value} $env_pairs {
    if {[info exists ::env($name)]} {
      dict set saved $name $::env($name)
    }
    set ::env($name) $value
  }
  set ok [run_tool $log {*}$args]
  foreach {name value} $env_pairs {
    if {[dict exists $saved $name]} {
      set ::env($name) [dict get $saved $name]
    } else {
      unset ::env($name)
    }
  }
  return $ok
}

proc openroad_run {log script env_pairs} {
  global threads
  return [run_with_env $env_pairs $log openroad -no_init -no_splash -threads $threads -exit $script]
}

proc sta_run {log script env_pairs} {
  return [run_with_env $env_pairs $log sta -no_init -no_splash -exit $script]
}

# Key and value lines written by a tool session
proc read_pairs {file} {
  if {![file exists $file]} {
    error "$file was not written"
  }
  set channel [open $file r]
  set pairs [dict create]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict set pairs [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $pairs
}

# ----------------------------------------------------------------------------
# Databases and views
# ----------------------------------------------------------------------------

# Latest database of a level: the highest stage number in its build folder,
# unless SIGNOFF_DB_<level> names one
proc level_database {level} {
  global project_root
  set given [env_or SIGNOFF_DB_$level ""]
  if {$given ne ""} {
    if {![file exists $given]} {
      error "$given (SIGNOFF_DB_$level) does not exist"
    }
    return [file normalize $given]
  }
  set keyed {}
  foreach path [glob -nocomplain $project_root/build/$level/\[0-9\]*.odb] {
    if {[regexp {^(\d+)_(.*)\.odb$} [file tail $path] -> number rest]} {
      lappend keyed [list [format %03d $number] $rest $path]
    }
  }
  if {[llength $keyed] == 0} {
    error "no database in build/$level"
  }
  return [lindex [lsort -index 0 [lsort -index 1 $keyed]] end 2]
}

# Stage name of a database such as 6_1_cts.odb
proc database_stage {database} {
  if {[regexp {^(?:\d+_)+(.*)\.odb$} [file tail $database] -> stage]} {
    return $stage
  }
  return [file rootname [file tail $database]]
}

proc has_clock_tree {stage} {
  global pre_tree_stages
  return [expr {$stage ni $pre_tree_stages}]
}

# Netlist and parasitics of a level, written from its latest database by
# views.tcl when they are older than it. SIGNOFF_NETLIST_<level> and
# SIGNOFF_SPEF_<level> give them directly, with SIGNOFF_STAGE_<level>.
proc level_views {level} {
  global signoff_dir work_root
  set netlist [env_or SIGNOFF_NETLIST_$level ""]
  if {$netlist ne ""} {
    set stage [env_or SIGNOFF_STAGE_$level given]
    return [dict create level $level netlist [file normalize $netlist] \
      spef [file normalize [env_or SIGNOFF_SPEF_$level ""]] database "" stage $stage \
      tree [has_clock_tree $stage] parasitics given]
  }

  set database [level_database $level]
  set folder   $work_root/views/$level
  set info     $folder/views.info
  set stale    1
  if {[file exists $info] && [file exists $folder/$level.v]} {
    set pairs [read_pairs $info]
    if {[dict get $pairs database] eq $database
        && [file mtime $info] >= [file mtime $database]
        && [file mtime $info] >= [file mtime $signoff_dir/views.tcl]} {
      set stale 0
    }
  }
  # Views are written aside and moved in, so that scripts run side by side
  # never read a half-written netlist
  if {$stale} {
    set scratch $folder/writing.[pid]
    file mkdir $scratch
    if {![openroad_run $folder/views.log $signoff_dir/views.tcl \
           [list LEVEL $level VIEWS_DB $database VIEWS_DIR $scratch]]} {
      file delete -force $scratch
      error "views of $level could not be written from $database"
    }
    foreach name [list $level.v $level.spef views.info] {
      file rename -force $scratch/$name $folder/$name
    }
    file delete -force $scratch
  }
  set pairs [read_pairs $info]
  set stage [database_stage $database]
  return [dict create level $level netlist $folder/$level.v spef $folder/$level.spef \
    database $database stage $stage tree [has_clock_tree $stage] \
    parasitics [lindex [dict get $pairs parasitics] 0]]
}

# Plain words on where a level's figures come from
proc describe_views {views} {
  set level [dict get $views level]
  if {[dict get $views database] eq ""} {
    return "$level from [dict get $views netlist] ([dict get $views stage])"
  }
  set text "$level from [file tail [dict get $views database]]"
  set stage [dict get $views stage]
  if {$stage eq "place"} {
    append text " (placement"
  } else {
    append text " ($stage"
  }
  append text ", parasitics [dict get $views parasitics]"
  if {![dict get $views tree]} {
    append text ", no clock tree"
  }
  return "$text)"
}

# ----------------------------------------------------------------------------
# Kit cell models for Icarus
# ----------------------------------------------------------------------------

# Run-time copies of the kit's behavioral models in every threshold flavor.
# The kit ships them for RVT only, and defines the same primitives in several
# files, so the primitives are kept once. Flop and latch outputs get 10 ps:
# with zero delay a bit races through a flop whose clock comes a buffer later.
proc kit_models {folder} {
  global kit_dir signoff_dir
  set source $kit_dir/verilog/stdcell
  set stamp  $folder/.written
  if {[file exists $stamp] && [file mtime $stamp] >= [file mtime $signoff_dir/common.tcl]} {
    return [lsort [glob $folder/*.v]]
  }
  file delete -force $folder
  file mkdir $folder

  set groups {}
  foreach path [lsort [glob $source/asap7sc7p5t_*_RVT_TT_*.v]] {
    lappend groups $path
  }
  if {[llength $groups] == 0} {
    error "no cell models in $source"
  }

  set primitives [dict create]
  foreach path $groups {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set body {}
    set inside 0
    set keep 0
    foreach line [split $text \n] {
      if {[regexp {^primitive\s+(\w+)} $line -> name]} {
        set inside 1
        set keep [expr {![dict exists $primitives $name]}]
        if {$keep} {
          dict set primitives $name {}
        }
      }
      if {$inside} {
        if {$keep} {
          dict append primitives $name "$line\n"
        }
        if {[string match endprimitive* $line]} {
          set inside 0
        }
        continue
      }
      lappend body $line
    }
    set body [join $body \n]
    if {[string match *_SEQ_* [file tail $path]]} {
      regsub -all -line {^(\s*)buf \((QN?), } $body {\1buf #(0.01) (\2, } body
    }
    foreach flavor {R L SL} {
      set channel [open $folder/[string map [list _RVT_ _${flavor}VT_] [file tail $path]] w]
      puts $channel [regsub -all {_ASAP7_75t_R\M} $body _ASAP7_75t_$flavor]
      close $channel
    }
  }

  set channel [open $folder/primitives.v w]
  puts $channel [join [dict values $primitives] \n]
  close $channel

  # Physical-only cells have no function
  set channel [open $folder/physical.v w]
  foreach flavor {R L SL} {
    foreach cell {TAPCELL TAPCELL_WITH_FILLER FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      puts $channel "module ${cell}_ASAP7_75t_$flavor;\nendmodule"
    }
  }
  close $channel

  close [open $stamp w]
  return [lsort [glob $folder/*.v]]
}

# Icarus run: compile, then simulate. Returns the simulation log, or an
# error when either step failed.
proc icarus_run {folder top files} {
  file mkdir $folder
  set image $folder/simulation.vvp
  file delete -force $image
  if {![run_tool $folder/compile.log iverilog -g2005 -o $image -s $top {*}$files]} {
    error "compilation failed"
  }
  if {![run_tool $folder/simulation.log vvp -n $image]} {
    error "simulation failed"
  }
  return $folder/simulation.log
}

# ----------------------------------------------------------------------------
# Kit views and the offset table, in tool sessions
# ----------------------------------------------------------------------------

# The flow's kit settings: Liberty lists by corner, LEFs and SRAM views
proc source_flow_settings {level} {
  global project_root
  set ::env(LEVEL)       $level
  set ::env(BUILD_DIR)   $project_root/build/$level
  set ::env(KIT_LIB_DIR) [env_or KIT_LIB_DIR $project_root/build/kit/lib]
  uplevel #0 [list source $project_root/flow/settings.tcl]
}

# The partition's Liberty view of a corner, as its own flow writes it
proc partition_liberty {corner} {
  global project_root
  return [env_or SIGNOFF_PARTITION_LIB_$corner $project_root/build/wta_port/wta_port_[string tolower $corner].lib]
}

# Offset table rows as dicts. The first row, group "tree", is the tree
# target of every flop without an offset. Fields hold no commas.
set offset_columns {group pins path offset_ps arrival_ss_ps arrival_ff_ps}

proc read_offset_table {file} {
  global offset_columns
  if {![file exists $file]} {
    error "offset table $file does not exist"
  }
  set channel [open $file r]
  set lines [split [read $channel] \n]
  close $channel
  set rows {}
  set header 0
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    set fields {}
    foreach field [split $line ,] {
      lappend fields [string trim $field]
    }
    if {!$header} {
      # The routed arrivals of a run may follow the planned columns; they
      # are documentation, and no check reads them
      set routed_columns [concat $offset_columns routed_ss_ps routed_ff_ps]
      if {$fields ne $offset_columns && $fields ne $routed_columns} {
        error "offset table header is \"$line\", not \"[join $offset_columns ,]\" or \"[join $routed_columns ,]\""
      }
      set width [llength $fields]
      set header 1
      continue
    }
    if {[llength $fields] != $width} {
      error "offset table line $number has [llength $fields] fields"
    }
    set row [dict create]
    foreach column $offset_columns field [lrange $fields 0 [expr {[llength $offset_columns] - 1}]] {
      if {[string match *_ps $column] && ![string is double -strict $field]} {
        error "offset table line $number: $column \"$field\" is not a number"
      }
      dict set row $column $field
    }
    lappend rows $row
  }
  if {[llength $rows] < 2 || [dict get [lindex $rows 0] group] ne "tree"} {
    error "offset table has no tree row first, or no offset rows"
  }
  return $rows
}

# Offset row whose pin pattern matches a pin name, or ""
proc offset_row {rows name} {
  set name [string map {\\ ""} $name]
  foreach row [lrange $rows 1 end] {
    foreach pattern [split [dict get $row pins] ";"] {
      if {[string match [string trim $pattern] $name]} {
        return $row
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock arrivals, in timing sessions
# ----------------------------------------------------------------------------

# Latest arrival of a rising clock edge at a pin, in ps, or "" when no
# clock reaches it. Only paths that start at the clock's source count, so
# that data reaching a gated clock's pin (the gate's enable) is left out.
proc clock_arrival {pin clock} {
  set sources {}
  foreach source [$clock sources] {
    lappend sources [get_full_name $source]
  }
  set edge_time [$clock time rise]
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {$start eq "NULL" || $start eq "" || [get_full_name [$start pin]] ni $sources} {
        continue
      }
      set arrival [expr {[$path arrival] - $edge_time}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    return ""
  }
  return [sta::time_sta_ui $latest]
}

# True when both edges of a clock reach a pin from a clock's source. A
# clock gate whose SE is held high in sta passes the falling edge alone,
# so one edge is not enough. Sources are a dict keyed by their full names.
proc has_clock_arrival {pin sources} {
  foreach transition {rise fall} {
    set found 0
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator $transition max]
      while {!$found && [$paths has_next]} {
        set start [[$paths next] start_path]
        if {$start ne "NULL" && $start ne "" && [dict exists $sources [get_full_name [$start pin]]]} {
          set found 1
        }
      }
      $paths finish
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}
