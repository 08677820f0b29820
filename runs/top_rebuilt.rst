Top rebuilt on the signed-off partition
=======================================

The top was built again from its scan stage to GDS (run top_rebuilt) on the
views of run port_eco, with the flow at commit 1898cc2. Its inputs changed
from run top_routed as follows.

- Power grid: M8 pairs every 12.5 um instead of 25 um, and a second M9 strap
  for each rail between the bump columns (commit 3820a03), for the 3.7%
  static drop of run top_routed.
- Clock tree: leaf buffers for the tod tree's far registers, and SRAM trims
  that no longer overshoot (commit b4d0682).
- Scan: a lockup latch on the core tree ahead of each partition's first
  scan_in pin (commit 3b0853d).
- Routing: 12 passes of the detailed router instead of 64, on 12 threads.

The ECO stage ran on the routed top and stopped in its shift round (see
below), so the final database is the routed one.

Stages
------

The stages and their times are listed below (routing on 12 threads, the rest
on 8, with other runs beside them at times).

==============  ==========  ============================================================
Stage           Time        Result
==============  ==========  ============================================================
5_1_global      153 s       timing-driven global placement
5_3_place       36 s        setup repair at placement
6_0_gates       20 s        subtrees of the core and tod clock gates
6_1_cts         535 s       10,037 hold buffers (7.42%), core tree target 563.6 ps at SS
6_1_shift       71 s        2,155 more hold buffers for the shift mode
6_2_grt         439 s       no overflow, 373 hold buffers and setup repair
6_3_route       2,931 s     15,342 markers after the first pass, 8 at the end (12 passes)
6_3_eco         stopped     see below; the routed database passes through
6_4_final       226 s       fill and extraction
6_5_gds         33 s        the partition's and the kit's layouts merged
==============  ==========  ============================================================

Results
-------

The flow's figures of the final database are listed below (extracted
parasitics, SS and FF in one session, core_clk unless named).

==========================  ==================  ==================
Figure                      top_routed          top_rebuilt
==========================  ==================  ==================
Setup WNS, SS               -47.0 ps (11)       -16.6 ps (8)
Setup WNS, FF               +196.8 ps           +198.1 ps
Hold WNS, SS                +8.6 ps             -11.0 ps (14)
Hold WNS, FF                -2.4 ps (4)         -16.6 ps (222)
Hold buffers                12,555, 9.17%       12,488, 9.06%
SLVT share                  11.5%               11.5%
Router markers              8                   8
==========================  ==================  ==================

Every SRAM clock pin came within 26 ps of its planned arrival at the tree
stage, bank7's peak SRAM included (458.7 ps against 463.6 ps; it had been
108 ps late). The tree's target rose from 520 ps to 563.6 ps at SS, the mean
arrival at the trunk's flops.

The slew and capacitance misses at placement buffers remain (58 pins in the
flow's report, the worst place23521/Y at 449 ps and 102.9 fF). They are the
buffers of the time bus, time_ns and its neighbours, one BUFx3 for each bit
driving all eight partitions across the die. They have 650 ps of setup to
spare, so no timing repair touches them, and the global-route stage repairs
slew only when timing fails. 

ECO stage
---------

The shift round timed the routed top with scan_en free, as the tree stage's
shift repair does, and read hold at FF of -57.3 ps on 824 endpoints (the
worst at u_port1/desc_ready), which sign-off's shift mode, with scan_en held
high, does not see. It inserted 2,458 hold buffers, and the incremental
global route then ended congested::

   eco shift: 6989 changed nets, 2147 unrouted, 2458 new cells
   [ERROR GRT-0116] Global routing finished with congestion.

The round should time shift mode as sign-off does, with scan_en held. That
was not tried in this run, and the Makefile passes the top's routed database
through the stage until it is.

Sign-off
--------

``signoff run signoff/wta_top.toml --record`` at commit 1898cc2 on this
layout, with the partition of run port_eco, ended after 92 minutes on 12
cores. Its checks are below (notes left out). OPEN marks a failing check
whose misses all stand in signoff/pending::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  bench        24 of 24 items passed, 116 s
   PASS  coverage     30 of 30 items passed, 148 s
   FAIL  equiv        5 of 6 items passed, 205 s
   PASS  gatesim      22 of 22 items passed, 306 s
   PASS  placement    4 of 4 items passed, 350 s
   FAIL  crossings    3 of 5 items passed, 403 s
   FAIL  rtl          4 of 6 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 488 s
   PASS  grid         7 of 7 items passed, 980 s
   OPEN  electrical   5 of 13 items passed, 1779 s
   PASS  parasitics   3 of 3 items passed, 1782 s
   OPEN  slack        29 of 36 items passed, 1783 s
   PASS  corners      11 of 11 items passed, 1783 s
   PASS  power        13 of 13 items passed, 2589 s
   PASS  drc          3 of 3 items passed, 3050 s
   OPEN  clocks       11 of 13 items passed, 3611 s
   PASS  constrained  19 of 19 items passed, 3611 s
   PASS  exceptions   3 of 3 items passed, 3612 s
   PASS  sdc          30 of 30 items passed, 3612 s
   PASS  lvs          7 of 7 items passed, 3835 s
   FAIL  ir           1 of 2 items passed, 4159 s
   PASS  macros       19 of 19 items passed, 4161 s
   FAIL  routing      5 of 6 items passed, 5510 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL wta_top (not signed off): 21 passed; failed: equiv, rtl,
   crossings, routing, ir; open: slack, clocks, electrical

Sign-off's worst slacks by mode and corner are listed below.

======  =======  ==========  ==========
Mode    Corner   Setup       Hold
======  =======  ==========  ==========
func    SS       -16.6 ps    -11.0 ps
func    TT       +129.9 ps   -9.0 ps
func    FF       +191.8 ps   -16.6 ps
shift   SS       +197.4 ps   -11.0 ps
shift   TT       +332.2 ps   -10.3 ps
shift   FF       +408.4 ps   -16.7 ps
======  =======  ==========  ==========

The failures are listed below.

- ir: 2.64% on VDD against 2%, 18.5 mV at u_bank7's clock trims in the
  north-east corner, 62 um north of the last VDD bump row. The doubled mesh
  took it from 3.71%, and VSS (3.03% before) now passes.
- routing: the 8 M4 spacing violations of run top_routed at the stacked
  SRAMs, unchanged.
- equiv and rtl: the 16 partition scan_in pins are driven by the new lockup
  latches rather than by the scan_in ports. rtl also left 53 register next
  states undecided beside that difference. The same latches are 98 ps late
  against the mean core_clk arrival, which fails the clocks check's port
  skew (50 ps).
- crossings: the [[crossing]] entry named the partitions' scan_in pins,
  which the latches now take. It names the latches since commit a5d431e,
  and a run of the crossings check alone then passed.

Clock-pin slew, which failed in run top_routed at 159 ps, passes. Against
run top_routed, setup improved and hold worsened, since no ECO ran.
