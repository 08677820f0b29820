Tree correlation
================

The top's flat skew and its SRAM arrivals missed their limits in every
routed run (129.5 ps at SS against 100 and +31.4 ps against 20 in run
top_scrub_routed), while the tree stage's own balance had read 88.5 ps and
+10.2 ps. This record traces the gap to the tree stage's parasitics, gives
the correlation table that the stage now reads, and the run built with it.

1. Where the routed arrivals went
---------------------------------

The routed top of run top_scrub_routed was timed flat at SS, both levels,
with every core_clk sink's arrival written out (the flat-timing session,
run by hand with a dump of each sink; not a project script). The 26,930
sinks fall in two bands:

=====================  =======  =====================================
Sinks                  Count    Arrival at SS (ps), min / mean / max
=====================  =======  =====================================
Top flops              8,370    477.6 / 522.3 / 593.7
Partition flops        18,536   555.4 / 573.5 / 607.1
SRAM clock pins        24       444.1 / 460.9 / 476.4
=====================  =======  =====================================

The partitions' flops are about 55 ps later than the top's, and the skew
of 129.5 ps runs from link 5's tail flops (477.6 ps) to u_port4 (607.1
ps). The tree stage had balanced both to about 545 ps.

2. Estimated against routed
---------------------------

The same sinks were timed at the top alone in two sessions on the same
netlist: once as the tree stage measures them (run top_scrub's global-route
database routed again, global-route parasitics), once on the routed
database with its extraction. Routed minus estimated (ps):

=====================  =====  ==========================  ==========================
Sinks                  Count  SS min / mean / max         FF min / mean / max
=====================  =====  ==========================  ==========================
Top flops              8,370  -75.1 / -35.7 / -6.3        -54.5 / -24.3 / -2.6
Partition clock pins   8      +6.9 / +18.7 / +29.2        +3.3 / +14.4 / +24.6
SRAM clock pins        24     -8.5 / +6.7 / +19.5        -2.4 / +9.8 / +19.8
=====================  =====  ==========================  ==========================

Stage by stage along link 5's tail flops (SS, early delays), the trunk's
nets clock_trunk_3 and clock_trunk_3_3 carry 46.1 and 34.8 fF estimated
and 34.3 and 18.9 fF extracted; clock_trunk_3_3, 165 um of M4 and M5 wire,
has 14.4 fF of wire capacitance extracted against 30.3 fF estimated, about
half of the platform's layer values. The clock gate's output slew falls
with its input's, and the flops come 74 ps earlier than estimated. The
partitions' first node net, clock_tree_partitions (185 um of M6 among the
power straps, 53 um of M4), carries 68.4 fF extracted against 51.6 fF
estimated, and the pins come later. No single scale of the layer values
serves both.

A partition's flops, timed flat, also come later than its view's insertion
by the slew at its clock pin: 8.8 to 10.4 ps at SS and 4.3 to 4.9 ps at FF
at their mean (4.7 and 1.1 ps at u_port4, whose pin had a trim stage of
its own).

3. The table and the balance
----------------------------

`make tree-correlation` (flow/tree_correlation.tcl, one session a corner
and source, and flow/tree_correlation_join.tcl) writes each sink's
difference, routed minus estimated, at SS and FF, to
flow/wta_top_tree_correlation.csv; the committed table comes from run
top_scrub_routed (8,402 sinks). The tree stage's balance adds a sink's
difference to every arrival it measures, and the partition flat offset
(9.5 ps at SS, 4.5 ps at FF) to the partitions, so that it balances the
arrivals that routing is expected to give. A sink that the table lacks is
taken as estimated and counted in the log.

The table holds for the trunk and branch nets that a new build draws as
before: the trunk is built from the placement by the same code, so its
wires repeat. The balance's own stages are short nets: on the path above,
each delay stage and leaf buffer was estimated within 2 ps of its
extracted delay.

Two more changes came with it. A group moves in the balance's first pass
only where it ends about 10 ps nearer its target, and in later passes about
16 ps (5 and 8 ps charged a stage, against 2 before): run top_scrub's first
pass changed 550 stages and its global route then moved the other groups
so far that the spread at SS grew from 68.8 to 103.2 ps. The stages now go
in on placement parasitics, since a trial with global-route parasitics
current stopped in its first pass with GRT-0183 (heap underflow in the 3D
maze route) on a delay stage of link 7's control gate.

A trial with BUFx24 buffers on the partitions' branch raised the
partitions' placement estimate (the tree target rose to 564.9 ps) and was
stopped.

4. Run top_correlated
---------------------

Run top_correlated builds the top from run top_scrub's placement with the
flow of commit e234898 (commit 042528a's gates stage, the correlation table
and the balance above), on port_scrub's views, by hand stage by stage at
the Makefile's thread counts. The balance, in arrivals as routing is
expected to give them (estimate plus table):

==========================  ====================  ====================
Balance pass                SS spread, latest     FF spread, latest
==========================  ====================  ====================
0 (before any move)         116.5 ps, 607.2 ps    90.0 ps, 393.5 ps
1 (after 620 changes)       98.8 ps, 613.9 ps     73.3 ps, 399.3 ps
2 (after 102 changes)       60.8 ps, 594.8 ps     58.6 ps, 386.2 ps
==========================  ====================  ====================

SRAM pins end +19.8 ps at SS and +18.6 ps at FF against the table (limit
20), the partitions' centres 567.9 to 582.2 ps at SS with no stage of
their own left, and the latest flop is u_port2's (594.8 ps). Five gated
groups stay over their own spread (the engine's W gate, 42.5 ps at SS).
The partitions' pins moved by up to 12 ps between passes with no change to
their branch, as its wires were routed again around the changed stages.

The tree stage's repair ended at -24.0 ps of setup (u_report's slot
control gate enable) with 10,372 hold buffers (7.20% of the cell area),
the shift stage added 1,022, and the global-route stage (2,031 s, no
overflow) ended at setup -4.5 ps at SS on one endpoint and hold +1.2 ps at
FF, on global-route parasitics, which the table shows to read the top's
clocks late.

The detailed route took 10,504 s on 12 threads and left no marker. The
final stage, without the ECO (as run top_scrub_routed), reads setup -13.1
ps at SS on 8 endpoints (TNS -59.1 ps) and hold -2.7 ps at FF on 1, with
62,712 cells, hold buffers 8.07% of the cell area and 11.3% SLVT cells.
Its electrical report lists 27 slew misses at up to 371.7 ps against 320:
hold buffers driving long wires into link 6's tail flops, and the test
enables of five of the engine's clock gates at up to 340.6 ps.

The project's scripts on the final databases of both levels (flow of
commit e234898 for the top):

=====================================  ==================  ==================
Item                                   top_scrub_routed    top_correlated
=====================================  ==================  ==================
Flat skew at SS / FF (limit 100)       129.5 / 91.1 ps     90.0 / 75.4 ps
Latest flop at SS (limit 600)          607.1 ps (u_port4)  612.2 ps (u_port2)
Flat setup at SS, core_clk             -15.4 ps            -53.1 ps, 11 ep.
Flat hold at FF, core_clk              -8.3 ps             -7.8 ps, 1 ep.
SRAM arrival against plan, SS / FF     +31.4 / +20.0 ps    +22.1 / +17.1 ps
Hold buffers, SLVT (targets script)    8.61%, 10.63%       8.07%, 11.32%
=====================================  ==================  ==================

Flat skew passes at both corners for the first time. The balance expected
the latest SRAM pin at +19.8 ps and routing gave +22.1 ps (u_bank4's peak
SRAM, 3.3 ps off); the partitions came about 17 ps later than expected
(u_port2's latest flop 612.2 ps against 594.8 ps), so the table's
partition rows did not hold for this build's partition wires. The clock
slew at TT, read in a session of the routed top with its extraction (not
sign-off's clocks check), is 61.0 ps at most (u_engine.profile_r[1], two
pins over 60); the E2 flop of run top_scrub_routed is at its branch
buffer's own stage now. Sign-off was not run on this layout in the
session.

The global-route stage's margins (10 ps of setup, 10% of slew, hold below
10 ps) did not carry to the routed result: setup read -4.5 ps there and
-13.1 ps routed, hold +1.2 ps and -2.7 ps, and the slew misses, which
global-route parasitics did not show, grew from 3 to 27. Those repairs
still time the estimated clocks, which the table shows to be 6 to 75 ps
off at the top's flops; only the balance reads the table.
