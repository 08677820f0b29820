# ----------------------------------------------------------------------------
# settings.tcl  Kit files and flow settings by stage
# ----------------------------------------------------------------------------

# Sourced by yosys, openroad and the floorplan check. The Makefile exports
# LEVEL, BUILD_DIR, KIT_LIB_DIR and FLOW_HOME.

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $::env(KIT_LIB_DIR)
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# LVT is named first, so it gives the flops, ties and clock buffers
set vt_flavors   {LVT RVT SLVT}
set vt_tags      {L R SL}
set primary_tag  L

set tech_lef     $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach tag $vt_tags {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set sram_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set sram_lefs    {}
set sram_libs    {}
foreach master $sram_masters {
  lappend sram_lefs $kit_dir/lef/$master.lef
  lappend sram_libs $kit_dir/lib/NLDM/$master.lib
}

set site         asap7sc7p5t
set row_height   0.270
set site_width   0.054

# Standard-cell Liberty of one corner (SS or FF), every flavor
proc cell_libs {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The kit ships a second, newer FF view of some groups: the first
      # release is the one that matches the other groups
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]] 0]
    }
  }
  return [lsort $files]
}

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and the
# scan and gating cells are placed only by the flow and the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set tie_high     [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_low      [list TIELOx1_ASAP7_75t_$primary_tag L]
set buffer_cell  [list BUFx2_ASAP7_75t_$primary_tag A Y]
set tap_cell     TAPCELL_ASAP7_75t_$primary_tag
set tap_distance 25

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Delay-oriented mapping: no adder map, Kogge-Stone carries, abc's speed
# script with a 1 ns target across all three flavors
set abc_script   $::env(FLOW_HOME)/scripts/abc_speed.script
set carry_map    $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set abc_delay_ps 1000
set abc_driver   BUFx2_ASAP7_75t_$primary_tag
set abc_load_ff  3.898
set slvt_cap_pct 35.0

set partition_master wta_port

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_swap        {DFFHQN SDFH}
set scan_area_growth 0.073
set scan_enable_port scan_en
set test_ports       {scan_en scan_mode}

set scan_chains(wta_port) 4
set scan_chains(wta_top)  16

# Chains are stitched after global placement. Each change of clock tree
# along a chain passes a lockup latch, and the core tree takes each chain's
# ends. A synchronizer's first stage never ends a run of one tree.
set scan_lockup_cell   DLLx1_ASAP7_75t_$primary_tag
set scan_main_clock    core_clk
set scan_other_clocks  {tod_clk rx_clk}
set scan_sync_first    *first_stage*
set clock_mux_cell     AO22*
set clock_mux_func_pin A1

# ----------------------------------------------------------------------------
# Floorplan: partition
# ----------------------------------------------------------------------------

set port_utilization  0.57
set port_aspect       2.0
set port_core_margin  1.08

# The outline of the RTL freeze, which the die-area goal holds. The cells
# that the held-epoch report added would have widened it to 53.460 um.
set port_outline      {53.082 106.380}

# Reserved M6 band, as fractions of the partition height
set band_layer        M6
set band_bottom       [expr {1.0 / 3.0}]
set band_top          [expr {2.0 / 3.0}]

set max_layer(wta_port) M6
set max_layer(wta_top)  M7
set min_layer           M2
set pin_layer_hor       M4
set pin_layer_ver       M5
set pin_length          0.5

# Pin edges by pattern. Along an edge the pins follow this order, west to
# east or south to north, and each bus in bit order.
set pin_edges(wta_port) {
  rx_*           south
  tod_*          north
  time_*         north
  core_*         north
  interval_mark  north
  desc_*         north
  epoch_held*    north
  scan_*         north
}
set pin_edges(wta_top) {
  rx*            south
  core_*         north
  host_in_*      north
  host_out_*     north
  tod_*          west
  scan_*         east
}

# ----------------------------------------------------------------------------
# Floorplan: top
# ----------------------------------------------------------------------------

set top_core_margin   1.08
set port_strip        5.0
set port_channel      8.0
set port_channel_max  12.0
set engine_band_min   60.0
set bank_width        70.0
set bank_height       126.0
set bank_pin_channel  20.0
set host_pin_pitch    0.144
set spine_margin      5.0

# Horizontal capacity of the engine band: M4 and M6 tracks per um, at the
# share that logic leaves free
set band_tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set band_track_share   0.4

set sram_master(hist)   fakeram7_256x256
set sram_master(state)  fakeram_256x128
set sram_master(peak)   fakeram_256x64
set sram_orient(hist)   MY
set sram_orient(state)  R0
set sram_orient(peak)   R0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density(wta_port) 0.65
set place_density(wta_top)  0.60

# Setup repair before the tree aims this far past zero, in ps
set place_setup_margin 0

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------

# Repair corners: setup at SS, hold at SS and FF
set cts_corners {SS FF}

set cts_buffers       [list BUFx12_ASAP7_75t_$primary_tag BUFx12f_ASAP7_75t_$primary_tag]
set cts_root_buffer   BUFx12f_ASAP7_75t_$primary_tag
set cts_cluster_size     20
set cts_cluster_diameter 50

# The tree is estimated on M5 and routed on M4 to M6, which have about a
# third of the kit's default clock wire resistance
set clock_wire_layer  M5
set clock_layers(wta_port) M4-M6
set clock_layers(wta_top)  M4-M7

# Planned arrivals at the top: branches from the root for the SRAM clock
# pins and the partitions' core_clk pins, delayed and trimmed to within a
# tolerance of their targets
set sram_clock_pin        clk
set offset_buffer         BUFx12_ASAP7_75t_$primary_tag
set offset_tolerance_ps   10.0
set branch_wire_um        150

# Setup margin kept for routing. The partition's hold margin covers flat
# timing against the partition alone (4 to 6 ps worse inside a block).
# The top's margin covers routing and the ECO's full reroute, which moved
# hold at a partition pin by 26 ps in run top_closure (u_link2.desc_ready
# into u_port2: +8 ps in the ECO's timing, -18.5 ps at FF after it). At
# 20 ps its tree stage placed 10,847 hold buffers in that run; about 2,100
# of the top's hold buffers were on shift paths from its functional input
# ports, whose hold checks the shift constraints now leave out.
set cts_setup_margin          10
set cts_hold_margin(wta_port) 20
set cts_hold_margin(wta_top)  20
set hold_buffer_percent  20

# Repair at global route. The top's routed setup came 6.7 ps below its
# global-route figure in run top_scrub (-8.7 ps, then -15.4 ps routed), and
# three clock-gate test enables, within the slew limit on global-route
# parasitics, came to 323.4 ps at FF routed. The top's repair there keeps a
# setup margin and a slew and capacitance margin (percent of the limit);
# the partition's, which signs off, repairs as before.
set grt_setup_margin(wta_port) 0
set grt_setup_margin(wta_top)  10
# Hold is repaired at global route to half the tree stage's margin. The
# partition's repair runs only where hold is below zero; the top's, where
# it is below that margin, since its routed hold came 5.4 ps below zero at
# FF in run top_scrub_routed, from +0.9 ps at global route (input port
# host_in_tvalid into u_host)
set grt_hold_floor(wta_port)   0
set grt_hold_floor(wta_top)    10
set grt_slew_margin(wta_port)  0
set grt_slew_margin(wta_top)   10

# Hold repair may use the kit's smallest hold buffer, which the bar on
# *xp* cells keeps out of mapping and every other repair. HB1xp67 gives
# 24 ps for 0.058 um2, BUFx2 26 ps for 0.073 um2. Offered all four, the
# repair took HB4xp67 (69 ps) even for a few picoseconds, and the
# partition's hold-buffer area rose from 8.5% to 9.3%.
set hold_cells           {HB1xp67_ASAP7_75t_R}
set hold_buffer_prefix   hold_buffer_

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's capacity that global routing keeps back for the
# detailed router. M2 and M3 carry the pin access, and most detailed-route
# violations were there, while M4 and M5 were a seventh used.
set route_adjustment(wta_port) {M2 0.50 M3 0.40 M4 0.20 M5 0.15 M6 0.15}
# Over the top's bank row M6 is the only horizontal layer, since the SRAMs
# obstruct M1 to M4. With 15% of it held back, global routing overflowed
# there (485 edges) and did not converge in 14 extra passes; with none held
# back on M6 and M7 it converged in three.
set route_adjustment(wta_top)  {M2 0.50 M3 0.40 M4 0.20 M5 0.15 M6 0.0 M7 0.0}

# The top's router had 8 markers left after its sixth pass and the same 8
# after its 64th, which took another 25 minutes
set route_end_iteration(wta_port) 64
set route_end_iteration(wta_top)  12

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler cells, widest first, of every flavor: a gap takes the flavor of
# its neighbours' implant
set filler_cells {}
foreach tag $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The routed database is timed with its own extraction, which gave
# sign-off's functional slacks to 0.1 ps, so the margins are small. Hold
# keeps 8 ps for flat timing, which reads a partition's hold a few
# picoseconds worse than alone. In shift mode a session of both corners
# takes another register as the scan clock's mean arrival than sign-off
# does, one corner a session, and read the scan ports' hold up to 8 ps
# better, so that round keeps 15 ps.
set eco_setup_margin        5
set eco_hold_margin(func)   8
set eco_hold_margin(shift)  15
set eco_slew_margin         10
set eco_cap_margin          10

# Repair rounds of each mode, each followed by a new extraction. A round
# whose extracted timing meets the margins ends the stage early. A top
# round routes for about an hour, so the top gets one.
set eco_rounds(wta_port)    2
set eco_rounds(wta_top)     1

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# The starting utilization may differ from the target by row and site
# snapping alone. Placement adds taps and repair buffers on top of it.
set check_start_tolerance 0.01
set check_placed_ceiling  0.65
