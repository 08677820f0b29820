Grant select net and link-head paths at the top
===============================================

Run top_release ended with two kinds of miss at the top that meet in the
arbiter. Its slew miss is net18570, 57 OA222 loads behind one BUFx12f
(place18571), 46 by 10 um with 143 um of wire, 327.5 ps at FF against
320 ps. Its setup misses at SS run from u_report.slot_valid[2] to
host_out_tdata (2 endpoints) and from the link heads into the engine's
tag_r and arrival_r registers (7 endpoints, up to -14.8 ps). This record
reads both at placement, tree and global route on a rebuild of the
committed flow, and records two flow changes tried against them. Neither
is kept.

1 Runs
------

Every run was made at commit 354c529, on the partition built with run
top_base. The runs are listed below.

===================  ==========================================  ======================================
Run                  Change                                      Built
===================  ==========================================  ======================================
top_base             none                                        synthesis to global route, 6 threads
                                                                 (global route 12)
top_select_place     set_max_fanout 32 in the top's placement,   placement to global route,
                     tree (after the trees), global route and    ``make wta_top-grt THREADS=4``
                     ECO sessions, outside the SDC
top_select_grt       ``repair_design -slew_margin 30`` after     global route alone, 12 threads, on
                     global route at the top                     run top_base's shift-stage database
===================  ==========================================  ======================================

Run top_base repeats run top_release's global route (setup +0.1 ps at SS,
hold +10.1 ps at FF). The global placement of run top_select_place is the
same database as run top_base's, byte for byte, and the partition's
placement with its scripts is the same DEF as run top_base's.

The path and net figures below were read at SS in sessions of their own
on each database, with the functional SDC, ideal clocks and placement
parasitics at placement, propagated clocks and placement parasitics at the
tree, and propagated clocks with the flow's global route repeated for its
parasitics at global route.

2 The nets and the paths
------------------------

net18570 is not in the report unit. It is the arbiter's grant of link 1
(its worst path runs from u_link1.head_valid to u_link1.u_gate_tail, the
pop), and its OA222 loads form the grant multiplexer into the engine's
R-stage registers tag_r, arrival_r, payload_r and epoch_r. The other
links' grants are alike (net18568, 54 loads, 37 by 14 um). The report
unit's own select is the buffer place22593 behind slot_valid, which drives
69 loads of the output multiplexer.

head_data[197] is bit 97 of link 1's head register (index bit 9), not a
host ingress register. The link heads sit at the south edge of the engine
band beside the arbiter and the engine's R stage, and head_data[197]
lies among the tag_r registers. The path is logic and clock, not length.
At global route in run top_base the worst path into tag_r reads::

   523.8  clock network delay (propagated)       head_data[394] (link 3)
   1019.7 v _34061_/Y (OR3x1)                   grant, after compare and round robin
   1094.6 v place18569/Y (BUFx5)      55 loads  49.8 fF, 109.4 ps slew
   1260.9 v _39229_/Y (OA222x2)                 166.3 ps from that slew
   1396.2 ^ u_engine.tag_r[10]/D
   441.8  clock network delay (propagated)       capture
   24.4   clock reconvergence pessimism
   10.1   slack (MET)

The launching link head arrives 82.0 ps after the capturing R-stage
register, 57.6 ps after pessimism removal, and the slot_valid path loses
35.7 ps in the same way (517.0 ps against 445.7 ps). The grant select's
slew and the skew between the link-head and R-stage gate subtrees are the
causes that the reports show. Moving the link heads or the R stage would
not shorten the path.

The select net's far-pin slew in run top_base is listed below by stage.
Placement parasitics read it at about half of what global routing reads.

============================  ==========  ==================
Stage (run top_base)          Driver      Worst load slew
============================  ==========  ==================
Placement                     BUFx5       179.7 ps
Tree (placement parasitics)   BUFx10      129.4 ps
Global route                  BUFx10      239.8 ps
Final, run top_release (FF)   BUFx12f     327.5 ps
============================  ==========  ==================

3 Results
---------

The figures of the three runs are listed below (SS, slack in ps).

=======================================  ==========  ================  ==============
Figure                                   top_base    top_select_place  top_select_grt
=======================================  ==========  ================  ==============
Placement WNS (flow report)              +3.3        -0.3 (1)
slot_valid to host_out_tdata, placement  +148.4      +4.9
Into tag_r and arrival_r, placement      +38.4       +27.9
Tree WNS (flow report)                   -10.7 (2)   -10.9 (1)
slot_valid to host_out_tdata, tree       +111.2      +25.3
Into tag_r and arrival_r, tree           +49.6       +23.4
Tree slew violators (flow report)        5           71
Global route WNS (flow report)           +0.1        +0.3              -5.9 (2)
Global route hold at FF                  +10.1       +10.0             +10.1
slot_valid to host_out_tdata, grt        +50.1       +3.2              +34.3
Into tag_r and arrival_r, grt            +10.1       +0.7              +16.0
Worst grant select slew, grt             239.8 ps    273.2 ps          217.9 ps
=======================================  ==========  ================  ==============

The fanout limit of run top_select_place split every grant select, but
repair_design built the splits as chains of BUFx2 buffers, each driving 32
loads. A chain stage costs 75 to 100 ps, so the slot_valid path lost
143.5 ps at placement and the path into tag_r ended at +0.7 ps after global
route. A BUFx2 with 32 loads over 30 by 25 um gave the worst select slew,
273.2 ps, above run top_base's. At the tree stage 64 scan-enable (SE) pins
and two of the limit's own buffers read up to 348.7 ps.

The slew margin of run top_select_grt found 77 nets within it, inserted
132 buffers in 72 of them and split net18570. The worst grant select then read 217.9 ps and
both paths gained, but buffers on the SRAM write nets across the bank row
cost two paths from u_engine.init_write into u_bank7 and u_bank6's state
SRAMs, which missed by 5.9 and 3.7 ps after the stage's repair.

4 Not run or not checked
------------------------

- No run went past global route. Routed and extracted slews and slacks,
  and the ECO's effect on them, were not measured, so the 327.5 ps of run
  top_release is the only routed figure of the net.
- The tree stage of run top_select_grt was run top_base's, and its
  placement was not changed.
- The skew between the link-head and R-stage subtrees was read on two
  paths and not traced through the tree.
- No RTL change was made or tried.
