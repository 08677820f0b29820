#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# flat_timing_test.tcl  Flat timing script on a short and a slow clock tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] helpers.tcl]

set work [file normalize [env_or_default SIGNOFF_TEST_WORK $project_root/build/signoff_scripts/tests]]/flat_timing
file mkdir $work

# The stand-in netlists are timed without wires. SPEF needs one net, so
# the tie net that both levels hold carries a small capacitance.
set spef $work/stand_in.spef
set channel [open $spef w]
puts $channel {*SPEF "ieee 1481-1999"
*DESIGN "stand_in"
*DATE "Thu Jan 01 00:00:00 1970"
*VENDOR "Ektara-WTA"
*PROGRAM "flat_timing_test.tcl"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET scan_tie 0.1
*CONN
*I tie_scan:L O
*CAP
1 scan_tie 0.1
*END}
close $channel

proc stand_in {port_netlist {top_sdc flat_top_func.sdc}} {
  global cases spef
  return [list \
    SIGNOFF_NETLIST_wta_port   $cases/$port_netlist \
    SIGNOFF_NETLIST_wta_top    $cases/flat_top.v \
    SIGNOFF_SPEF_wta_port      $spef \
    SIGNOFF_SPEF_wta_top       $spef \
    SIGNOFF_STAGE_wta_port     route \
    SIGNOFF_STAGE_wta_top      route \
    SIGNOFF_SDC_wta_port_func  $cases/flat_port_func.sdc \
    SIGNOFF_SDC_wta_port_shift $cases/flat_port_shift.sdc \
    SIGNOFF_SDC_wta_top_func   $cases/$top_sdc \
    SIGNOFF_SDC_wta_top_shift  $cases/flat_top_shift.sdc \
    SIGNOFF_OFFSETS            $cases/offsets_good.csv]
}

set items {}
set clocked {}
foreach corner {SS FF} {
  lappend items flat/func/$corner/hold/core_clk flat/func/$corner/insertion flat/func/$corner/skew
  foreach mode {func shift} {
    lappend clocked flat/$mode/$corner/clocked
  }
}

set good [run_script flat_timing $work/good.log {} [concat \
  [list SIGNOFF_WORK $work/good FLAT_SETUP_PATHS $work/good/paths FLAT_HOLD_PATHS $work/good/paths] \
  [stand_in flat_port_good.v]]]
expect_items good $good PASS [concat flat/func/SS/setup/core_clk flat/shift/SS/setup/scan_clk $items $clocked]
expect_exit good $good 0

# Each session writes its worst setup and hold paths when asked
foreach mode {func shift} {
  foreach corner {SS FF} {
    foreach check {setup hold} {
      set report $work/good/paths/$mode.$corner.$check.txt
      set text ""
      if {[file exists $report]} {
        set channel [open $report r]
        set text [read $channel]
        close $channel
      }
      if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        lappend test_failures "good: $report holds no path"
      }
    }
  }
}

# The partition's flops are clocked about 650 ps after the top's at SS
set bad [run_script flat_timing $work/bad.log {} [concat [list SIGNOFF_WORK $work/bad] [stand_in flat_port_bad.v]]]
expect_items bad $bad FAIL {flat/func/SS/insertion flat/func/SS/skew flat/func/FF/skew flat/func/SS/hold/core_clk}
expect_exit bad $bad 1

# A bound whose endpoint has no capturing clock fails by 91 ps at SS, and
# a bound to a partition pin, which sta cannot apply once flat, is named
set unclocked [run_script flat_timing $work/unclocked.log {} \
  [concat [list SIGNOFF_WORK $work/unclocked] [stand_in flat_port_good.v flat_top_unclocked.sdc]]]
expect_items unclocked $unclocked PASS {flat/func/SS/setup/core_clk flat/func/SS/insertion}
expect_items unclocked $unclocked FAIL flat/func/SS/setup/unclocked
expect_exit unclocked $unclocked 1

set noted 0
foreach line [lindex $unclocked 1] {
  if {[string match "note: flat/func/SS: 1 exception pins * (u_port1/data_in)" $line]} {
    puts "  unclocked: $line"
    set noted 1
  }
}
if {!$noted} {
  lappend test_failures "unclocked: the bound to u_port1/data_in was not named as left out"
}

# The partition's flops behind a clock gate whose ENA is tied high keep
# their arrival, since each session releases that enable. A test enable
# driven by scan_en is released in shift sessions, so the flops keep their
# arrival there too. A test enable tied high is not released, so those
# flops fail as unclocked in every session, whether ENA is tied or free.
proc gated_partition {name enable test_enable} {
  global cases work
  set channel [open $cases/flat_port_good.v r]
  set text [read $channel]
  close $channel
  set gated [string map [list \
    "wire scan_tie;" "wire scan_tie, gate_tie;" \
    "BUFx4_ASAP7_75t_R  clock_buffer_1 (.Y(clock_leaf), .A(clock_a));" \
    "TIEHIx1_ASAP7_75t_R tie_gate (.H(gate_tie));\n  ICGx1_ASAP7_75t_R  clock_gate (.GCLK(clock_leaf), .CLK(clock_a), .ENA($enable), .SE($test_enable));"] $text]
  if {$gated eq $text} {
    error "flat_port_good.v has no second clock buffer to replace"
  }
  set channel [open $work/$name.v w]
  puts -nonewline $channel $gated
  close $channel
  return $work/$name.v
}

proc session_record {folder name} {
  if {![file exists $folder/flat_timing/$name.txt]} {
    return ""
  }
  set channel [open $folder/flat_timing/$name.txt r]
  set text [read $channel]
  close $channel
  return $text
}

set tied [run_script flat_timing $work/tied.log {} \
  [dict replace [stand_in flat_port_good.v] SIGNOFF_WORK $work/tied \
    SIGNOFF_NETLIST_wta_port [gated_partition tied_enable gate_tie scan_tie]]]
expect_items tied $tied PASS [concat $items $clocked]
expect_exit tied $tied 0
if {[regexp -line {^released 2$} [session_record $work/tied func.SS]]} {
  puts "  tied: released 2"
} else {
  lappend test_failures "tied: the func SS session did not record the two partitions' gates as released"
}

set scan_enabled [run_script flat_timing $work/scan_enabled.log {} \
  [dict replace [stand_in flat_port_good.v] SIGNOFF_WORK $work/scan_enabled \
    SIGNOFF_NETLIST_wta_port [gated_partition scan_enabled gate_tie scan_en]]]
expect_items scan_enabled $scan_enabled PASS [concat $items $clocked flat/shift/SS/hold/scan_clk]
expect_exit scan_enabled $scan_enabled 0
foreach corner {SS FF} {
  if {[regexp -line {^test_enables_released 2$} [session_record $work/scan_enabled shift.$corner]]} {
    puts "  scan_enabled: shift $corner released 2 test enables"
  } else {
    lappend test_failures "scan_enabled: the shift $corner session did not record the two partitions' test enables as released"
  }
}

# Two flops behind each of the two gates, all four named
set test_tied [run_script flat_timing $work/test_tied.log {} \
  [dict replace [stand_in flat_port_good.v] SIGNOFF_WORK $work/test_tied \
    SIGNOFF_NETLIST_wta_port [gated_partition test_tied scan_tie gate_tie]]]
expect_items test_tied $test_tied FAIL $clocked
expect_exit test_tied $test_tied 1
foreach line [lindex $test_tied 1] {
  if {[lindex $line 1] eq "flat/shift/SS/clocked"
      && !([string match "* 4 of * register clock pins have no clock arrival (*" $line]
           && [string match "*u_port0/first_flop/CLK*" $line] && [string match "*u_port1/second_flop/CLK*" $line])} {
    lappend test_failures "test_tied: flat/shift/SS/clocked does not name the four flops: $line"
  }
}

# With ENA free and SE tied high, sta passes only the falling edge through
# the gate, which must not count as a clock at the flops
set falling_only [run_script flat_timing $work/falling_only.log {} \
  [dict replace [stand_in flat_port_good.v] SIGNOFF_WORK $work/falling_only \
    SIGNOFF_NETLIST_wta_port [gated_partition falling_only data_in gate_tie]]]
expect_items falling_only $falling_only FAIL $clocked
expect_exit falling_only $falling_only 1

test_result flat_timing_test
