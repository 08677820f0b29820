# ----------------------------------------------------------------------------
# open_band.tcl  Top LEF with the reserved M6 band left open
# ----------------------------------------------------------------------------

# The abstract obstructs every used layer over the whole outline. The chip
# routes its capture buses on M6 across the top inside the reserved band,
# so the top's M6 obstruction is cut at the band that the floorplan blocks.

set layer    M6
set database $::env(BAND_DB)
set source   $::env(BAND_LEF_IN)
set target   $::env(BAND_LEF_OUT)

read_db $database
set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# Band: the floorplan's blockage across the whole die width
set spans {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $layer
      && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend spans [list [$box yMin] [$box yMax]]
  }
}
if {[llength $spans] != 1} {
  puts "open_band: [llength $spans] $layer blockages span the die in $database, expected 1"
  exit 1
}
lassign [lindex $spans 0] band_low band_high
set band_low  [expr {double($band_low) / $units}]
set band_high [expr {double($band_high) / $units}]

# M6 obstruction of the abstract
set channel [open $source r]
set text [read $channel]
close $channel

set start [string first "\n  OBS" $text]
if {$start < 0} {
  puts "open_band: $source has no OBS section"
  exit 1
}
set head [string range $text 0 $start-1]
set tail [string range $text $start end]
set pattern "LAYER $layer ;\\s*RECT\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s*;"
if {[regexp -all $pattern $tail] != 1 || ![regexp $pattern $tail match x1 y1 x2 y2]} {
  puts "open_band: $source has no single $layer obstruction rectangle"
  exit 1
}
if {$y1 >= $band_low || $y2 <= $band_high} {
  puts "open_band: the $layer obstruction $y1 to $y2 um does not enclose the band $band_low to $band_high um"
  exit 1
}

set opened [format "LAYER %s ;\n     RECT  %s %s %s %.3f ;\n     RECT  %s %.3f %s %s ;" \
  $layer $x1 $y1 $x2 $band_low $x1 $band_high $x2 $y2]
set tail [string map [list $match $opened] $tail]

set channel [open $target.part w]
puts -nonewline $channel $head$tail
close $channel
file rename -force $target.part $target
puts [format "open_band: %s open from %.3f to %.3f um in %s" $layer $band_low $band_high [file tail $target]]
