Core clock tree at both corners
===============================

Run top_clock_corners builds the top's clock tree with the flow of commit
1c6ec12 (offset table of commit c1b3e80) and takes it through global route
(make wta_top-grt THREADS=4), on the placed top and the routed partition of
the baseline build of commit 354c529. The baseline is that build's own tree
stage and global route. Both are judged at global route. No detailed route
was run, so every figure below is an estimate on global-route parasitics.

In run top_release the core_clk flops of both levels spread over 149.7 ps at
SS and 125.2 ps at FF (Ektara-WTA Specification, section 10.2, allows 100
ps), the SRAM pins came +21.2 ps and +69.5 ps from the offset table, and
hold at the partitions' desc_ready pins missed by 19.8 ps at FF. The tree was
balanced at SS alone on placement parasitics, the partition branch was a chain
of 132 to 217 um wires whose delay does not shrink at FF, the engine's gates
spread their own flops over up to 71 ps, and the table's FF column was the SS
column scaled by one buffer's delay ratio.

Changes
-------

- The partition and SRAM branches are trees of BUFx16f that halve their pins
  at the median, with no buffer driving more than 125 um. The eight partition
  pins arrive within 2 ps of each other at placement.
- A step of the tree stage measures every group at SS and FF with the design
  globally routed and moves it by chain stages (BUFx12) and a fine stage
  (BUFx6f) towards both columns of the offset table. A gate with more than one
  sink cluster is measured and moved by cluster at its leaf buffers, and
  stages that every cluster of a gate or every pin of a branch wants go to the
  gate's input or the branch root.
- The table's FF column is derived from the tree as designed (Ektara-WTA
  Specification, section 10.3), and the tree is planned at 545 ps at SS and
  341 ps at FF, the SRAM pins at 445 and 281 ps.

Attempts that failed
--------------------

Each attempt below was stopped in the tree stage and its database discarded.

- Wide gates split by location into clusters of at most 96 flops within 60
  um, each behind a tree of node buffers: 34 gates split, and the engine's
  clusters arrived at 590 to 609 ps at SS before any stage, against 516 ps for
  the latest gate unsplit. The tree target rose to 625 ps. The split was
  dropped for balancing the tree builder's sink clusters.
- Branches of BUFx12f with 65 um segments and a leaf buffer at each pin: the
  partition pins came at 370 ps at SS (9 stages), and with 100 um of BUFx16f at
  360 ps, later than the 313 ps that a 520 ps tree allows. Without a leaf
  buffer at each bank, the SRAM pins came 60 to 90 ps later.
- Stages removed and inserted in one routing update stopped the resizer::

     [ERROR EST-0104] inconsistent parasitics state

  Stages are now inserted first and removed after.
- Incremental global route after the balance ended in GRT-0116 (congestion);
  the tree stage's own routes now allow congestion, and the stage global route
  that follows is the one judged (no overflow).
- Hold repair on global-route parasitics, with the changed nets routed again
  after each move, had not ended after 31 minutes on 9,930 endpoints. The
  repair runs on placement parasitics, as before.

The tree stage
--------------

The balance step of the run reads, at SS and FF (flops of both levels, a
partition's flops being its pin plus its own insertion from its Liberty
metrics)::

   Core tree: flops 544.5 ps after 3 delay stages
   Balance, pass 0, SS: flops of both levels 519.6 to 594.1 ps (74.5 ps), SRAM pins +29.1 ps against the table
   Balance, pass 0, FF: flops of both levels 319.2 to 387.7 ps (68.5 ps), SRAM pins +18.6 ps against the table
   Balance, pass 0: 421 stages added or removed
   Balance, pass 1, SS: flops of both levels 531.4 to 588.6 ps (57.2 ps), SRAM pins +27.1 ps against the table
   Balance, pass 1, FF: flops of both levels 326.8 to 383.9 ps (57.2 ps), SRAM pins +11.3 ps against the table
   Balance, pass 1: 383 stages added or removed
   Balance, pass 2, SS: flops of both levels 531.4 to 579.7 ps (48.3 ps), SRAM pins +13.4 ps against the table
   Balance, pass 2, FF: flops of both levels 327.4 to 377.6 ps (50.1 ps), SRAM pins -14.3 ps against the table
   Groups over their own spread: u_engine.u_gate_e1.u_icg 26.4 ps at FF

The engine's wide gates, measured by sink cluster, end within these spreads
of their own (ps).

==========  =============  =============
Gate        SS             FF
==========  =============  =============
U           23.6           15.6
E1          24.7           26.4
E2          30.8           24.3
P           24.1           17.6
W           15.9           15.6
==========  =============  =============

The partition pins carry no trim and the branches no stage after the balance.
At global route the partition flops' centres lie at 549.6 to 566.4 ps at SS,
5 to 21 ps after the plan, and they end the spread at SS (579.7 ps at
u_port1).

Figures at global route
-----------------------

The figures below come from a session on each 6_2_grt database (global route
run again in the session, SS and FF views, arrivals as the offset check reads
them), except where the stage's own report is named. Flat figures take each
partition's flops as its pin plus its own insertion from its Liberty metrics.

The figures of the baseline and of run top_clock_corners are listed below.

==========================================  ==================  ==================
Figure                                      Baseline (354c529)  top_clock_corners
==========================================  ==================  ==================
Flat core_clk spread, SS (limit 100)        95.8 ps             62.0 ps
Flat core_clk spread, FF (limit 100)        90.8 ps             61.4 ps
Latest core_clk flop, SS (limit 600)        584.1 ps            587.7 ps
SRAM pins against the table, SS (limit 20)  +19.5 ps            -16.1 ps
SRAM pins against the table, FF (limit 20)  +51.2 ps            -14.6 ps
Setup at SS, stage report                   +0.1 ps             -1.0 ps (1)
Hold at FF, stage report                    +10.1 ps            +10.0 ps
Hold at SS, stage report                    +25.5 ps            +36.7 ps
Hold at FF, partition to top paths          +38.6 ps            +14.4 ps
Setup at SS into the SRAMs (R, W)           +9.2 ps             -10.6 ps
Setup at SS from the SRAMs (D)              +150.5 ps           +138.2 ps
Setup at SS at clock-gate enables           -1.4 ps (1)         +2.3 ps
Hold buffers, share of cell area (10%)      9,983, 7.40%        10,456, 7.67%
Hold buffers, partition to top              74                  436
Core clock buffers                          1,361, 334.2 um2    1,671, 388.6 um2
Clock network power, SS                     3.37 mW, 4.5%       3.48 mW, 4.6%
Clock network power, FF                     5.61 mW, 5.7%       5.75 mW, 5.8%
Global-route overflow                       0                   0
==========================================  ==================  ==================

The baseline's table column is the one of commit 354c529 (tree 520 and 280
ps, SRAM pins 420 and 226 ps); the run's is the derived one (545 and 341 ps,
445 and 281 ps). Power is the top's report_power at default activity, the
SRAMs' 31.2 mW included, so the clock share of the top's own cells is about
twice the figure given. The arrivals read by the session and by the offset
check's method agree to 0.01 ps in both databases.

The spread is inside the aim of 80 ps at both corners, against 95.8 and 90.8
ps in the baseline read the same way, which flat timing on the routed
release read as 149.7 and 125.2 ps. The latest flop, at u_engine.row_u[362],
is 12 ps inside the limit at global route, and the release run's latest flop
read 15 ps more routed than this estimate gives for the baseline, so the
margin must be checked routed. The partitions take most of the extra hold
buffers (436 against 74), as the review predicted, and the share stays at
7.67%. Setup into the SRAMs (stages R and W) loses about 20 ps, since the
top's flops now sit 100 ps after the SRAM pins where they sat about 80 ps
after them.

What was not checked
--------------------

- No detailed route and no ECO, so the routed SRAM arrivals, the flat skew on
  extracted parasitics and the desc_ready hold in the routed top come from the
  next full run.
- The project's flat timing script was not run on these databases; the flat
  figures above take the partitions from their Liberty metrics.
- The session's own global route differs from the stage's, so its setup and
  hold figures differ from the stage's reports by up to 16 ps.
- The partition was not rebuilt. Its flow is unchanged; its tree stage was
  held back with make -o, since flow/cts.tcl, which it shares, changed only
  in what the top runs and reports.
