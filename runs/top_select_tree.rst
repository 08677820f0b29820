Fanout trees by load cluster at the top
=======================================

Run top_release missed the slew limit at FF on one net, net18570, the
arbiter's grant of link 1 (57 OA222 loads behind one BUFx12f, 46 by 10 um,
327.5 ps against 320 ps). The grants of the other links and the report
unit's output select are built alike. Each reaches about 80 to 100 logic
loads, and the timing-driven global placement buffers it as a root gate
with about 11 loads of its own and one or two repair buffers of 30 to 57
loads each, 40 to 55 um wide. Placement parasitics read the far-pin slew
of such a net at about half of what global routing reads, so design repair
at placement leaves it on one buffer.

The placement stage at the top now rebuilds every such tree from its loads'
places before design repair (flow/fanout_clusters.tcl, commit d758f5c).
This record judges the change at placement, tree and global route against
run top_base, and records one variant of it that was not kept.

1 Change
--------

A tree is a logic driver with the placer's repair buffers below it. The
step rebuilds every tree with 25 or more logic loads, with the settings
listed below.

=============================  ===========================================
Setting                        Value
=============================  ===========================================
Loads of a tree                at least 25 logic loads (no flop, gate,
                               SRAM or partition pin)
Cluster                        at most 16 loads, 20 um on its longer side,
                               split at the median of the longer side
Group level                    above 16 clusters, a buffer for each group
                               of at most 16 clusters
Root buffer                    beside a flop root, since repair never
                               sizes the scan flops
Buffer placed                  BUFx4f at the centre of its loads, sized by
                               the stage's repair
Left out                       clock, scan-enable and tie nets (no logic
                               loads), synchronizer outputs (the reset
                               trees)
=============================  ===========================================

At the top the step finds 159 trees, removes 539 repair buffers and
inserts 2,016 buffers (41 root, 92 group and 1,883 cluster buffers). It
writes reports/place_fanout.txt, one line a tree. The partition is not
changed, since its wide nets meet the limit. Its placement stamp still
counts flow/place.tcl, so a build folder rebuilds the partition once.

2 Runs
------

Each run below was built from run top_base's stitched top and its
partition (commit 354c529) by the command below, global route on 12
threads. The partition's placement stamp was held old, since the step does
not run there, and the ECO stage's inputs were given as at commit 354c529,
since the Makefile names two ECO scripts that are not in the repository.
Run top_select_direct ran the step before its root buffer was added.

::

   make -o build/wta_port/stamps/place.sha \
     'INPUTS_eco=flow/eco.tcl flow/common.tcl $(SDC_$(1)) $(SHIFT_SDC_$(1))' \
     wta_top-grt THREADS=4

===================  ==================================================  ==============
Run                  Change                                              Kept
===================  ==================================================  ==============
top_base             none (the record "Grant select net and link-head    reference
                     paths at the top", read again below)
top_select_direct    every root drives its cluster buffers itself        no
top_select_tree      as listed in section 1 (commit d758f5c)             yes
===================  ==================================================  ==============

The figures were read at SS in a session of their own on each database,
with placement parasitics and ideal clocks at placement, propagated clocks
at the tree, and the flow's global route repeated for its parasitics at
global route. The select slew is the worst slew at any logic load of the
13 trees of the link grants and the report unit's output multiplexer,
through every buffer below each root.

3 Results
---------

The figures of the three runs are listed below (SS, slack in ps, stage
figures from the flow's reports).

=======================================  ===========  =================  ===============
Figure                                   top_base     top_select_direct  top_select_tree
=======================================  ===========  =================  ===============
Cells after placement                    66,573       68,082             68,083
Placement WNS                            +3.3         +4.1               +4.6
Select slew, placement                   211.7 ps     48.2 ps            48.2 ps
slot_valid to host_out_tdata, placement  +148.4       +14.3              +61.2
Into tag_r and arrival_r, placement      +38.4        +108.2             +108.2
Tree WNS                                 -10.7        -12.3              -12.3
Tree hold at FF                          +12.9        -18.5 (16)         -18.5 (16)
Cells after the tree stage               77,950       78,860             78,891
Select slew, tree                        210.5 ps     47.2 ps            47.2 ps
slot_valid to host_out_tdata, tree       +111.2       +66.7              +23.7
Into tag_r and arrival_r, tree           +49.6        +76.3              +76.3
Global route WNS before repair           -84.9 (179)  -25.4 (43)         -25.3 (51)
Global route WNS                         +0.1         +0.1               -1.0 (1)
Global route hold at FF                  +10.1        +10.1              +9.6
Select slew, global route                245.8 ps     50.2 ps            50.2 ps
slot_valid to host_out_tdata, grt        +50.1        +45.7              +27.9
Into tag_r and arrival_r, grt            +10.1        +51.8              +48.3
Slew violators, global route (flow)      2            0                  1
Slew violators, global route (session)   0            3                  0
=======================================  ===========  =================  ===============

The step does what it was built for. Every select tree stays at or below
50.2 ps at each stage, against 245.8 ps (the report unit's select) and
239.8 ps (net18570) in run top_base at global route. The link-head paths
into tag_r and arrival_r gain 38 ps at global route, and the raw setup
after global route improves from -84.9 ps on 179 endpoints to -25.3 ps on
51.

The report unit's path from slot_valid to host_out_tdata loses. Its
select passes two tree roots in series, the slot_valid flop and a NAND2x1
of the output multiplexer, and each now drives eight cluster buffers
across 35 um where the placer had put one buffer beside it. In run
top_select_direct the flop gave 263.3 ps of slew at placement. The root
buffer of run top_select_tree brings it to 35.2 ps, but the NAND2x1
(_32515_) then reads 289.1 ps and 149.5 ps of delay, and placement repair
sizes neither root at positive slack. The path keeps +27.9 ps at global
route, above the 5 ps margin and 22 ps below run top_base.

The tree stage's hold at FF misses by 18.5 ps on 16 endpoints in both
runs, all from host_in_tdata and host_in_tlast into u_host.beat, against
the port budget taken from the tree's mean arrival. Global route repairs
them (+9.6 ps). The tree stage's setup miss is run top_base's path, from
host_out_tready into u_report's slot gate enable. The global route miss of
run top_select_tree (-1.0 ps) runs from slot_index[9] into
u_engine.match_r[5] through a repair buffer of no rebuilt tree. The
remaining slew violator at global route is run top_base's place21454, a
repair buffer on no rebuilt tree (353.9 ps, 381.5 ps in run top_base).

4 Tool lines
------------

The placement stage of run top_select_tree reports::

   Fanout trees: 159 rebuilt, 539 repair buffers removed, 2016 buffers inserted
   [INFO RSZ-0034] Found 45 slew violations.
   [INFO RSZ-0038] Inserted 277 buffers in 45 nets.

Run top_base's design repair found 37 slew violations and inserted 248
buffers. The global route stage of run top_select_tree reports::

   core_clk          -25.3       -331.0       51      (before repair)
   [INFO RSZ-0032] Inserted 364 hold buffers.
   core_clk           -1.0         -1.0        1      (setup, SS)
   core_clk            9.6          0.0        0      (hold, FF)

5 Not run or not checked
------------------------

- No run went past global route, so the routed and extracted slew of the
  rebuilt trees at FF and the ECO's effect were not measured.
- A root buffer for every tree, not only for a flop, was written and not
  run. It is the next step for the NAND2x1 root of the report unit's path.
- The tree stage's hold misses and the -1.0 ps at global route were not
  traced further than their paths, none of which passes a rebuilt tree.
- The partition was not rebuilt with the changed placement script.
- The figures of run top_base were read again in the same sessions as the
  other runs and equal those of the record "Grant select net and link-head
  paths at the top".
