Epoch clearing and arrival ageing
=================================

A flow row keeps the epoch of its last timed packet in 3 bits, and the ToD
unit's epoch goes 1 to 7 and then 1 again. A flow that stayed silent while
the time of day stepped seven times (or seven tod resets came) found its old
epoch value current again, and its next packet was taken as a normal packet
with a gap measured across two time bases. The stored 40-bit arrival had the
same fault at its own wrap, 2^40 ns after the flow's last packet. This record
gives the tests that show the fault, the mend, and the runs that followed.

1. The fault on the frozen RTL
------------------------------

The top bench's tod run gained three parts at its end, also run alone as
+test=epoch_wrap: three flows on port 0 send one frame, stay silent through
seven large forward steps (200 to 300 us), seven small steps (20 to 200 ns
forward or up to 500 ns back) or seven tod resets, 1.5 us apart, and send a
second frame. On commit c8fc89c, the last with the frozen RTL, the run
ends::

   ERROR: epoch_wrap, seven forward steps: flow 2 gap bin 7 = 1, expected every gap bin 0
   ERROR: epoch_wrap, seven small steps: flow 0 gap bin 4 = 1, expected every gap bin 0
   ERROR: epoch_wrap, seven tod resets: flow 1 gap bin 4 = 1, expected every gap bin 0
   ERROR: epoch_wrap, seven tod resets: flow 1 peaks cb 1 vrx 1, expected 2
   ERROR: epoch_wrap, seven tod resets: flow 1 over counts cb 0 vrx 0, expected 1
   BENCH FAIL: 5 errors

The gaps read were 1,744,126 ns, 10,989 ns and 11,566 ns, each between the
two frames across the steps. The white-box run arrival_wrap writes a
last_arrival 2^40 ns plus 500 ns old into the flow's row. Built on that RTL
(without the ageing that it drives), it reads a 501 ns gap: gap bin 0 = 1
and peaks of 2 where 1 is expected.

2. The mend
-----------

A new unit, wta_scrubber (Ektara-WTA Specification, section 6.10), keeps a
clean bit for each epoch value. A timed packet granted with epoch v clears
bit v, and the ToD unit takes value v at a step only while bit v is set. It
owes the epoch and holds time_valid low until then. When the value that
comes next is not clean, the scrubber runs a pass of SCRUB operations over
the 2,048 indices that sets that epoch to 0 in every row, and sets the bit
again unless a packet of that epoch came during the pass. For the stored
arrival, ageing visits go one index every 2^14 core cycles. The first visit
after a timed packet sets the peak word's seen bit, the next sets aged, and
an aged row's next packet takes its gap as 2^24 ns or more, which rule 4
gives for any gap in that range. Commits eedb0d1 (RTL, constraints and
crossings), 40446e2 and e4439ed (documents) and 9b6ac64 (reference model).

The first top build stopped in global placement::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'time_repeater_0_time_epoch_1/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net time_epoch\[1\]

The scrubber had taken the epoch from the time bus, whose first load is a
dont-touch repeater of the chain over the partitions. A second register of
the same value would be merged with the epoch register in synthesis, so the
ToD unit registers the value after the new epoch for the scrubber, which is
the scrubber's target (commit fca19af). Global placement then stopped the
same way, because the ToD unit's own next-epoch logic loads the epoch as
well, and with more of it the resizer chose to buffer the net. The nets from
the ToD unit into each repeater chain are now held like the repeaters until
the gates session releases both (commit 133b174).

3. Results on the RTL
---------------------

The figures below were read on commit fca19af unless named otherwise.

================================  =================================================
Check                             Result
================================  =================================================
Top bench (sign-off bench check)  25 of 25 items, every run BENCH PASS, 43 s in all
epoch_wrap parts                  all gap bins 0, offset bin 4 = 2, peaks 2, over
                                  counts 1 on the reset part
Wait for time_valid (epoch_wrap   the frame 1.5 us after the last step found no
alone, bench view)                valid time and was taken at about 3.98 us
arrival_wrap (make                gap bin 7 = 1, peaks 1; fails with the ageing
bench-backdoor)                   left out
Coverage and mutants (eedb0d1,    both pass; one new survivor, the reset value of
before the new runs)              the scrubber's turn flag (section 4)
Four-state simulation, top RTL    35 control signals known 480 ns after reset
Early sign-off, top synthesis     lock, constrained, exceptions and sdc pass
================================  =================================================

4. Layout runs
--------------

The partition's RTL is unchanged. Run port_scrub rebuilt it with the flow
inputs of commit 1d4e6f3 and signed it off again::

   SIGNOFF PASS wta_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +111.7 ps at SS and hold +16.0 ps at FF (the release run read
+112.3 ps and +16.1 ps). Its route took 3,946 s on 8 threads, and its ECO
met the margins in its first timing round in both modes.

Run top_scrub builds the top on port_scrub's views. It reached global
route with the flow of commit 9356458, after four stops that the commits
named below cure. Besides the RSZ-3006 stop of section 2, its tree stage
stopped in the second balance pass::

   [ERROR GRT-0183] Net clock_delay_clkbuf_3_1__f_u_link3_gclk_head_0_027025: heap underflow during 3D maze routing.
   [WARNING EST-0165] Exception during parasitic update: GRT-0183.
   [ERROR EST-0104] inconsistent parasitics state

The heap underflow is a fault of the incremental global route's 3D maze
step. Taking the non-default rules off the 182 clock nets of the gates
session, a cure seen on this machine's tools, let the passes run, but the
balance then did not converge. Each pass now ends in a full global route,
and the clock nets keep their rules (commit af56380). The balance still
does not converge as it did in run top_clock_corners:

==========================  ==================  ==================
Balance at global route     top_clock_corners   top_scrub
==========================  ==================  ==================
Pass 0, SS / FF spread      74.5 / 68.5 ps      68.8 / 51.2 ps
Last pass, SS / FF spread   48.3 / 50.1 ps      88.5 / 70.8 ps
Latest flop at SS           579.7 ps            615.7 ps
SRAM pins against table     +13.4 / -14.3 ps    +10.2 / -9.3 ps
Groups over own spread      1                   7
==========================  ==================  ==================

The groups over their own spread are the engine's gated subtrees of stages
E2, U and P (76.6, 58.2 and 37.8 ps at SS), whose leaves the gates session
built. A balance that moves whole groups cannot close a spread inside one,
and the latest leaves of E2 set the 615.7 ps, beyond the 600 ps insertion
limit of the flat timing script. The cause of the wider subtrees against
run top_clock_corners was not found in this run.

The shift stage then padded the clean bits' crossing into the ToD unit
with 22 hold buffers (about 850 ps), since in shift mode both trees carry
scan_clk and arrive far apart, and left the functional crossing 46.0 ps
inside its 1.0 ns bound at global route. The shift constraints now take the
hold check off the D pins of the crossings' first flops, which take SI
while scan_en is high (commit ae40408, proved by the shift select script
once a final netlist exists). With that, the global-route stage stopped in
its setup repair::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (628, 471) usage=65533 limit=3400

an edge usage that has wrapped below zero in the incremental route. The
stage now repairs on placement estimates and then on the parasitics of a
full route, routing the whole top again after each (commits 9206961 and
9356458). The global-route figures are listed below.

==========================  ==========================  ==========================
Global route, top           af56380, incremental        9356458, after GRT-0229
                            repair                      and two full routes
==========================  ==========================  ==========================
Setup at SS                 -5.5 ps (7 endpoints)       -8.7 ps (25 endpoints)
Hold at SS / FF             +36.9 / +8.4 ps             +27.5 / -0.9 ps (7)
Setup at FF                 +187.3 ps                   +182.9 ps
tod_clk hold at FF          +18.9 ps                    +19.1 ps
Overflow                    0                           0
Stage time                  1,485 s                     1,204 s
==========================  ==========================  ==========================

Detailed route then took 7,584 s on 12 threads and ended with no marker
(15,540 after the first pass, 1,672, 1,127, 26 and 0 after the next four).
The ECO stage's shift round read hold +8.0 ps in the shift mode, short of
its margin, and placed 6 hold buffers. Routing its 37 changed nets took the
router 30 minutes for the first pass (620 markers) and was still in the
second pass when the stage was stopped after 65 minutes, so that the
session could time the routed top. The release run's shift round took 80
seconds.

Run top_scrub_routed is the final stage, the GDS and sign-off on run
top_scrub's routed database as it left detailed route, without the ECO
(the database was given to the final stage in place of 6_3_eco.odb, in a
build folder of its own). The final stage reads:

==========================  =============================================
Final stage, no ECO         top_scrub_routed
==========================  =============================================
Setup at SS                 -15.4 ps (9 endpoints, TNS -62.1 ps)
Hold at FF                  -1.6 ps (1 endpoint)
tod_clk hold at FF          +1.3 ps
Worst slew                  323.4 ps at FF against 320 ps (SE pins of the
                            engine's P, U and E1 clock gates)
Hold buffers                12,481, 8.61% of cell area
SLVT share                  10.6%
Cells                       63,019
Stage time                  512 s (final), 74 s (GDS)
==========================  =============================================

The worst setup path starts at the scrubber's clearing flag, a flop on the
trunk clocked at 522 ps, and ends at the enable of link 5's tail clock gate
(a clock-gating check). The next ones start at link 4's head_valid. The
hold miss is host_in_tvalid into u_host.beat_valid.

The sign-off run of run top_scrub_routed (``signoff run -j 11
signoff/wta_top.toml`` on commit 3c6e938 with that build folder) found the
two new crossings unlisted: the configuration had named them by their
first stages and by the ToD unit's register in the RTL, and the check
names a crossing by its launching register in the netlist::

   FAIL  crossings    4 of 7 items passed
         fail unlisted/func: 11 crossings with no [[crossing]] entry: epoch_clean[7] (core_clk) to u_tod.u_clean_sync.first_stage[6] (tod_clk), u_tod.epoch_toggle (tod_clk) to u_scrubber.u_toggle_sync.first_stage (core_clk), u_tod.epoch_upcoming[2] (tod_clk) to u_scrubber.next[2] (core_clk).

With the entries named by the launching registers (commit 909ffbb), the
crossing check alone on the same netlist reads ``PASS  crossings    7 of 7
items passed``: the clean bits and the toggle each enter a two-stage
synchronizer, and u_scrubber.next is loaded only on the synchronized
toggle.

The other checks of that run, as far as the session reached, are listed
below. The run was still in its routing, ir, clocks and constraint checks
when the session ended, so it gave no verdict. Slack reads setup -15.4 ps
at SS (9 of 22,683 endpoints, from u_scrubber.clearing to the ENA pin of
link 5's tail clock gate) and hold -5.4 ps at FF (host_in_tvalid to
u_host.beat_valid) in the func mode, and electrical three pins over the
slew limit at FF in both modes, up to 323.4 ps against 320 ps (the SE pins
of the engine's P, U and E1 clock gates). Both were open against the
pending rows of release 1.0 in that checkout.

======================================  ======================================
Checks                                  Result
======================================  ======================================
lock, size, design, structure, bench,   PASS
equiv, coverage, gatesim, rtl, mutants
grid, lvs, placement, macros, drc,      PASS
power, corners, parasitics
slack, electrical                       open (figures above)
crossings                               FAIL (entries since corrected)
antenna, rebuilt, frozen                not applicable
routing, ir, clocks, sdc, constrained,  not finished
exceptions, levels, goals, faults,
record
======================================  ======================================

The project's scripts on the same layouts (``make signoff-scripts``) read:

==============  ======  =========================================================
Script          Result  Figures
==============  ======  =========================================================
scan_shift      PASS    16 top chains of 2,427 to 2,428 flops, 38,844 scan flops
fourstate       PASS    35 control signals known 480 ns after reset, RTL and netlist
flat_timing     FAIL    setup -15.4 ps at SS (9 endpoints); hold at FF -8.3 ps
                        (core_clk, 1) and -0.7 ps (tod_clk, 2); latest flop 607.1
                        ps at SS (u_port4) against 600; skew 129.5 ps at SS against
                        100, 91.1 ps at FF
shift_select    PASS    the new D pin exceptions (u_tod.u_clean_sync, u_scrubber
                        toggle synchronizer and next) included
targets         FAIL    SRAM arrival +31.4 ps at SS (u_bank0/u_peak) against 20,
                        +20.0 ps at FF; hold buffers 8.61%, SLVT 10.63% pass
==============  ======  =========================================================

5. Tree-stage trials
--------------------

The tree stage of run top_scrub was rerun from its placed database four
times, each run stopped once its balance report was written, with the
changes listed below. Every trial ran on 4 threads, so its global routes
need not repeat those of the committed thread count exactly.

===========  ======================================================================
Trial        Change against commit 9356458
===========  ======================================================================
B            stages for the flops of a branch buffer that also drives leaf buffers
             go in front of those flops, and branch buffers of eight leaves or more
             are BUFx24 (commit 042528a, kept)
C            B, and each clock gate placed beside its subtree's root buffer
D            C, branches whose leaves span over 50 um split in two, and every group
             within 10 ps of its target at both corners keeps its stages
E            D, with only flop groups held within the 10 ps
===========  ======================================================================

In run top_scrub, three stages in front of the single flop of a branch
buffer of the engine's E2 gate had delayed the nine leaf buffers below it by
about 70 ps, which made E2's leaves the latest of the tree. The balance
figures at SS and FF of each pass are listed below.

===========  =====================  =====================  =====================
Run          Pass 0                 Pass 1                 Pass 2 (final)
===========  =====================  =====================  =====================
top_scrub    521.5-590.2 (68.8)     521.1-624.3 (103.2)    527.1-615.7 (88.5)
             FF 51.2, SRAM +24.3    FF 64.1, SRAM +28.1    FF 70.8, SRAM +10.2
B            519.5-587.2 (67.7)     515.9-638.1 (122.2)    518.6-601.5 (82.9)
             FF 53.9, SRAM +21.7    FF 91.1, SRAM +28.1    FF 58.0, SRAM +10.7
C            499.2-626.0 (126.8)    546.2-593.4 (47.2)     532.0-613.5 (81.5)
             FF 93.7, SRAM +32.4    FF 37.5, SRAM +14.8    FF 66.4, SRAM +15.4
D            532.5-641.4 (108.8)    523.6-589.1 (65.5)     524.7-591.4 (66.6)
             FF 86.4, SRAM +31.8    FF 52.1, SRAM -34.8    FF 49.6, SRAM -46.5
E            as D                   as D                   537.2-612.9 (75.7)
                                                           FF 64.0, SRAM -40.9
===========  =====================  =====================  =====================

Each cell gives the earliest and latest flop of both levels at SS in ps,
with the spread in parentheses, the spread at FF, and the SRAM pin farthest
from the offset table. With the fix of trial B, E2 keeps within its own
spread, and the latest flops are those of the U gate's leaves 16 to 19,
which lie 50 um from their branch buffer. The U gate's leaves spread over
48 to 70 ps at SS at global route in these runs, against 27 ps on placement
estimates in run top_scrub. Moving the gates brought the U gate's mean flop
arrival on placement estimates from 484.0 to 458.3 ps, but the tree's root
then took a third stage and the balance did not end lower. No trial ends every pass better than the one before. Holding groups
within the tolerance cut the second pass's changes from 359 to 148 stages,
and the SRAM pins still ended 40 ps early.

Two full global routes of run top_scrub's shift-stage database in one
session, the second after a legalization that moved nothing, read the
clock arrivals at five leaf groups and two SRAM pins within 1.7 ps of each
other. The second route's parasitics lack the routes to the pins of at
least a thousand signal nets (EST-0026), as do the balance passes after the
first. The swings between passes therefore come from the stages that each
pass adds and removes, not from the route alone, and the cause was not
found in these trials. Only trial B's change is in the flow, and run
top_scrub's layout below predates it.

6. Not covered and left open
----------------------------

- A descriptor held in its port or link while the ToD unit takes seven
  epochs meets rows of the new time base with its epoch value. No bench run
  makes that happen.
- A timed packet of the next epoch value that reaches the engine within the
  two tod_clk cycles of the clean bits' synchronizer, just as the ToD unit
  takes that value, can leave a row with that value behind. Only such a
  descriptor, stamped six epochs earlier, can do that.
- The Murphi models include SCRUB operations only within the bounds that
  Ektara-WTA Model Checking lists (one epoch value cleared, scrubs kept
  apart from sweeps in the message model, at most one other operation
  beside a scrub in the cycle model).
- The reset value of the scrubber's turn flag decides only which of a sweep
  and a scrub waiting together goes first, which no output shows, so its
  mutant survives.
- Crossings are judged only on a final netlist, so the two new crossings
  have not been through sign-off's crossing check yet.
