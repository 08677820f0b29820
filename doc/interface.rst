====================
Ektara-WTA Interface
====================

1 Ports
=======

1.1 Top ports
-------------

The ports of wta_top are listed below. The MAC ports exist once for each port
N = 0 to 7 and are written out individually (rx0_tdata to rx7_tdata). Every
reset is active low and asynchronous.

================  ====  ======  ======  ==========  ==================================================
Port              Dir   Width   Edge    Clock       Function
================  ====  ======  ======  ==========  ==================================================
core_clk          in    1       north               core clock, 1.0 GHz
core_rst_n        in    1       north               core reset
host_in_tdata     in    128     north   core_clk    host input stream, data
host_in_tvalid    in    1       north   core_clk    host input stream, valid
host_in_tlast     in    1       north   core_clk    host input stream, last beat of a packet
host_in_tready    out   1       north   core_clk    host input stream, ready
host_out_tdata    out   128     north   core_clk    host output stream, data
host_out_tvalid   out   1       north   core_clk    host output stream, valid
host_out_tlast    out   1       north   core_clk    host output stream, last beat of a record
host_out_tready   in    1       north   core_clk    host output stream, ready
rxN_clk           in    1       south               MAC receive clock of port N, 390.625 MHz
rxN_rst_n         in    1       south               rx reset of port N
rxN_tdata         in    64      south   rxN_clk     MAC stream, data
rxN_tkeep         in    8       south   rxN_clk     MAC stream, byte enables
rxN_tvalid        in    1       south   rxN_clk     MAC stream, valid
rxN_tlast         in    1       south   rxN_clk     MAC stream, last beat of a frame
rxN_tuser         in    1       south   rxN_clk     MAC stream, frame error (on the last beat)
tod_clk           in    1       west                time-of-day clock, 125 MHz
tod_rst_n         in    1       west                tod reset
tod_ns            in    64      west    tod_clk     time of day in nanoseconds
scan_clk          in    1       east                scan shift clock, 100 MHz
scan_mode         in    1       east    static      selects scan_clk on every clock tree
scan_en           in    1       east    static      shift enable of every chain
scan_in           in    16      east    scan_clk    chain inputs
scan_out          out   16      east    scan_clk    chain outputs
================  ====  ======  ======  ==========  ==================================================

The MAC streams have no tready, because a 25 GbE MAC cannot be held. scan_mode
and scan_en are 0 in the func mode and 1 in the shift mode. The RTL does not
use scan_in and drives scan_out with 0, because the chains are stitched into
the netlist by the flow (Ektara-WTA Integration Notes, section 9).

1.2 Partition pins
------------------

The pins of wta_port are listed below. The top connects partition N's rx pins
to the rxN ports, and its other pins to the top's units.

==============  ====  ======  ======  ==========  ==================================================
Pin             Dir   Width   Edge    Clock       Function
==============  ====  ======  ======  ==========  ==================================================
rx_clk          in    1       south               MAC receive clock, from the top's clock
                                                  multiplexer
rx_rst_n        in    1       south               rx reset, as at the top port
rx_tdata        in    64      south   rx_clk      MAC stream, data
rx_tkeep        in    8       south   rx_clk      MAC stream, byte enables
rx_tvalid       in    1       south   rx_clk      MAC stream, valid
rx_tlast        in    1       south   rx_clk      MAC stream, last beat
rx_tuser        in    1       south   rx_clk      MAC stream, frame error
tod_clk         in    1       north               time-of-day clock, from the top's clock
                                                  multiplexer
tod_rst_n       in    1       north               tod reset, as at the top port
time_ns         in    64      north   tod_clk     time bus, nanoseconds
time_ticks      in    32      north   tod_clk     time bus, 90 kHz media ticks
time_residue    in    24      north   tod_clk     time bus, fraction of a tick in units of 1/900 ns
time_epoch      in    3       north   tod_clk     time bus, epoch
time_valid      in    1       north   tod_clk     time bus, valid
core_clk        in    1       north               core clock, from the top's clock multiplexer
core_rst_n      in    1       north               core reset, as at the top port
interval_mark   in    1       north   core_clk    one-cycle pulse at the end of each interval
desc_valid      out   1       north   core_clk    descriptor link, valid
desc_data       out   100     north   core_clk    descriptor link, data
desc_ready      in    1       north   core_clk    descriptor link, ready
epoch_held      out   7       north   core_clk    bit v - 1 is high while the partition holds a
                                                  timed stamp or descriptor of epoch v (section
                                                  3)
scan_en         in    1       north   static      shift enable
scan_in         in    4       north   scan_clk    chain inputs
scan_out        out   4       north   scan_clk    chain outputs
==============  ====  ======  ======  ==========  ==================================================

wta_port has one parameter, QUEUE_DEPTH, the number of packet descriptors that
it can queue, which is 16. The top does not override it. The queue holds
QUEUE_DEPTH descriptors and one more waits in the link output register, so a
good frame's descriptor is dropped when QUEUE_DEPTH + 1 are held. The partition
uses bits 39:0 of time_ns only.

2 MAC stream and frames
=======================

2.1 Beats and start of packet
-----------------------------

Byte k of a beat is rx_tdata[8k+7:8k], and the first byte on the wire is
byte 0. rx_tkeep marks the valid bytes, and only the last beat of a frame
may be partial. A 25 GbE MAC leaves at least two idle cycles between frames.

A beat with rx_tvalid high is the start of a packet when the port is armed. The
port is armed by a beat with rx_tvalid and rx_tlast high, or by a cycle with
rx_tvalid low, and disarmed by a beat with rx_tvalid high and rx_tlast low. It
is disarmed during rx reset, and after a reset parsing restarts at the first
frame that begins after an idle cycle or an end of frame.

2.2 Parsed fields
-----------------

Every field is in network byte order. The parser accepts one 802.1Q tag (TPID
0x8100, VLAN ID = TCI[11:0]) and takes 0 as the VLAN ID of an untagged frame.
An IPv4 frame has the EtherType 0x0800. Its header length (IHL) may be 5 to 15
words, and the options are skipped. A UDP datagram has protocol 17, and its
8-byte header is followed by the RTP header, whose version field must be 2. The
fields taken are the IPv4 source and destination address, the UDP source and
destination port, and the RTP marker bit, timestamp and SSRC.

2.3 Classification
------------------

Every frame falls into exactly one class, as listed below. Only good frames
produce a packet descriptor.

========  ============================================================================
Class     Rule
========  ============================================================================
error     the MAC flags the frame (rx_tuser high on its last beat), or a cycle with
          rx_tvalid low ends the frame early, or rx_tkeep is not 0xFF on a beat other
          than the last, or is 0x00 or not a run of ones from bit 0 on the last beat,
          or an IPv4 frame has an IHL below 5 or ends before its protocol field, or an
          IPv4 UDP frame ends before the last byte of the 12-byte fixed RTP header
non-RTP   not an error, and the frame ends before the last byte of its EtherType, or
          the EtherType is not 0x0800, or the protocol is not 17, or the frame is an
          IPv4 fragment (more-fragments flag set or a nonzero fragment offset), or the
          RTP version is not 2
good      every other frame
========  ============================================================================

The IPv4 version field, the header checksum, the UDP length and checksum and
the RTP payload type are not checked. A frame that a cycle with rx_tvalid low
ends early is counted once, as an error, and the beat after that cycle starts a
new frame.

2.4 Flow key, arrival and offset
--------------------------------

The flow key has 140 bits, with the fields listed below from bit 139 down.

============  ==========  ==============================
Bits          Width       Field
============  ==========  ==============================
139:108       32          IPv4 source address
107:76        32          IPv4 destination address
75:60         16          UDP source port
59:44         16          UDP destination port
43:32         12          VLAN ID
31:0          32          RTP SSRC
============  ==========  ==============================

The key is hashed with the Ethernet CRC-32 polynomial 0x04C11DB7. The register
starts at 0xFFFFFFFF and takes the key from bit 139 down to bit 0, without
reflection and without a final inversion. For each key bit i in that order,
feedback = crc[31] XOR key[i], and crc becomes (crc << 1) XOR (0x04C11DB7 if
feedback is 1). The index is crc[10:0] and the tag crc[22:11].

The arrival of a packet is the low 40 bits of the port's nanosecond time as it
stands after the rx_clk edge that samples the packet's first beat. Its RTP
offset is the RTP timestamp less the port's media-tick time at the same
instant, modulo 2^32, read as a signed 32-bit number.
The port's time lies between 0.96 ns behind and 1.6 ns ahead of the time of
day at the top's tod_ns pins, within one rx cycle. A partition's own time bus
pins carry the top's sample of tod_ns from one tod_clk cycle before the edge
that launches them, so at the partition's pins the port's time leads time_ns
by 15.04 ns to 17.6 ns. A bench compares arrivals and offsets with that
tolerance.

3 Time of day and time bus
==========================

tod_ns counts nanoseconds. The PTP unit advances it by 8 each tod_clk cycle,
may advance it by other amounts to correct its frequency, and may step it. The
value on tod_ns is the time of the tod_clk edge that launched it, which is the
edge before the one at which the top samples it, as a counter clocked by
tod_clk holds it. The time windows of section 2.4 count from that reading. The
ToD unit registers tod_ns every cycle and drives the time bus, whose fields are
listed below. While time_valid is 1, all fields describe the same instant.

==============  ======  ==============================================================
Field           Width   Meaning
==============  ======  ==============================================================
time_ns         64      the time in nanoseconds
time_ticks      32      the media time in 90 kHz ticks, floor(ns x 9 / 100,000) modulo
                        2^32
time_residue    24      the fraction of the current tick in units of 1/900 ns, ((ns x
                        9) mod 100,000) x 100, from 0 to 9,999,900
time_epoch      3       the epoch, 1 to 7, never 0
time_valid      1       ticks and residue agree with time_ns
==============  ======  ==============================================================

One tick is 10,000,000 units of 1/900 ns. For each cycle the unit compares the
new time with the previous one. An advance d of 0 to 15 ns adds 900 x d to the
residue, and a residue of 10,000,000 or more is reduced by 10,000,000 with a
carry into the ticks. Any other change, a larger advance or any step back, is a
time step, and so is the first cycle after a tod reset. On a step time_valid
falls, a new epoch is owed, and a sequential divider re-derives ticks and
residue for the time captured at the step. The unit then catches up with the
time that has passed since, up to 15 ns a cycle by the rule above. A step
during the re-derivation starts it again and owes another epoch.

The owed epoch is the next value (1 to 7, then 1 again). The unit takes it
once no timed packet with that value has been granted since the last clearing
pass over it and no timed descriptor that carries the value is on its way to
the engine, and at least four tod_clk cycles after the previous take. When
such a packet has been granted, the engine first sets the value to 0 in every
row (section 7), which takes one pass over the 2,048 indices, about 2,100 core
cycles with the engine idle and at most about 330,000 under full load. A
descriptor is on its way from the time copy that can stamp it, through a frame
still being received and the partition's queue, to the engine's read of its
row, so a long frame or a full queue delays the take. A step while an epoch is
still owed owes no further one, since no valid time lies between the two.
time_valid rises once the epoch is taken and the unit has caught up. The epoch
register is set to 1 by the core reset and is not cleared by the tod reset.

4 Descriptor link
=================

4.1 Handshake
-------------

desc_valid and desc_data come from the partition's link output register. A
descriptor is transferred at the core_clk edge at which desc_valid and
desc_ready are both high. The register loads the next descriptor, or clears
desc_valid, at every edge at which desc_ready is high or desc_valid is low.
desc_ready comes from a register at the top, is low during core reset and the
init pass, and may fall and rise in any cycle.

A partition sends its counter report ahead of its queued packet descriptors.
The report follows the descriptor in the output register and any loaded at
the edge that samples interval_mark or at the next edge, and it precedes every
other queued descriptor.

4.2 Descriptor format
---------------------

desc_data[99] gives the kind, 0 for a packet and 1 for a counter report. The
fields of a packet descriptor are listed below.

========  ====================  ========================================================
Bits      Field                 Meaning
========  ====================  ========================================================
99        kind                  0
98:88     index                 flow index, hash bits 10:0
87:76     tag                   flow tag, hash bits 22:11
75:36     arrival               nanoseconds, low 40 bits
35:4      rtp_offset            signed media ticks
3:1       epoch                 epoch of the time that stamped the packet
0         time_valid            the arrival and offset are valid
========  ====================  ========================================================

The fields of a counter report are listed below. Each count is a 16-bit
saturating count of the interval that the last interval_mark closed.

========  ======================  ======================================================
Bits      Field                   Meaning
========  ======================  ======================================================
99        kind                    1
98:80     zero
79:64     good                    good frames, including those whose descriptor was
                                  dropped
63:48     error                   error frames
47:32     non_rtp                 non-RTP frames
31:16     dropped                 good frames whose descriptor found the queue full
15:0      marker                  good frames with the RTP marker bit set
========  ======================  ======================================================

4.3 Counters
------------

A frame is counted in the core cycle in which its FIFO word reaches the
descriptor queue, and a dropped descriptor two cycles later, after the hash.
In the cycle after interval_mark is high the queue copies the five counters
into its report register and clears them. A count made up to and including
the cycle in which interval_mark is high therefore belongs to the closing
interval, and a later one to the new interval. A good frame counted in that
cycle or the one before has its drop, if any, in the new interval. The top
issues a mark only after the previous interval's port records have left, so
the report register is free at every mark that the top issues. When a
partition sees a mark while its report is still pending, the new counts are
added to the pending report, each saturating at 65,535.

5 Host input
============

5.1 Packets
-----------

Every host packet begins with a header beat whose host_in_tdata[127:120] holds
the opcode. The two packets are listed below. Bits not listed are ignored.

==============  ========  ==========  ====================================================
Packet          Opcode    Beat        Fields
==============  ========  ==========  ====================================================
CONFIG_WRITE    0x01      0 (tlast)   [111:104] register address, [31:0] value
REGISTER        0x02      0           [119] enable, [117:116] profile, [111:96] cb_rate,
                                      [95:80] vrx_rate, [75:64] VLAN ID, [63:32] IPv4
                                      source address, [31:0] IPv4 destination address
REGISTER        0x02      1 (tlast)   [127:112] UDP source port, [111:96] UDP destination
                                      port, [95:64] RTP SSRC
==============  ========  ==========  ====================================================

A packet with any other opcode, or with a length that does not match its
opcode, is discarded up to and including its tlast beat, and the host error
count is incremented. A REGISTER packet builds the flow key of section 2.4 from
its fields, hashes it into an index and a tag, and queues a registration
(enable 1) or a removal (enable 0). host_in_tready is low during core reset and
the init pass. A registration waits from the edge that accepts its last beat
until its grant. host_in_tready is a register. It falls one cycle after two
registrations are waiting and rises one cycle after fewer than two are, so one
more beat can be accepted after the second registration's last beat.

5.2 Registers
-------------

The registers are written by CONFIG_WRITE and cannot be read back. They are
listed below.

============  ==================  ========================================  ====================
Address       Register            Fields                                    Reset value
============  ==================  ========================================  ====================
0x00          interval_cycles     [31:0] core cycles per interval, 0 for    0
                                  none
0x01 to 0x04  profile 0 to 3      [27:16] cb_limit, [11:0] vrx_full         4095 and 4095
0x08 to 0x0E  offset_edge 0 to 6  [31:0] signed media ticks                 see below
0x10 to 0x16  gap_edge 0 to 6     [23:0] nanoseconds                        see below
============  ==================  ========================================  ====================

A CONFIG_WRITE to an address that is not listed is discarded and counted as a
host error.

The reset values of the bin edges are listed below.

======  ======================  ==================
Edge    offset_edge (ticks)     gap_edge (ns)
======  ======================  ==================
0       -1,000                  1,000
1       -100                    2,000
2       -10                     5,000
3       0                       10,000
4       10                      20,000
5       100                     50,000
6       1,000                   100,000
======  ======================  ==================

A configuration register takes its new value one cycle after its beat is
accepted. Operations read the configuration in their pipeline stages. An
operation granted 8 or more cycles after that acceptance uses the new values,
while one granted earlier may use either value.

6 Host output
=============

6.1 Records
-----------

wta_report sends three kinds of record on host_out, each ending with tlast.
The beats of one record are never interleaved with another's. Bits not listed
are 0. The flow record is listed below.

======  ==============  ============================================================
Beat    Bits            Field
======  ==============  ============================================================
0       127:120         0x81
0       106:96          index
0       75:64           tag
0       63:0            peak word before the clear (section 7)
1       127:0           offset histogram, histogram word bits 127:0
2       127:0           gap histogram, histogram word bits 255:128 (tlast)
======  ==============  ============================================================

A flow record is sent for each valid row that a sweep reads, and none for an
invalid row. The flow records of one sweep leave in index order. The port
record is one beat, listed below.

======  ==============  ============================================================
Beat    Bits            Field
======  ==============  ============================================================
0       127:120         0x82
0       114:112         port number, 0 to 7
0       79:0            bits 79:0 of the port's counter report (section 4.2)
======  ==============  ============================================================

The interval record is one beat, listed below. It follows the last flow record
of each sweep and every port record of the same interval.

======  ==============  ============================================================
Beat    Bits            Field
======  ==============  ============================================================
0       127:120         0x83
0       112             extended, the mark was held back after the interval had
                        expired
0       95:64           interval number
0       47:32           host error count since the previous interval record
0       31:0            interval length actually used, in core cycles, saturating
======  ==============  ============================================================

The first interval record after a core reset carries interval number 0, and the
number increases by one with each interval. The interval length is the number
of core cycles from the previous mark, or from the end of the init pass, to the
mark that closed the interval. The host error count is taken and cleared when
the sweep ends, and counts the host packets discarded since it was last taken.
It saturates at 65,535.

6.2 Intervals
-------------

The interval counter counts core cycles from the end of the init pass and from
each interval_mark, and the cycle in which interval_mark is high is the first
cycle of the new interval. The interval has expired when the count reaches
interval_cycles. The expiry is judged in each cycle with the value that
interval_cycles holds in that cycle. The mark follows in the next cycle when,
in the cycle of the expiry, the previous sweep has finished and every port
record and the interval record of the previous interval have been loaded into
the host_out output register. Otherwise the mark waits for them and sets the
extended bit of its interval record. A sweep takes at least about 9,200 cycles
(Ektara-WTA Specification, section 6.7), and a shorter interval is always
extended. With interval_cycles at 0 no mark is issued. A new value of
interval_cycles applies to the interval in progress. A value below the cycles
already counted ends it at once, with the extended bit set only if the mark
must then wait. A value raised after the interval has expired, while its mark
waits, moves the mark to the new expiry, and the extended bit is set.

At each mark every partition sends its counter report, which becomes a port
record, and the sweeper reads and clears indices 0 to 2047 in order. The sweep
of an index is its flow's interval boundary.

7 Flow state
============

Each index has one row of three words in its bank (index[2:0]) at row
index[10:3]. A row whose three words are all zero is an invalid flow, and the
init pass writes zero rows. The state word is listed below.

==========  ================  ==========================================================
Bits        Field             Meaning
==========  ================  ==========================================================
0           valid             the row holds a registered flow
12:1        tag               the flow's tag
52:13       last_arrival      arrival of the flow's last packet with valid time, ns
72:53       cb_level          bucket level, packets in 12.8 fixed point
92:73       vrx_level         receiver buffer level, packets in 12.8 fixed point
108:93      cb_rate           bucket drain rate, level units per ns with 16 fraction
                              bits
124:109     vrx_rate          buffer drain rate, in the same units
127:125     epoch             epoch of last_arrival, 0 when no arrival is stored
==========  ================  ==========================================================

The peak word is listed below.

==========  ================  ==========================================================
Bits        Field             Meaning
==========  ================  ==========================================================
11:0        cb_peak           the highest cb_level[19:8] after an update
23:12       vrx_peak          the highest vrx_level[19:8] after an update
35:24       cb_over           packets after which cb_level[19:8] exceeded cb_limit,
                              saturating at 4095
47:36       vrx_over          packets after which vrx_level[19:8] exceeded vrx_full,
                              saturating at 4095
57:48       no_time           packets without valid time, saturating at 1023
59:58       profile           selects the profile register that gives cb_limit and
                              vrx_full
60          seen              an ageing visit has found the stored arrival
61          aged              a later ageing visit has found it, so it is at least
                              2^24 ns old
63:62       zero
==========  ================  ==========================================================

Two background operations keep every stored arrival usable. Before the ToD
unit takes an epoch value again (section 3), every row that holds it has its
epoch set to 0, so a row never meets a packet of a later time base with the
same value. The ageing visits take one index every 2^14 core cycles, so each
row is visited once in 2^25 cycles. A visit sets seen on a row whose epoch is
not 0, and sets aged when seen is already set. A timed packet clears both. An
aged row has been silent for at least 2^25 core cycles (33.5 ms at 1 GHz) and
at most about 2^26, far less than the 2^40 ns at which last_arrival wraps.
Flow records carry bits 63:60 of the peak word as 0.

The histogram word is listed below. Every bin is a 16-bit count that saturates
at 65,535.

==========  ================  ==========================================================
Bits        Field             Meaning
==========  ================  ==========================================================
127:0       offset_bin        bin k at bits 16k+15:16k, k = 0 to 7
255:128     gap_bin           bin k at bits 128+16k+15:128+16k, k = 0 to 7
==========  ================  ==========================================================

8 Update rules
==============

8.1 Operations
--------------

Four kinds of operation change a row: a packet (PKT) from a port's descriptor,
a registration (REG) from the host, a sweep (SWEEP) from the sweeper and a
scrub (SCRUB) from the scrubber. Each reads the row as left by every operation
on the same index granted before it, and writes the whole row back.

A REG with enable 1 writes the state word with valid 1, the new tag, both
levels 0, last_arrival 0, both rates and epoch 0. It writes the peak word with
the profile and every other field 0, and a zero histogram word. It replaces any
flow held at that index. A REG with enable 0 writes a zero row, whatever tag
the row holds.

A SWEEP of a valid row emits a flow record of the row as it stands. It writes
the row back with cb_peak, vrx_peak, cb_over, vrx_over, no_time and every bin
at 0, and keeps the profile, the tag, valid, both levels, both rates,
last_arrival and the epoch. A SWEEP of an invalid row emits nothing and leaves
the row zero. It keeps seen and aged as well.

A SCRUB either clears an epoch or is an ageing visit (section 7). A clearing
SCRUB sets the epoch to 0 when the row holds its target epoch. An ageing visit
sets seen when the row's epoch is not 0, and aged when seen was already set.
Nothing else changes.

8.2 Packets
-----------

A PKT carries the index, its tag t, the arrival a, the offset o, the epoch e
and the time-valid flag v. It is applied by the first of the rules below that
matches.

1. Tag miss. When the row is not valid or its tag differs from t, the row is
   written back unchanged.
2. No valid time. When v is 0, no_time increases by 1, and nothing else
   changes.
3. New epoch. When the row's epoch differs from e, which includes epoch 0 after
   a registration or a clearing SCRUB, the packet is a first packet. last_arrival becomes a and the
   epoch e. Each level L becomes min(L + 256, 2^20 - 1), without a drain. The
   offset bin of o increases by 1, and the gap histogram is unchanged.
4. Normal. The gap is g = (a - last_arrival) mod 2^40, taken as 2^24 or more
   when the row is aged. Each level L with rate r becomes L' as below, the gap
   bin of g and the offset bin of o increase by 1, and last_arrival becomes a.

Rules 3 and 4 clear seen and aged.

In the normal case the drain and the new level are::

    if g >= 2^24:  L' = 256
    else:          drain = ((r x last_arrival[15:0]) mod 2^16 + r x g) >> 16
                   L'    = min(max(L - drain, 0) + 256, 2^20 - 1)

The drain equals floor(r x a / 2^16) - floor(r x last_arrival / 2^16), so no
fraction of a level unit is lost between packets.

After rules 3 and 4, the peaks and counts follow from the new levels. cb_peak
becomes max(cb_peak, cb_level'[19:8]) and vrx_peak likewise. cb_over increases
by 1 when cb_level'[19:8] > cb_limit of the row's profile, and vrx_over when
vrx_level'[19:8] > vrx_full.

8.3 Bin selection
-----------------

A value falls into bin binsel(v, edge) = the number of edges k (0 to 6) with v
>= edge[k], from 0 to 7. The offset is compared with the offset edges as signed
32-bit numbers. The gap is clipped at 2^24 - 1 and compared with the gap edges
as unsigned 24-bit numbers. A gap of 2^24 or more falls into bin 7. The edges
need not be in order.

9 Where requests meet
=====================

The outcome wherever two requests meet on one address or resource is listed
below, with the bench runs that make them meet. Where the order is free,
either outcome is correct and a bench must accept both. Runs are named as the
benches name them (+test=NAME), those of the partition's testbench as port
runs and those of the top's as top runs. A case that no run makes happen is
marked as not covered.

9.1 Partition
-------------

The cases at the pins of wta_port are listed below.

==============================  ====================================================  ==========================
Requests                        Outcome                                               Runs
==============================  ====================================================  ==========================
Descriptor, desc_ready low      desc_valid and desc_data hold until an edge at which  port backpressure and
                                desc_ready is high. Every descriptor is transferred   stall, top saturation
                                exactly once.
Counter report and packets      The report follows the descriptors loaded up to the   port backpressure, stall
                                edge after interval_mark and precedes the others
                                (section 4.1).
Frame and mark                  A count made up to the cycle in which interval_mark   port backpressure
                                is high belongs to the closing interval (section
                                4.3). Which interval a frame near the mark falls
                                into is free, because its time through the FIFO
                                is not seen at the pins.
Drop and mark                   A drop is counted two cycles after its good frame     not covered
                                and can fall in the next interval.
Mark, report pending            The new counts are added to the pending report, each  port stall
                                saturating at 65,535. The top never issues such a
                                mark.
Good frame, full queue          The descriptor is dropped and counted as dropped,     port stall, top saturation
                                and the frame is still counted as good.
Snapshot load, start of packet  The stamp is the running time of the packet's first   port time_copy
                                rx cycle, taken before or after the load, within the
                                window of section 2.4.
rx reset, frame in progress     The frame and every frame still in the port's FIFO    port rx_reset,
                                are lost and not counted (section 10).                reset_sweep, top rx_reset
core reset, descriptor on link  desc_valid falls with the partition's synchronized    port core_reset,
                                core reset and the descriptor is lost with the        reset_sweep
                                queue, and desc_ready falls with the top's. The two
                                synchronizers may resolve a cycle apart, and no
                                transfer takes place in either order.
core reset, frame in the FIFO   A frame whose FIFO word is written while the FIFO's   port core_reset,
                                write side is held in reset is lost and not counted   reset_sweep, top core_reset
                                (Ektara-WTA Specification, section 3.3).
tod reset, time copy            Stamps become invalid within the time that section    port tod_reset,
                                10 gives after tod_rst_n falls, and stay invalid      reset_sweep, top tod
                                until the first snapshot with valid time after the
                                release.
Resets at random phases         Each reset acts as section 10 states, whatever the    port reset_all,
                                others do.                                            reset_sweep, top resets
Access after a reset            interval_mark is ignored until the partition's        port core_reset and
                                synchronized core reset ends, two or three core_clk   rx_reset, top rx_reset
                                cycles after core_rst_n rises. A frame that starts
                                in the first rx cycle after rx_rst_n rises is lost
                                (section 10).
==============================  ====================================================  ==========================

9.2 Top level
-------------

The cases at the ports of wta_top and inside its update engine are listed
below. The Murphi cases M1 to M7 are those of Ektara-WTA Model Checking,
section 5.

==============================  ====================================================  ==========================
Requests                        Outcome                                               Runs
==============================  ====================================================  ==========================
Two operations, one index       Applied in grant order, each to the row as left by    top hazards, ordering (M1
                                the one before, whatever their distance. The result   to M4, M6, M7)
                                is that of the model applied in grant order.
Packets of one port             Granted in the order of their frames.                 every top run
Two indices, one bank           No effect on the result. An operation whose read      top bank_stall,
                                would meet the write of the operation granted six     saturation, ordering (M5)
                                cycles earlier in its bank waits, and another
                                requester may be granted in that cycle.
Different requesters            Round robin among the eight links, the registration   top saturation, ordering
                                queue and the sweeper with the scrubber. The order
                                is free, and every waiting requester is granted
                                within 80 cycles.
One flow on several ports       Applied in grant order, which may differ from         top hazards, saturation,
                                arrival order. A negative gap reads as 2^40 less its  ordering
                                size, which drains the levels fully and puts the gap
                                into bin 7.
REG and packets of its flow     The packets granted before the REG act on the old     top hazards, ordering (M1,
                                row, and those granted after act on the new flow,     M7)
                                the first with valid time as a first packet. Which
                                is granted first, when both wait, is free.
REG and sweep, one index        A REG granted first is swept as a fresh flow with     not covered
                                zero peaks and bins. A sweep granted first reports
                                the old flow, which the REG then replaces. The order
                                is free.
Two REGs, one index             The later one replaces the earlier one, including a   top hazards
                                REG of the same key.
Packet and sweep                A packet granted before the sweep counts in the       top ordering (M2),
                                closing interval, and one granted after it in the     saturation, hazards
                                next. The order is free.
Time step, flow on two ports    A packet whose epoch differs from its row's is a      top ordering
                                first packet, so packets of one flow that straddle a
                                step on two ports restart the gap at each change of
                                epoch. The order is free.
Time steps, silent flow         A row last written in an earlier time base has its    top tod (epoch_wrap,
                                epoch set to 0 before the ToD unit takes that value   epoch_held)
                                again, and the value is not taken while a descriptor
                                stamped with it is on its way to the engine. The
                                flow's next packet is a first packet, however many
                                time steps or tod resets lie between and however
                                long the first frame or its wait (section 3).
Silent flow, old arrival        An ageing visit marks the row aged within about 2^26  white-box arrival_wrap
                                core cycles of its last timed packet, and its next
                                packet takes the gap as 2^24 ns or more (section
                                8.2).
SCRUB and other operations      A SCRUB is applied in grant order like any other      top tod
                                operation. It shares the sweeper's requester, and
                                the two take turns while both wait.
Sweep, host_out stall           At most two flow records are outstanding, then the    top host_stall
                                sweeper waits. Packets go on and count in the
                                closing interval until their flow's sweep. No record
                                is dropped, and the next mark waits.
Counter report, host_out stall  The report leaves its link buffer for its port's      top core_reset,
                                slot in wta_report at once, so the descriptors        host_stall
                                behind it go on and none is dropped. The port record
                                waits for host_out, and the next mark waits for it.
Port and flow records           Their order on host_out is free. The interval record  every top run
                                follows the last flow record of its sweep and the
                                port records of its interval.
Mark, report pending            Cannot occur, since a mark waits until every port     none needed
                                record of the previous interval has left.
Configuration write             An operation granted 8 or more cycles after the       top saturation and
                                write's acceptance uses the new value. Earlier ones   ordering for
                                may use either.                                       interval_cycles, not
                                                                                      covered for the profiles
                                                                                      and bin edges
Full registration queue         host_in_tready falls and rises as section 5.1         top hazards, tod
                                states.
core reset, host_in packet      The packet is lost, and the first beat accepted       not covered
                                after the init pass is taken as a header beat.
core reset, host_out record     The record is cut off without tlast.                  not covered
Access after a reset            A beat waiting on host_in is taken in the first       top core_reset, tod
                                cycle in which host_in_tready is high. A time step
                                in the first tod_clk cycle after tod_rst_n rises
                                is taken into the re-derivation that the release
                                starts (section 3).
==============================  ====================================================  ==========================

10 Resets at the ports
======================

No port accepts a transfer while the logic behind it is in reset. What a reset
of each domain does to the design is given in Ektara-WTA Specification, section
3.3. What it does at the ports is listed below.

============  ============================================================================
Reset         At the ports
============  ============================================================================
rxN_rst_n     The beats of port N are ignored during the reset and until the port is armed
              again (section 2.1). The first beat after the partition's synchronized
              release is never a start of packet. A frame whose first beat is on one of
              the first 4 rx_clk edges that sample rx_rst_n high may be lost, while every
              later frame that follows an idle cycle or an end of frame is parsed. Frames
              in the port's FIFO are lost and not counted. The port's first packets after
              release carry time_valid 0 until its next valid snapshot, within about
              40 ns.
tod_rst_n     tod_ns may still be taken, as section 3 states, at the first two tod_clk
              edges that sample tod_rst_n low, and is ignored from the third such edge
              until the release. The first cycle after release is a time step. Each
              port's time becomes invalid at most 43 ns after tod_rst_n falls and becomes
              valid again, with a new epoch, at the first snapshot with valid time after
              the ToD unit has re-derived the ticks.
core_rst_n    host_in_tready, host_out_tvalid, every desc_valid and every desc_ready are
              low during the reset. host_in_tready and every desc_ready rise after the
              260th core_clk edge that samples core_rst_n high (the 261st when the
              synchronizer's first stage resolves late), once the init pass has written
              all 256 rows. Every flow row is invalid, the registers take their reset
              values, and the epoch restarts at 1. A record in progress on host_out is cut
              off without tlast, and the first beat accepted on host_in is taken as a
              header beat.
============  ============================================================================

A tod reset also restarts each partition's snapshot count. The first snapshot
after it is taken at the fourth tod_clk edge after the partition's synchronized
tod reset ends, which is the sixth edge after tod_rst_n rises, or the seventh
when the synchronizer's first stage resolves late. No packet whose first beat
comes before the third rx_clk edge after that snapshot carries time_valid 1.

Each reset must be held low for at least 64 ns, and any reset may be asserted
in any cycle, alone or with the others. The runs that apply each reset alone,
in mid-traffic, at the minimum length and together are named in section 9.
