Core clock re-balance on extracted parasitics
=============================================

In run top_closure the core_clk flops of both levels, timed flat, spread
over 150.5 ps at SS and 130.3 ps at FF, against 100 ps (Ektara-WTA
Specification, section 10.2) and an aim of 80 ps. The tree stage balances
the top's clock gates and the partition branches with BUFx12 delay stages on
placement parasitics, and in run top_rebuilt the routed gate means moved by
-56.7 to +8.9 ps from that estimate. This study finds how far the flat
spread comes down when the same kind of stages are added or removed once
more, on the routed tree with its extracted parasitics. It changes nothing
in the flow or the layout, and every figure is a projection on run
top_closure's layout.

The figures come from scripts/clock_rebalance.tcl on the final database of
run top_closure, with its extracted parasitics, the functional constraints
and one corner's views in each session. The SS session measures every
group of flops and chooses the edits::

   env LEVEL=wta_top BUILD_DIR=build/wta_top FLOW_HOME=/opt/orfs/flow \
       KIT_LIB_DIR=<kit>/lib PARTITION_LIB=<partition>/wta_port_ss.lib \
       PARTITION_CLOCKS=<partition>/clock_insertion_ss.metrics THREADS=2 \
       STUDY_DB=<top>/6_final.odb STUDY_SPEF=<top>/6_final.spef \
       STUDY_CORNER=SS STUDY_OUT=<study> \
       nice -n 10 openroad -no_init -no_splash -threads 2 -exit scripts/clock_rebalance.tcl

The FF session is the same command with the FF views (wta_port_ff.lib,
clock_insertion_ff.metrics) and STUDY_CORNER=FF, plus
STUDY_EDITS=<study>/edits.SS.tsv and STUDY_OTHER_MODEL=<study>/model.SS.tsv.
It projects the SS edits at FF and then refines them for both corners into
edits.both.tsv. An SS session with STUDY_EDITS=<study>/edits.both.tsv gives
the SS table of the refined edits. The check sessions, one at each corner,
add STUDY_CHECK=1 to the command with the refined edits, and the SS one
writes the edited copy (STUDY_CHECK_DB=<study>/check/rebalanced.odb). Here
<top> and <partition> are the build folders of run top_closure, <kit> the
kit folder beside them and <study> a scratch folder outside the repository.
Each session took 1.3 to 2.6 minutes and 5.4 to 5.6 GB.

Groups and stages
-----------------

The tree from the core_clk port reaches 94 clock gates, 2 flops on the trunk
itself (the core reset synchronizer), the 8 partition pins, 24 SRAM clock
pins and one lockup latch. Each gate with its flops, each trunk flop and
each partition pin is a group, whose own delay stages are the chain of
BUFx12 buffers that drives it alone. A partition's flops are taken as its
pin arrival plus the partition's own insertion from its Liberty metrics
(195.6 to 220.3 ps at SS with a mean of 206.6 ps, and 115.3 to 135.7 ps at
FF). The latch and the SRAM pins are left out of the spread, as in flat
timing.

The stage delays measured on the routed tree are listed below (late
arrivals, with the 5% derate).

=================================  ====================  ====================
Stage                              SS, ps                FF, ps
=================================  ====================  ====================
Inside a chain (336)               23.8 (22.9 to 29.6)   14.3 (13.7 to 17.9)
Outermost of a chain (97)          30.1 (25.1 to 49.9)   17.8 (15.1 to 28.5)
Partition branch, shared (1)       33.2                  18.0
=================================  ====================  ====================

A stage added or removed inside a chain counts at the chain step. Removing
a group's last stage gives back the chain's whole measured time, and a
first stage ahead of a pin that has none counts at the chain step. The
flop tree's two root stages (clock_delay_flops) are not touched, because
the top's flops have to become later, not earlier.

Without edits the session reads 435.4 to 579.0 ps at SS (143.6 ps) and
268.2 to 395.3 ps at FF (127.1 ps). Flat timing of run top_closure has the
same earliest flop and reads 6.9 ps more at SS and 3.2 ps more at FF, all of
it inside the partitions. Timed flat, a partition's flops arrive 4.1 to
6.9 ps (SS) later than its pin plus its Liberty insertion, most where no
trim stage sharpens the pin's slew (u_port0, u_port1, u_port6, u_port7).

Edits
-----

Each group is moved by whole stages so that its centre, midway between its
earliest and latest flop, comes nearest one common target. The SS session
tries targets in 0.5 ps steps, with and without the shared partition stage,
and keeps the one with the least spread whose latest flop stays within
600 ps. That is 516.0 ps, with 136 stages added and the shared partition
stage removed, for 78.9 ps at SS. Centring on the group means gives the same
spread, and so does the best placement of every group without a common
target. These edits leave the partitions late at FF (84.0 ps), because the
top's padded gates lose more of their delay at FF than the partitions' long
branch does. The FF session therefore refines the edits one stage at a time
against both corners' models, which adds four stages (report buffer gates,
the engine's P and E2 gates) and gives 78.9 ps at SS and 76.5 ps at FF.

The refined edits by unit are listed below (SS, ps, projected).

=====================  ======  ======  =====================  ======  =====  =====================
Unit                   Groups  Flops   Now min/mean/max       Stages  Added  After min/mean/max
=====================  ======  ======  =====================  ======  =====  =====================
Banks (read_last)      8       8       435.4 / 452.5 / 480.2  33      21     504.2 / 514.9 / 527.7
Engine                 13      4,043   441.2 / 481.5 / 524.1  34      20     484.2 / 524.4 / 563.1
Links                  24      1,624   453.1 / 470.8 / 505.4  84      41     500.6 / 515.2 / 530.5
Host                   30      1,006   461.4 / 493.7 / 515.4  170     33     504.5 / 519.6 / 533.0
Report                 15      1,489   461.4 / 499.7 / 535.3  71      15     505.4 / 522.5 / 559.1
Sweeper                3       116     488.7 / 499.0 / 503.4  16      3      512.4 / 522.7 / 527.2
Arbiter                1       14      486.8 / 487.2 / 487.6  6       1      510.6 / 511.0 / 511.4
Reset synchronizer     2       2       461.0 / 464.2 / 467.5  11      4      508.6 / 511.8 / 515.0
Partitions             8       18,536  515.6 / 543.9 / 579.0  8       2      491.9 / 516.7 / 545.8
=====================  ======  ======  =====================  ======  =====  =====================

The partitions' stages are their trims, and their edits also remove the
shared stage at the branch root. No group loses a stage of its own, and the
partitions are the only groups that come earlier. Their rows are listed
below (SS, flops min to max, ps). The timed column is the check described
in the next section.

==========  ==========  =====  ====  ===============  ===============  ===============
Partition   Pin now ps  Trims  Edit  Now              Projected        Timed on copy
==========  ==========  =====  ====  ===============  ===============  ===============
u_port0     358.7       0      0     554.3 to 579.0   521.1 to 545.8   532.9 to 557.6
u_port1     347.1       0      0     542.7 to 567.4   509.6 to 534.3   521.4 to 546.1
u_port2     345.3       1      0     540.9 to 565.6   507.7 to 532.4   519.5 to 544.2
u_port3     320.0       3      +1    515.6 to 540.3   506.1 to 530.8   518.3 to 543.0
u_port4     333.1       3      0     528.7 to 553.4   495.5 to 520.2   507.3 to 532.0
u_port5     329.5       1      0     525.1 to 549.8   491.9 to 516.6   503.7 to 528.4
u_port6     328.6       0      +1    524.2 to 548.9   514.8 to 539.5   528.1 to 552.8
u_port7     336.2       0      0     531.8 to 556.5   498.7 to 523.4   510.4 to 535.1
==========  ==========  =====  ====  ===============  ===============  ===============

Projection and check
--------------------

The refined edits were also made on a copy of the database in the session.
The 140 new BUFx12 stages were inserted next to the pins they drive, the
fillers taken out, and detailed placement run with every other cell held
(the new cells moved 5.3 um at most, no held cell moved). Every net whose
wire stays keeps its extracted network, with the new stage's input in place
of the pin that it took over (94 nets). The 140 new nets take the flow's
placement estimate (M5 clock wire), and the removed stage's output net is
dropped. Nothing was routed. The figures are compared below (ps).

====================================  ===============  ===============
Case                                  SS               FF
====================================  ===============  ===============
Flat timing, run top_closure          150.5            130.3
This session, no edits                143.6            127.1
Projected, edits centred at SS        78.9             84.0
Projected, refined edits              78.9             76.5
Timed on the edited copy              81.7             79.6
Latest flop, timed                    570.5            382.4
Earliest flop, timed                  488.8            302.8
====================================  ===============  ===============

The copy differs from the projection in three ways. Removing the shared
stage puts the branch buffer (BUFx12f) on the multiplexer's output net in
place of a BUFx12, and the heavier load delays the multiplexer by 4.1 ps
at SS, every top flop by 5.8 ps and the SRAM pins with them. The partitions
therefore gain 27.2 ps on the top, not 33.2 ps. The first stage ahead of
u_link1's tail gate adds 7.1 ps more than the chain step, and that of the
engine's U gate 1.6 ps more. Every other group with added stages comes
within 2.0 ps of its projection once the 5.8 ps is taken off.

The top's own timing (one level, the partition by its Liberty view) before
and after the edits on the copy is listed below, with the units that the
failing paths join after the edits.

=============  ===============  ================  =============================================
Check          Before           After             Failing after, by units joined
=============  ===============  ================  =============================================
Setup, SS      -66.5 ps (25)    -70.5 ps (56)     host ports to report 22, engine to banks 17,
                                                  banks to engine 10, others 7
Hold, SS       +24.9 ps         +0.1 ps           none
Setup, FF      +161.1 ps        +145.1 ps         none
Hold, FF       -18.5 ps (2)     -12.0 ps (176)    engine to engine 119, the top module's own
                                                  registers (rec_hist, rec_peak) to engine 57
=============  ===============  ================  =============================================

The engine's gates move by one to three stages each, so paths between them
lose up to two stages of hold at FF. The engine's flops move 43 ps later on
average (projected) while the SRAM clock pins move 5.8 ps, which takes most
of that out of the planned SRAM offset (Ektara-WTA Specification, section
10.3) and costs setup on the engine's paths to the banks.

What limits the skew
--------------------

- The engine's U and E1 gates. U spreads its 525 flops over 71.1 ps at SS
  and E1 its 523 over 63.6 ps. One stage moves either by 23.8 ps, so the
  two cannot be overlapped more closely than 78.9 ps, and the copy sets U's
  latest flop against E1's earliest (81.7 ps). The next widest groups are
  the report buffer gates (41.8 and 44.2 ps) and the engine's E2, W, P and
  last-result gates (31 to 42 ps).
- u_port0 at FF. It has no trim of its own, so once the shared stage is
  removed it cannot come earlier, and its latest flop (382.4 ps) ends the
  FF spread against E1's earliest. At SS it sits 17.4 ps after the target.
- The multiplexer's load. The shared stage cannot be removed without the
  5.8 ps on the top's flops, unless the branch buffer is made smaller.
  Keeping the stage instead needs 227 stages rather than 136 for the same
  78.9 ps at SS (projected), and puts the latest flop at 586.9 ps, 13.1 ps
  within the 600 ps limit.

A spread under 80 ps flat at both corners therefore needs the engine's U
and E1 subtrees rebuilt tighter, or a finer delay step for those two gates,
as well as the balance made on routed parasitics. The 600 ps limit does not
bind: the latest flop is 570.5 ps at SS on the copy.

Not done or not checked
-----------------------

- Nothing was routed. The figures are projections and a timed copy on run
  top_closure's layout, with estimated parasitics on the 140 new nets, and
  the copy's database has no fillers.
- Flat timing was not run on the copy. Its partition flops come from the
  Liberty metrics, which read 4.1 to 6.9 ps (SS) and 1.3 to 3.2 ps (FF,
  u_port3 and u_port0 only) earlier than flat timing. At SS the partitions
  stay inside the top's window, but at FF u_port0 sets the latest flop, so
  flat timing would read about 82.8 ps there.
- Setup and hold were checked on the top alone, on the copy. Hold repair
  and flat setup and hold were not run, and the hold buffers that the edits
  would need were not counted.
- The SRAM pins (415.1 to 450.7 ps at SS on the copy) were not compared
  with the offset table, and the table was not planned again for the new
  flop mean of both levels (518.2 ps at SS, projected).
- The edits were chosen at SS with the 600 ps limit there, and refined
  against the FF model without a limit at FF.
- DRC, the router and the sign-off command were not run on the copy.
