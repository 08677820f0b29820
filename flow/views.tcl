# ----------------------------------------------------------------------------
# views.tcl  Partition LEF, Liberty, netlist and SPEF of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every model would take the
# slow corner's clock-to-output
# The SDC is sourced at global level and may loop over a variable named
# corner, so this session's corner goes by another name
set view_corner [string toupper $::env(VIEWS_CORNER)]
set suffix [string tolower $view_corner]
set folder $::env(VIEWS_DIR)
file mkdir $folder

read_db $::env(VIEWS_DB)
read_timing_views $view_corner
source $kit_dir/setRC.tcl
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the SPEF of every corner is
# extracted alike. It is extracted before the tied clock-gate enables are
# released below, so that it covers every pin of the netlist.
if {$routed} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef_undated $folder/${level}_$suffix.spef
}
set released [release_tied_gates $block]

# The SDC then leaves out its driving cells, which the model would count
# into every arc. A routed partition is timed with its propagated tree.
set ::timing_model 1
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)

# The SPEF still joins the released enables to their tie nets
if {$routed} {
  suppress_message STA 1651
  read_spef $folder/${level}_$suffix.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$suffix -cell_name $level $folder/${level}_$suffix.lib

# OpenSTA writes a pin's timing groups in the order of its clock edges'
# memory addresses, which moves with the session's environment. Each run
# of groups is sorted by its text, so that two builds give one Liberty.
set liberty_file $folder/${level}_$suffix.lib
set channel [open $liberty_file r]
set lines [split [read -nonewline $channel] \n]
close $channel
set sorted_lines {}
set groups {}
set group {}
foreach line [linsert $lines end ""] {
  if {[llength $group] > 0} {
    lappend group $line
    if {$line eq "      \}"} {
      lappend groups [join $group \n]
      set group {}
    }
  } elseif {$line eq "      timing() \{"} {
    set group [list $line]
  } else {
    foreach entry [lsort $groups] {
      lappend sorted_lines {*}[split $entry \n]
    }
    set groups {}
    lappend sorted_lines $line
  }
}
set sorted_lines [lrange $sorted_lines 0 end-1]

# Every group must sit at the pin level and keep its lines
set group_count [llength [lsearch -all -regexp $lines {^\s*timing\(\) \{$}]]
set sorted_count [llength [lsearch -all -exact $sorted_lines "      timing() \{"]]
if {$group_count != $sorted_count || [lsort $lines] ne [lsort $sorted_lines]} {
  puts "Error: the timing groups of $liberty_file could not be sorted"
  exit 1
}
set channel [open $liberty_file w]
puts $channel [join $sorted_lines \n]
close $channel

# Clock insertion at this corner: the mean, least and largest late arrival
# at the flops of each clock
set pairs {}
if {$routed} {
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set name [get_name $clock]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    lappend pairs ${name}_mean_ps [format %.1f [expr {$sum / [llength $arrivals]}]] \
                  ${name}_min_ps  [format %.1f [tcl::mathfunc::min {*}$arrivals]] \
                  ${name}_max_ps  [format %.1f [tcl::mathfunc::max {*}$arrivals]] \
                  ${name}_flops   [llength $arrivals]
  }
}
write_metrics $folder/clock_insertion_$suffix.metrics [concat [list corner $view_corner routed $routed] $pairs]

# Every used layer is obstructed whole apart from the pins, so the top
# routes over the partition on M7 alone and the band stays an obstruction
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  if {$routed} {
    restore_tied_gates $released
    write_verilog $folder/$level.v
    foreach mode {func shift} {
      file copy -force [file join [file dirname $::env(SDC_FILE)] ${level}_$mode.sdc] $folder/${level}_$mode.sdc
    }
  }
}
