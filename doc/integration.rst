============================
Ektara-WTA Integration Notes
============================

1 Design in the chip
====================

Ektara-WTA is a hard block of the probe chip, delivered as the top level
wta_top with its eight hardened port partitions (wta_port) and 24 SRAMs inside.
It is placed with its south edge toward the eight 25 GbE MACs, its north edge
toward the DMA engine, its west edge toward the PTP timing unit and its east
edge toward the scan controller. Its function, floorplan and clocking are given
in Ektara-WTA Specification, and its ports and formats in Ektara-WTA Interface.

Every figure below names the run that made it. All of them come from the
release run, one make signoff from a clean checkout of commit 7347e9c, the
commit of release 1.0. It built the partition from synthesis to GDS with its
views (run port_release) and then the top on those views (run top_release),
judged each level with the sign-off command and ran the project's sign-off
scripts on both layouts. The RTL is that of its freeze at commit 510d877. Both
runs have their records in the repository, and their figures replace those of
every earlier run in these notes. The partition signs off, and the top's
sign-off run ends in SIGNOFF OPEN, so the top is not signed off (section 11).
Figures that rest on the SRAMs' typical-only views are marked as estimates
(section 10).

The tree-stage hold margin is 20 ps at both levels.

2 Hand-off views
================

The views of each level are listed below. make wta_port builds the partition
to GDS with its views, make wta_top builds the top to GDS, and make handoff
writes the views of both levels into build/handoff with a manifest and reads
each one back (Ektara-WTA Hand-off Views). The table lists the folder that
make handoff wrote in the checkout of the release run, after make signoff, from
the final databases of runs port_release and top_release. Its manifest gives
commit 7347e9c with a tree that differs from it in runs/signoff.csv alone,
which the release run rewrote with its figures, and every stage up to date.

==================  ==============================  ==============================
View                wta_port (run port_release)     wta_top (run top_release)
==================  ==============================  ==============================
GDS                 wta_port.gds                    wta_top.gds, with the eight
                                                    partition layouts and the
                                                    kit's cells merged
LEF                 wta_port.lef                    wta_top.lef, with the
                                                    reserved M6 band open
Liberty             wta_port_ss.lib,                wta_top_ss.lib,
                    wta_port_tt.lib,                wta_top_tt.lib,
                    wta_port_ff.lib                 wta_top_ff.lib
Netlist             wta_port.v                      wta_top.v
SPEF                wta_port_ss.spef and its TT     wta_top_ss.spef and its TT
                    and FF copies (one set of RC    and FF copies
                    rules)
SDC                 wta_port_func.sdc,              wta_top_func.sdc,
                    wta_port_shift.sdc              wta_top_shift.sdc
Offset table                                        constraints/wta_top_offsets.csv
                                                    of the repository, planned
                                                    and routed arrivals
                                                    (section 6.2)
Hold-buffer figure  7.46% of cell area              8.00% of cell area
==================  ==============================  ==============================

make signoff writes the partition's views but not the top's LEF and Liberty,
which make handoff writes from the top's final database in the same view
script as the partition's. Each corner's Liberty view is written in a session
of its own from an SDC without a driving cell. With several corners loaded,
every view would take the slow corner's clock-to-output, and a driving cell
would be counted into every arc. The offset table and the hold-buffer figure
are not in the hand-off folder. The read-back of make handoff passed all 28
of its items on these views (Ektara-WTA Hand-off Views, section 7).

The targets script writes the offset table with the routed arrivals of a
run at SS and FF added as two last columns (routed_ss_ps and routed_ff_ps).
The committed table carries those of run top_release, as the release run's
targets script wrote them, and they are the arrivals of section 6.2. The tree
stage and the sign-off scripts read only the planned columns.

3 Outlines and pins
===================

3.1 Outlines
------------

The outlines are listed below, as the layouts of the two runs give them.

========  ============  ===================  ==============================  ============================
Level     Run           Die (um)             Core (um)                       Placement
========  ============  ===================  ==============================  ============================
wta_port  port_release  53.082 x 106.380     50.922 x 104.220, inset 1.080   u_port0 to u_port7, R0, at
                                                                             x = 63.936 + 61.296 N,
                                                                             y = 5.130
wta_top   top_release   610.254 x 298.890    608.094 x 296.730, inset 1.080  set by the chip
========  ============  ===================  ==============================  ============================

The partitions are 8.214 um apart. The bank row with the 24 SRAMs lies from
y = 171.504 to 297.792 um across the top's core. The state and histogram
SRAMs start at y = 213.792 um, and each peak SRAM sits six M4 tracks (0.288
um) below its state SRAM, at y = 171.504 um. The 124 bits of the time bus
run east along the engine band's south edge through 992 fixed BUFx2
repeaters, one per bit over each partition's north pins.

3.2 Partition pins
------------------

The partition's pins are listed below by edge and layer, from its LEF of run
port_held. Every signal pin is a 0.024 by 0.5 um rectangle at the edge, and
x counts from the partition's west edge to the pin's west side.

===============================================  ======  =====  =====  ===================
Pins                                             Edge    Layer  Count  x (um)
===============================================  ======  =====  =====  ===================
rx_clk, rx_rst_n, rx_tdata, rx_tkeep, rx_tlast,  south   M5     77     2.304 to 50.736
rx_tuser, rx_tvalid
tod_clk, tod_rst_n, time_epoch, time_ns,         north   M5     126    2.064 to 26.928
time_residue, time_ticks, time_valid
core_clk, core_rst_n, interval_mark              north   M5     3      27.120 to 27.504
desc_data, desc_ready, desc_valid                north   M5     102    27.744 to 47.808
epoch_held                                       north   M5     7      48.000 to 49.200
scan_en, scan_in, scan_out                       north   M5     9      49.392 to 50.976
VDD, VSS                                                 M6     28     1.080 to 52.002
===============================================  ======  =====  =====  ===================

The supply pins are 14 straps of each rail (section 5.1). The LEF obstructs M1
to M6 over the whole outline.

3.3 Top ports
-------------

The top's ports are listed below by edge and layer, from the layout of run
top_release. Every port is a 0.024 by 0.5 um rectangle at the die edge.

===============================================  ======  =====  =====  ==========================
Ports                                            Edge    Layer  Count  Position (um)
===============================================  ======  =====  =====  ==========================
core_clk, core_rst_n, host_in_tdata,             north   M5     264    x = 286.128 to 324.048,
host_in_tvalid, host_in_tlast, host_in_tready,                         0.144 apart
host_out_tdata, host_out_tvalid,
host_out_tlast, host_out_tready
rxN_clk, rxN_rst_n, rxN_tdata, rxN_tkeep,        south   M5     616    x = 66.240 to 114.672 for
rxN_tlast, rxN_tuser, rxN_tvalid                                       port 0, plus 61.296 N
tod_clk, tod_ns, tod_rst_n                       west    M4     66     y = 116.880 to 166.320
scan_clk, scan_en, scan_in, scan_mode, scan_out  east    M4     35     y = 117.216 to 165.984
===============================================  ======  =====  =====  ==========================

Each rxN port lies directly below the pin of u_portN that it feeds. The top
has no supply pins in its layout. It is fed at bump sites on its M9 mesh
(section 5).

4 Reserved M6 band
==================

A third of the M6 tracks over the partitions is reserved for the chip's
capture buses to the DMA engine. The band runs from one third to two thirds of
the partition's height, 35.460 to 70.920 um inside the partition and 40.590 to
76.050 um in the top, across the full width of the die. The chip can therefore
route its capture buses in the band from the top's west edge to its east edge.
Neither level puts a signal wire, supply strap or pin on M6 inside the band.
In the final DEF of runs port_release and top_release no M6 wire, patch or
via of either level lies in the band.

The partition's LEF shows the band only as part of its M6 obstruction over the
whole outline. The view script obstructs every used layer of the top's LEF
over the whole outline too, and make handoff then cuts the top's M6
obstruction at the band, so that the top's LEF leaves the band open on M6.
Its read-back fails a top LEF that covers the band. On the views of runs
port_release and top_release it found the band open across the die in the
top's LEF and obstructed in the partition's, with no M6 pin or GDS shape
inside it at either level.

5 Power
=======

5.1 Supply pins and straps
--------------------------

The partition's supply pins are its M6 straps, and the top reaches them
through its M7 straps. The grids of both levels are listed below, as the
layouts of runs port_release and top_release hold them.

========  ======  ==========  ========================================================
Level     Layer   Width (um)  Straps
========  ======  ==========  ========================================================
wta_port  M1, M2  0.018       rails on every row
wta_port  M5      0.120       a VDD and VSS pair every 5.4 um, 10 straps a rail
wta_port  M6      0.288       a pair every 5.4 um in the south third (y = 1.449 to
                              34.521) and the north third (y = 71.649 to 104.721), 14
                              straps a rail, the partition's VDD and VSS pins
wta_top   M1, M2  0.018       rails on every row
wta_top   M5      0.120       a pair every 5.4 um, across the SRAMs' M4 supply pins
wta_top   M6      0.288       a pair every 5.4 um outside the reserved band
wta_top   M7      0.544       a pair every 10.8 um, over the partitions' M6 pins
wta_top   M8      1.6         a pair every 12.5 um, 24 straps a rail
wta_top   M9      1.6         two straps a rail in every 50 um, one under each bump
                              column (VDD at x = 42.627 + 50 k, VSS at 17.627 + 50 k)
                              and one 12.5 um east of it, 24 straps a rail
========  ======  ==========  ========================================================

5.2 Bumps and IR drop
---------------------

The static IR limit of 3% per rail is shared as 1.0% (7 mV of the 0.70 V
supply) inside each partition and 2.0% (14 mV) at the top, because the drops
add along the path from bump to cell. The top is fed at bump sites on a 50 um
pitch for each rail over the whole die, given to sign-off as ideal sources at
the nominal supply. Each rail has 72 sites of 16 um in 12 columns and 6 rows.
The VDD sites lie at x = 42.627 + 50 k and y = 36.945 + 50 j um, and the VSS
array is offset by half a pitch in both directions, from x = 17.627 and y =
11.945 um. Each site is modelled as five feed points 4 um apart on its M9
strap, and points beyond the end of the strap are left out, which leaves 360
VDD and 348 VSS points. The partition is analysed with ideal sources on its 14
M6 pins of each rail. The SRAM powers are the requirements' (4 mW per 256x256,
2.5 mW per 256x128 and 1.5 mW per 256x64 at 1 GHz, 64 mW in all).

The measured drops are listed below.

========  ============  =====  =================  ========  ======
Level     Run           Rail   Drop               Limit     Result
========  ============  =====  =================  ========  ======
wta_port  port_release  VDD    0.306% (2.14 mV)   1.0%      pass
wta_port  port_release  VSS    0.324% (2.27 mV)   1.0%      pass
wta_top   top_release   VDD    1.056% (7.39 mV)   2.0%      pass
wta_top   top_release   VSS    1.718% (12.0 mV)   2.0%      pass
========  ============  =====  =================  ========  ======

The worst drops of the two levels add to 1.36% on VDD and 2.04% on VSS,
against 3%. Sign-off judged both rails of the top in its whole run, with the
360 VDD and 348 VSS feed points of the bump file. The worst drops of the top
lie at the clock trim buffers of histogram SRAMs on the core's north edge, in
u_bank5 on VDD (434.970, 297.810 um) and in u_bank7 on VSS (574.992, 297.540
um). The worst drop of the partition lies at a core_clk delay buffer
(26.082, 53.190 um on VDD and 26.082, 53.460 um on VSS). Sign-off's power of
the workload run at TT is 1.32 mW for one partition (run port_release) and
153.1 mW for the top (run top_release), which counts each partition at 1.32
mW. 142.3 mW of the top's figure is the SRAMs' power from their typical
Liberty views, so the figure is an estimate, and it is more than twice the
SRAM power that the IR analysis takes.

6 Clocks
========

6.1 Clock ports
---------------

The chip supplies the clocks listed below at the top's ports. The budgets of
section 8 count from the mean arrival of each clock at the registers that it
reaches, so the arrivals of section 6.2 are the block's insertion that the
chip's trees see.

==========  ================  ======  ============  ==========  ==========
Port        Source            Edge    Frequency     Setup unc.  Hold unc.
==========  ================  ======  ============  ==========  ==========
core_clk    chip PLL          north   1.0 GHz       30 ps       10 ps
rxN_clk     MAC of port N     south   390.625 MHz   76.8 ps     10 ps
tod_clk     PTP timing unit   west    125 MHz       240 ps      10 ps
scan_clk    tester            east    100 MHz       300 ps      10 ps
==========  ================  ======  ============  ==========  ==========

core_clk, the eight rx clocks and tod_clk are asynchronous to each other, and
scan_clk runs in the shift mode only. The top's ten clock multiplexers replace
every functional clock with scan_clk while scan_mode is high. The partitions
have no scan_clk pin.

6.2 Arrivals, insertion and skew
--------------------------------

The clock arrivals are listed below. They are the latest rising arrivals from
the top's clock port, or from the partition's pin, with the 5% derates of
sign-off. The arrivals at the partition pins were read with OpenSTA, one
corner a session, from the netlist and parasitics of run top_release with the
partition's Liberty views of run port_release and the functional constraints
of commit 7347e9c. The SS session reads sign-off's worst setup slack of the
run, -32.9 ps. Its worst hold slack is +5.3 ps at both corners, where
sign-off reads +23.4 ps at SS and -19.8 ps at FF. The sessions read the
flow's parasitics and pass no clock through a clock gate whose enable is tied
high, while sign-off extracts its own parasitics and passes the clock there.
Sign-off's worst FF hold path starts behind such a gate (u_link4.desc_ready,
clocked through u_link4.u_gate_control.u_icg, into u_port4/desc_ready), so
the sessions do not time it. The difference at SS has not been traced. The
clock paths to the partition pins pass no clock gate, and the FF session's
arrival at u_port4/core_clk, 254.5 ps, is that of sign-off's worst FF hold
path.

===========================================  ===============  ===============  =========================
Arrival                                      SS (ps)          FF (ps)          Source
===========================================  ===============  ===============  =========================
core_clk at the u_portN/core_clk pins        349.3 to 371.4   236.6 to 272.9   top_release, OpenSTA
rxN_clk at the u_portN/rx_clk pins           71.2 to 71.4     35.0 to 35.2     top_release, OpenSTA
tod_clk at the u_portN/tod_clk pins          249.5 to 348.8   167.0 to 248.1   top_release, OpenSTA
core_clk, partition pin to its flops         194.3 to 220.9   114.2 to 136.0   port_release, flow
rx_clk, partition pin to its flops           197.9 to 223.1   117.0 to 134.9   port_release, flow
tod_clk, partition pin to its flops          122.9 to 129.7   71.7 to 78.7     port_release, flow
core_clk at the top's flops, mean            499.6            313.7            top_release, targets
core_clk at the top's port registers, mean   462.7            291.7            top_release, sign-off
tod_clk at the tod_ns input registers, mean  396.7            249.5            top_release, sign-off
core_clk at the SRAM clock pins              410.9 to 441.2   248.1 to 295.5   top_release, targets
core_clk, latest at any flop of both levels  598.8            411.8            flat timing on
                                                                               port_release and
                                                                               top_release
scan_clk at the top's port registers, mean   837.5            547.1            top_release, sign-off
===========================================  ===============  ===============  =========================

The targets for core_clk are an insertion of at most 600 ps at every flop of
both levels and a skew of at most 100 ps among the flops without a planned
offset. Flat timing on port_release and top_release reads an insertion of
598.8 ps at SS, so the insertion target is met by 1.2 ps, and a skew of
149.7 ps at SS (125.2 ps at FF), so the skew target is missed. At SS the
skew runs from u_bank0's read_last flop at 449.1 ps to u_port7's FIFO read
reset synchronizer at 598.8 ps, and at FF from u_engine.row_p[131] at 286.5
ps to the same synchronizer at 411.8 ps.

The top's tree reaches each partition's core_clk pin early by about the
partition's own insertion, so that flat timing sees one tree. The offset table
of the release run planned the tree at 520 ps at SS and 280 ps at FF, and the
SRAM clock pins 100 ps earlier at SS (420 ps and 226 ps), with the FF column
scaled from SS. Since commit c1b3e80 the table plans the tree at 545 ps at SS
and 341 ps at FF and the SRAM pins at 445 ps and 281 ps, the FF column
derived from the tree as designed (Ektara-WTA Specification, section 10.3),
and the tree stage balances to both columns. No routed run has been made
with it yet, so the figures below are still the release run's. The tree
stage of run top_release took
520.6 ps as its target at SS (a flop mean of 520.8 ps) and aimed the partition
pins at 315.1 ps. The routed partition pins lie 34.2 to 56.3 ps after that aim
at SS. The routed SRAM pins lie from 9.1 ps before to 21.2 ps after the table
at SS (worst u_bank5/u_peak.u_mem/clk) and 22.1 to 69.5 ps after it at FF
(worst u_bank7/u_peak.u_mem/clk), against 20 ps, because the tree stage
balances them at SS alone. At SS they lie 58.4 to 88.7 ps before the mean of
the top's flops, within the 150 ps limit for planned offsets. The top's
core_clk port registers lie within 23.5 ps of their mean arrival at SS,
against sign-off's port-skew limit of 50 ps. The rx and tod trees have no
insertion target.

7 Resets
========

The resets are listed below. Each is active low and asynchronous, and each
level synchronizes it with two flops in every clock domain that it clears.

===========  ======  ======================================  =======  ==============================
Reset        Edge    Synchronized into                       Minimum  Bound inside (func, shift)
===========  ======  ======================================  =======  ==============================
core_rst_n   north   core_clk and tod_clk at the top,        64 ns    1.0 ns, 10.0 ns
                     core_clk in each partition
rxN_rst_n    south   rx_clk in partition N                   64 ns    2.56 ns, 10.0 ns
tod_rst_n    west    tod_clk at the top, tod_clk and rx_clk  64 ns    8.0 ns, 10.0 ns
                     in each partition
===========  ======  ======================================  =======  ==============================

The bound is a maximum delay from the port to each first synchronizer stage,
without a hold check, so a reset needs no timing relation to any clock at the
chip's side. The resets may be asserted in any order, at any time and
together. After core_rst_n rises, the block writes all 256 rows of its SRAMs
with zeros, and host_in_tready and every desc_ready rise after the 260th
core_clk edge that samples core_rst_n high. A record in progress on host_out
is cut off by a core reset, so the chip's DMA engine is expected to be reset
with the core. A reset of one domain alone leaves the others running, as given
in Ektara-WTA Specification, section 3.3.

8 Port budgets
==============

8.1 Top ports
-------------

The chip must meet the budgets listed below at the top's ports, as the
committed constraints wta_top_func.sdc and wta_top_shift.sdc set them. They
count from the mean clock arrival at the registers of the clock named, every
minimum delay is 0, the inputs are driven by a BUFx4 and every output drives
10 fF. The top has no register on rxN_clk, and the budget of the MAC streams
counts from the rxN_clk edge at the top port.

===============================================================  ==========  ========  ========  ======
Ports                                                            Clock       Input     Output    Mode
===============================================================  ==========  ========  ========  ======
rxN_tdata, rxN_tkeep, rxN_tvalid, rxN_tlast, rxN_tuser           rxN_clk     1.15 ns             func
host_in_tdata, host_in_tvalid, host_in_tlast, host_out_tready    core_clk    0.55 ns             func
host_in_tready, host_out_tdata, host_out_tvalid, host_out_tlast  core_clk              0.55 ns   func
tod_ns                                                           tod_clk     3.2 ns              func
scan_in, scan_out                                                none        1.0 ns    1.0 ns    func
scan_in                                                          scan_clk    4.0 ns              shift
scan_out                                                         scan_clk              4.0 ns    shift
the functional outputs above                                     scan_clk              0.55 ns   shift
the functional inputs above                                      none        10 ns               shift
===============================================================  ==========  ========  ========  ======

In the func mode scan_in and scan_out carry no data, so they are bounded by
one core_clk period without a hold check. In the shift mode no value on a
functional input is captured (scan_en holds every flop that it reaches on
SI and every clock gate open, which the shift select script proves), so
the functional inputs are bounded by one scan_clk period without a hold
check. scan_mode and scan_en are static in each mode, and the MAC streams
have no tready and must not be held back.

The shift_select script of the release run found 847 checks reached from
these inputs on the layouts of runs port_release and top_release, each a
scan flop's D pin or a clock gate's enable, and proved each of them.

8.2 Partition pins
------------------

The partition's own budgets are listed below, as the committed constraints
wta_port_func.sdc and wta_port_shift.sdc set them. They count from the mean
clock arrival at the partition's registers, and the outputs drive 8 fF. The
derivation is in Ektara-WTA Specification, section 9.

==========================================================  ==========  =================  ========  ======
Pins                                                        Clock       Input              Output    Mode
==========================================================  ==========  =================  ========  ======
rx_tdata, rx_tkeep, rx_tvalid, rx_tlast, rx_tuser           rx_clk      1.25 ns, minimum             func
                                                                        from the rx_clk
                                                                        pin
time_ns, time_ticks, time_residue, time_epoch, time_valid   tod_clk     2.0 ns                       func
interval_mark                                               core_clk    0.60 ns                      func
desc_ready                                                  core_clk    0.30 ns                      func
desc_valid, desc_data                                       core_clk                       0.50 ns   func
epoch_held                                                  core_clk                       0.50 ns   func
scan_in, scan_out                                           none        1.0 ns             1.0 ns    func
scan_in                                                     scan_clk    4.0 ns, minimum              shift
                                                                        -0.16 ns
scan_out                                                    scan_clk                       4.0 ns    shift
the functional pins above                                   scan_clk    as func,           as func   shift
                                                                        minimum 0
==========================================================  ==========  =================  ========  ======

The scan_in minimum of -0.16 ns covers the top's launch from its scan_in
ports, which count from the top's mean arrival, up to 160 ps ahead of the
partition's flops. The partition meets that hold itself, and no lockup latch
stands ahead of its scan_in pins. Its timing view is written with scan_en
free and with scan_in and scan_out timed against core_clk with zero delays,
so the view of run port_release carries setup and hold arcs on every scan_in
pin and clock-to-output arcs on every scan_out pin, and the top sees the
chain ends' checks.

In the shift mode the D pins of the crossing FIFO's core-side flops have no
hold check, because scan_en holds these flops on SI and their D comes from
rx-tree flops that the top's rx trees reach about 500 ps before the core tree.
These are the FIFO's write reset synchronizer, its write pointer synchronizer
and its output register (219 flops). The shift_select script of the release
run proved on the layout of run port_release that each of them takes SI while
scan_en is high.

9 Scan
======

9.1 Chains
----------

All flops are SDFHx1 scan flops, whose only output is QN, so a chain inverts
at every flop and a chain of odd length returns its pattern inverted. Where a
chain passes from one clock tree to another it passes a DLLx1 lockup latch. The
chains are listed below, from the chain trace and the flow's reports of runs
port_release and top_release.

========  ==========================  ==============  =======  ==============================================
Level     Chains                      Flops           Latches  Trees, in shift order
========  ==========================  ==============  =======  ==============================================
wta_port  0                           943             3        core, tod, rx, core
wta_port  1                           943             2        core, rx, core
wta_port  2, 3                        942 each        2 each   core, rx, core
wta_top   0                           2,423           7        u_port0 chains 0 and 1, top flops on core,
                                                               tod, core
wta_top   2, 4, 6, 8, 10, 12, 14      2,422 or 2,423  5 each   u_portN chains 0 and 1, top flops on core
wta_top   1, 3, 5, 7, 9, 11, 13, 15   2,422 or 2,423  4 each   u_portN chains 2 and 3, top flops on core
========  ==========================  ==============  =======  ==============================================

Chains 0 to 4 of the top hold 2,423 flops and chains 5 to 15 hold 2,422. A
partition has 3,770 flops and 9 latches on its chains. The top has 38,757
flops on its chains, 8 x 3,770 in the partitions and 8,597 of its own, and 74
latches, 2 among its own flops and 9 in each partition.

A partition's chains run from scan_in[3:0] to scan_out[3:0] on its north edge.
Top chain 2N + k runs from scan_in[2N + k] straight into chain 2k of u_portN,
then through its chain 2k + 1 and 536 to 539 of the top's own flops to
scan_out[2N + k]. The top's own flops of chain 0 pass the tod tree, with two
latches. Chains 0 to 4 of the top, and chains 0 and 1 of the partition,
invert.

The scan shift simulation of the release run shifted 64 bits through every
chain of the layouts of runs port_release and top_release, and each chain
returned them after exactly its length in shifts.

9.2 Shift procedure
-------------------

A load or unload of the chains runs as follows.

1. Set scan_mode and scan_en to 1 and hold them. Every tree then runs on
   scan_clk, every flop takes its scan input and every clock gate is open.
   The functional clocks and the resets may be held at any level, and the
   functional inputs may change at any time.
2. Pulse scan_clk at up to 100 MHz. scan_in may change from a rising edge
   and must settle within 4.0 ns of it, and scan_out settles within 6.0 ns of
   each rising edge, which leaves 4.0 ns to the chip (section 8).
3. The bit on scan_in[k] at a rising edge appears on scan_out[k] after as many
   rising edges as chain k has flops (section 9.1), inverted where the chain
   inverts.

Capture (scan_mode 1, scan_en 0) is not a timed mode, so capture cycles are
not signed off.

10 SRAM models and estimates
============================

The 24 SRAMs are the kit's fakeram_256x128, fakeram_256x64 and
fakeram7_256x256 macros, which have only a typical Liberty view (clock to read
data 218 ps, setup and hold 50 ps at every corner). Sign-off times them at SS
and FF with a 10% derate each way. Every figure that rests on them is
therefore an estimate, as listed below.

- Setup and hold of every path to or from an SRAM pin, which are the stage D
  read return and the address and write data of stages R and W.
- The SRAMs' power in the top's power figure (142.3 mW of 153.1 mW, run
  top_release).
- The top's IR drop, which takes the requirements' SRAM powers rather than a
  measured or characterised figure.

The SRAM clock arrivals of section 6.2 are those of the clock tree itself and
are not estimates.

11 What was not checked
=======================

The release run built both levels from a clean checkout and judged them. The
partition signs off in run port_release with 27 checks passing. The top's
sign-off run of run top_release ends in SIGNOFF OPEN with 27 checks
passing, and slack and electrical stay open on the misses that
signoff/pending lists for them, so the top is not signed off. Of the project's sign-off scripts,
scan_shift, fourstate and shift_select pass, and flat_timing and targets fail.
The sign-off command returns success on the top's OPEN verdict, so make
signoff ends with "signoff: FAIL, signoff-scripts" alone. The items below were
run and missed, were run only in part, or were not run.

- Slack of the top is open. Setup at SS is -32.9 ps on 9 of 22,492
  endpoints, worst from u_report.slot_valid[2] to host_out_tdata[0], and the
  next paths run from link 1's head register (head_data[197]) through the
  arbiter's grant into u_engine.tag_r (-14.8 ps and
  less). Hold at FF is -19.8 ps on 3 endpoints in both modes, from
  u_linkN.desc_ready into the desc_ready pins of u_port4, u_port2 and u_port5
  (-19.8, -15.3 and -0.1 ps). The ECO stage met setup (+6.7 ps) and hold in
  its own timing, and the misses came back when it routed every signal net
  again.
- Electrical of the top is open. 16 pins exceed the 320 ps slew limit at FF
  in both modes, by up to 7.5 ps (327.5 ps). All 16 are loads of one select
  net (net18570, driven by the buffer place18571), 15 of them A2 inputs of
  OA222x2 cells and the 16th the input of the buffer place18570, and the
  ECO's repair left them over the limit.
- Flat timing on port_release and top_release misses core_clk skew (149.7 ps
  at SS, 125.2 ps at FF, against 100 ps), setup at SS (-47.6 ps on 78
  endpoints) and hold at FF (-26.2 ps on 9 endpoints in the func mode and on
  7 in the shift mode). The insertion (598.8 ps against 600 ps) and the
  shift mode at SS pass. 48 of the top's exceptions name partition pins, on
  which no path starts or ends once flat, so they are not applied there.
- The targets script on port_release and top_release misses the routed SRAM
  clock arrivals against the offset table, by up to 21.2 ps at SS and 69.5
  ps at FF against 20 ps, and every SRAM pin misses at FF (section 6.2). The
  offsets against the tree, the hold buffers (7.46% and 8.00%), SLVT (2.85%
  and 11.81%) and the channels (8.214 um) pass. The SRAM timing itself rests
  on typical-only views (section 10).
- The OpenSTA sessions that read the partition-pin arrivals of section 6.2
  time no path behind a clock gate whose enable is tied high, and read the
  flow's parasitics. They do not reproduce sign-off's worst hold at SS (+5.3
  ps against +23.4 ps), and that difference has not been traced.
- In the shift mode only sign-off's mean arrival at the top's port registers
  was read. Shift-mode insertion at the partitions' flops was not read, and
  capture is not timed. The crossing check did not search the shift mode,
  and at the top it does not see the crossings inside the partitions, which
  the partition's own run judges.
- Sign-off's DRC deck ran on 372 of the top's 1,860 windows and on 36 of the
  partition's 66, with the SRAMs taken as their LEF pins. The kit has no LVS
  deck, so sign-off traced the metal to the cells' pins without extracting
  devices, with the SRAMs as black boxes, and the top's run traced the
  partitions only to their pins. Equivalence was compared with scan_en at 0
  only, and 43 compare points of each level (of 31,524 at the top and 11,416
  in the partition) rest on random simulation rather than a proof.
- One set of RC rules serves every corner, and the IR analysis is static only,
  with ideal supplies. Power was taken from a run without cell delays, so
  glitch power is left out. The SRAMs' power and timing rest on their
  typical-only views (section 10).
- The views of section 2 come from make handoff, run after make signoff in
  the same checkout. Its read-back judges whether each view can be read and
  agrees with the others, and whether a timing session on the views reads
  each mode and corner's worst setup and hold within 5 ps of sign-off's
  (Ektara-WTA Hand-off Views, section 4). The release run's read-back
  predates that comparison, and its slacks were taken without wires.
