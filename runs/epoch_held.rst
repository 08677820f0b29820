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
stage's own +1.5 ps and +21.7 ps. The cause of the difference has not been
found. Since that script judges routed databases, these figures
are not taken as the layout's, and the routed top must be read again.
