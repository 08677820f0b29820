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

Every figure below names the run that made it. The partition's figures come
from run port_eco (commit 52e0910), which signs off, and the top's from run
top_rebuilt (commit 1898cc2), whose sign-off run ends in SIGNOFF FAIL. Both
runs have their records in the repository. Later runs will move some of these
figures, and sections 8.2 and 9.1 name the changes committed since these runs.
Figures that rest on the SRAMs' typical-only views are marked as estimates
(section 10).

2 Hand-off views
================

The views of each level are listed below. make wta_port builds the partition
to GDS with its views, make wta_top builds the top to GDS, and make handoff
builds both.

==================  ==============================  ==============================
View                wta_port (run port_eco)         wta_top (run top_rebuilt)
==================  ==============================  ==============================
GDS                 6_final.gds                     6_final.gds, with the
                                                    partition's and the kit's
                                                    layouts merged
LEF                 wta_port.lef                    not written
Liberty             wta_port_ss.lib,                not written
                    wta_port_tt.lib,
                    wta_port_ff.lib
Netlist             wta_port.v                      6_final.v
SPEF                wta_port_ss.spef and its TT     6_final.spef
                    and FF copies (one set of RC
                    rules)
SDC                 wta_port_func.sdc,              constraints/wta_top_func.sdc,
                    wta_port_shift.sdc              constraints/wta_top_shift.sdc
Offset table                                        constraints/wta_top_offsets.csv
                                                    with the routed arrivals of
                                                    section 6
Hold-buffer figure  7.39% of cell area              9.06% of cell area
==================  ==============================  ==============================

Each corner's Liberty view of the partition is written in a session of its
own from an SDC without a driving cell. With several corners loaded, every
view would take the slow corner's clock-to-output, and a driving cell would be
counted into every arc. The flow writes no LEF or Liberty view of the top, so
the chip has no abstract or timing model of wta_top yet.

3 Outlines and pins
===================

3.1 Outlines
------------

The outlines are listed below, as the layouts of the two runs give them.

========  ===========  ===================  ==============================  ============================
Level     Run          Die (um)             Core (um)                       Placement
========  ===========  ===================  ==============================  ============================
wta_port  port_eco     53.082 x 106.380     50.922 x 104.220, inset 1.080   u_port0 to u_port7, R0, at
                                                                            x = 63.936 + 61.296 N,
                                                                            y = 5.130
wta_top   top_rebuilt  610.254 x 298.890    608.094 x 296.730, inset 1.080  set by the chip
========  ===========  ===================  ==============================  ============================

The partitions are 8.214 um apart. The bank row with the 24 SRAMs lies from
y = 171.792 to 297.792 um across the top's core.

3.2 Partition pins
------------------

The partition's pins are listed below by edge and layer, from its LEF of run
port_eco. Every signal pin is a 0.024 by 0.5 um rectangle at the edge, and x
counts from the partition's west edge.

===============================================  ======  =====  =====  ===================
Pins                                             Edge    Layer  Count  x (um)
===============================================  ======  =====  =====  ===================
rx_clk, rx_rst_n, rx_tdata, rx_tkeep, rx_tlast,  south   M5     77     2.304 to 50.736
rx_tuser, rx_tvalid
tod_clk, tod_rst_n, time_epoch, time_ns,         north   M5     126    2.112 to 27.648
time_residue, time_ticks, time_valid
core_clk, core_rst_n, interval_mark              north   M5     3      27.840 to 28.272
desc_data, desc_ready, desc_valid                north   M5     102    28.464 to 49.104
scan_en, scan_in, scan_out                       north   M5     9      49.344 to 50.976
VDD, VSS                                                 M6     28     1.080 to 52.002
===============================================  ======  =====  =====  ===================

The supply pins are 14 straps of each rail (section 5.1). The LEF obstructs M1
to M6 over the whole outline.

3.3 Top ports
-------------

The top's ports are listed below by edge and layer, from the layout of run
top_rebuilt. Every port is a 0.024 by 0.5 um rectangle at the die edge.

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
has no supply pins. It is fed at bump sites on its M9 mesh (section 5).

4 Reserved M6 band
==================

A third of the M6 tracks over the partitions is reserved for the chip's
capture buses to the DMA engine. The band runs from one third to two thirds of
the partition's height, 35.460 to 70.920 um inside the partition and 40.590 to
76.050 um in the top, across the full width of the die. The chip can therefore
route its capture buses in the band from the top's west edge to its east edge.
Neither level puts a signal wire, supply strap or pin on M6 inside the band,
and the routed layouts of runs port_eco and top_rebuilt have none there.

The partition's LEF shows the band only as part of its M6 obstruction over the
whole outline. The top has no LEF (section 2), so no view yet shows the band
to the chip.

5 Power
=======

5.1 Supply pins and straps
--------------------------

The partition's supply pins are its M6 straps, and the top reaches them
through its M7 straps. The grids of both levels are listed below, as the
layouts of runs port_eco and top_rebuilt hold them.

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
wta_top   M8      1.6         a pair every 12.5 um
wta_top   M9      1.6         two straps a rail in every 50 um, one under each bump
                              column (VDD at x = 42.627 + 50 k, VSS at 67.627 + 50 k)
                              and one 12.5 um east of it
========  ======  ==========  ========================================================

5.2 Bumps and IR drop
---------------------

The static IR limit of 3% per rail is shared as 1.0% (7 mV of the 0.70 V
supply) inside each partition and 2.0% (14 mV) at the top, because the drops
add along the path from bump to cell. The top is fed at bump sites on a 50 um
pitch for each rail, given to sign-off as ideal sources at the nominal supply.
In run top_rebuilt each rail has 55 sites of 16 um in 11 columns and 5 rows,
10 um or more inside the die's edge, and each site is modelled as five feed
points 4 um apart on its M9 strap. The VDD sites lie at x = 42.627 + 50 k and
y = 36.945 + 50 j um, and the VSS array is offset by half a pitch in both
directions. The partition is analysed with ideal sources on its 14 M6 pins of
each rail. The SRAM powers are the requirements' (4 mW per 256x256, 2.5 mW per
256x128 and 1.5 mW per 256x64 at 1 GHz, 64 mW in all).

The measured drops are listed below.

========  ===========  =====  =================  ========  ======
Level     Run          Rail   Drop               Limit     Result
========  ===========  =====  =================  ========  ======
wta_port  port_eco     VDD    0.302% (2.12 mV)   1.0%      pass
wta_port  port_eco     VSS    0.319% (2.24 mV)   1.0%      pass
wta_top   top_rebuilt  VDD    2.638% (18.5 mV)   2.0%      fail
wta_top   top_rebuilt  VSS    1.998% (14.0 mV)   2.0%      pass
========  ===========  =====  =================  ========  ======

The worst VDD drop of the top lies at u_bank7's clock trims (575.0, 297.8 um),
62 um north of the last VDD bump row, and the worst VSS drop at u_bank0's.
Sign-off's power of the workload run at TT is 1.32 mW for one partition (run
port_eco) and 155.4 mW for the top (run top_rebuilt). 142.3 mW of the top's
figure is the SRAMs' power from their typical Liberty views, so the figure is
an estimate, and it is more than twice the SRAM power that the IR analysis
takes.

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
sign-off. The arrivals at the partition pins were read with OpenSTA from the
netlist and parasitics of run top_rebuilt, with the partition's Liberty views
of run port_eco. That session reproduces sign-off's worst slacks of the run.

==========================================  ===============  ===============  ======================
Arrival                                     SS (ps)          FF (ps)          Source
==========================================  ===============  ===============  ======================
core_clk at the u_portN/core_clk pins       374.2 to 397.4   249.5 to 285.4   top_rebuilt, OpenSTA
rxN_clk at the u_portN/rx_clk pins          71.8 to 72.0     35.3 to 35.4     top_rebuilt, OpenSTA
tod_clk at the u_portN/tod_clk pins         253.2 to 368.0   168.4 to 265.4   top_rebuilt, OpenSTA
core_clk, partition pin to its flops        195.2 to 220.5   114.1 to 135.7   port_eco, flow
rx_clk, partition pin to its flops          197.2 to 221.5   116.7 to 133.8   port_eco, flow
tod_clk, partition pin to its flops         122.9 to 130.0   71.9 to 78.7     port_eco, flow
core_clk at the top's flops, mean           544.3            342.7            top_rebuilt, targets
core_clk at the top's port registers, mean  505.3            319.6            top_rebuilt, sign-off
tod_clk at the tod_ns input registers,      407.2            257.1            top_rebuilt, sign-off
mean
core_clk at the SRAM clock pins             468.7 to 506.4   282.2 to 335.3   top_rebuilt, targets
core_clk, latest at any flop of both        624.5            424.0            top_rebuilt and
levels                                                                        port_eco, flat timing
==========================================  ===============  ===============  ======================

The targets for core_clk are an insertion of at most 600 ps at every flop of
both levels and a skew of at most 100 ps among the flops without a planned
offset. Flat timing of runs port_eco and top_rebuilt reads 624.5 ps and a skew
of 142.5 ps at SS (424.0 ps and 115.7 ps at FF), so both targets are missed.
The top's tree reaches each partition's core_clk pin early by about the
partition's own insertion, so that flat timing sees one tree. The offset table
plans the tree at 520 ps at SS and 280 ps at FF, and the SRAM clock pins 100
ps earlier at SS (420 ps and 226 ps). The tree stage of run top_rebuilt aimed
at 563.6 ps instead, so the routed SRAM arrivals lie 86.4 ps (SS) and 109.3 ps
(FF) after the table but 37.9 to 75.6 ps before the tree's mean at SS. The
entry latches of the scan chains (section 9) lie 98.0 ps after the mean at the
top's core_clk port registers at SS, against sign-off's port-skew limit of 50
ps. The rx and tod trees have no insertion target.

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

The chip must meet the budgets listed below at the top's ports, as
constraints/wta_top_func.sdc and constraints/wta_top_shift.sdc set them. They
count from the mean clock arrival at the registers of the clock named, every
minimum delay is 0, the inputs are driven by a BUFx4 and every output drives
10 fF.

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
check. scan_mode and scan_en are static in
each mode, and the MAC streams have no tready and must not be held back.

8.2 Partition pins
------------------

The partition's own budgets are listed below, as constraints/wta_port_func.sdc
and constraints/wta_port_shift.sdc set them at commit 0edf29a. They count from
the mean clock arrival at the partition's registers, and the outputs drive 8
fF. The derivation is in Ektara-WTA Specification, section 9.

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
scan_in, scan_out                                           none        1.0 ns             1.0 ns    func
scan_in                                                     scan_clk    4.0 ns, minimum              shift
                                                                        -0.16 ns
scan_out                                                    scan_clk                       4.0 ns    shift
the functional pins above                                   scan_clk    as func            as func   shift
==========================================================  ==========  =================  ========  ======

Run port_eco was made with a scan_in minimum of 0 in the shift mode. The
minimum of -0.16 ns, which covers the top's launch up to 160 ps ahead of the
partition's flops, and a hold exception on the D pin of the FIFO's reset
synchronizer in the shift mode came with commit 0edf29a. At that commit the
partition's timing view also times scan_in and scan_out against core_clk with
zero delays, so that the top sees the chain ends' checks.

9 Scan
======

9.1 Chains
----------

All flops are SDFHx1 scan flops, whose only output is QN, so a chain inverts
at every flop and a chain of odd length returns its pattern inverted. Where a
chain passes from one clock tree to another it passes a DLLx1 lockup latch. The
chains are listed below, from the chain trace and the flow's reports of runs
port_eco and top_rebuilt.

========  ==========================  ==============  =======  ==============================================
Level     Chains                      Flops           Latches  Trees, in shift order
========  ==========================  ==============  =======  ==============================================
wta_port  0                           943             3        core, tod, rx, core
wta_port  1                           943             2        core, rx, core
wta_port  2, 3                        942 each        2 each   core, rx, core
wta_top   0                           2,423           8        entry latch, u_port0 chains 0 and 1, top
                                                               flops on core, tod, core
wta_top   2, 4, 6, 8, 10, 12, 14      2,422 or 2,423  6 each   entry latch, u_portN chains 0 and 1, top
                                                               flops on core
wta_top   1, 3, 5, 7, 9, 11, 13, 15   2,422 or 2,423  5 each   entry latch, u_portN chains 2 and 3, top
                                                               flops on core
========  ==========================  ==============  =======  ==============================================

Chains 0 to 4 of the top hold 2,423 flops and chains 5 to 15 hold 2,422. A
partition has 3,770 flops and 9 latches on its chains. The top has 38,757
flops on its chains, 8 x 3,770 in the partitions and 8,597 of its own, and 90
latches: 16 entry latches, 2 among its own flops and 9 in each partition.

A partition's chains run from scan_in[3:0] to scan_out[3:0] on its north edge.
Top chain 2N + k runs from scan_in[2N + k] through an entry latch on the top's
core tree, chains 2k and 2k + 1 of u_portN, and 536 to 539 of the top's own
flops to scan_out[2N + k]. The top's own flops of chain 0 pass the tod tree,
with two latches. Chains 0 to 4 of the top, and chains 0 and 1 of the
partition, invert.

The scan shift simulation shifted a pattern through every chain of the
layouts of runs port_eco and top_rebuilt, and each returned it after exactly
its length in shifts. The flow at commit 0edf29a no longer places the entry
latch ahead of each partition's first chain, so the top's latch counts change
by one a chain at its next run.

9.2 Shift procedure
-------------------

A load or unload of the chains runs as follows.

1. Set scan_mode and scan_en to 1 and hold them. Every tree then runs on
   scan_clk, every flop takes its scan input and every clock gate is open.
   The functional clocks and the resets may be held at any level.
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
- The SRAMs' power in the top's power figure (142.3 mW of 155.4 mW, run
  top_rebuilt).
- The top's IR drop, which takes the requirements' SRAM powers rather than a
  measured or characterised figure.

The SRAM clock arrivals of section 6.2 are those of the clock tree itself and
are not estimates.

11 What was not checked
=======================

The partition signs off in run port_eco. The items below were not checked, or
were checked and missed, at the top or across the levels.

- The top's sign-off run on run top_rebuilt fails on equiv, rtl, crossings,
  routing and IR drop, with slack, clocks and electrical open. Setup at SS is -16.6 ps on 8 endpoints, and hold -11.0 ps
  at SS and -16.6 ps at FF on 222 endpoints. The top's ECO stage stopped in
  that run, and its repair was not applied.
- Flat timing of both levels misses core_clk insertion, skew, setup at SS
  (-43.8 ps on 120 endpoints) and hold, and reads 8 shift-mode hold misses at
  the partitions' FIFO reset synchronizers (-519.1 ps at SS). The exception of
  commit 0edf29a for these has not been through a run yet.
- The top has no LEF and no Liberty view, so neither the chip's view of the
  reserved band nor a timing model of the block has been checked.
- The routed SRAM clock arrivals miss the offset table by up to 109.3 ps, and
  the SRAM timing itself rests on typical-only views (section 10).
- 50 pins of the time bus's buffers are over the slew limit and 8 over the
  capacitance limit, and 8 M4 spacing violations remain at the stacked SRAMs
  (run top_rebuilt).
- Clock arrivals in the shift mode were not read, and capture is not timed.
- One set of RC rules serves every corner, and the IR analysis is static only.
- make signoff has not run whole from a clean checkout.
