Held epochs
===========

The scrubber let the ToD unit take an epoch value again once no timed packet
with it had been granted since the last clearing pass. A descriptor stamped
with the value but not yet granted did not count. A frame still being
received, or a descriptor in the FIFO, the queue, the link or the arbiter,
could therefore carry the old value past seven quick takes, write its row with
its old arrival, and let the flow's next packet in the new time base read a
gap across the two. This record gives the tests that show the fault, the
mend, and the runs that followed.

1. The fault
------------

The tod run of the top bench gained two parts after the silent-flow parts.
A core reset and timed bursts through every port's queue come first, then a
flow sends a 1,500-byte frame on port 0 in epoch 5, during which the time
steps seven times 5 tod_clk cycles apart, or a 9,000-byte frame on port 1 in
epoch 3, during which tod_rst_n is pulsed seven times at its minimum length.
The flow's second frame comes 20 us after the last change of time and must be
a first packet with valid time. On the RTL before the mend (the RTL of commit
28b6497 with the bench of commit c7ba90e) the run ends::

   ERROR 124140320 ns: epoch_wrap, seven steps during a frame: flow 46 gap bin 7 = 1, expected every gap bin 0
   ERROR 154377600 ns: epoch_wrap, seven tod resets during a frame: flow 47 gap bin 5 = 1, expected every gap bin 0
   ERROR 154377600 ns: epoch_wrap, seven tod resets during a frame: flow 47 peaks cb 1 vrx 1, expected 2
   ERROR 154377600 ns: epoch_wrap, seven tod resets during a frame: flow 47 over counts cb 0 vrx 0, expected 1

Every other run passes there.

2. The mend
-----------

Each partition reports on a new output, epoch_held, the epoch values that a
timed stamp or descriptor inside it still carries (Ektara-WTA Specification,
section 5.6). The rx-side terms (the time copy, the open frame's stamp, the
FIFO slots up to the return of the read pointer) are registered and cross
into core_clk through a 7-bit wta_sync. The core-side terms are the FIFO
output, the hash side registers, the queue entries and the link output
register. The top ORs the eight partitions' vectors, the link buffers' head
and tail and the packet in stage R, and the scrubber registers clean and not
held as the bits that the ToD unit reads. The ToD unit spaces its takes at
least four tod_clk cycles apart, so that a value comes round no sooner than
192 ns after the time bus last carried it, well after the about 75 ns in
which a port reports a stamp of it (section 6.10). Commits 1b5201b (RTL,
constraints and flow), 775d42a (the FIFO computes its slots' held values
itself) and e5594d7 (documents).

The first partition build of the mend read -282.3 ps of setup at SS at
global route on 219 paths from the FIFO's slots into its output register::

   Startpoint: slot_data[406]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by rx_clk)
   Endpoint: frame_key[108]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   -282.3   slack (VIOLATED)

The slot registers had taken the name of the port-level wire that read them
for the held view, so the FIFO-word bound of the func constraints, written
for u_async_fifo.slot*, matched none of them. The FIFO now computes its
slots' held values itself, its registers keep their names, and the same
build's tree stage read +138.7 ps.

3. Tests
--------

The port bench checks epoch_held in every run: a timed descriptor's value is
held from its first beat to the cycle after it leaves on the link, the time
copy's value is held, and no value is held that neither the bus nor the
port's own frames carry. The top bench's parts of section 1 pass on the
mend, and a packet sent more than 7.1 us after the last change of time must
carry valid time, so that a value held for ever fails the run. The bound is
one clearing pass beside a sweep (about 4,200 core cycles) with half again as
margin, plus the time that the ports' time copies take to settle.

The top's mutants check first caught 25 of 30 general mutants (26 are
needed). The RTL change of commit 775d42a had drawn a new set, whose
survivors held two of the new terms: link 0's head report for epoch 5 and
two port terms that overlap others by several cycles. A third held-epoch
part now keeps a frame's descriptor (epoch 5) in link 0's head for 13 core
cycles after its port has stopped reporting it, while the ToD unit owes 5.
A frame of port 0 granted alone after a core reset leaves the arbiter's
pointer on link 1, and one untimed frame from each other port, all in the
held flow's bank, reaches its link in the same cycle as the held one. The
flow's next packet comes 500 ns after the last step, before the clearing
pass that the held frame's grant starts reaches its row. With link 0's head
report lost, the ToD unit took 5 within 18 ns and that packet read gap bin
7 = 1. The check then caught 26 of 30 general and 20 of 20 control
mutants. An earlier try, in which the other ports' frames only crowded the
arbiter, held link 0's head for 11 cycles, less than the port's own report
lasts, and caught nothing.

The part depends on exact cycle alignment. The rx clocks run in phase and
the eight descriptors reach their links in one core cycle, so a change of
one cycle would let the held descriptor be granted at once and the part
would pass without testing the link. Only link 0's head in epoch 5 is
exercised. The tod run grew from 154 to 174 us of simulated time, and the
bench's runs now take about 51 s in all against the 40 s goal.

Two port terms stay survivors at the top, and the port bench has the same
class: the FIFO's slot-0 age and the FIFO output register's time-valid bit
in the held report. Each is covered for several cycles by the rx-side slot
report, which clears only about 10 to 15 ns after the FIFO is read, so no
input can show its loss at the partition's pins.

4. Layout runs
--------------

Run port_held builds the partition with the mend, at the flow of commit
c2aa7a3. The first build of the mend (RTL of commit 1b5201b) sized its
outline from the scan-mapped cells at 57% and came out 53.460 um wide, so
its sign-off failed the die-area goal (5,715.9 um2 against 5,647) and the
crossing check, which found the read pointer and held-epoch synchronizers'
launching registers under names that no entry listed. The outline is now
the RTL freeze's (53.082 x 106.380 um, 57.7% at the start), and the entries
name those registers (commit c620ad1). The route took 4,190 s on 8
threads, and the ECO met its margins in its first round in both modes::

   eco func round 1: extracted setup 82.1 ps, hold 16.4 ps, 0 electrical violations, margins met
   SIGNOFF PASS wta_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The sign-off run was made with --record, so runs/signoff.csv holds its
figures for the partition.

===========================  ====================  ====================
Partition                    port_scrub            port_held
===========================  ====================  ====================
Setup at SS                  +111.7 ps             +82.1 ps
Hold at FF                   +16.0 ps              +14.3 ps
Cells after synthesis        21,184                21,543
Die area                     5,646.9 um2           5,646.9 um2
Hold buffers (tree stage)                          3,955, 6.86% of area
core_clk insertion at SS     195.6 to 220.8 ps     196.9 to 228.7 ps
===========================  ====================  ====================

5. Top tree stage
-----------------

In run top_correlated the partitions' branch set the latest flop (612.2 ps
routed, 594.8 ps expected at the tree stage), since it has no stage to take
out and every other group was balanced up to it. The branch's buffers are
now of the SLVT flavour (about 7.5 ps faster a stage at SS), and after the
two balance passes a third moves the SRAM pins alone, taking any move that
gains 2 ps (commit bf84abf). Run top_held_trial built the top with them on
the views of the first partition build, which the freeze outline later
replaced, and was judged at global route:

=====================================  ==================  ==================
Tree stage and global route            top_correlated      top_held_trial
=====================================  ==================  ==================
Latest flop at SS, last balance pass   594.8 ps (u_port2)  586.4 ps (engine U)
Spread at SS / FF, last balance pass   60.8 / 58.6 ps      78.0 / 64.9 ps
SRAM pins against the table, SS / FF   +19.8 / +18.6 ps    +19.6 / -7.8 ps
Partition pins at SS, centres          567.9 to 582.2 ps   541.5 to 567.5 ps
Hold buffers after the tree stage      10,372 (7.20%)      11,770 (7.95%)
Setup at SS, global route              -4.5 ps             -0.6 ps
Hold at FF, global route               +1.2 ps             +10.1 ps
Overflow                               0                   0
=====================================  ==================  ==================

The partitions no longer set the latest flop. The SRAM pass gained nothing.
Before it the worst pin read +15.4 ps at SS and +9.2 ps at FF, and after
its 27 moves and the global route that followed, the flops had moved by
about 5 ps and a pin read +19.6 ps at SS. The SLVT branch is relatively faster at FF, so the
partitions' outputs into the link buffers' tail registers read hold misses
of up to -39.3 ps at FF after the tree stage's repair, which the global
route stage's repair closed.

Run top_held builds the top with both mends on run port_held's views, at
the flow of commit 3a93a98, to global route:

=====================================  ==================  ==================
Tree stage and global route            top_correlated      top_held
=====================================  ==================  ==================
Latest flop at SS, last balance pass   594.8 ps (u_port2)  583.3 ps (u_port3)
Spread at SS / FF, last balance pass   60.8 / 58.6 ps      58.8 / 69.8 ps
SRAM pins against the table, SS / FF   +19.8 / +18.6 ps    +16.5 / +11.0 ps
Hold buffers after the tree stage      10,372 (7.20%)      11,204 (7.72%)
Setup at SS, global route              -4.5 ps             +1.5 ps
Hold at FF, global route               +1.2 ps             +10.0 ps
Overflow                               0                   0
=====================================  ==================  ==================

The partitions set the latest flop again, because the partition's own
insertion at the freeze outline reaches 228.7 ps at SS against 213.2 ps in
the first build. In run top_correlated the routed partitions came about 17
ps later than the tree stage expected, so the routed figure may reach the
600 ps limit. The layout has not been routed yet, so no routed or
sign-off figure of it exists.

The flat timing script was also run on run top_held's global-route database
(parasitics estimated) with the partition's final views. It read the
partitions' flops about 200 ps earlier than the tree stage's own figures
(u_port0's earliest at 345.7 ps at SS), and so a skew of 262.4 ps at SS and
221.1 ps at FF, setup -178.6 ps and hold -106.9 ps at SS, against the
stage's own +1.5 ps and +21.7 ps. The cause is in section 6.

6. Nets named as their buffers
------------------------------

Run top_held_routed is run top_held built again from synthesis on a new
machine, with the partition built again beside it (run port_held_rerun), at
commit 381e2f1, whose flow inputs are those of commit 3a93a98. The partition
repeats run port_held exactly (ECO round: setup 82.1 ps, hold 16.4 ps;
core_clk insertion 196.9 to 228.7 ps at SS), and its sign-off run ends in
SIGNOFF PASS with 28 checks, the record check now among them, with setup
+82.1 ps and hold +14.3 ps. The top repeats run top_held to global route:
the tree stage's balance ends at 524.5 to 583.3 ps at SS, SRAM pins +16.5 /
+11.0 ps, global route setup +1.5 ps and hold +10.0 ps. Its detailed route
took 4,083 s on 12 threads and left no violation.

The flat timing script on the routed database, and the ECO's first shift
round, read the partitions' flops about 200 ps early again: u_port0's
earliest at 345.2 ps at SS, skew 193.0 ps, setup -60.8 ps, hold -54.2 ps
at FF, and the SRAM pins 172.9 ps ahead of the table. A clock path report
in the flat session shows the partitions' branch (clock_branch_partitions
and four BUFx16f after it, about 419 um of wire) timed with 2.3 fF a net.
Every read_spef of the top's parasitics, estimated or extracted, warns that
internal nodes of 110 clock nets are not found (Warning 1652, such as
clock_trunk_1_3_0:45): the trunk and its splits, the partitions' and the
SRAMs' branches and the delay stages of the engine's gated leaves. The tree
stage gives each buffer that it builds and the net that the buffer drives
one name. In the extracted SPEF the name map gives such a net the
instance's index, and in the estimated SPEF the node is written in full,
so in both a node such as clock_trunk_1_3_0:45 reads as a pin of the
instance clock_trunk_1_3_0 and is dropped, and the net is timed with part
of its wire or none.

The final stage renamed those nets already (a net that shares an
instance's name gets the suffix _net), so sign-off and the scripts on a
final database read them whole. The ECO's extraction and rounds, and the
scripts' views of an earlier database, did not. Commit 706f100 moves the
rule into flow/net_names.tcl and applies it in the extraction session, the
ECO round, the final stage and the scripts' views. On the routed database
with those nets renamed the flat timing and targets scripts read:

======================================  ==================  ==================
Routed top, before the ECO              names clashing      names apart
======================================  ==================  ==================
Latest flop at SS                       538.3 ps            593.0 ps
Skew at SS / FF                         193.0 / 129.1 ps    73.7 / 66.2 ps
Setup at SS, core_clk                   -60.8 ps (277)      -19.7 ps (7)
Hold at FF, core_clk                    -54.2 ps (877)      -2.5 ps (6)
SRAM pins against the table, SS / FF    -172.9 / -125.0 ps  +13.9 / -10.5 ps
ECO shift round, extracted hold         -16.6 ps            +19.7 ps
======================================  ==================  ==================

With the names apart the routed top meets the latest-flop target (593.0
ps against 600, and against release 1.0's 598.8 ps), the flat skew target
(100 ps) for the first time at both corners, and the SRAM target (20 ps),
before its ECO. The global-route reading of section 5 read the same
clash; its late top flops (608.2 ps) were not examined further.

The ECO's functional round then stopped in its setup repair with
GRT-0703 (no segment of the global route reaching a pin position), at the
first move after the slew repair had added 31 buffers, with the names
apart and, in a scratch session, with the old names restored after the
SPEF was read, so the renaming is not its cause. It stopped the same
with the slew repair's buffers given their global routes in an
incremental session of their own before the setup repair. With
-skip_buffer_removal (commit f518a9c) the round repaired the 8 setup endpoints and 43 slew violations, with 13
cells resized and 108 new, and routed its 662 changed nets. Its router
stopped once with DRT-1231 on u_engine.row_e2[212]/SE, a pin on a net
that the round had not changed, and the stage routed that net again as
well, as it is written to. The shift round had met its margins without
a change (hold +19.7 ps at FF, 91 s).

The router's second pass stood at 4,684 violations after its first
iteration and 2,463 after its second, and was still at work when this
record was written, so the
layout has no figure after its ECO, no final database and no sign-off run
yet. The picture runs/wta_top_held_route.png shows the routed database
before the ECO (flow/image.py on a DEF written from 6_3_route.odb).
