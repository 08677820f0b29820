==========================
Ektara-WTA Model Checking
==========================

1 Models
========

The update engine reads a flow's row at R and writes it back at W, six cycles
later, so its ordering rules decide whether every operation sees the state left
by all operations granted before it. These rules are checked in two Murphi
models before the engine RTL exists, and are run by rumur.

- wta_flow_ops is a message model of the operations on one flow row. A link
  carries packets of the registered flow (time valid or not, epoch 1 or 2) and
  of a colliding flow with another tag on the same index, and the port's
  counter reports. The host sends registrations and removals, and the sweeper
  sends one sweep per interval. The scrubber sends ageing visits and the
  clearing passes of epoch 1 (Ektara-WTA Specification, section 6.10). A pass
  starts whenever epoch 1 is not clean, scrubs the row once, ends at the grant
  of its last index, which may be the row's own scrub, and sets the clean bit
  unless a timed packet of epoch 1 was granted during it. The arbiter, the
  engine, the bank port, wta_report and the sweeper exchange messages (grant,
  read request, read data, forward, write, flow record, credit, port record,
  interval mark), in any order that the units allow. A message that its
  receiver does not expect in its state is an error.
- wta_pipeline is a cycle model of stages A to W of Ektara-WTA Specification,
  section 6.4, at two rows of one bank. It has the registered index match,
  the bank-slot rule of the arbiter, dropped writes, the fields taken at D,
  the last-results table at E2 and the distance-1 and distance-2 forwards at U
  and P, each with the registers that it reads. The arbiter grants any eligible
  request or a bubble in each cycle, and the requests include a clearing scrub
  of epoch 1 on the flow's row.

The data are abstract in both models. The fields of a row fall into three
groups, each forwarded by its own path: the fields taken at D (rates, last
arrival, seen and aged), the levels and bins, and the peak word. Each group
holds a version, which counts the later granted operations that changed it, so
the newest state has version 0. Valid, tag and epoch are kept as values,
because the tag check, the first-packet rule and the scrubs depend on them. A
reference row is updated at each grant in grant order, and each operation
keeps the reference row from before it. Versions saturate at one more than the
oldest that an operation in flight can expect, so a stale version is never
merged with the expected one.

The seen and aged bits are stored in the peak word, but the engine takes them
at D and forms them in E1 with the epoch, so they belong to the first group. An
ageing visit changes that group when the row's epoch is not 0. A clearing
scrub changes only the epoch value, and both kinds of scrub pass the levels,
bins and peaks through U and P unchanged. As on the grant bus, a scrub carries
its target epoch in the epoch field and the ageing visit in the flag, and an
ageing visit has target 0.

2 Results
=========

The results of make model on the committed models are listed below. Both
verifiers were generated with two threads and compiled with -O2 -mcx16. The
run times were measured while other jobs kept 10 to 15 of the machine's 15
cores busy, and the table gives the slower of two runs (191 s and 231 s for
wta_flow_ops, 198 s and 195 s for wta_pipeline). Under that load the models
without scrubs took 74 s and 151 s, for the 4,039,602 and 3,429,338 states
that they explore.

=============  ===============================  ==================  ==========  ========  ===============================
Model          Checks                           Size                States      Run time  Leaves out
=============  ===============================  ==================  ==========  ========  ===============================
wta_flow_ops   input of every operation         one row, two        8,856,138   231 s     cycle timing, other rows,
               equals the reference before      operations in                             two sweeps outstanding, link
               it, every write-back the         flight, one link                          buffer depth 2, eight ports,
               reference after it, the bank     entry, one sweep                          the desc_ready handshake,
               the reference at rest,           credit, one scrub                         resets and the init pass,
               unexpected messages, and that    of each kind in                           scrubs next to sweeps and
               every state can drain            flight                                    counter reports, passes for
               (liveness), every scrub's                                                  other epochs
               write-back without its target
               epoch and with no other field
               changed, and no clean epoch
               held by the reference row, no
               error
wta_pipeline   fields at D, levels at E2 and    two rows of one     3,780,263   198 s     four or more operations from
               U, peaks at E2, U and P,         bank, at most                             R to W at once, a scrub with
               every write-back and sweep       three operations                          two others, ageing visits,
               record against the               from R to W, at                           scrubs of the second row,
               reference, every scrub's         most two with a                           packets that hit in the
               write-back without its target    scrub                                     second row, the arithmetic,
               epoch and with no other field                                              other banks, queues,
               changed, the bank at rest, one                                             round-robin order, resets and
               bank access per cycle, no                                                  the init pass
               error
=============  ===============================  ==================  ==========  ========  ===============================

A fourth operation in R to W was stopped after 15 minutes at over 11 million
states with 2.6 million still queued, and a neighbour row whose packets hit
took 6.7 million states and 270 s, so both are left out. The message model
holds no cycle timing, so it checks the protocol of forwards and dropped
writes in every order, and the cycle model checks that the pipeline's
registers keep that protocol at every distance.

The scrubs are bounded for the same reason. The bounds and the runs that set
them are listed below, all at two threads under the load given above.

==============  ======================================================  ======================================
Model           Scrubs allowed                                          Result
==============  ======================================================  ======================================
wta_flow_ops    clearing passes of epochs 1 and 2 with both clean       over 74 million states after 600 s,
                bits, and ageing visits, at any point of the interval   stopped
wta_flow_ops    one scrub in flight, of either target or an ageing      23.2 million states explored in 172 s,
                visit, at any point of the interval, no clearing pass   liveness not done at 400 s
wta_pipeline    clearing scrubs beside up to two other operations       over 5.6 million states after 300 s,
                                                                        stopped
wta_pipeline    clearing scrubs and ageing visits, each beside at       4,870,818 states, 253 s
                most one other operation
==============  ======================================================  ======================================

The committed message model therefore grants a scrub only while every record
of the last interval has left and the next mark has not come, and the mark
waits while a scrub is in flight or a pass runs. Two scrubs of one kind on one row are thousands of
cycles apart in the design, so at most one of each kind is in flight. The
cycle model grants no clearing scrub within 7 cycles of another, since a pass
takes the indices in order and reaches a bank again only after 8 grants. The
ageing visit forms its row in the same E1 register as the clearing scrub and
is taken from there by the same D sources, so the cycle model leaves it to the
message model.

2.1 Planted faults in the models
--------------------------------

Each scrub check was seen to fail on a copy of its model with one fault
planted, and passes on the committed model. The faults, the error that the
verifier reported first and the states explored until then are listed below.

============  ===========================================  ===============================================  ==========
Model         Fault                                        Error reported                                   States
============  ===========================================  ===============================================  ==========
wta_flow_ops  a scrub forwards the row it read instead of  op used a state other than the newest            12,057
              its result
wta_flow_ops  the engine and the reference keep the        scrub left its target epoch                      91,507
              target epoch (clean-bit invariant removed)
wta_flow_ops  an ageing visit also writes the levels, in   scrub changed another field                      13,559
              the engine and the reference
wta_flow_ops  a pass sets the clean bit although a timed   row holds an epoch that the scrubber reports     88,217
              packet of its target was granted after the   clean
              row's scrub
wta_pipeline  D at distance 1 to 6 takes a scrub's D       D took stale fields                              102,637
              fields, not those it will write
wta_pipeline  a scrub offers new levels and peaks, as a    E2 took stale levels                             19,706
              sweep does
wta_pipeline  U at distance 1 takes a scrub in P as a      U took stale levels                              24,155
              sweep with cleared bins
wta_pipeline  P at distance 1 takes a scrub in W as a      P took stale peaks                               82,525
              sweep with cleared counts
wta_pipeline  E1 and the reference keep the target epoch   scrub left its target epoch                      97,019
wta_pipeline  U and the reference let a scrub write new    scrub changed another field                      51,060
              levels
============  ===========================================  ===============================================  ==========

The trace of the clean-bit fault grants a timed packet of epoch 1, starts the
pass, grants the row's scrub, grants a second timed packet of epoch 1 and ends
the pass, which leaves the row at epoch 1 with the bit set. The trace of the D
fault grants a packet, the scrub 6 cycles later and a second packet right
behind the scrub, which reads epoch 1 where the scrub has written 0.

3 Forwarding rules
==================

An operation Y at distance d behind an older operation X on the same index
(1 to 6 cycles between their grants) takes each group from X, and from the
bank only when no operation on its index lies within distance 6. The sources
that the model proved are listed below, where the D fields are the tag, valid
bit, rates, last arrival, epoch, seen and aged, and each source is named by the
stage or register that holds X in the cycle of the read. X may be a scrub, and
Y then takes the cleared epoch from the D sources.

============  ======  ========  ===================================================
Group         Y at    Distance  Source
============  ======  ========  ===================================================
D fields      D       1         fields that X will write, formed in its E1
D fields      D       2 to 5    fields that X will write, in E2, U, P or W
D fields      D       6         fields that X will write, one register past W
levels, bins  E2      2 to 6    U result of X, in P, W or the last-results table
levels, bins  U       1         U result of X, in P
peaks word    E2      3 to 6    P result of X, in W or the last-results table
peaks word    U       2         P result of X, in W
peaks word    P       1         P result of X, in W
============  ======  ========  ===================================================

The last-results table holds the U and P results of the three operations that
left W last.

The write of X is dropped exactly when an operation at distance 1 to 6 behind
it has its index. The operation granted in X's W cycle is at distance 7, reads
after X's write, and must not drop it. A grant is not eligible when the
operation in P is valid, not superseded and on another index of its bank,
because its write would meet the grant's read. A sweep's record is the row
as forwarded (fields at D, bins at U, peaks at P), taken before the clear.

4 Decisions
===========

The models settle the following points of the pipeline and its units.

- The index match at A covers the operations in R to P (distances 1 to 6),
  and Y keeps the distance of the youngest one. Every older operation on the
  index within distance 6 is marked superseded at that grant.
- X's fields to be written are its own arrival and epoch only for a packet with
  valid time that hits its tag. They are formed in E1 from registered values,
  so the select at D waits only for the read return.
- The fields at D need a source at distance 6, when X has just left W and its
  write was dropped because of Y. The fields of each operation are therefore
  kept one register past W.
- Peaks and counts at distance 2 cannot be taken at E2, because X is then in
  P and has not registered its result. They are taken at U from W's register.
- In the message model a write-back and its drop decision form one step. A
  younger operation matches exactly when the older one has not yet written
  back, and the dropped row goes to that operation as a forward. Every
  operation's read returns data, and a matched operation discards it.
- A flow record buffer is held by a credit before the sweep is granted, a
  port record always has its slot, and the mark waits until every record of
  the previous interval has left host_out.
- A timed packet notes its epoch to the scrubber at R, one cycle after its
  grant, hit or miss. The pass ends at the grant of its last scrub, in the
  cycle in which the packet granted just before that scrub is noted, so a
  packet granted after the start of the pass and before its last scrub always
  keeps the clean bit clear. The message model therefore takes both the note
  and the end of the pass at the grant.

5 Counterexamples and bench cases
=================================

The literal reading of the forwarding rules failed in two cases, both fixed in
the rules above. Each fault that the models were shown to catch gives a further
case. The distance is counted between grants, and every operation is on one
index unless stated. Every case is held by the ordering run of the top bench,
in the burst and on the links listed below (section 5.1).

====  ==================================  ======================  ============================  ==================================
Case  Operations (distance)               Model result            Ordering run                  Bench check
====  ==================================  ======================  ============================  ==================================
M1    packet, packet (6); also            D took stale fields     burst 1, links 0 and 6;       the second packet's gap and
      registration, packet (6) and        when D had no source    burst 2, registration then    levels; the registered flow has
      removal, packet (6)                 past W                  link 5; burst 1, removal      its record with the new tag and
                                                                  then link 5                   rates, the removed flow none
M2    packet, packet (2); also packet     P took stale peaks      burst 1, links 6 and 0;       peaks, violation and no-time
      without time, packet (2) and        when E2 took X's P      burst 3, links 6 and 0        counts include the first packet;
      packet, sweep (2)                   input                   without time; burst 5, link   the closing record holds the
                                                                  6, link 7, then the sweep     packet
M3    packet, packet (3)                  E2 took stale levels    burst 1, links 1 and 4        the second packet's levels
                                          without the table at 3                                include the first
M4    packet of a colliding tag, packet   D took stale fields     burst 1, colliding tag on     the flow's gap bins, which the
      of the flow (1)                     when a miss forwarded   link 2, flow on links 3 and   colliding arrival would move
                                          its own arrival         7                             (12.8 or 38.4 ns from 25.6 ns)
M5    packet on one index, packet on      read and write met in   burst 4, links 0 and 6        both rows are right
      another index of the same bank (6)  one bank cycle without
                                          the bank-slot rule
M6    packet, packet (7)                  D took stale fields     burst 2, links 4 and 3        the second packet's levels and
                                          when the write at W                                   counts include the first
                                          counted the grant of
                                          that cycle
M7    removal, packet of the removed      bank differed from the  burst 2, removal then link 0  the row stays removed, so no
      flow (1)                            reference when a miss                                 record
                                          wrote nothing
====  ==================================  ======================  ============================  ==================================

5.1 Grant distances in the ordering run
---------------------------------------

The bench does not see the grant, so the distances are set by construction. In
each burst every port sends the same number of minimum frames (10 rx cycles
each), all starting in the same rx cycle, with the rx and tod clocks four times
faster than nominal. The time copy keeps its nominal ratio, so stamps stay
within one rx cycle, and every descriptor queue stays backlogged without a
drop. The arbiter then grants the eight links in strict rotation (Ektara-WTA
Specification, section 6.3). Links k and k + d are granted d cycles apart, and
a registration or a sweep is granted after link 7 and ahead of link 0. Flows on
different indices of one burst lie in different banks, so no bank slot breaks
the rotation, except in burst 4, which tests the bank slot. The bursts are
listed below.

=====  ======  =================================================  ============================================
Burst  Frames  Links                                              Event
=====  ======  =================================================  ============================================
1      20      one flow on links 0 and 6, one on 1 and 4, one on  removal of the link-5 flow, then a new
               3 and 7, one on 5, and on link 2 an unregistered   registration of the flow on links 0 and 6
               flow with the index of the flow on links 3 and 7,  in the next round
               sent 15 rx cycles late so that its arrivals
               differ
2      20      one flow on link 0, one not yet registered on      registration of the link-5 flow, then
               link 5 with drain rates 65535 and 30000, and       removal of the link-0 flow in the next
               flows on links 2 and 6, 1 and 7, 3 and 4           round
3      24      flows on links 0 and 6, 1 and 4, 2 and 3, 5 and 7  time step of 1,000 ns forward
4      16      two flows of one bank on links 0 and 6, and an     none
               unregistered flow of another bank on the others
5      24      a flow of index 6 on link 6, and an unregistered   interval mark, then a sweep of every index,
               flow of index 7 on the others                      whose first six find empty rows
=====  ======  =================================================  ============================================

Where an event falls in the rotation is free. The generator of the top bench's
cases applies each burst to the engine model once for every place that its
event can take and every link at which the rotation can start. It writes each
flow's records for the sweep that the last burst starts and for the one after
it, and flags the places at which every distance of the burst occurs with
packets of the event's flow on both sides of it. A record must equal the
model's for one place, the same place for all records of a burst, and every
place that fits must be flagged. The levels of the link-5 flow of burst 2
drain, so its peaks and violation counts are compared as ranges that hold for
any stamps within one rx cycle. Every other field is compared exactly.

A removal leaves no record to place it. Each removal is therefore queued next
to a registration whose record gives its round, because the registration queue
is served once per round. The records also confirm the rotation in part. A
flow on two links whose frames were granted out of turn would read a negative
gap, which drains its levels fully and falls into gap bin 7.

The following are bounded or not seen from outside, and are stated here as
such.

- The grant distances themselves are not visible at the ports. They were
  checked once in a simulation that logged the arbiter's grants outside the
  bench (every case of the table met its distance, M1 packet pairs 19 times,
  M4 19 times, M6 17 times, the registrations, removals and sweep once each),
  and by the planted faults of section 5.2.
- The link at which the rotation starts is not known. It decides whether the
  first packet of the new epoch in burst 3 follows the last packet without
  time at distance 2 or 6. Packets without time follow each other at both
  distances in either case.
- In burst 4 the wait of one cycle for the bank slot is not seen, only that
  both rows are right.
- In burst 5 the counter reports of the mark pass through the links while the
  first six sweeps run. The packet at distance 2 ahead of the sweep holds only
  if no link misses its turn in that round. The records show that the sweep
  fell inside the burst, and the logged grants showed distance 2.

5.2 Planted faults
------------------

The fault of each case was planted in a copy of the RTL, and the ordering and
hazards runs were repeated on it. The results are listed below. Without a
fault both runs pass.

====  ========================================  ==============================================  ===========
Case  Fault                                     Ordering run                                    Hazards run
====  ========================================  ==============================================  ===========
M1    D has no source past W at distance 6 and  fails, 14 errors: the packets of the flow on    passes
      reads the bank row                        links 0 and 6 at distance 6 count as first
                                                packets (gap bin 0 empty), the removed link-5
                                                flow is reported, the link-5 flow registered
                                                in burst 2 is lost
M2    peaks and counts at distance 2 are not    fails, 9 errors: violation counts of the flows  fails
      taken from W at U                         at distance 2 in bursts 1, 2 and 3, and the
                                                swept flow's records
M3    levels at distance 3 are taken from the   fails, 4 errors: levels of the flows on links   fails
      row as read                               1 and 4 in bursts 1 and 3, and of two others
M4    a tag miss forwards its own arrival and   fails, 1 error: the flow behind the colliding   fails
      epoch                                     tag
M5    the arbiter has no bank-slot rule         fails, 7 errors: burst 4's rows are corrupted,  fails
                                                so records hold tags that no flow has
M6    the write at W is dropped by a grant of   fails, 3 errors: levels of the flows on links   passes
      its index in the same cycle               3 and 4 (burst 2) and 2 and 3 (burst 3), and
                                                the swept flow's second record
M7    a tag miss writes nothing                 fails, 5 errors: both removed flows are         passes
                                                reported, and the flow behind the colliding
                                                tag loses packets
====  ========================================  ==============================================  ===========

6 Running the models
====================

make model builds and runs both models, outside CI. Each verifier is generated
with two threads, compiled with -O2 -mcx16 and given five minutes. A model
fails when its verifier reports an error or a deadlock, fails a liveness
property, or runs past the limit. The logs are written to build/murphi.
