Core clock latency of the rebuilt top
=====================================

The core tree of run top_rebuilt was planned at 520 ps at SS (Ektara-WTA
Specification, section 10.2), but the tree stage set its target to 563.6 ps,
and flat timing reads 624.5 ps at the latest flop against the 600 ps limit,
with 142.5 ps of skew against 100 ps. This study breaks the routed tree's
latency down at SS and estimates what brings the target to 520 ps with
40 ps to spare at the latest flop (560 ps flat) and skew within 80 ps flat.
It changes nothing in the flow or the layout.

The figures come from scripts/clock_study.tcl on the final database of run
top_rebuilt, with its extracted parasitics, the functional constraints and
the SS views, one corner in the session::

   env LEVEL=wta_top BUILD_DIR=build/wta_top FLOW_HOME=/opt/orfs/flow \
       KIT_LIB_DIR=<kit>/lib PARTITION_LIB=<partition>/wta_port_ss.lib \
       PARTITION_CLOCKS=<partition>/clock_insertion_ss.metrics THREADS=2 \
       STUDY_DB=<top>/6_final.odb STUDY_SPEF=<top>/6_final.spef \
       STUDY_GATES=<top>/reports/cts_gates.txt \
       STUDY_CORNER=SS STUDY_OUT=build/studies/clock \
       openroad -no_init -no_splash -threads 2 -exit scripts/clock_study.tcl

Here <top> and <partition> are the top's and the partition's build folders
of the run and <kit> the kit folder beside them. The session takes about
2.5 minutes and 5.3 GB. It writes every tree stage (stages.SS.tsv), every sink
with its path budget (sinks.SS.tsv) and the summary quoted below.

Where the time goes
-------------------

The core_clk port sits on the north edge at (286.1, 298.6) um. The clock
multiplexer (AO22x2, RVT) and the trunk's root buffer (BUFx16f) sit beside
it, and the partitions' core_clk pins lie 187 um further south, at y = 111.3
um. The trunk's levels, routed and extracted, are listed below (cell and wire
delays are means over the level, arrivals at the level's outputs).

=================  ==================  ===============  =====================  ================  =======  ======
Level              Cells               Wire um          Layers                 Cell ps           Wire ps  Out ps
=================  ==================  ===============  =====================  ================  =======  ======
Multiplexer        1 AO22x2 (RVT)      2                M2 to M4               49.7              0.4      51.3
Root               1 BUFx16f           108.7            M5 86%, M4 13%         30.8              28.4     82.5
Trunk repeaters    3 BUFx16f (SLVT)    0.7, 0.3, 150.4  M4 62%, M5 38%         27.6, 17.9, 19.3  26.9     176.0
Level 1            4 BUFx16f           186 (273)        M4 45%, M5 47%, M7 3%  37.1              17.1     238.9
Level 2            16 BUFx16f          37 (107)         M4 50%, M5 49%         32.4              2.5      283.6
Level 3 (leaves)   32 BUFx12f          53 (184)         M4 40%, M5 53%         23.3              3.5      309.2
Gate delay stages  722 BUFx12          1                M2 to M5               23.9              0.2      405.2
Clock gates        94 ICGx1 (RVT)      1.5              M2 to M5               32.8              0.3      487.7
Gate subtrees      751 BUFx12f/BUFx12  34 (269)         M3 39%, M4 24%         32.7              3.4      538.1
=================  ==================  ===============  =====================  ================  =======  ======

Wire lengths in parentheses are the longest net of the level. A fourth
repeater (max_length25169, 24.5 ps and 24.1 ps of wire) stands in front of
level-1 buffer clock_trunk_0 alone.

The path budgets below sum each stage's own delay and the wire it drives
along the path (routed, SS, ps). The slowest gate is the one whose flops
arrive latest before any balancing stage, so it sets the target of all the
others.

=============================  ====================  ======================  =================
Part of the path               Top flops, mean       Flops of u_gate_u       u_port7 core_clk
                               (8,319)               (525, slowest gate)     (latest pin)
=============================  ====================  ======================  =================
Port to multiplexer            1.6                   1.6                     1.6
Multiplexer                    50.1                  50.1                    50.2
Root buffer and its wire       59.2                  59.2                    none
Repeaters                      87.1                  92.1                    172.4
Trunk levels 1 to 3            111.5                 123.5                   none
Branch buffer, delay stages    none                  none                    117.6
Leaf buffer                    none                  none                    55.6
Gate balancing stages          96.9 (4.0 stages)     0                       none
Clock gate                     35.4                  38.3                    none
Gate subtree                   102.6                 152.2                   none
Arrival                        544.4                 516.9                   397.4
=============================  ====================  ======================  =================

The routed top flops arrive from 482.1 ps (u_engine.row_p[142], in the wide
subtree of the engine's P gate) to 585.6 ps. The latest flop flat, at
624.5 ps, is u_port7's FIFO reset synchronizer: the pin at 397.4 ps and 227.1
ps inside the partition (220.5 ps is the partition's own maximum alone).

- Multiplexer: 50 ps in one RVT cell, of which 14.2 ps (estimate) comes
  from the two branch buffers that the tree stage hangs on its output beside
  the root buffer.
- Trunk from the north edge: the root and repeaters take 146 ps to bring
  the clock 95 um south to the trunk's first level. Two of the three
  repeaters (wire25176 and wire25913) stand within 1 um of the first and add
  a stage each with no reach, 16.9 and 16.8 ps (estimates). Each wire repair
  that the tree stage runs with a 150 um limit puts another buffer at the
  driver of the net to the four level-1 buffers, whose total length it
  exceeds. wire25913 came with the second repair, after the gates were
  balanced.
- Trunk levels: 3 levels of 23 to 37 ps each, on M4 and M5. The clock layers
  allow M4 to M7, but the router put 3% of the trunk on M7.
- Gate subtrees: 102.6 ps on average and 152.2 ps for the engine's U gate,
  whose 525 flops hang on three buffer levels, the middle two driving 12
  and 16 leaf buffers over 200 to 260 um of wire. The engine's big gates (P, U, E1, E2) spread their own
  flops over 45 to 63 ps.
- Partition branch: a chain, not a tree. From the root a BUFx12f drives
  132 um south on M5, a repeater 217 um on to two more, which each drive
  about 150 um east or west along the row on M4. u_port7 at (520.9, 111.3),
  422 um from the port, needs 338.6 ps without its delay stages (681 ps per
  mm after the multiplexer). u_port3, below the root, needs 221.2 ps and
  carries 101.4 ps of trims.

Extraction agrees with the kit's figures on M5 and is worse on M6. The kit's
layer RC (setRC.tcl), which the flow's estimates use, and the distributed
delay (rcL²/2) of one 150 um segment, the flow's longest clock wire, are
listed below. The last row assumes a double-width, double-space rule on M7,
with half the resistance and 10% more capacitance. These delays are
estimates and leave out each repeater's own delay (about 28 ps).

===============  ===========  ==========  ===================  ====================
Layer            Ohm/um       fF/um       150 um segment, ps   Extracted trunk nets
===============  ===========  ==========  ===================  ====================
M4               20.3         0.189       43.3                 20 to 26 ohm/um
M5               19.3         0.172       37.3                 20 to 22 ohm/um
M6               11.9         0.176       23.5                 14.3 ohm/um,
                                                               0.23 to 0.25 fF/um
M7               12.5         0.147       20.7                 too little routed
M7, 2W2S         6.3          0.162       11.4                 not in the kit's
                                                               extraction rules
===============  ===========  ==========  ===================  ====================

Extracted capacitance on M4 and M5 nets runs from 0.09 fF/um on long, sparse
trunk nets to 0.20 fF/um. The flow estimates every clock net with M5's
figures. Against that estimate the routed gate means moved by -56.7 to
+8.9 ps, and u_port7's pin by +38.9 ps (338.6 against 299.7 ps unpadded).

How the target reached 563.6 ps
-------------------------------

The tree stage balanced the gates to the slowest one, the engine's P gate
at 516.4 ps, below the plan. Its log then reads::

   Gates of u_clock_reset.u_mux_core.u_mux: latest mean flop arrival 516.4 ps
   Gate balancing, pass 2: 23 stages, mean flop arrivals 508.1 to 559.9 ps
   Core tree: flops 563.6 ps, planned 520.0 ps, target 563.6 ps

Four things lie between the two figures. Padded gates overshot (the tree
stage's own report of the balanced gate means, cts_gates.txt, gives 523.3 ps
weighted by each gate's flops),
because the first delay stage at a gate also takes the gate's pin off the
leaf's wire and so measures short, and the gates' step, unlike the trims',
has no floor. After balancing, the branches were joined to the multiplexer
(14.2 ps, estimate) and the second wire repair added wire25913 (16.8 ps,
estimate). About 9 ps remain unattributed. The script then takes the flop
mean as the target whenever it exceeds the plan, and delays the SRAM and
partition branches to it: 58.8 ps of branch stages and up to 101 ps of trims
now pad the partition pins.

What would reach 520 ps
-----------------------

The session repeats the tree with placement parasitics, as the tree stage
timed it, on its own copy of the database, and changes one thing at a time.
Each row below adds to the rows above it. The target is the largest of the
slowest gate's own latency (trunk changes only), the latest partition pin
without padding plus the partition's 207.0 ps, and the latest SRAM pin
without padding plus 100 ps. The latest flop and the skew assume that every
gate, pin and trim is balanced exactly to that target, with the routed
subtree spread (-32.3 to +30.5 ps about a gate's mean) and the partition's
own insertion (195.2 to 220.5 ps). All rows but the first are estimates.

===================================  ========  ==========  ==========  ==========  =========
Case (SS)                            Trunk     Partition   Target      Latest      Skew
                                     ends      pins        ps          flop flat   flat
                                     mean ps   unpadded    ps          ps          ps
===================================  ========  ==========  ==========  ==========  =========
Routed, extracted                    312.2     221 to 339  545.6       576.1       62.8
Flow estimate (M5 RC)                325.6     213 to 300  547.0       577.5       62.8
Stacked repeaters removed            291.9     213 to 300  512.8       543.4       62.8
And the multiplexer on SLVT          271.0     194 to 281  492.0       522.5       62.8
And clock wire RC of M7              237.0     162 to 227  444.8       475.3       62.8
And a 2W2S rule on M7                225.3     147 to 199  424.1       454.7       62.8
And trunk level 2 removed            210.5     147 to 199  416.6       447.1       62.8
===================================  ========  ==========  ==========  ==========  =========

On the routed tree the partitions set the target (338.6 + 207.0 ps), and
the slowest gate would allow 516.9 ps. The two first changes bring the
flop side to 492 ps in the estimate, 28 ps under the plan. They do not
bring the partitions there: u_port7 routed 38.9 ps later than its estimate,
so 281 ps estimated is about 320 ps routed, against the 313 ps that a 520 ps
target allows. The partition branch also needs faster wire or a tree along
the row in place of the chain. With the M7 rule the estimate gives 199 ps,
which leaves room for that error. The changes that reach 520 ps with 40 ps
to spare at the latest flop are therefore, in order of effect per cost:

1. One wire repair on the trunk, before balancing, and none after it
   (34 ps on every top flop).
2. The core multiplexer on SLVT, one cell (18 to 21 ps on every core sink), and
   the branches driven from their own buffer rather than from the
   multiplexer's output (14 ps on the trunk).
3. The partition branch rebuilt as a two-level tree centred on the row, on
   M7 and M6 with a 2W2S rule, so that u_port7 stays under 313 ps routed.
4. The target taken from the slowest gate, not from the flop mean, and the
   gates' stage step given the trims' floor, so that padded gates do not
   overshoot.

With these, the latest flop flat is the target plus 30.5 ps (550.5 ps at a
520 ps target), and the latest partition flop the target plus 13.5 to
20.1 ps. Moving the trunk to M7 with the rule would take another 46 ps
from the trunk (estimate), which is margin rather than a need. Removing
a trunk level gains 7.5 ps at the slowest gate, and only once the wire is
fast. The root position
is no lever: the port is on the north edge, the root buffer stands at the
multiplexer, and the level-1 buffers at the centres of the quarters, so no
placement of the root shortens the 422 um from the port to u_port7.

Skew within 80 ps is held by the subtree spread (62.8 ps) only when gates,
trims and the partition pins are balanced within about 17 ps of each other
on the routed tree. The drift from the estimate to the route (-56.7 to
+8.9 ps per gate, +38.9 ps at u_port7) is larger than that, so the balance
must be made or trimmed on global-route or extracted parasitics. The routed
spread of the gate means, 502.6 to 582.9 ps, is the main part of today's
142.5 ps.

Not checked
-----------

- FF was not studied, so the changes were not checked against the FF
  column of the offset table (280 ps) or against hold at FF.
- Every row but the first is an estimate with placement parasitics. The M7
  rows put M7's figures on every clock net, subtrees included, and the target
  counts the trunk only, through the change at the trunk ends. The 2W2S
  capacitance is an assumption, because the kit's extraction rules hold one
  width per layer.
- No case was routed. Track use of a 2W2S rule on M6 and M7 and its fit with
  the reserved M6 band and the top's M6 congestion (28.5% at global route)
  were not checked.
- The flat figures take the partition's own insertion from its Liberty
  metrics. Flat timing reads 6.6 ps more at u_port7's latest flop.
- The branch loads on the multiplexer and the stacked repeaters were
  measured one at a time on the final netlist, not on the tree stage's.
  About 9 ps of the 40 ps between balancing and the target are not
  attributed.
- The SRAM branch was not studied beyond its pins (468.7 to 506.4 ps routed,
  319.5 ps at most unpadded), which do not bind the target.
