#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# shift_select_test.tcl  Shift select script on good and broken scan enables
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] helpers.tcl]

set work [file normalize [env_or_default SIGNOFF_TEST_WORK $project_root/build/signoff_scripts/tests]]/shift_select
file delete -force $work
file mkdir $work

set first  {wta_port/u_sync.first_stage$_DFF_P_}
set second {wta_port/u_sync.second_stage$_DFF_P_}

proc stand_in {name netlist {sdc ""}} {
  global cases work
  if {$sdc eq ""} {
    set sdc $cases/shift_port_shift.sdc
  }
  return [list SIGNOFF_WORK $work/$name SIGNOFF_NETLIST_wta_port $netlist SIGNOFF_SDC_wta_port_shift $sdc]
}

# A copy of a file with one text replaced, which must be found
proc edited_copy {source target old new} {
  set channel [open $source r]
  set text [read $channel]
  close $channel
  set edited [string map [list $old $new] $text]
  if {$edited eq $text} {
    error "[file tail $source] has no \"$old\""
  }
  set channel [open $target w]
  puts -nonewline $channel $edited
  close $channel
  return $target
}

# The item's line must hold the text
proc expect_text {label run item text} {
  global test_failures
  foreach line [lindex $run 1] {
    if {[lindex $line 1] eq $item && [string first $text $line] >= 0} {
      return
    }
  }
  lappend test_failures "$label: $item does not say \"$text\""
}

# ----------------------------------------------------------------------------
# Working input
# ----------------------------------------------------------------------------

set good [run_script shift_select $work/good.log wta_port [stand_in good $cases/shift_port_good.v]]
expect_items good $good PASS [list $first $second]
expect_text good $good $first "through 1 buffer and 2 inverters"
expect_exit good $good 0
set noted 0
foreach line [lindex $good 1] {
  if {[string match "note: wta_port: 1 of the hold exceptions * end on no D pin*" $line]} {
    set noted 1
  }
}
if {!$noted} {
  lappend test_failures "good: the hold exception to data_out was not named as left out"
}

# ----------------------------------------------------------------------------
# Broken scan enables
# ----------------------------------------------------------------------------

set old_enable {.D(data_in), .SE(enable_leaf)}

set tied [run_script shift_select $work/tied.log wta_port [stand_in tied \
  [edited_copy $cases/shift_port_good.v $work/tied.v $old_enable {.D(data_in), .SE(scan_tie)}]]]
expect_items tied $tied FAIL [list $first]
expect_items tied $tied PASS [list $second]
expect_text tied $tied $first "TIELOx1_ASAP7_75t_R"
expect_exit tied $tied 1

# One inverter holds SE low while scan_en is high
set inverted [run_script shift_select $work/inverted.log wta_port [stand_in inverted \
  [edited_copy $cases/shift_port_good.v $work/inverted.v $old_enable {.D(data_in), .SE(enable_inverted)}]]]
expect_items inverted $inverted FAIL [list $first]
expect_text inverted $inverted $first "1 inverter, so it is low"
expect_exit inverted $inverted 1

# A pattern that matches no pin fails
set missing [run_script shift_select $work/missing.log wta_port [stand_in missing $cases/shift_port_good.v \
  [edited_copy $cases/shift_port_shift.sdc $work/missing.sdc {u_sync.first_stage*/D} {u_sync.third_stage*/D}]]]
expect_items missing $missing FAIL {wta_port/u_sync.third_stage*/D}
expect_exit missing $missing 1

# ----------------------------------------------------------------------------
# Broken Liberty function
# ----------------------------------------------------------------------------

# The kit's views, with the RVT scan flop's D and SI swapped in its
# next_state, so that SE high selects D
set kit_libs [env_or_default KIT_LIB_DIR $project_root/build/kit/lib]
set swapped_libs $work/swapped_liberty
file mkdir $swapped_libs
foreach path [glob -nocomplain $kit_libs/*.lib] {
  set name [file tail $path]
  if {![string match asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib $name]} {
    file link -symbolic $swapped_libs/$name $path
    continue
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set start [string first "cell (SDFHx1_ASAP7_75t_R)" $text]
  if {$start < 0 || ![regexp -indices -start $start {next_state : "[^"]*"} $text found]} {
    error "$name has no next_state of SDFHx1_ASAP7_75t_R"
  }
  set text [string replace $text {*}$found {next_state : "(!SI * !SE) + (!SI * !D) + (SE * !D)"}]
  set channel [open $swapped_libs/$name w]
  puts -nonewline $channel $text
  close $channel
}

set swapped [run_script shift_select $work/swapped.log wta_port \
  [concat [stand_in swapped $cases/shift_port_good.v] [list KIT_LIB_DIR $swapped_libs]]]
expect_items swapped $swapped FAIL [list $first $second]
expect_text swapped $swapped $first "follows D with SE=1"
expect_exit swapped $swapped 1

# ----------------------------------------------------------------------------
# Hold-exempt ports
# ----------------------------------------------------------------------------

set capture {wta_port/u_capture.first$_DFF_P_}
set gate    {wta_port/u_gate.u_icg}

proc port_case {name netlist {libs ""}} {
  global cases work
  set pairs [list SIGNOFF_WORK $work/$name SIGNOFF_NETLIST_wta_port $netlist \
    SIGNOFF_SDC_wta_port_shift $cases/shift_ports_shift.sdc]
  if {$libs ne ""} {
    lappend pairs KIT_LIB_DIR $libs
  }
  return $pairs
}

set ports_good [run_script shift_select $work/ports_good.log wta_port [port_case ports_good $cases/shift_ports_good.v]]
expect_items ports_good $ports_good PASS [list $capture $gate]
expect_text ports_good $ports_good $gate "whatever ENA is"
expect_exit ports_good $ports_good 0

# A port-reached flop whose SE is tied low takes D in shift
set ports_tied [run_script shift_select $work/ports_tied.log wta_port [port_case ports_tied \
  [edited_copy $cases/shift_ports_good.v $work/ports_tied.v {.D(data_buffered), .SE(scan_en)} {.D(data_buffered), .SE(scan_tie)}]]]
expect_items ports_tied $ports_tied FAIL [list $capture]
expect_items ports_tied $ports_tied PASS [list $gate]
expect_exit ports_tied $ports_tied 1

# A port that reaches an output port has a check that no scan enable holds
set ports_through [run_script shift_select $work/ports_through.log wta_port [port_case ports_through \
  [edited_copy $cases/shift_ports_good.v $work/ports_through.v {.Y(data_out), .A(second_n)} {.Y(data_out), .A(data_buffered)}]]]
expect_items ports_through $ports_through FAIL {wta_port/data_out}
expect_exit ports_through $ports_through 1

# The clock gate's statetable edited so that SE high passes ENA
set gate_libs $work/gate_liberty
file mkdir $gate_libs
foreach path [glob -nocomplain $kit_libs/*.lib] {
  set name [file tail $path]
  if {![string match asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib $name]} {
    file link -symbolic $gate_libs/$name $path
    continue
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set start [string first "cell (ICGx1_ASAP7_75t_R)" $text]
  if {$start < 0 || ![regexp -indices -start $start {L L H : - : H} $text found]} {
    error "$name has no statetable row 'L L H : - : H' in ICGx1_ASAP7_75t_R"
  }
  set text [string replace $text {*}$found {L L H : - : L}]
  set channel [open $gate_libs/$name w]
  puts -nonewline $channel $text
  close $channel
}
set ports_gate [run_script shift_select $work/ports_gate.log wta_port \
  [port_case ports_gate $cases/shift_ports_good.v $gate_libs]]
expect_items ports_gate $ports_gate FAIL [list $gate]
expect_text ports_gate $ports_gate $gate "follows ENA"
expect_exit ports_gate $ports_gate 1

test_result shift_select_test
