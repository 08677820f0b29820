# ----------------------------------------------------------------------------
# bumps_top.tcl  Supply bump grid of the top level
# ----------------------------------------------------------------------------

# Each rail has its own square array at a 50 um pitch. The VSS array is
# offset by half a pitch in both directions, and the two arrays are centred
# on the die together. Sites cover the whole die: a 16 um pad only has to
# lie 2 um inside the die's edge, as on the chip's bump grid.
set bump_pitch     50.0
set bump_pad       16.0
set bump_clearance 2.0
set bump_shift     {VDD -0.25 VSS 0.25}

proc bump_axis {centre shift low high} {
  set pitch $::bump_pitch
  set first [expr {$centre + $shift * $pitch}]
  set first [expr {$first - ceil(($first - $low) / $pitch - 1e-9) * $pitch}]
  set sites {}
  for {set value $first} {$value <= $high + 1e-9} {set value [expr {$value + $pitch}]} {
    if {$value >= $low - 1e-9} {
      lappend sites $value
    }
  }
  return $sites
}

# Bump centres of one rail along x (columns) or y (rows), in microns
proc bump_sites {rail axis die_width die_height} {
  set shift [dict get $::bump_shift $rail]
  set inset [expr {$::bump_clearance + $::bump_pad / 2.0}]
  if {$axis eq "x"} {
    return [bump_axis [expr {$die_width / 2.0}] $shift $inset [expr {$die_width - $inset}]]
  }
  return [bump_axis [expr {$die_height / 2.0}] $shift $inset [expr {$die_height - $inset}]]
}
