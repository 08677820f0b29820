Release run
===========

Release 1.0 is commit 7347e9c. Its release run was one
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of that commit
with an empty build folder: the partition (run port_release) and then the
top on its views (run top_release), each from synthesis to GDS with the ECO
stage, the whole sign-off run of each level and the project's scripts. Its
flow inputs are those of commit 95bfc26, on which run port_fixed was built.
Routing and the ECO ran on 8 threads at the partition and 12 at the top,
the other stages on 6.

The partition signs off. The top does not: its sign-off run ends in
SIGNOFF OPEN, with setup, hold and slew misses on its pending list, and the flat timing and targets scripts fail. Every miss is
listed below with its figure, its cause and the attempts made on it.

Partition
---------

Run port_release equals run port_candidate up to global route (the same
databases, byte for byte), and its ECO changed no net, so the routed
database passed to the final stage unchanged. Its sign-off run ends in::

   SIGNOFF PASS wta_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run with --record, which wrote the
run's 14 figures into runs/signoff.csv. The partition's figures are listed
below (sign-off, one corner a session).

=============================  =================  =================
Figure                         port_fixed         port_release
=============================  =================  =================
Setup, func, SS                +115.0 ps          +112.3 ps
Setup, shift, SS               +4,466.9 ps        +4,466.4 ps
Hold, func and shift, FF       +15.9 ps           +16.1 ps
Hold, func and shift, SS       +47.0 ps           +47.2 ps
IR drop, VDD / VSS             0.306% / 0.324%    0.306% / 0.324%
Hold buffers, cell area        7.46%              7.46%
SLVT share of cells            2.9%               2.85%
Cell area                      3,336.3 um2        3,336.3 um2
Sign-off                       PASS               PASS
=============================  =================  =================

Run port_fixed, built at commit 95bfc26 in another build folder, differs
from run port_release from the stitch stage's database on, although both
stitch reports are equal. Two clean builds of commit 354c529 differ in the
same way, because the stitch stage freed its unloaded tie cells in an order
that followed memory addresses. Their lockup latches took other database
ids, and the detailed router, which takes nets in id order, drew other
wires (Repeatable builds record, section 3). Runs port_fixed and
port_release were not kept for the same comparison.

Top
---

Run top_release came out as run top_candidate did at each stage of the flow,
to the tenth of a picosecond. The stages and their results are listed below.

==============  ==========  ============================================================
Stage           Time        Result
==============  ==========  ============================================================
6_1_cts         607 s       core tree target 520.6 ps at SS (planned 520 ps), flop mean
                            520.8 ps; 9,891 hold buffers, 7.35% of cell area
6_1_shift       57 s        45 hold buffers for the shift mode
6_2_grt         259 s       setup +0.1 ps at SS, hold +10.1 ps at FF, no overflow
6_3_route       2,763 s     0 markers
6_3_eco_shift   80 s        6 new cells
6_3_eco         2,854 s     read on the routed top: setup -68.3 ps at SS (15 endpoints),
                            hold -29.1 ps at FF (359); repaired to +6.7 ps and +8.0 ps in
                            its own timing with 877 hold buffers, 25 resized cells and 3
                            buffers; every signal net routed again, 0 markers
6_4_final       231 s       setup -32.9 ps at SS (9 endpoints), hold -19.8 ps at FF (3);
                            16 pins over the 320 ps slew limit; 10,866 hold buffers,
                            8.00% of cell area; SLVT 11.8%
==============  ==========  ============================================================

The top's sign-off run took 85 minutes and ends in::

   SIGNOFF OPEN wta_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both open checks fail only on items of the pending list, as listed below.
Of the 9 setup misses, 2 end at host_out_tdata (from u_report.slot_valid[2])
and 7 at the engine's tag_r and arrival_r intake registers (from link 1's
head register head_data[197], through the arbiter's grant, up to -14.8 ps;
an earlier version of this record named it a host ingress register, which
runs/top_select_ingress.rst corrects).
Every other check passes, drc, routing, ir, clocks and macros among them.

::

   OPEN  electrical   11 of 13 items passed, 3266 s
           fail slew/func/FF: 16 pins over; worst _52949_/A2 0.3275 ns (at most 0.32)
           fail slew/shift/FF: 16 pins over; worst _52949_/A2 0.3275 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 3267 s
           fail setup/func/SS: -0.032901 ns (at least 0), u_report.slot_valid[2]$_SDFF_PP0_/QN
                to host_out_tdata[0]$_DFF_P_/D; 9 of 22492 endpoints miss
           fail hold/func/FF: -0.019821 ns (at least 0), u_link4.desc_ready$_SDFF_PP0_/QN
                to u_port4/desc_ready; 3 of 22447 endpoints miss
           fail hold/shift/FF: -0.019821 ns (at least 0), the same 3 endpoints

The top's sign-off figures are listed below, one corner a session. Paths
that touch the SRAMs are estimates, since their views are typical only.

=================================  ==================  ==================  ==================
Figure                             SS                  TT                  FF
=================================  ==================  ==================  ==================
Setup, func                        -32.9 ps (9)        +118.1 ps           +180.0 ps
Setup, shift                       +4,367.0 ps         +4,432.8 ps         +4,481.0 ps
Hold, func and shift               +23.4 ps            +3.4 ps             -19.8 ps (3)
core_clk at the port registers     462.7 ps            352.3 ps            291.7 ps
core_clk port skew (limit 50)      23.5 ps             15.9 ps             12.1 ps
=================================  ==================  ==================  ==================

The static IR drop is 1.056% on VDD (7.39 mV at u_bank5's clock trims) and
1.718% on VSS (12.0 mV at u_bank7's), against 2.0%. With the partition's
0.306% and 0.324% the two levels take 1.36% of VDD and 2.04% of VSS against
the 3% of the requirements. The power figure is 153.1 mW, 142.3 mW of it in
the SRAMs (an estimate, from their typical view).

The project's scripts
---------------------

The project's scripts, run by make signoff on both final layouts, gave the
results listed below. They are the figures of the candidate layouts to the
tenth of a picosecond.

============  ======  =========================================================
Script        Result  Figures
============  ======  =========================================================
scan_shift    pass    4 partition and 16 top chains hold all 3,770 and 38,757
                      scan flops; every bit arrived after its chain's length
fourstate     pass    35 control outputs of the top and 1 of the partition
                      known throughout 480 ns after reset, RTL and netlist
shift_select  pass    every check that the hold-exempt ports and FIFO pins
                      reach (847 at the top) takes SI or passes the clock
                      while scan_en is high
flat_timing   fail    func setup -47.6 ps at SS on 78 endpoints; hold -26.2 ps
                      at FF on 9 (func) and 7 (shift); insertion 598.8 ps at
                      SS and 411.8 ps at FF (limit 600, passes); skew 149.7 ps
                      at SS and 125.2 ps at FF (limit 100); every one of the
                      38,855 register clock pins has an arrival
targets       fail    SRAM pins +21.2 ps at SS (u_bank5/u_peak.u_mem/clk,
                      441.2 ps against 420) and +69.5 ps at FF
                      (u_bank7/u_peak.u_mem/clk, 295.5 ps against 226)
                      against the offset table (limit 20); offsets against
                      the tree (-88.7 ps at SS, -65.6 ps at FF), hold buffers
                      (7.46% and 8.00%), SLVT (2.85% and 11.81%) and channels
                      (8.214 um) pass
============  ======  =========================================================

The flat skew runs from u_bank0/read_last at 449.1 ps to u_port7's FIFO read
reset synchronizer at 598.8 ps at SS, and from the engine's row_p registers
at 286.5 ps to the same flop at 411.8 ps at FF. The whole make signoff took
259 minutes and ended with ``signoff: FAIL, signoff-scripts``.

Misses, causes and attempts
---------------------------

Each miss of the release run is listed below with the attempts recorded on
it, in the order made. Every run named has its record in runs/.

=====================  ===================  ============================================
Miss                   Release figure       Attempts (run: figure)
=====================  ===================  ============================================
Top setup at SS        -32.9 ps, 9          top_routed: -47.0 ps (clock-gate enables,
                       endpoints            no ECO); top_rebuilt: -16.6 ps (gate
                                            subtrees and trims, the best so far);
                                            top_closure: -64.7 ps (ECO stage at the
                                            top, a shift hold buffer on the path);
                                            top_release: -32.9 ps (the functional
                                            inputs asynchronous in shift, ECO met
                                            +6.7 ps before its route); trial
                                            top_eco_estimate: -31.2 ps (the ECO's
                                            resizer given a parasitics source)
Top hold at FF, both   -19.8 ps, 3          top_rebuilt: -16.7 ps (no ECO, the best
modes                  endpoints            so far); top_closure: -18.5 ps func and
                                            -23.2 ps shift (ECO stage, shift round);
                                            top_release: -19.8 ps (ECO met +8.0 ps
                                            before its route); trial
                                            top_eco_estimate: -19.9 ps
Top slew               16 pins, 327.5 ps    top_routed: 77 pins (the time bus);
                       at FF (limit 320)    top_rebuilt: 58 pins; top_closure: 0
                                            pins, worst 285.6 ps (time-bus repeaters,
                                            slew repair at every stage, the best);
                                            top_release: 16 pins on one select net
Flat core_clk skew     149.7 ps SS,         top_rebuilt: 142.5 / 115.7 ps (planned
                       125.2 ps FF          trunk, the best so far); top_closure:
                       (limit 100)          150.5 / 130.3 ps (gate balancing);
                                            top_release: 149.7 / 125.2 ps; study on
                                            top_closure: 81.7 / 79.6 ps projected
                                            (top_clock_rebalance.rst, not routed)
SRAM arrivals against  +21.2 ps SS,         top_rebuilt: +86.4 / +109.3 ps;
the offset table       +69.5 ps FF          top_closure: +24.9 / +76.9 ps (trims that
                       (limit 20)           do not overshoot); top_release: +21.2 /
                                            +69.5 ps (the best)
Flat setup at SS and   -47.6 ps (78),       the top's setup and hold misses read
hold at FF             -26.2 ps (9 func,    flat, with the same attempts; best
                       7 shift)             -43.8 ps and -16.6 ps (top_rebuilt)
=====================  ===================  ============================================

The causes, as the reports show them, are these.

- Setup and hold at the top: the ECO's functional round repairs to its
  margins in its own timing (+6.7 ps and +8.0 ps), then destroys every
  signal wire and routes the block again, and the final extraction reads
  -32.9 ps and -19.8 ps. Two things in the round explain the loss. Its
  resizer had no parasitics source, since read_spef sets none
  (EST-0027: "no estimated parasitics. Using wire load models"), so every
  net that it changed was timed without wires, and its rebuffering failed
  70 times (RSZ-0075), most often at place18570 on the path that it read
  worst (into u_link1.u_gate_tail.u_icg/ENA through the select net below). And the full reroute draws the unchanged nets again,
  among them the partition clock branch whose long wires (45 and 58 ps at
  135 and 175 ps of slew at FF) set the hold at the u_portN/desc_ready pins.
- Slew at the top: net18570, the select of 57 OA222 multiplexers driven by
  one BUFx12f (place18571), spans 46 by 10 um with 143 um of wire, 69% of
  it on M2 and M3. Its far pins' slew comes from the wire and is the same
  at SS and FF (327.5 ps). The ECO's repair_design ran without wire
  parasitics on changed nets, as above, and left it.
- Skew and SRAM arrivals: the tree is balanced at SS on placement-stage
  parasitics, the top's flops arrive from 449 ps and the partitions' flops
  50 to 90 ps after them, and the SRAM pins are balanced at SS alone, with
  the FF column of the offset table scaled from SS by the BUFx12 delay
  ratio. At FF the SRAM pins therefore arrive with the mean of the flops
  rather than 54 ps before it.

Trial beside the run
--------------------

The ECO's functional round and the final stage were run again on the
release run's shift-round database (trial top_eco_estimate), in a build
folder of its own with the flow inputs of 7347e9c and the same thread
counts, with one change: estimate_parasitics -placement ahead of the read_spef, so
that the resizer estimates the nets it changes from placement rather than
timing them without wires, while every routed net keeps its extracted
parasitics. A session on the partition's routed database showed first that
the extracted timing is unchanged by it (+112.3 ps and +16.1 ps, as
sign-off). The global-routing source was tried there too and stopped the
resizer (RSZ-0074, a global route found to 3 of a net's 4 pins). The
results are listed below.

==============================  ==================  ==================
Figure                          top_release         top_eco_estimate
==============================  ==================  ==================
EST-0027 and RSZ-0075 warnings  1 and 70            none
Setup repair in its own timing  +6.7 ps (3 buffers  +9.5 ps (21
                                inserted)           buffers inserted)
Hold buffers added              877                 812
Changed nets, router markers    2,277, 0            2,209, 0
Final setup at SS (flow)        -32.9 ps (9),       -31.2 ps (3),
                                TNS -84.6 ps        TNS -45.3 ps
Final hold at FF (flow)         -19.8 ps (3)        -19.9 ps (3)
Slew over 320 ps (flow)         16 pins, 327.5 ps   18 pins, 335.9 ps
Hold buffers, cell area         8.00%               7.95%
==============================  ==================  ==================

The change closed none of the misses: setup and hold still lose about 40 ps
and 28 ps between the round's own timing and the final extraction, and the
select net's slew grew. What remains of the cause is the full reroute of
every unchanged net. The change is not in the flow; the next attempt is the
route of the changed nets alone on wires that the round has not extracted
(release_candidate.rst, ECO trial).

What was not run
----------------

- The top was signed off with the partition's Liberty views, as the
  command does; no sign-off check times both levels flat. The project's flat
  timing script does, and its misses are listed above.
- Figures that touch the SRAMs (their paths, the power of 142.3 mW and the
  IR drop) are estimates, since the SRAM views are typical only and the
  SRAMs have no layout (DRC and LVS take them as their LEF pins).
- DRC ran on 372 of the top's 1,860 windows and 36 of the partition's 66.
  The kit has no LVS deck, so metal and vias were traced to the cells' pins
  and no device was extracted. Equivalence and the RTL comparison were made
  with scan_en at 0, and 43 compare points at each level rest on random
  simulation.
- The IR analysis is static, and power leaves out glitches.
- make handoff ran on this build after the run; its result is in
  Ektara-WTA Hand-off Views and the run table.
