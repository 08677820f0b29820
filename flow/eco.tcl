# ----------------------------------------------------------------------------
# eco.tcl  Timing ECO rounds on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set flow_dir [file dirname [file normalize [info script]]]
set mode     $::env(ECO_MODE)
set openroad [list $::env(OPENROAD) -no_init -no_splash -threads $threads -exit]

# The shift round starts from the routed database, the functional round
# from the shift round's
if {$mode eq "shift"} {
  set input  $build_dir/6_3_route.odb
  set output $build_dir/6_3_eco_shift.odb
} else {
  set input  $build_dir/6_3_eco_shift.odb
  set output $build_dir/6_3_eco.odb
}

# Each OpenROAD session runs with the stage's log as its output
proc session {script args} {
  global openroad flow_dir
  foreach {name value} $args {
    set ::env($name) $value
  }
  exec {*}$openroad $flow_dir/$script >@ stdout 2>@ stderr
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round extracts its input in a session of its own and times it. A
# round whose extracted timing meets the margins ends the stage, and so
# does the last one, which only times. Otherwise it repairs and routes the
# changed nets, and its database is the next round's input.
set current $input
for {set round 1} {$round <= $eco_rounds($level) + 1} {incr round} {
  set spef $build_dir/eco_${mode}_$round.spef
  session extract.tcl EXTRACT_DB $current EXTRACT_SPEF $spef

  set repaired $build_dir/eco_${mode}_$round.odb
  file delete $repaired
  session eco_round.tcl ECO_MODE $mode ECO_ROUND $round ECO_IN $current ECO_SPEF $spef \
    ECO_OUT $repaired ECO_REPAIR [expr {$round <= $eco_rounds($level)}]
  file delete $spef

  if {![file exists $repaired]} {
    break
  }
  set current $repaired
}

# The output is a copy of the last round's database, so that a stage
# that changed nothing passes the routed database on exactly. The copy
# gets the current date, since make compares it with the stage's inputs.
file copy -force $current $output
file mtime $output [clock seconds]
puts "eco $mode: [expr {$round > $eco_rounds($level) + 1 ? $eco_rounds($level) + 1 : $round}] rounds, output from [file tail $current]"
