# ----------------------------------------------------------------------------
# pdn_top.tcl  Top power grid, M1 to the M8 and M9 mesh
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5 and M6 straps as in the partition. The M6 straps stop at the
# band's blockage. M5 crosses the SRAMs, which obstruct only M1 to M4, and
# M7 crosses the partitions, whose view obstructs M1 to M6.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 are thin and may be at most 2 um wide. With one M9 strap under
# each bump column and M8 pairs every 25 um, run top_routed dropped 3.7% on
# VDD and 3.0% on VSS in the engine band and bank row, against 2%. The M8
# pairs therefore come every 12.5 um, and each rail has a second M9 strap
# halfway between its bump column and the other rail's.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 12.5 -offset 5.0
# The first M9 strap of each rail lies under its bump column, the second a
# quarter pitch east of it. The columns come from the bump grid, so the
# straps start with whichever rail has the westmost column.
source [file join [file dirname [info script]] bumps_top.tcl]
set die        [[ord::get_db_block] getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set vdd_column [lindex [bump_sites VDD x $die_width $die_height] 0]
set vss_column [lindex [bump_sites VSS x $die_width $die_height] 0]
set first_rail [expr {$vss_column < $vdd_column ? "GROUND" : "POWER"}]
set first_column [expr {min($vdd_column, $vss_column) - $top_core_margin}]
foreach shift {0.0 12.5} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2.0 - 1.6}] \
    -pitch $bump_pitch -offset [expr {$first_column + $shift}] -starts_with $first_rail
}

# Cut pitches keep the generated via arrays within the V6 and V8 spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# SRAM supply pins are M4 stripes, joined by the M5 straps above them
define_pdn_grid -name srams -macro -cells $sram_masters -grid_over_boundary \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# Partition supply pins are its M6 straps, joined by the M7 straps
define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
connect_supplies [ord::get_db_block]

write_db $build_dir/4_pdn.odb
