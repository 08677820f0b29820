ECO rounds that keep the routed design
======================================

The release run's functional ECO round met +6.7 ps of setup and +8.0 ps of
hold in its own timing, then destroyed every signal wire and routed the top
again, and the final extraction read -32.9 ps and -19.8 ps. This record
gives the cause of the first incremental try's failure, the ECO stage that
replaces the full reroute, and the trials made with it. No release run has
been made with it yet.

1. Cause of the full reroute
----------------------------

An earlier incremental try, with the router given the routed database and
only the changed nets unrouted, ended its first pass with about 625,000
markers, and the stage then routed every net again. The try had run the
extraction in the repair session. Extraction orders every wire of the
session's database again and drops the router's patches, and the router
then read the reordered wires as they stood. The trials below, on the
partition's routed database of the baseline build of commit 354c529 (run
port_base), each unroute the same 124 nets (one net in 200) and route them
again in a session of their own.

=====================================  ===============  ==================
Trial (partition, 4 threads)           No extraction    Extraction first
=====================================  ===============  ==================
Nets whose shapes extraction changed   none             3,496 of 25,000
Router violations at 30% of pass 0     170              253,696
=====================================  ===============  ==================

The trial with extraction was stopped there. Extraction therefore runs in a
session of its own that never writes the database.

2. The stage
------------

Each mode (shift, then func) runs in rounds, driven by flow/eco.tcl. A round
extracts its input in a session of its own (flow/extract.tcl) and times it
in the repair session (flow/eco_round.tcl). Routed nets are timed on that
SPEF, and nets that the repair changes lose their parasitics and are
estimated from placement, since estimate_parasitics -placement is set
ahead of the SPEF. A round whose extracted timing meets the margins (setup
5 ps, hold 8 ps in func and 15 ps in shift, no slew or capacitance
violation) ends the mode. Otherwise it repairs, and only then does it touch
the layout.

- Cells that the repair left as they were are held (FIRM) while
  legalization places the new and resized cells, so that no unchanged net
  loses a pin position.
- A net is changed when a pin of it was added, removed, moved or resized,
  or when a wire of it on M1 or M2 crosses a cell that the round placed.
  Changed nets lose their wires. The router reads every other net as
  routed, and its first pass routes only the nets without wires.
- Nets of standard-cell pins that pin_access leaves without an access point
  are routed again as well, and a route stopped by DRT-1231 on a net that
  kept its wires is repeated with that net unrouted, at most twice.
- After the route, every net outside the changed set must have exactly the
  shapes it had. The round writes its database and fails where one moved,
  with the nets listed.

The next round extracts that database. Two repair rounds are allowed, and a
third round only times, so the stage ends with the extracted figures of its
own output.

3. Trials
---------

On the partition's baseline database the functional round's extraction
reads setup +112.3 ps and hold +16.1 ps, sign-off's figures to 0.1 ps
(runs/port_views.rst), which meet the margins, so the routed database passes
on unchanged.

To exercise the repair path, the partition's round was run with its hold
margin raised, on 4 to 6 threads beside other runs. The trials are listed
below.

=========================  ==============  ==============  ==============
Figure                     Margin 25 ps    Margin 20 ps    Margin 20 ps,
                           (first stage)   (access check)  cells held
=========================  ==============  ==============  ==============
Hold buffers inserted      918             60              60
Cells placed or moved      not counted     not counted     60
Changed nets               3,173           202             385 (265 under
                                                           the new cells)
Router violations, pass 0  2,238           371             2,166
Router violations, pass 1  288             217             289
End                        DRT-1231        DRT-1231        DRT-1231
=========================  ==============  ==============  ==============

Each trial stopped in the router's third pass with DRT-1231 on
u_async_fifo.slot0[71]/SI, a pin that pin_access gave an access point and
whose net had a hold buffer. The router raises it when none of a pin's
access points lies inside the part of the die that one of its workers
routes. The repeat on DRT-1231 came after these trials and has not been
seen to run.

The top's trial (run top_eco_rounds) is listed in section 4.

4. Top
------

Run top_eco_rounds applies the functional round to the routed database of a
rebuild of commit 354c529 (the baseline build, whose route equals run
top_release's up to global route), with one repair round, on 12 threads.

Run top_eco_rounds applies the functional round to the routed database of a
rebuild of commit 354c529 (run top_base, whose stages equal run
top_release's up to global route), with the flow inputs of commit 8ae3fce
and one repair round, on 12 threads. It was started directly on the routed
database, without the shift round. The round's figures are listed below.

=======================================  ====================================
Figure                                   Round 1
=======================================  ====================================
Extracted setup at SS, before repair     -68.3 ps (run top_release's ECO read
                                         -68.3 ps too)
Extracted hold at FF, before repair      -36.8 ps (no shift round ahead)
Slew and capacitance violations          42
Setup repair                             53 buffers, 17 cells resized
Hold repair                              815 hold buffers on 691 endpoints
Cells placed by legalization             878 (868 new, 10 resized); no other
                                         cell moved
Changed nets                             3,444, of them 1,715 under the
                                         placed cells; no pin without an
                                         access point
Router passes and violations             8,208, 663, 525, 8, then 0
Router time and peak memory              62.5 min, 31.7 GB
Unchanged nets that kept their wires     59,920
Unchanged nets that moved                310 (0.5%)
Stage time and peak memory               72 min, 32.4 GB
=======================================  ====================================

The router reached no violations, routing only the changed nets in its
first pass. Its later passes, which clear markers by ripping up every net
that a marker touches, redrew 310 nets that the round had not changed, so
the round failed by its own rule and no database was written (the write
ahead of the check came after this run). The extracted figures after the
repair were therefore not measured. The first pass took as long as a full
reroute's later passes (22 min), since every worker of the die is built
whether or not a net of it is unrouted, and the round took longer than the
release run's whole functional round (48 min), beside other runs on the
same machine.

The comparison of the unchanged nets was seen to fail on a bad input: on
the partition's routed database, with the wires of one net (net3878)
removed after the shapes were taken, it named that net and no other.

5. Not checked
--------------

The shift round and a second functional round have not run on the top. The
agreement of the stage's last extracted figures with sign-off's (within
2 ps at SS and FF) has not been measured. The retry on DRT-1231 has not been
seen to run, and the partition trials above never reached the check of the
unchanged nets. The stage as committed fails on the top wherever the
router's marker passes redraw an unchanged net, as in run top_eco_rounds,
so the next release run would stop there unless that is cured first. Two
ways are open and untried: unchanged wires given the FIXED type in their
encoding, which the router reads as fixed (the net's own wire-type field
alone is not read), or the nets beside the changed nets' new routes taken
into the changed set. A third way was tried on the partition (hold margin
20 ps, 385 changed nets, 12 threads): the router's first pass alone,
repeated with only the changed nets that its markers named unrouted again.
The first pass left 2,166 markers and the repeat drew the same routes
again, so that the router counted 4,332 (the first pass's markers kept
beside the same 2,166 found anew). The first pass does not learn from
earlier markers, and the way was dropped.
