========================
Ektara-WTA Specification
========================

1 Design
========

Ektara-WTA is the SMPTE ST 2110-21 wire-timing analyzer of a broadcast probe
chip. It sits behind the chip's eight 25 GbE MACs and follows the RTP flows
that the host registers. For each packet of such a flow it advances the
network-compatibility bucket and the virtual receiver buffer, bins the
RTP-to-PTP offset and the inter-packet gap, and keeps peaks and violation
counts. Histograms, peaks and per-port frame counts leave on the host's output
stream once per interval. The design is built in ASAP7 for a core clock of 1.0
GHz.

Each port has a hardened partition, wta_port, that parses the MAC's receive
stream, stamps each start of packet from a local copy of the time of day,
crosses into the core clock and turns each RTP packet into a descriptor. The
top level, wta_top, arbitrates the eight descriptor links into one update
engine. The engine performs a read-modify-write of the flow's state in one of
eight SRAM banks and takes one operation per cycle, which is over three times
the 298 Mpps of eight ports of minimum-size frames.

The two levels are listed below.

==========  ================================  ====================  ======================
Level       Instances                         Own cells (estimate)  Macros
==========  ================================  ====================  ======================
wta_port    u_port0 to u_port7, in wta_top    24,000 each           none
wta_top     one                               18,000                24 SRAMs in 8 banks
==========  ================================  ====================  ======================

Together they hold about 210,000 cells. A flow is identified by a 140-bit key
(IPv4 source and destination address, UDP source and destination port, VLAN ID
and RTP SSRC), which is hashed into an 11-bit index and a 12-bit tag. One flow
is held per index, 2,048 in all. Ports, registers, formats and the update rules
are specified in Ektara-WTA Interface.

2 Clocks
========

The design has four clocks, listed below under their SDC names.

==================  ==============  ================  ================  =========  ==========  ==========  ======
Clock               Source          Top port          Partition pin     Period     Hold unc.   Setup unc.  Mode
==================  ==============  ================  ================  =========  ==========  ==========  ======
core_clk            chip PLL        core_clk (north)  core_clk          1.000 ns   10 ps       30 ps       func
rx0_clk to rx7_clk  port's MAC      rxN_clk (south)   rx_clk            2.560 ns   10 ps       76.8 ps     func
tod_clk             PTP timing      tod_clk (west)    tod_clk           8.000 ns   10 ps       240 ps      func
                    unit
scan_clk            tester          scan_clk (east)   all three clock   10.000 ns  10 ps       300 ps      shift
                                                      pins
==================  ==============  ================  ================  =========  ==========  ==========  ======

In the func mode the core, rx and tod clocks are asynchronous to each other.
The setup uncertainty is 3% of each period. The unit wta_clock_reset at the top
holds ten clock multiplexers (wta_clock_mux), one each for core_clk, the eight
rx clocks and tod_clk, which select scan_clk while scan_mode is high. A
partition therefore has no scan_clk pin, and its shift-mode constraints create
scan_clk on its three clock pins. Each flop sits behind a clock gate
(wta_clock_gate, an ICG whose test enable is scan_en).

3 Resets
========

3.1 Reset inputs
----------------

Each clock domain has an active-low reset, asynchronous to all clocks. The
reset inputs and the logic that each one clears are listed below.

============  ==================  =============  ==================================================
Reset         Top port            Partition pin  Clears
============  ==================  =============  ==================================================
core_rst_n    core_rst_n (north)  core_rst_n     the core units of both levels, the write side of
                                                 each partition's FIFO (rx_clk) and the ToD unit's
                                                 epoch register (tod_clk)
rxN_rst_n     rxN_rst_n (south)   rx_rst_n       the rx units of partition N and the read side of
                                                 its FIFO (core_clk)
tod_rst_n     tod_rst_n (west)    tod_rst_n      the ToD unit and both sides of each partition's
                                                 time copy (tod_clk, rx_clk)
============  ==================  =============  ==================================================

Each level synchronizes each reset that it uses with a two-stage synchronizer
(wta_sync) in each clock domain that the reset clears. Assertion and release
both pass the synchronizer, and all logic resets synchronously. ASAP7 has no
scan flop with an asynchronous reset, which rules out the usual asynchronous
assertion. The synchronized reset is ORed into the enable of all clock gates in
its domain. Registers behind a closed gate are therefore reset as well. The
synchronizer flops are the only flops without a clock gate, and they have no
reset.

3.2 Minimum length
------------------

A reset's minimum length is counted in cycles of each clock that it reaches.
The count is made up as follows:

- Two cycles to capture the input, since the first rising edge after assertion
  may sample it metastable.
- One cycle for the clock gate's latch. The synchronized reset opens the gate
  during the low phase, and the registers clear at the following edge.
- Where the reset reaches the other side of a FIFO or handshake through a
  second synchronizer, three more cycles of that side's clock.
- Where a cleared pointer or toggle must then cross back, three cycles of the
  receiving clock, in which it passes the two-stage synchronizer and is taken
  by one more edge while both sides are still held.

The resulting needs are listed below.

============  ==================================================  =========  =========
Reset         Longest count                                       Need       Minimum
============  ==================================================  =========  =========
rxN_rst_n     3 rx_clk cycles to clear the rx side, 3 core_clk    18.4 ns    64 ns
              cycles to hold the FIFO read side, 3 rx_clk cycles
              for the cleared read pointer to cross back
tod_rst_n     3 tod_clk cycles to clear the snapshot side and     31.7 ns    64 ns
              the ToD unit, 3 rx_clk cycles to hold the rx side
              while the cleared toggle crosses
core_rst_n    3 tod_clk cycles to clear the epoch register (the   24.0 ns    64 ns
              FIFO needs 3 core_clk, 3 rx_clk and 3 core_clk
              cycles, 13.7 ns)
============  ==================================================  =========  =========

Each reset must be held low for at least 64 ns, which is 8 tod_clk cycles. This
is twice the longest need. One figure serves all three resets, and the
testbenches apply each reset at this length. The reset inputs have no other
timing relation to any clock. Resets may be asserted in any order and may
overlap.

3.3 Reset of one domain alone
-----------------------------

A reset of one domain leaves the other domains running. Its effect on each unit
and on both sides of each crossing is listed below, where "runs" marks a unit
that the reset does not touch.

======================  ======================  ======================  ======================
Unit                    rxN_rst_n               tod_rst_n               core_rst_n
======================  ======================  ======================  ======================
Ingress, parser (rx)    reset, beats ignored    runs                    runs
FIFO write side (rx)    reset                   runs                    reset
FIFO read side (core)   reset                   runs                    reset
Hash, queue (core)      runs                    runs                    reset
Snapshot side (tod)     runs                    reset, snapshot valid   runs
                                                0
Time copy rx side       reset, time invalid     held, time invalid      runs
                        until a valid snapshot  until a valid snapshot
ToD unit (tod)          runs                    reset, time step on     epoch register set to
                                                release                 1
Top core units          runs                    runs                    reset, then the init
                                                                        pass
Flow rows               kept                    kept                    zeroed by the init
                                                                        pass
======================  ======================  ======================  ======================

The hash, queue row covers the hash, the descriptor queue, the counters and the
link output register. The top core units are the link buffers, the arbiter, the
engine, the sweeper, wta_report and the host ingress.

An rx reset of port N loses the frame being received and all frames still in
that port's FIFO. These frames are not counted anywhere. A frame already read
from the FIFO is queued and counted, the port's counters and queued descriptors
are kept, and the other ports are not affected. Parsing restarts at the first
frame that begins after an idle cycle or an end of frame seen out of reset. On
release the rx side loads its last-toggle register from the synchronized toggle
instead of zero, which keeps a snapshot taken before the reset from being
loaded, and its time stays invalid until the next snapshot with valid time.
That snapshot arrives within about 40 ns, and only the first packets after the
reset carry time_valid 0.

A tod reset restarts the ToD unit, which treats its first cycle out of reset as
a time step. time_valid stays low while the divider re-derives the media ticks,
and the epoch advances. In each partition the snapshot side is reset with valid
0, and the partition's tod-side synchronized reset, passed through a second
synchronizer into rx_clk, holds the rx side with its time invalid and its
last-toggle register following the synchronized toggle. Each port's time
becomes valid again at the first snapshot with valid time after the reset, with
the new epoch. The first packet of each flow in the new epoch is taken as a
first packet, without a gap.

A core reset restarts all core units of both levels and the write side of each
partition's FIFO. Parsing goes on, but a frame whose FIFO word is written while
the write side is in reset is lost uncounted. The word is written at the second
rx_clk edge after the one that samples the frame's last beat. After release the
init pass zeroes all 2,048 flow rows in 256 cycles. Until it ends, desc_ready
and host_in_tready stay low. Frames that arrive meanwhile wait in the
descriptor queues and are counted as dropped descriptors if a queue fills. A
record in progress on host_out is cut off without tlast, and a host packet in
progress on host_in is lost. The chip's DMA engine is expected to be reset with
the core. The epoch register restarts at 1, and all flows must be registered
again.

No port accepts a transfer while the logic behind it is in reset. The beats of
a port in rx reset are ignored, and desc_valid, desc_ready and host_in_tready
are low during a core reset. The ToD unit may still take tod_ns at the first
two tod_clk edges that sample tod_rst_n low, as Ektara-WTA Interface, section
3, states, and ignores it from the third such edge until the release.

4 Modes
=======

The design has two modes, listed below.

======  ==========  ========  ================================  ==================================
Mode    scan_mode   scan_en   Clocks                            Timing sign-off
======  ==========  ========  ================================  ==================================
func    0           0         core_clk, rx0_clk to rx7_clk,     setup at SS, hold at SS and FF
                              tod_clk
shift   1           1         scan_clk on all trees             setup at SS, hold at SS and FF
======  ==========  ========  ================================  ==================================

All flops are scan flops. Capture cycles run on scan_clk with scan_en low, but
capture is not one of the two signed-off modes.

5 Port partition
================

5.1 Units
---------

The partition's units follow the data from the south edge to the north edge, as
listed below.

=================  ============  ============================================================
Unit               Domain        Function
=================  ============  ============================================================
wta_rx_ingress     rx            input register, beat count, start of packet
wta_header_parser  rx            Ethernet, one 802.1Q tag, IPv4 with options, UDP and RTP
                                 fields at variable byte offsets, classification of the frame
wta_time_copy      tod to rx     snapshot of the time bus every 4 tod_clk cycles behind a
                                 toggle synchronizer, advanced every rx cycle between
                                 snapshots
wta_async_fifo     rx to core    Gray-pointer FIFO of 4 entries carrying one word per frame
wta_flow_hash      core          parallel CRC-32 of the flow key in two register stages
wta_desc_queue     core          QUEUE_DEPTH descriptors, the per-port counters, the counter
                                 report and the link output register
=================  ============  ============================================================

The rx units lie in the south half of the partition and the core units in the
north half, with the FIFO between them.

5.2 Receive and parse
---------------------

wta_rx_ingress registers each beat at the south edge and marks the start of a
packet. The arrival of a packet is the low 40 bits of the rx nanosecond time in
the cycle of its first beat, and the media-tick time of the same cycle gives
the RTP offset. The parser reads the header fields at their byte offsets as the
beats pass, which allows one VLAN tag and IPv4 options of any length. It
classifies each frame as good, error or non-RTP, and only good frames produce a
descriptor. The exact rules are given in Ektara-WTA Interface.

When the frame ends, one word is pushed into the FIFO. It holds the key (140
bits), the arrival (40), the RTP offset (32), the epoch (3), the time-valid
flag (1), the RTP marker (1) and the class (2), 219 bits in all. All frames
pass the FIFO, good or not, and the counters in the core domain need no other
crossing. The RTP sequence number and the frame length are not carried, since
no flow state holds them.

5.3 Time copy
-------------

The time bus from the top (time_ns, time_ticks, time_residue, time_epoch and
time_valid) is registered into a snapshot register every 4 tod_clk cycles, and
a toggle flips with each snapshot. The toggle passes a wta_sync into rx_clk.
When the synchronized toggle changes, the rx side loads the snapshot, which
stays stable for 32 ns, far longer than the synchronizer takes. The load comes
at the third rx edge after the tod edge that takes the snapshot. The bus value
is the top's sample of tod_ns from two tod edges before that edge, because the
tod unit registers the pins and then the bus. The mean age at the load is
therefore 30.4 ns, and the rx side adds 12 rx cycles (30.72 ns) to the snapshot
to cover it. The running time then leads the time of day at the top's pins by
-0.96 ns to +1.6 ns.

Between loads the rx side advances its time in each rx cycle without a divider.
The nanosecond time is kept as whole nanoseconds and a fraction in units of
1/900 ns, in which 2.56 ns is 2 ns and 504 units with a carry at 900. The
media-tick time is kept as ticks and a residue in the same units. One cycle
adds 2,304 units with a carry into ticks at 10,000,000 units (one 90 kHz tick).
The running time stays within one rx cycle of the time of day, as Ektara-WTA
Interface, section 2.4, specifies.

A snapshot with time_valid 0 makes the rx time invalid, and the next snapshot
with time_valid 1 makes it valid again with that snapshot's epoch. Each
descriptor carries the time-valid flag and the epoch.

A tod reset restarts the count of tod_clk cycles between snapshots. The first
snapshot after it is taken at the fourth tod_clk edge after the partition's
synchronized tod reset ends, and one at every fourth edge after that.

5.4 Crossing FIFO
-----------------

wta_async_fifo has 4 entries with Gray-coded pointers, each synchronized by a
wta_sync. The read side takes a word in each cycle that one is present, because
nothing behind it stalls, and the write side has no full flag. A minimum frame
spans at least 7 beats and the MAC leaves at least two idle cycles between
frames. A word is therefore pushed at most once in 9 rx cycles (23 ns). A word
is read within about 4 core cycles of its push, while even at one word per rx
cycle the write side would come back to the same entry only after 4 rx cycles
(10.24 ns). Each side is also held in reset by the other side's reset, passed
through a wta_sync, which makes the two pointers restart together.

5.5 Hash and descriptor queue
-----------------------------

wta_flow_hash computes the CRC-32 of the key in parallel form, as in "Linear
Feedback Shift Registers (LFSRs)", section 4.3. It has two register stages, a
fixed latency of 2 cycles and no stall. The index is CRC[10:0] and the tag
CRC[22:11]. The host ingress at the top uses a second instance for flow
registration.

wta_desc_queue holds QUEUE_DEPTH packet descriptors and one counter report, and
one more descriptor waits in the link output register. A good frame's
descriptor is dropped and counted when the queue is full, which is when
QUEUE_DEPTH + 1 descriptors are held. The queue counts good, error and non-RTP
frames, dropped descriptors and RTP marker bits in 16-bit saturating counters.
At interval_mark it copies the counters into the report register, clears them,
and sends the report on the link ahead of the queued packets.

The link output register drives desc_valid and desc_data. It loads the next
descriptor, or clears desc_valid, in each cycle in which desc_ready is high or
desc_valid is low. desc_ready comes from a register of the top's link buffer
and drives this load enable directly. A descriptor is thus transferred once, at
the edge where desc_valid and desc_ready are both high.

5.6 Held epochs
---------------

The partition reports on epoch_held every epoch value that a timed stamp or
descriptor inside it still carries, so that the ToD unit does not take the
value again while a packet stamped with it can reach the engine (section
6.10). Bit v - 1 is high while any of the following carries epoch v with
time_valid 1:

- the time copy's running time, which the next start of packet would stamp,
- the stamp of the frame being received, from its first beat until its result
  is written to the FIFO,
- a FIFO slot, from its write until the read pointer that has passed it is
  back through a wta_sync on the rx side,
- the FIFO's output register, the two registers beside the hash, a queue
  entry and the link output register.

The rx terms are registered and pass a two-stage wta_sync into core_clk, where
they are ORed with the core terms into the output register. Each stage takes
over a descriptor at the edge at which the one before lets it go, so a value
stays reported without a gap from the time copy's load to the cycle after the
descriptor leaves on the link. A value appears on epoch_held at most about 7
ns after the time copy loads it, and an rx term clears at most about 15 ns
after its descriptor is read from the FIFO.

6 Top level
===========

6.1 Units
---------

The top's units are listed below.

====================  ====================================================================
Unit                  Function
====================  ====================================================================
wta_clock_reset       clock multiplexers for scan, reset synchronizers for core_clk and
                      tod_clk
wta_tod_unit          input register for tod_ns at the west edge, media ticks and residue,
                      a sequential divider for time steps, and the time bus to the
                      partitions
wta_host_ingress      configuration registers and flow registration from host_in, with a
                      second wta_flow_hash and a registration queue
wta_link_buffer (8)   two-entry buffer at the top end of each descriptor link
wta_arbiter           one grant per cycle among the eight links, the registration queue
                      and the sweeper
wta_update_engine     the update pipeline, its forwarding tables and the init pass
wta_bank (8)          one wta_sram_state (fakeram_256x128), one wta_sram_peak
                      (fakeram_256x64) and one wta_sram_hist (fakeram7_256x256)
wta_sweeper           the interval counter, interval_mark and a read-and-clear operation
                      for each index at each interval
wta_scrubber          clean epoch values for the ToD unit, epoch-clearing passes and
                      ageing visits, on the sweeper's arbiter requester
wta_report            flow, port and interval records onto host_out, with backpressure
====================  ====================================================================

A flow's bank is index[2:0] and its row is index[10:3]. The state word holds
the tag, the valid bit, the last arrival, the bucket and buffer levels, the two
drain rates and the epoch. The peak word holds peaks, violation counts, the
flow's profile and the two ageing bits, and the histogram word the two 8-bin
histograms.

6.2 Time of day unit
--------------------

wta_tod_unit registers tod_ns in each tod_clk cycle and keeps the media time
beside it without a divider in the normal case. The PTP unit advances tod_ns by
8 ns a cycle, and the unit follows any advance of up to 15 ns by adding to the
residue. A PTP unit that corrects its frequency with advances of 7 or 9 ns
therefore causes no drift. A larger or backward change is a time step. The unit
then re-derives ticks and residue with a restoring divider (four quotient bits
a round, 17 rounds), catches up with the time that has passed since, and takes
a new epoch, while time_valid is low. It takes the next epoch value only once
wta_scrubber reports that value clean (section 6.10), and at least four cycles
after the previous take. The exact rules are given in Ektara-WTA Interface,
section 3.

6.3 Links and arbiter
---------------------

Each wta_link_buffer takes descriptors from its partition into two entries. Its
desc_ready output is registered and is low during core reset and the init pass.
A packet descriptor at the head goes to the arbiter, and a counter report at
the head goes to wta_report, which always has room for one record per port.
Only the sweeper ever waits for host_out.

wta_arbiter grants one operation per cycle from ten requesters, the eight link
heads, the registration queue and the sweeper, in round-robin order. The
sweeper's requester also carries the scrubber's operations. It passes
over a request that fails the bank-slot rule of section 6.5 and grants another
instead, and leaves a bubble only when all waiting requests need that bank. The
round-robin pointer stays on a blocked requester, and while it waits no other
request to its bank is granted. The requester at the pointer is thus served
within seven cycles, and every requester within 80 cycles.

6.4 Update pipeline
-------------------

Registration, read-and-clear, scrub and packet updates are all operations of
one pipeline, and their order per flow is the grant order. The stages are listed
below, counted from the grant. Acceptance to write-back is 7 cycles, within the
limit of 8.

======  ======  ========================================================================
Stage   Cycle   Work
======  ======  ========================================================================
A       0       grant, descriptor registered, bank-slot check, index match against the
                operations in flight (registered)
R       1       address and chip enable to the bank's three SRAMs
D       2       SRAM read, 448-bit return through the per-bank AND-OR chain into the
                engine register, tag, valid, rates, last arrival and epoch taken from
                the youngest matching operation in flight where there is one
E1      3       tag check, arrival difference, bin selection, first half of the drain
                products
E2      4       second half of the drain products, levels and bins forwarded from
                distances 2 to 6 and counts from distances 3 to 6 (the operations in P
                and W and the last-results table)
U       5       level add and clamp, bin increments, distance-1 forward from U's own
                output, counts of distance 2 from the operation in W
P       6       peaks and violation counts from U's registered levels, distance-1
                forward from P's own output
W       7       write data, address and write enable to the bank
======  ======  ========================================================================

6.5 Forwarding, dropped writes and bank slots
---------------------------------------------

An operation that follows another on the same index by fewer than 7 cycles
reads the row before the earlier write. Its state is therefore forwarded from
the operations in flight, and the result equals that of the operations applied
one at a time in grant order.

- Tag, valid, rates, profile, last arrival, epoch, seen and aged are taken at
  D from the youngest matching operation in flight. Each operation carries the
  last arrival and epoch that it will write. That is its own arrival and epoch
  only when it is a packet with valid time that hits its tag, and otherwise the
  values that it received. A clearing SCRUB carries its cleared epoch, and an
  ageing visit its new seen and aged bits. These fields are kept for one
  register past W, so that an operation at distance 6 still has a source at D.
  Without it, the operation granted 6 cycles later reads the bank row, whose
  write was dropped on the index match (counterexample 1 of Ektara-WTA Model
  Checking).
- Levels and bins are taken at E2 for distances 2 to 6, from the operations
  in P and W and from the last-results table, and at U from U's own output for
  distance 1. The distance-1 path is exactly a select on the registered match,
  a 20-bit level add and a clamp.
- Peaks and violation counts are taken at E2 for distances 3 to 6, at U from
  the operation in W for distance 2, and at P from P's own output for
  distance 1.

Each operation writes all three words of its row from its forwarded state. A
packet writes its update, a tag miss writes the row unchanged, a registration
writes the new flow with cleared peaks and bins, and a sweep writes the row
with peaks, counts and bins cleared. A sweep's record is taken from the
forwarded row and holds all packets granted before it.

A write is dropped only when a later operation on the same index is already in
flight, because that operation writes newer state. Each macro is single-port,
so a bank serves one access per cycle. An operation reads at R and writes at W,
six cycles later. The arbiter does not grant an operation whose R cycle meets a
remaining write to the same bank. That can only be the write of the operation
granted 6 cycles earlier, and it does not remain when that write is dropped,
including when the candidate itself has the same index. A run of different
flows in one bank therefore takes two cycles each (six grants, then six blocked
cycles), and a run of one flow takes one cycle each.

6.6 Init pass
-------------

SRAM contents are undefined at power-up and after a core reset. When the core
reset ends, the engine writes zero rows to rows 0 to 255 of all eight banks in
parallel, which takes 256 cycles. A zero row is an invalid flow. While the
reset or the pass lasts, init_busy is high, all desc_ready outputs and
host_in_tready are low, and the arbiter grants nothing.

6.7 Sweeps and intervals
------------------------

The sweeper counts core cycles from the end of the init pass and from each
interval_mark. When the count reaches interval_cycles, the interval has
expired. The next mark is issued only when the interval has expired, the
previous sweep has finished and all port records and the interval record of the
previous interval have left host_out. Until then the interval is extended. An
interval_cycles of 0 stops the marks.

interval_mark is a registered one-cycle pulse to all partitions and to the
sweeper. At the mark each partition queues its counter report, and the sweeper
issues a read-and-clear operation for indices 0 to 2047 in order. Consecutive
indices lie in different banks, and sweeps do not block each other. At most two
sweeps are outstanding, one for each flow-record buffer of wta_report, which
returns the credit when it has moved a record's last beat to host_out or
dropped the record of an invalid row. Each credit comes back at least 9 cycles
after its grant. A sweep of the 2,048 indices therefore takes at least about
9,200 cycles, and a shorter interval is always extended. Each sweep emits its
record at its W cycle, and wta_report sends a flow record for each valid row,
followed after the last one and after the port records of the interval by the
interval record. The sweep of a flow is that flow's interval boundary, so a
packet granted before its sweep counts in the closing interval.

6.8 Throughput and queue depth
------------------------------

At one operation per cycle the engine takes 1,000 Mpps, against 298 Mpps for
eight ports of minimum frames. The worst legal pattern sends all ports' flows
to one bank, where the engine runs at 500 Mpps. Eight queues of 8 entries would
cover that pattern, and the locked goals are an engine rate of at least 894 Mpps in
the saturation run and no dropped descriptor in the workload run.

QUEUE_DEPTH is the only parameter of wta_port, and the top instantiates the
partitions without overriding it. The requirements accept 4 to 16 entries. The
depth is set once, from the first synthesis count, to the depth nearest the size
estimate among those at which the workload and bank_stall runs of the top bench
drop no descriptor. Section 13.1 records that choice, 16 entries. A remaining difference
from the estimate is corrected in the planned size, never by adding or removing
function.

6.9 Model checking
------------------

The ordering rules of the pipeline are model-checked in Murphi, in a message
model of the operations on one flow and a cycle model of the pipeline at two
flows in one bank. The models, their results and what they leave out are
described in Ektara-WTA Model Checking.

6.10 Epoch clearing and ageing
------------------------------

A flow row keeps a 3-bit epoch and a 40-bit arrival, and both would come round
again for a flow that stays silent long enough. wta_scrubber keeps either from
being trusted past its range.

It keeps one clean bit for each epoch value 1 to 7. A timed packet granted with
epoch v clears bit v, and only the end of a clearing pass over v sets it again,
so bit v is set once no timed packet with epoch v has been granted since the
last such pass. The ToD unit sends the value that will come after its epoch
with a toggle and, whenever that value is not clean, the scrubber runs a pass
of SCRUB operations over indices 0 to 2047 that set that epoch to 0 in every
row holding it. At the end of the pass the bit is set again, unless a timed
packet with that epoch was granted during the pass, in which case the pass is
run again. Only the next value is cleared, so the previous epoch's descriptors
still in flight after a step keep their gap.

A value must also not be taken again while a timed descriptor stamped with it
can still reach the engine, or that packet would write the old time base into a
row that the new one then trusts. The top ORs the partitions' epoch_held
(section 5.6), the link buffers' two entries and the packet in stage R, and
the scrubber sends the ToD unit bit v only while it is clean and held by none
of these. The OR is registered with the clean bits, so one register per value
crosses into tod_clk, and stage R's packet stays held until the clean bit that
its grant clears. The ToD unit spaces its takes at least four tod_clk cycles
apart, so a value comes round no sooner than 24 cycles (192 ns) after the time
bus last carried it with valid time. A port's time copy loads a snapshot of
the bus at most 4 tod_clk and 3 rx_clk cycles after the edge that it samples,
and its held bit reaches the ToD unit about 35 ns later, about 75 ns in all,
so every stamp that the old value can still give is held before the value
comes round. A frame still being
received holds its value until its last beat, so a long frame can delay the
take, and time_valid stays low until then.

The crossings are a toggle with the next value as held data into core_clk,
and the seven clean bits, already ORed with the held values, as levels into
tod_clk, each through a two-stage wta_sync. The next value comes from a register of its own, so that the time
bus keeps its repeater chain as its only load. It is held for at least one
tod_clk period after its toggle changes, and is loaded within four core_clk
cycles of the toggle.

Ageing visits go one index every 2^14 core cycles, counted from the previous
visit's grant, so a full pass takes at least 2^25 cycles. The first visit after
a timed packet sets the row's seen bit and the next sets aged, and the engine
then takes the gap of the row's next packet as 2^24 ns or more. A row is
therefore aged after at least 2^25 and at most about 2^26 core cycles of
silence, between 33 ms and 67 ms at 1 GHz, against the 2^40 ns (18.3 minutes)
at which the stored arrival wraps.

The scrubber shares the sweeper's requester, and the two take turns while both
wait, so a clearing pass takes about 2,100 cycles with the engine idle and at
most 2,048 x 160 cycles under full load. An ageing visit takes one grant in
16,384 cycles, which leaves the engine rate of section 6.8 as it is. The
Murphi models of section 6.9 include SCRUB operations within the bounds
given in Ektara-WTA Model Checking.

7 Floorplan
===========

The floorplan follows the data from the MACs on the south edge to the banks on
the north edge, as drawn below. Its sizes follow from the synthesized and
scan-mapped netlists by the rules of this section, which the floorplan scripts
apply, so a new netlist moves them only by those rules. The figures quoted are
those of the current netlists: a partition of 21,184 cells with 3,770 flops,
and a top with 6,296 um2 of its own standard cells.

::

    north: host_in, host_out, core_clk, core_rst_n
    +-------------------------------------------------------------+
    | B0    B1    B2    B3  |spine|  B4    B5    B6    B7         |  bank row, 126 um
    +-------------------------------------------------------------+
    | ToD unit | links      | arbiter, engine, report |  links    |  engine band, 60.28 um
    +-------------------------------------------------------------+
    |    | P0 | P1 | P2 | P3 | P4 | P5 | P6 | P7 |                |  partitions, 53.08 x 106.38 um
    +-------------------------------------------------------------+
    |  port strip: buffers and rx clock multiplexers                |  5.13 um
    +-------------------------------------------------------------+
    south: rxN ports under each partition
    west: tod_ns, tod_clk, tod_rst_n          east: scan ports

7.1 Partition
-------------

A partition is 1:2, width to height, at 57% starting utilization of its core.
Synthesis maps plain flops, and scan replacement grows each one by about 0.073
um2 (0.292 to 0.365 um2). The core is therefore sized from the cell area after
scan replacement, A_scan, which the floorplan script sums from the cells of
the scan-mapped netlist. The die is 1:2 and the core sits a margin m = 1.08 um
(four rows) inside it::

    A_core = A_scan / 0.57 = (W - 2 m) (2 W - 2 m)
    W      = (6 m + sqrt(4 m^2 + 8 A_core)) / 4,   H = 2 W

The core width W - 2 m is rounded to the nearest whole number of 0.054 um
sites, and the core height 2 W - 2 m to the nearest even number of 0.270 um
rows. The die is the core with the margin on each side. The steps for the
current netlist are listed below.

================================================  ==================
Step                                              Figure
================================================  ==================
Synthesized area, 3,770 flops                     2,744.102 um2
Cell area after scan replacement, A_scan          3,018.935 um2
Core target, A_scan / 0.57                        5,296.377 um2
Die from the formula, W x H                       53.083 x 106.167 um
Core width, 50.923 um rounded to 943 sites        50.922 um
Core height, 104.007 um rounded to 386 rows       104.220 um
Core area                                         5,307.091 um2
Die, core plus 2 x 1.08 um                        53.082 x 106.380 um
Width to height                                   1 : 2.004
Starting utilization, A_scan / core area          56.88%
================================================  ==================

Rounding the height from 385.2 rows up to 386 adds 0.213 um, which puts the
starting utilization 0.12 points under the target. The rule of 0.073 um2 per
flop gives an A_scan of 3,019.312 um2 and 56.89%, the figure that the
floorplan check reads against 57% with a tolerance of one point. The check
also holds the width to height within 0.010 of 1:2 (53.082 / 106.380 =
0.499).

7.2 Channels and port strip
---------------------------

The eight partitions sit in a row on the south edge. The planned channel of 8
um is rounded to a whole number of 0.432 um steps, the least common multiple of
the M5 pitch (0.048 um) and the site width (0.054 um): 19 x 0.432 = 8.208 um,
for a planned pitch of 61.290 um. The row's west edge is put on the same grid,
centred in the die under the spine, at x = 63.936 um. Macro placement then
moves each partition's origin onto the M5 pitch, so that its pins meet the
top's M5 tracks, which makes the pitch 61.296 um (1,277 tracks) and each
channel 8.214 um, within the 12 um limit. The row is 8 x 53.082 + 7 x 8.214 =
482.154 um wide and ends at x = 546.090 um, which leaves 63.936 um of the top's
core to the west of P0 and 64.164 um to the east of P7. No top cell is placed
in a channel. A channel carries the top's supply straps and the via stacks to
the partitions' supply pins, and the reserved M6 band runs across it.

The partition row starts 5.130 um above the die's south edge, which is the 5
um port strip rounded up to 19 rows and counted from the die edge. The 15 core
rows below the partitions (4.05 um) hold the top's buffers for the rx ports
and the rx clock multiplexers. Each port's 77 pins (data, keep, valid, last,
user, clock and reset) lie on the south edge on M5, directly under its
partition. At two tracks' spacing they take about 7 um of the partition's
width. The partition's own pins are on M5 on its north and south edges.

7.3 Bank tile
-------------

A bank tile is 70 by 126 um. The fakeram pins all lie on one vertical edge on
M4. wta_sram_hist (33.25 by 84 um) is therefore mirrored about the vertical
axis (MY) to face a 20 um pin channel, and wta_sram_state (16.72 by 84 um)
stands across the channel above wta_sram_peak (16.72 by 42 um). The tile is
33.25 + 20.03 + 16.72 = 70 um wide and 84 + 42 = 126 um tall. The state
SRAM's lowest pin lies 0.048 um above its south edge, and in run top_rebuilt
the wire to it broke the M4 spacing to the peak SRAM's obstruction in every
bank where the two abutted. The peak SRAM is therefore placed six M4 tracks
(0.288 um) lower, which leaves a free track and its spacing on both sides of
the pin's via, and reaches that far into the engine band. The channel
holds the bank's stage of the read chain and its write-data buffers. Its 20 um
give about 970 vertical tracks on M3 and M5 for the 926 signal pins of the
three macros. Tiles abut, since the pinless edges face each other.

7.4 Bank row and engine band
----------------------------

The macros obstruct M1 to M4 only. M5 and M7 run vertically and M6
horizontally. East-west buses cross the bank row on M6 alone, which has about
1,690 free tracks in 126 um after the supply straps. The read return is
therefore an AND-OR chain that merges bank by bank along each half toward the
spine, and the write bus runs the same way. Any cut between banks is crossed by
only 448 read bits, the 448-bit write bus and about 32 address and enable
wires, 928 wires in all, or 55% of those tracks.

The engine band is sized from the wires that cross its middle, beside the
engine, and from the top's own cells. The wires are listed below.

==================================================================  ==========
Group                                                               Wires
==================================================================  ==========
Descriptor links of four ports (desc_valid, desc_data, desc_ready)  408
Time copy bus                                                       124
Total                                                               532
==================================================================  ==========

M4 and M6 give 20.8 and 15.6 horizontal tracks per micrometre, 36.5 in all, and
at most 40% of them are given to through wires, the rest being left to the
band's cells and pin access. The wires therefore need 532 / (0.4 x 36.5) = 36.5
um. The top's own cells, 6,296 um2 after scan replacement at the top's
placement density of 60% over the core width of 608.094 um, need 17.3 um. The
band is made at least 60 um tall, 223 rows or 60.210 um, which leaves about 340
wires of horizontal room beside the engine for the read and write buses where
they turn from the bank row into the engine. The band and the pin channels are
checked on the global-route congestion map, and the overflow is recorded in the
run table.

The time bus leaves the ToD unit at the west end of the band and runs east
along the band's south edge, over the partitions' north pins. Each of its
124 bits is a chain of eight repeaters (BUFx2), one over each partition's
pin, which drives that pin and the next repeater. No stage drives more than
one port pitch of wire (61.3 um, about 12 fF with the two pin loads), where
one BUFx3 for each bit across the die had left 50 pins over the slew limit
and 8 over the capacitance limit in run top_rebuilt. The chain adds about 30
ps a partition, and the last partition's bit arrives about 0.25 ns after the
first's, well inside the 2.0 ns input budget of section 9. The 992 repeaters
are placed in the floorplan in the first band rows over the partitions, fixed,
and kept from buffer removal.

The spine between B3 and B4 takes the 264 north-edge pins (both host streams,
core_clk and core_rst_n) on M5 at a pitch of 0.144 um (three tracks), which
need 264 x 0.144 = 38.016 um. With 5 um on each side for the host units' input
and output registers, rounded up to whole sites, the spine is 48.060 um wide,
and it is never narrower than 40 um. The ToD unit sits at the west end of the
engine band next to its 66 pins on M4.

7.5 Outline
-----------

The core width is set by the bank row, which is wider than the partition row
with 5 um on each side (492.112 um at the planned pitch). The widths from west
to east are listed below.

==============================================  ==========
Part                                            Width
==============================================  ==========
Core margin                                     1.080 um
Bank tiles B0 to B3, 4 x 70 um                  280.000 um
Spine                                           48.060 um
Bank tiles B4 to B7, 4 x 70 um                  280.000 um
Rounding the core up to 11,261 sites            0.034 um
Core margin                                     1.080 um
Die                                             610.254 um
==============================================  ==========

The height is built from the south. The partition row starts at 5.130 um and
ends at 111.510 um, and the engine band of 60.210 um puts the bank row's south
edge at 171.720 um, rounded up to the 48 nm M4 pitch at 171.744 um. The core,
from 1.080 um up to the bank row's north edge at 297.744 um, is 296.664 um tall
and is rounded up to 1,099 rows (296.730 um). The bank row is then moved up
to the core's north edge, rounded down to the M4 pitch at 171.792 um, which
widens the engine band to 60.282 um. The heights from south to north are
listed below.

==============================================  ==========
Part                                            Height
==============================================  ==========
Die edge to the partition row (port strip)      5.130 um
Partition row                                   106.380 um
Engine band                                     60.282 um
Bank row                                        126.000 um
Bank row to the core's north edge               0.018 um
Core margin                                     1.080 um
Die                                             298.890 um
==============================================  ==========

The die is therefore 610.254 by 298.890 um, and the core 608.094 by 296.730
um (180,440 um2). The eight partitions take 45,175 um2 and the 24 SRAMs 39,198
um2, so the top's own cells fill 6.6% of the rest, and 17% of the engine band.
With the macros counted, the core starts at 50.2% utilization.

The outline that the first floorplan gives is locked as a die-area goal at RTL
freeze.

7.6 Reserved M6 band
--------------------

A third of the M6 tracks over the partitions is reserved for the chip's capture
buses to the DMA engine. The band runs from one third to two thirds of the
partition height, 35.460 to 70.920 um in the partition (554 of its 1,662 M6
tracks) and 40.590 to 76.050 um in the top, and it runs the full width of the
die, across the partitions and their channels, so the chip's capture buses can
enter and leave it at both edges. Neither level puts a signal or supply wire
there, and the partition's LEF shows it as an M6 obstruction. Inside the
partition, east-west wires in the middle third use M4 and M2, while the
rx-to-core traffic runs north-south on M3 and M5.

8 Routing layers and power
==========================

8.1 Routing layers
------------------

The routing layers of each level are listed below. Odd layers run vertically
and even layers horizontally. The pitches are 36 nm on M1 to M3, 48 nm on M4
and M5, 64 nm on M6 and M7, and 80 nm on M8 and M9.

=========  ==============================  ================================================
Level      Signals                         Supply
=========  ==============================  ================================================
wta_port   M1 to M6, M6 outside the        M1 and M2 rails, M5 straps, M6 straps outside
           reserved band                   the band (the supply pins)
wta_top    M1 to M7, M6 outside the        M5 straps across the SRAMs' M4 supply pins, M6
           reserved band over the          straps outside the band, M8 and M9 mesh
           partitions
=========  ==============================  ================================================

8.2 Power grid
--------------

The partition's M6 straps lie in its south and north thirds and are its VDD and
VSS pins. The top reaches them with via stacks from its M8 and M9 mesh through
M7, and reaches each SRAM's M4 supply pins through M5 straps. The top is fed at
bump sites on a 50 um pitch for each rail, the VSS array offset by half a
pitch in both directions and both centred on the die, as the chip's bump grid
places them. Every site whose 16 um pad lies within 2 um of the die's edge is
used, so the arrays cover the whole die: 72 VDD bumps in 12 columns from x =
42.627 um and 6 rows from y = 36.945 um, and 72 VSS bumps from x = 17.627 um
and y = 11.945 um. The M9 straps are placed from the same grid. Each bump
feeds its strap at five points 4 um apart, and points that fall beyond the
strap's end (pdngen ends it at its last M8 crossing) are left out. M8 and M9 straps are 1.6 um wide,
since the kit allows at most 2 um on those layers. M8 carries a VDD and VSS
pair every 12.5 um, and each rail has two M9 straps in every 50 um, one
centred under its bump column and one a quarter pitch east of it. The SRAMs
draw 4 mW per 256x256, 2.5
mW per 256x128 and 1.5 mW per 256x64 at 1 GHz, 64 mW for the 24 macros.

8.3 IR drop
-----------

The limit is 3% static drop per rail. Drops add along the path from bump to
cell. The limit is therefore shared between the levels as 1.0% inside the
partition and 2.0% at the top, which is 7 mV and 14 mV of the 0.70 V nominal
supply. The top takes the larger share because its mesh carries the current of
all eight partitions and the SRAMs from the bumps, while a partition spreads
only its own current from its M6 pins.

The drops of the release run are listed below, as sign-off measured them on
the layouts of runs port_release and top_release with the bump file of
section 8.2.

======  ==============  ==============  ==============
Rail    wta_port        wta_top         Sum (limit 3%)
======  ==============  ==============  ==============
VDD     0.31%           1.06%           1.36%
VSS     0.32%           1.72%           2.04%
======  ==============  ==============  ==============

9 Partition port budgets
========================

Each partition data pin is launched from or captured by a register on the
partition side. The exceptions are the clocks, the resets, scan_en and
desc_ready. The budgets below share each period between the top's part (its
launching register, wire and buffers) and the partition's own path. They count
from the mean clock arrival at the registers, and all minimum delays are 0,
except that of the MAC stream, which counts from the clock at the rx_clk pin.
The top has no rx register of its own and passes data that changes with its
rx clock port, so the partition meets that hold itself. The
MAC stream is rx_tdata, rx_tkeep, rx_tvalid, rx_tlast and rx_tuser, and the
time bus is time_ns, time_ticks, time_residue, time_epoch and time_valid.

======================  ==========  =========  =========  ============
Pins                    Clock       Input      Output     Own path
======================  ==========  =========  =========  ============
MAC stream              rx_clk      1.25 ns               1.23 ns
Time bus                tod_clk     2.00 ns               5.76 ns
interval_mark           core_clk    0.60 ns               0.37 ns
desc_ready              core_clk    0.30 ns               0.67 ns
desc_valid, desc_data   core_clk               0.50 ns    0.47 ns
epoch_held              core_clk               0.50 ns    0.47 ns
scan_in                 scan_clk    4.00 ns               5.70 ns
scan_out                scan_clk               4.00 ns    5.70 ns
======================  ==========  =========  =========  ============

The partition's own path is the period less the budget and the setup
uncertainty. The budgets are derived as follows.

- rx pins. The MAC's data arrives 1.15 ns after the clock at the top's port.
  The top adds its port buffer and the 5 um of strip wire, for which 100 ps is
  allowed. The partition sees 1.25 ns and has 1.23 ns to its input register
  at the south edge.
- Time bus. The bus is launched by the ToD unit at the west end and runs up to
  about 520 um to the far partition with repeaters, about 0.5 ns at SS. A
  quarter of the 8 ns period (2.0 ns) is allowed, and the partition keeps
  5.76 ns for the short path to its snapshot register.
- interval_mark. It is launched by the sweeper at the centre of the engine band
  and fanned out to all eight partitions, up to about 280 um of buffered wire.
  The top is given 0.60 ns, the longest of the core pins, and the partition has
  0.37 ns to the register just inside its north edge.
- desc_ready. It is launched by the link buffer's register, which sits in the
  engine band above the partition, and the top's part is a clock-to-output and
  under 40 um of wire. 0.30 ns leaves the top room for the skew between the
  levels' clock trees. The partition's 0.67 ns covers the OR with desc_valid,
  a buffer tree to the enables of the 101 flops of the link output register and
  the queue's read pointer, and their setup.
- desc_valid and desc_data. The registers at both ends sit at facing edges, so
  the period is split evenly. The top's half covers the wire and the link
  buffer's entry select ahead of its setup.
- epoch_held. It is launched by a register at the north edge and goes to an
  OR of the 16 held vectors in the engine band, registered in the scrubber.
  The top's half covers the wire and the OR.
- scan_in and scan_out. Shift runs at 10 ns. 4.0 ns is allowed on either side
  for the top's wire, which joins two chains of one partition at its north edge
  or leads on to the top's flops, and for a lockup latch. The minimum input
  delay of scan_in is -160 ps, for the reason given in section 11.

10 Clocking and timing
======================

10.1 Corners
------------

Setup is signed off in both modes at SS (0.63 V, 100 C) with 5% OCV derates,
and hold at SS and at FF (0.77 V, 0 C). The SRAMs have only a typical Liberty
view (clock to read data 218 ps, setup and hold 50 ps at all corners). They are
timed with a 10% derate, and each figure on an SRAM path is an estimate.

10.2 Clock trees
----------------

Each core_clk flop in either level has an insertion delay of at most 600 ps and
lies within 100 ps of the other flops without a planned offset. The top's tree
reaches each partition's core_clk pin earlier than its own flops by the
partition's own insertion delay at that corner, as given by the partition's
Liberty view, and flat timing sees one balanced tree. The sign-off command
counts one level's registers in its latency and skew figures, and the project's
flat timing script therefore measures both targets across the hierarchy, in
both modes at SS and FF. The partitions' pins set the top's tree target. A
branch tree with no buffer driving more than 125 um of wire reaches them no
earlier than 335 ps at SS, and 194.3 to 220.9 ps of the partition's own tree
(114.2 to 136.0 ps at FF, mean 205.7 and 121.9 ps) lie behind them, so the
core tree is planned at 545 ps at SS and 341 ps at FF in the offset table. The
partition's own tree is not changed by the top.

The top's core tree is built from the following parts, in this order.

- A planned trunk from the clock multiplexer: a root buffer and buffers at the
  centres of recursive quarters of the trunk's sinks (the clock gates, the
  core reset synchronizer and the lockup latch), down to six sinks a buffer.
- A subtree behind each clock gate, built by the tree builder, whose leaf
  buffers each drive a sink cluster of at most 20 flops within 50 um. One
  subtree over the engine's U gate (525 flops) spread its own flops over 71.1
  ps at SS, wider than one delay stage at the gate can correct, so the sink
  clusters of a gate are balanced at their leaf buffers.
- Two branches from the multiplexer, one to the eight partition pins and one to
  the 24 SRAM clock pins. Each is a tree of BUFx16f that halves its pins at the
  median and puts a node buffer at the centre of each half, with a leaf buffer
  at each bank. No buffer in a branch drives more than 125 um of wire. The
  partitions and banks stand at one pitch, so every pin of a branch has the
  same buffers and wire, and the eight partition pins arrive within 2 ps of
  each other.
- Delay stages (BUFx12) at the input of each gate and sink cluster, at the root
  of the flop tree and of each branch, and at each partition or SRAM pin, with
  one fine stage (BUFx6f, 14.6 ps at SS and 8.0 ps at FF) where it brings a
  group nearer its plan.

Every gate and trunk flop is a group. The groups are first balanced at SS on
placement parasitics to the latest group, with a stage counted at no
less than 23 ps and the count rounded down, so that a group ends below its
target rather than above. The tree stage then routes the design globally and
measures every group at SS and FF in one session: the earliest, centre and
latest arrival of its flops, a partition's flops being its pin's arrival plus
its own insertion at that corner. A gate with more than one sink cluster is
measured by cluster. Each group is moved by stages (23.8 ps at SS, 14.3 ps at
FF, and the fine stage) to the centre that lies nearest both planned arrivals,
the worse corner counted. Stages that every cluster of a gate or every pin of a
branch wants added or removed are placed at the gate's input or the branch
root. The stage does this twice, routing the changed nets again each time,
and reports every group at both corners. Hold and setup are then repaired on
placement parasitics, as before the balance: on global-route parasitics, with
the changed nets routed again after each move, the hold repair of about 9,900
endpoints had not ended after 31 minutes.

The skew is budgeted as follows. With the fine stage the steps lie at most
14.6 ps apart at SS and 8 ps at FF. A group whose FF share of wire differs from
the stages' by m ends within (14.6 + 0.4 m) / 2 of its plan at the worse corner,
11 ps at SS for m = 15 ps. A gate spreads at most 35 ps of its own at SS and 25
ps at FF, and the partition's own tree 26.6 ps and 21.8 ps. The flops of both
levels then lie within 2 x 11 + 35 = 57 ps at SS and 2 x 11 + 25 = 47 ps at FF,
and the latest flop at SS is at most 545 + 11 + 17.5 = 573.5 ps.

The rx and tod trees have no insertion target. Their registers on port paths
are held within the port-skew limit of the sign-off command.

10.3 SRAM clock offsets
-----------------------

The SRAM clock pins are scheduled about 100 ps early against the tree target,
within the 150 ps limit for planned offsets. This gives the read return of
stage D the time it needs, from the macro's clock through the AND-OR chain to
the engine register. It also meets the macros' 50 ps hold on their 3,824 inputs
with skew instead of hold buffers. The address and write-data paths of stages R
and W pay for the offset, and they start from engine registers with most of a
cycle to spare. The offsets cost hold on the short paths from an SRAM to a
flop, and on scan paths near the banks, at FF.

The offset table gives one planned arrival per corner, derived from the tree
as designed. Every path of the tree is cell stages and wire. The kit has one
RC set, so wire delay W is the same at both corners, and cell delay at FF is r
times that at SS. On the routed tree of run top_closure a chain stage takes
23.8 ps at SS and 14.3 ps at FF, so r = 0.601. The routed flop mean of run
top_release, 499.6 ps at SS and 313.7 ps at FF, gives the wire part::

    W    = (313.7 - 0.601 x 499.6) / (1 - 0.601) = 33.6 ps
    T_FF = r (T_SS - W) + W = 0.601 x (545 - 33.6) + 33.6 = 341 ps

The branches of section 10.2 carry none of the flops and the sink clusters'
stages are cells, so W stands. An SRAM pin is reached through the same multiplexer
and differs from a flop's path by 100 ps of buffer stages at SS, which scale by
r::

    SRAM at FF = 341 - 0.601 x 100 = 281 ps, an offset of -60 ps

The 24 SRAM pins of run top_release, at 410.9 to 441.2 ps at SS, lie within
-13.6 and +17.0 ps of the line 266 + 0.601 (SS - 420) at FF, the same
derivation at that run's plan of 520 ps. The scatter came from that run's
branch, a chain with per-bank wire, which the branch tree and the trims at both
corners remove. The earlier column, the SS figures scaled by one BUFx12 delay
ratio (0.539), put the tree at 280 ps and the SRAM pins at 226 ps, and in run
top_release the SRAM pins arrived up to 69.5 ps after it. The table's columns
are listed below.

====================  ==============================================================
Column                Content
====================  ==============================================================
Pin                   the SRAM clock pin (for example u_bank3/u_hist/u_mem/clk)
Path served           the stage D read return that the offset serves, and the R and
                      W paths that pay for it
Offset                the planned offset against the tree target, in ps
Planned SS, FF        the planned arrival at SS and at FF, in ps
Routed SS, FF         the routed arrival at SS and at FF, filled in by the offset
                      check
====================  ==============================================================

The clock-tree script reads the table, and the project's offset check compares
the routed arrivals with it at each corner, within 20 ps. FF hold is quoted
from the FF column. The table and the hold-buffer figure are hand-off views.

10.4 Crossings
--------------

Each crossing between clocks passes a wta_sync and is bounded by set_max_delay
-ignore_clock_latency of one period of the faster clock, with set_false_path
-hold. The crossings are listed below.

===========================================  ==========  ==========  ========
Crossing                                     From        To          Bound
===========================================  ==========  ==========  ========
FIFO write pointer (Gray)                    rx_clk      core_clk    1.0 ns
FIFO entries, read after the write pointer   rx_clk      core_clk    1.0 ns
FIFO read pointer (Gray) to the write side   core_clk    rx_clk      1.0 ns
Held epochs of the rx side                   rx_clk      core_clk    1.0 ns
rx reset into the FIFO read side             rx_clk      core_clk    1.0 ns
core reset into the FIFO write side          core_clk    rx_clk      1.0 ns
Time copy toggle                             tod_clk     rx_clk      2.56 ns
Time copy snapshot, loaded after the toggle  tod_clk     rx_clk      2.56 ns
tod reset into the time copy's rx side       tod_clk     rx_clk      2.56 ns
Epoch toggle into the scrubber               tod_clk     core_clk    1.0 ns
Next epoch, loaded after the toggle          tod_clk     core_clk    1.0 ns
Clean epoch bits into the ToD unit           core_clk    tod_clk     1.0 ns
===========================================  ==========  ==========  ========

The data of a crossing is bounded so that it settles before the synchronized
control that allows its use, which comes at least two cycles of the receiving
clock later. A reset input has no launching clock, and it is bounded from its
pin to each synchronizer that takes it by one period of its domain's clock.
This covers core_rst_n into the epoch register's synchronizer in the tod
domain. At the top the bound ends at the partition's pin, and the partition
bounds its own part. In the shift mode each reset is bounded by one scan_clk
period.

A scan input is not selected while scan_en is low. In the func mode a chain
link from one clock tree to another, which starts at its lockup latch, is
therefore bounded like a crossing, by one core_clk period, and so are
scan_in and scan_out. The only false paths inside one clock are the shift-mode
hold checks at the D pins of the crossing FIFO's core-side flops of section
11 and the top's shift-mode hold checks from its functional input ports
(section 11), both of which the shift_select check proves. No other
exception is planned.

11 Scan
=======

All flops are scan flops (SDFHx1, whose only output is QN, which makes the
chains invert). A partition has 4 chains, from scan_in[3:0] to scan_out[3:0] on
its north edge. The top has 16 chains from scan_in[15:0] to scan_out[15:0] on
the east edge. Top chain 2N + k runs through chains 2k and 2k + 1 of partition
N (N = 0 to 7, k = 0 or 1) and then through a sixteenth of the top's flops
before scan_out.

A chain stays on one clock tree where it can, and a lockup latch (DLLx1) is
placed wherever it passes from one tree to another. A top chain enters its
first partition chain straight from its scan_in port. The partition meets
that hold itself: its shift constraints give scan_in a minimum input delay
of -160 ps, because the partitions' first flops are clocked up to 160 ps
after the top's mean arrival once flat (119 ps in the flat timing of the
layout before run top_rebuilt), and its timing view is written with scan_en
free, so that it carries the scan_in setup and hold checks against core_clk
to the top. No chain ends on the first stage of a synchronizer.

In the shift mode scan_en holds every scan flop on SI. The crossing FIFO's
core-side flops take their D from flops of the rx tree: its output register
(219 flops, named for the frame fields that it feeds), its write pointer
synchronizer and its write reset synchronizer, and so does the held-epoch
synchronizer of section 5.6. At the top the rx trees reach
the partitions about 500 ps before the core tree, so their D hold checks would
read misses on inputs that are not selected (-523 ps flat at SS on 1,805
endpoints with the layouts of runs port_eco and top_rebuilt). These checks
are therefore removed in the partition's shift constraints. The project's
shift_select check proves on the netlist that each of these flops takes SI
whenever scan_en is high.

The top's functional input ports (host_in_*, host_out_tready, rx*_t* and
tod_ns) are asynchronous inputs in the shift mode, bounded by one scan_clk
period with no hold check: every check that they reach is the D pin of a
scan flop or the enable of a clock gate, and scan_en holds the one on SI
and the other open, so no value on these ports is captured while
shifting, and nothing outside keeps them in step with scan_clk. With the
layouts of runs port_release and top_release they reach 847 checks at the
top and in the partitions. The hold buffers that the shift stage placed on
these paths (about 2,100 in run top_rebuilt) lengthened functional setup
paths: host_out_tready into the report's output gate missed setup at SS by
64.7 ps in run top_closure behind a 100.7 ps hold buffer. With these
constraints the shift stage of run top_release placed 45 hold buffers in
all. The shift_select check proves, check by check, that every check these ports reach is such a
flop or gate, with its SE pin on scan_en and its Liberty function ignoring
D or the enable while SE is high. The chains are stitched by the flow. The RTL declares
the scan ports and ties scan_out low. The project's scan shift simulation
shifts a pattern through each chain of both levels.

12 Verification
===============

12.1 Reference model
--------------------

The reference model in Python implements Ektara-WTA Interface at the ports:
frame parsing and classification, the flow hash, the update rules, the counters
and the host records. It generates the test cases of both benches and the
expected results.

12.2 Testbenches
----------------

Each level has a self-checking testbench, written from this specification, with
at most twelve runs and about 15 s in all. The partition bench drives the MAC
stream, the time bus, interval_mark and desc_ready, and checks each descriptor
and counter report against the model. In every run it also checks epoch_held
(section 5.6): each timed descriptor's value from 7 ns after its first beat to
the cycle after its transfer, the time copy's value, and no value that neither
the bus nor a frame in the port carries. The FIFO slot, FIFO output and hash
side terms overlap the terms before and after them by several cycles, so the
bench cannot see the loss of one of them at the pin. Its runs are listed below.

==============  ======================================================================
Run             Purpose
==============  ======================================================================
mixed           all frame classes, VLAN tags and IPv4 options, with marks at random
                and desc_ready released at random
workload        minimum frames at line rate with desc_ready high, no descriptor
                dropped
backpressure    minimum frames at line rate with desc_ready released at random, every
                descriptor taken exactly once
stall           desc_ready held low until descriptors are dropped, drops counted and
                reports added to
rx_reset        rx reset alone in mid-traffic, at the minimum length and longer, with
                a start of packet in the first cycle after release
tod_reset       tod reset alone in mid-traffic, with re-derivations of different
                lengths
core_reset      core reset alone in mid-traffic, with a mark at its edges and in the
                first cycle after release
reset_all       every reset at the minimum length from a random start state, alone and
                together at random phases
reset_sweep     minimum-length resets whose edges sweep the FIFO transfer of a frame,
                in each domain and all together
time_copy       time steps forward and back, small advances, invalid time and rx
                resets against the stamp rules
==============  ======================================================================

The top bench drives eight MAC streams, the time of day and host_in, stalls
host_out at will, and checks each host_out record against the model. Its runs
are listed below.

==============  ======================================================================
Run             Purpose
==============  ======================================================================
workload        eight ports at line rate with minimum frames, prints FIGURE
                dropped_descriptors and gives the activity for power
saturation      rx clocks faster than the MACs' and six ports sending one flow in one
                bank, prints FIGURE engine_mpps while all queues are backlogged
bank_stall      all ports' flows in one bank at line rate, no descriptor dropped
hazards         one flow on six ports with its bank mates, a colliding flow registered
                in its place, unregistered flows on registered indices and a burst of
                registrations, with sweeps between
host_stall      host_out stalled during sweeps under line-rate traffic, for longer
                than an interval
rx_reset        rx resets alone in mid-traffic on each port
tod             time steps forward and back, advances of 7 and 9 ns, and tod resets,
                against the model's offsets and epochs, with the epoch taken
                through 7 and back to 1; then flows silent through seven large
                steps, seven small steps and seven tod resets; then, after a core
                reset and timed bursts through every port's queue, flows whose
                frame is still being received during seven steps 5 tod_clk cycles
                apart (1,500 bytes, epoch 5) or seven tod resets (9,000 bytes,
                epoch 3); then, after a further core reset, one such 1,500-byte
                frame whose descriptor waits in link 0's head behind the other
                seven links. Each flow's next packet must be a first packet, and
                one sent more than 7.1 us after the last change of time must
                carry valid time (also alone as +test=epoch_wrap)
core_reset      core resets in mid-traffic, with a flow of tag 0 that would hit a
                stale zero row if valid were ignored
resets          every reset at the minimum length from a random start state, alone and
                together
drift           two flows at 270,000 packets per second with rates just under their
                own, whose drain per gap has a fractional part, against bounds that a
                per-gap floor would break
ordering        bursts on all eight ports with backlogged queues, so that the links are
                granted in strict rotation and each Murphi case meets its grant
                distance, with registrations, a removal, a time step and a sweep
==============  ======================================================================

A white-box top (tb/wta_top_backdoor_tb.sv, make bench-backdoor, in CI) runs
the bench with access inside the design, which the sign-off bench does not
have. Its run arrival_wrap writes a last_arrival 2^40 ns plus 500 ns old into
a flow's row, drives the ageing visits at full rate for two passes, and checks
that the next packet counts its gap in bin 7 with both levels at 256.

The locked goals read the two figures. engine_mpps is the number of accepted
operations per microsecond of core_clk while all queues are backlogged, and it
must be at least 894. dropped_descriptors must be 0.

12.3 Design-review cases
------------------------

Each finding of the design reviews has a failing case and is covered by one of
the runs above or by a run of the flow. The mapping is kept in Ektara-WTA
Design Review.

12.4 Model checking
-------------------

The Murphi models of section 6.9 are run by make model, outside CI. Each
counterexample that they found, and each planted fault that they caught,
became a case of the ordering run (cases M1 to M7 of Ektara-WTA Model
Checking).

12.5 Sign-off
-------------

The sign-off command checks the testbenches on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, timing in both modes at both
corners, the electrical limits, placement, routing, the power grid, IR drop,
DRC and LVS, against the locked limits of each level. The targets that it does
not measure are checked by the project's scripts, as listed below.

====================================================================================================  ========================================
Target                                                                                                Check
====================================================================================================  ========================================
Each scan chain shifts                                                                                scan shift simulation
No control output unknown after reset                                                                 four-state simulation (Icarus)
Insertion within 600 ps, skew within 100 ps across both levels                                        flat timing, both modes, SS and FF
Routed SRAM arrivals within 20 ps of the offset table                                                 offset check, SS and FF
Hold buffers under 8% of cell area per partition, 10% at the top                                      hold-buffer count on the routed database
SLVT at most 35% of cells                                                                             threshold-voltage count on the routed
                                                                                                      database
Channels at most 12 um, utilization, keep-outs, pin sides, macro orientation, chains, routing layers  floorplan check in CI
====================================================================================================  ========================================

12.6 RTL freeze
---------------

The RTL of both levels is frozen at commit 510d877. Its last change gave
host_out_tlast a reset, after the four-state simulation found the output
unknown from the end of reset. From the freeze on, an RTL change needs a reason
from a sign-off report, a review or a failing test, and its commit names that
reason. The top's RTL has changed once since, at commit eedb0d1, which adds
wta_scrubber (section 6.10) because a flow silent through seven time steps
read a gap across time bases, as the tod run's epoch_wrap part shows on the
frozen RTL. Both levels' RTL changed again at commits 1b5201b and 775d42a, because a
descriptor stamped before the ToD unit took seven epochs met rows of the new
time base, as the tod run's parts with a frame during the steps show on the
RTL before it: each partition reports the epoch values that it still carries
(section 5.6), the top ORs them into the scrubber's clean bits, and the ToD
unit spaces its takes (section 6.10). Coverage of lines and branches is held at 90% or more at both levels in
CI.

13 Size
=======

The size estimates of the requirements, the planned sizes of section 13.2 and
the locked ceilings are listed below. The ceiling stops a runaway netlist and
is set at twice each level's planned size, because synthesis settings alone
move the count by half. It does not relax the plan. Each level also has a goal
on its die area at the outline of the RTL freeze (section 7): 5,647 um2 for the
partition (53.082 x 106.380 um) and 182,399 um2 for the top (610.254 x
298.890 um).

==========  ===========  ===================  ===========  ================  ==================
Level       Estimate     Planned (own cells)  Ceiling      Die area goal     QUEUE_DEPTH
==========  ===========  ===================  ===========  ================  ==================
wta_port    24,000       21,200               42,400       5,647 um2         16 (4 to 16)
wta_top     18,000       39,300               78,600       182,399 um2       not used
==========  ===========  ===================  ===========  ================  ==================

13.1 First synthesis count
--------------------------

The partition was synthesized at each accepted depth with the flow's own
settings (three threshold-voltage flavours at the SS corner, parallel-prefix
carries, ABC mapped for 1.0 ns). The counts are listed below.

===========  ======  ======  ============  ==========
QUEUE_DEPTH  Cells   Flops   Clock gates   Area (um2)
===========  ======  ======  ============  ==========
4            14,240  2,576   38            1,891
8            16,351  2,975   42            2,163
12           18,866  3,373   46            2,463
16           20,959  3,770   50            2,728
===========  ======  ======  ============  ==========

Every depth stays below the estimate, so the depth nearest it is 16, the
deepest that the requirements accept. A deeper queue only lowers the number of
dropped descriptors, so 16 drops none wherever a shallower depth drops none.
QUEUE_DEPTH is therefore 16. Most of the partition's flops are in the
asynchronous FIFO (1,105) and the descriptor queue.

The top's own logic (everything in wta_top except the eight partitions)
synthesizes to 39,242 cells, of which 24 are the SRAM macros. The arbiter, the
update engine and the eight banks take about 25,200 cells and 4,070 flops, the
eight link buffers 4,400 cells, the report unit 4,000, the host ingress with
its hash 3,600 and the time-of-day unit 3,200. The count is more than twice the
estimate for three reasons. Every pipeline stage of the engine registers a
whole row of state, peak and histogram fields, the last-results table holds
three more rows, and the only flip-flops of the library have an inverted
output, so about 3,100 inverters follow the engine's flops alone.

13.2 Planned size
-----------------

The planned size is corrected to the counts of the first synthesis, as listed
below. The total of about 208,700 cells agrees with the requirements' figure of
about 210,000, but its split between the levels does not: the top's own logic
is about twice the requirements' estimate, for the reasons of section 13.1. The
locked ceilings are twice these planned sizes, so the top's own count of run
top_rebuilt (40,123 cells at synthesis) lies within its ceiling of 78,600.

==========  ======================  ==================
Level       Planned (own cells)     QUEUE_DEPTH
==========  ======================  ==================
wta_port    21,200                  16
wta_top     39,300                  not used
==========  ======================  ==================
