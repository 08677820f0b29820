Top to GDS
==========

The top was built from synthesis to ``6_final.gds`` with ``make wta_top-gds
wta_top-image`` at commit 8556f3f (run top_routed), on the views of the
partition of run port_rx_budget. Timing below is from the flow's own reports,
extracted parasitics at SS and FF with propagated clocks. The sign-off run on
this layout is in the last section.

Stages
------

The stages and their times (routing on 8 threads, the rest on 6) are listed
below.

==============  ==========  ============================================================
Stage           Time        Result
==============  ==========  ============================================================
5_1_global      220 s       timing-driven global placement
5_3_place       58 s        setup repair at placement
6_0_gates       30 s        subtrees of the 94 core and 5 tod clock gates
6_1_cts         606 s       trunk of 97 sinks, 535 balancing stages, 797 tree buffers,
                            10,041 hold buffers (7.48%)
6_1_shift       106 s       2,304 more hold buffers for the shift mode
6_2_grt         593 s       no overflow, M6 28.5%, every other layer below 12%
6_3_route       4,916 s     15,357 markers after the first pass, 8 at the end (64 passes)
6_4_final       210 s       fill and extraction
6_5_gds         32 s        the partition's and the kit's layouts merged
==============  ==========  ============================================================

Results
-------

The figures of the stages are listed below (core_clk unless named).

==========================  ==================  ==================  ==================
Figure                      after the tree      after global route  routed
==========================  ==================  ==================  ==================
Setup WNS, SS               -8.5 ps (1)         -13.7 ps (4)        -47.0 ps (11)
Setup WNS, FF               +178 ps             +172.2 ps           +196.8 ps
Hold WNS, SS                +11.9 ps            +30.7 ps            +8.6 ps
Hold WNS, FF                -14.9 ps (15)       +9.9 ps             -2.4 ps (4)
rx0..7_clk hold, SS and FF  +138.8, +35.3 ps    +137.8, +34.8 ps    +139.1, +35.4 ps
tod_clk hold, SS and FF     +44.8, +6.0 ps      +50.8, +18.5 ps     +43.1, +11.8 ps
Hold buffers                7.48%                                   12,555, 9.17%
SLVT share                                                          11.5%
Router markers                                                      8
==========================  ==================  ==================  ==================

The partition's rx pins now need no hold from the top: the rx hold that
missed by 108.6 ps in run top_clock_tree holds with 139 ps at SS and 35 ps
at FF, and no hold buffer was spent on it.

Before routing the clock tree came close to its plan at SS. The mean flop
arrival behind the 94 core gates and at the trunk's own flops ran from 462 to
501 ps for nine in ten of them (587 ps at most), against the tree's target of
522 ps. The partitions' core_clk pins came within 10 ps of their targets,
and the SRAM pins within 30 ps of theirs but one, bank7's peak SRAM, 108 ps
after its plan.

The worst setup paths end on clock-gate enables, whose clocks arrive early by
their subtrees (u_arbiter.reserve_bank[1] to u_link1.u_gate_head.u_icg,
-47.0 ps at SS). The four hold misses at FF lie within the link buffers and
the report unit (u_link5.tail[14] to head_data[514], -2.4 ps).

The first pass of the final stage read -84.0 ps of setup and -63.4 ps of
hold at FF. The tree stage had given each of its buffers and the net it
drives one name, which the database allows and Verilog does not: the
netlist that the sign-off scripts wrote from it did not compile. The final
stage now renames such nets before it writes anything. Its second pass on
the same routed database gave the figures above. The change of the figures
suggests that the extraction's parasitics of those nets had been read back
onto the wrong objects, which was not examined further.

Not done
--------

- Setup at SS and hold at FF are missed as above, and there is no ECO stage
  in the flow yet.
- 8 router markers were left after 64 passes.
- The FF column of the offset table is scaled from SS and was not balanced
  for; the targets script measures it.

Sign-off
--------

A first whole run at commit 2107935 was stopped after 70 minutes with no
verdict. A second whole run, ``signoff run signoff/wta_top.toml`` at commit
3f9bae1 on the same layout with the partition of run port_rx_budget, ended
after 95 minutes on 6 cores. Its checks are below (notes left out). OPEN
marks a failing check whose misses all stand in signoff/pending::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  structure    7 of 7 items passed, 74 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        24 of 24 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  coverage     30 of 30 items passed, 180 s
   PASS  gatesim      22 of 22 items passed, 438 s
   PASS  rtl          7 of 7 items passed, 898 s
   PASS  grid         7 of 7 items passed, 1365 s
   OPEN  crossings    3 of 4 items passed, 2074 s
   PASS  placement    4 of 4 items passed, 2284 s
   PASS  mutants      2 of 2 items passed, 2285 s
   OPEN  electrical   5 of 13 items passed, 2590 s
   OPEN  slack        32 of 36 items passed, 2595 s
   PASS  parasitics   3 of 3 items passed, 2593 s
   PASS  corners      11 of 11 items passed, 2595 s
   PASS  lvs          7 of 7 items passed, 2793 s
   PASS  power        13 of 13 items passed, 3753 s
   PASS  drc          3 of 3 items passed, 3865 s
   PASS  constrained  19 of 19 items passed, 4651 s
   PASS  exceptions   3 of 3 items passed, 4651 s
   PASS  sdc          30 of 30 items passed, 4652 s
   OPEN  clocks       11 of 13 items passed, 4651 s
   FAIL  ir           0 of 2 items passed, 4992 s
   PASS  macros       19 of 19 items passed, 5229 s
   FAIL  routing      5 of 6 items passed, 5712 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL wta_top (not signed off): 22 passed; failed: routing, ir,
   levels, record; open: crossings, slack, clocks, electrical

The failures that were new in this run are listed below.

- ir: static drop of 3.71% on VDD and 3.03% on VSS against 2%, worst at the
  north-east corner and over the engine band and bank row (26 mV at
  u_bank7's clock trims, 21.2 mV at u_bank0/u_hist.u_mem). The partitions'
  row dropped about 1 mV. The top's M8 and M9 mesh was doubled for the next
  build (commit 3820a03).
- routing: 8 M4 spacing violations, one in each bank, between the wire to
  the state SRAM's lowest pin (state_data[0]) and the peak SRAM, whose top
  edge the state SRAM abuts. They are the 8 markers that the router could
  not clear. The stacked SRAMs need a gap of a few M4 tracks.
- levels: the partition's report that the check reads was that of run
  port_rx_budget, which failed.
- record: runs/signoff.csv had no row for the top yet.

The slack misses are those of the flow's own reports above, and in shift
mode a few picoseconds from host_out_tready into the report unit (-7.5 ps at
FF, 8 endpoints). The electrical misses are 77 pins over the slew limit and
11 over the capacitance limit, the worst at buffers that placement inserted
(place23546/Y, 0.449 ns against 0.32 ns and 102.1 fF against 92.16 fF). The
crossings miss was 16 paths from the top's scan_in ports into the
partitions' scan_in pins, which now have a [[crossing]] entry (commit
8f0c362), and the clock-pin slew miss was at the tod tree's lockup latch
and reset synchronizers behind one unbuffered leaf (commit b4d0682).
