Release candidate
=================

The release candidate was one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit ebecea9, with an empty build folder: the partition
(run port_candidate) and then the top on its views (run top_candidate), each
from synthesis to GDS with the ECO stage, the whole sign-off run of each
level and the project's scripts. Its inputs changed from runs port_closure
and top_closure as follows.

- The top's functional inputs are asynchronous inputs in the shift mode,
  bounded by one scan_clk period with no hold check, which the shift_select
  script proves on the netlist (Ektara-WTA Specification, section 11).
- The partition's shift constraints leave out the hold checks at the crossing
  FIFO's core-side D pins (commit 11f199a), with the same proof.
- The ECO stage keeps the routed database when neither round changes a net,
  and rejoins released gate pins after the incremental route.
- The offset table may carry routed arrivals, which no stage reads.

The partition failed sign-off on a fault of the ECO stage, which commit
95bfc26 fixes, and the partition was built again at that commit (run
port_fixed). The top was not built again, so no run in this record is a
release.

Partition
---------

In run port_candidate neither ECO round changed a net, and the functional
round wrote its own session's database. The session had extracted the
parasitics, and extraction reorders every wire of the database it reads and
drops the router's patch shapes: extraction alone takes the routed
partition's DEF from 452,749 wire segments to 52,680. The sign-off run then
failed as listed below.

==========  ==================================================================
Check       Result in run port_candidate
==========  ==================================================================
routing     7,199 M2 minimum-area and 1,882 corner-spacing markers on M2 to M5
drc         corner spacing on M2 and M3, 11,125 V1 enclosures on M2
lvs         4 shapes of the database missing from the GDS
parasitics  27 of 24,969 nets without whole parasitics at each corner
==========  ==================================================================

Commit 95bfc26 copies the routed database when no net changed, and run
port_fixed built the partition again at that commit in a clean build folder.
Its sign-off run passes 27 checks and fails only the record, since the
constraints' exception figures moved with commit 11f199a, as listed below::

   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 925, recorded as 703 (within 0.02)
           fail exceptions: 34, recorded as 31 (within 0.02)

The partition's figures are listed below (sign-off, one corner a session).

============================  ==============  ==============  ==============
Figure                        port_closure    port_candidate  port_fixed
============================  ==============  ==============  ==============
Setup, func, SS               +101.5 ps       +112.3 ps       +115.0 ps
Hold, FF                      +16.5 ps        +16.1 ps        +15.9 ps
Hold buffers, cell area       7.46%           7.46%           7.46%
Cell area                     3,336.6 um2     3,336.3 um2     3,336.3 um2
Sign-off                      PASS            FAIL (4)        FAIL (record)
============================  ==============  ==============  ==============

Top
---

Run top_candidate built the top on the views of run port_candidate, whose
Liberty and SPEF were extracted from the reordered wires and whose GDS the
top merges. The stages and their results are listed below (routing and the
ECO on 12 threads, the rest on 6).

==============  ==========  ============================================================
Stage           Time        Result
==============  ==========  ============================================================
6_1_cts         561 s       core tree target 520.6 ps at SS against the planned 520 ps
                            (521.9 ps in run top_closure); 425 gate delay buffers;
                            9,891 hold buffers, 7.35% of cell area
6_1_shift       67 s        45 hold buffers for the shift mode (1,984 in run
                            top_closure, most on paths from the functional inputs)
6_2_grt         269 s       setup +0.1 ps at SS, hold +10.1 ps at FF
6_3_route       2,800 s     0 markers
6_3_eco_shift   87 s        6 new cells
6_3_eco         3,016 s     setup -68.3 ps on 15 endpoints before repair (clock-gate
                            enables, u_link1.u_gate_tail), +6.7 ps after it; 877 hold
                            buffers; every signal net routed again, 0 markers
6_4_final       245 s       setup -32.9 ps at SS on 9 endpoints, hold -19.8 ps at FF
                            on 3; 10,866 hold buffers, 8.00% of cell area; SLVT 11.8%
==============  ==========  ============================================================

The ECO's full detailed route lost the repair's setup and hold again, as in
run top_closure. The worst setup path (u_report.slot_valid[2] to
host_out_tdata[0], 920 ps of logic behind a 69-fanout buffer) and the hold
misses at the partition pins (u_linkN.desc_ready into u_port4, u_port2 and
u_port5) had met the ECO's margins in its own timing. The hold misses sit
behind the partition branch of the tree, whose wires carry 45 and 58 ps of
delay at slews of 135 and 175 ps at FF, and which the reroute draws again.

The top's sign-off run was stopped after 3,876 s, when the machine ran short
of memory beside the partition's rebuild and the ECO trial below. The checks
it had judged by then are listed below. macros, routing, ir, clocks, sdc,
constrained, exceptions, levels, goals and record were not judged.

============  ======  =====================================================
Check         Result  Figure
============  ======  =====================================================
lock, size,   pass
structure,
design,
bench, equiv,
coverage,
gatesim,
crossings,
rtl, mutants,
grid,
placement,
lvs,
parasitics,
corners,
power
drc           fail    corner spacing on M2 (131) and M3 (969), V1 enclosure
                      (16,445), at the partitions' places: the merged GDS of
                      run port_candidate
electrical    fail    16 pins over the 320 ps slew limit at FF, worst
                      327.5 ps, 15 of them OA222 inputs on one select net
                      (net18570)
slack         fail    setup -32.9 ps at SS (9 endpoints); hold -19.8 ps at FF
                      in both modes (3 endpoints, u_link4.desc_ready into
                      u_port4)
============  ======  =====================================================

The project's scripts
---------------------

The project's scripts, run by make signoff on both layouts, gave the results
listed below.

============  ======  =========================================================
Script        Result  Figures
============  ======  =========================================================
scan_shift    pass    4 partition and 16 top chains, every bit after its
                      chain's length in shifts
fourstate     pass    no control output unknown after reset, RTL and netlist
shift_select  pass    every check that the hold-exempt ports and FIFO pins
                      reach takes SI or passes the clock while scan_en is high
flat_timing   fail    func setup -47.6 ps at SS on 78 endpoints; hold -26.2 ps
                      at FF on 9 in func and 7 in shift; insertion 598.8 ps
                      at SS and 411.8 ps at FF (limit 600, passes); skew
                      149.7 ps at SS and 125.2 ps at FF (limit 100)
targets       fail    SRAM pins +21.2 ps at SS and +69.5 ps at FF against the
                      offset table (limit 20); offsets against the tree,
                      hold buffers (7.46% and 8.00%), SLVT (2.85% and 11.81%)
                      and channels (8.214 um) pass
============  ======  =========================================================

The whole make signoff took 245 minutes and ended with
``signoff: FAIL, wta_port wta_top signoff-scripts``.

Trials beside the run
---------------------

Two changes to the ECO's detailed route were tried on routed tops, each in
a build folder of its own.

- Clock nets kept their wires through the full reroute, on run
  top_closure's database: 48,970 violations at 40% of the router's first
  pass and 22 GB, stopped.
- Extraction in a session of its own and a detailed route of the changed
  nets alone, on run top_candidate's routed database. See the section
  below.

ECO trial
~~~~~~~~~

The trial took run top_candidate's routed database (6_3_route.odb) through
both ECO rounds with two changes: the parasitics came from a session of its
own, so that the ECO session kept the router's wires as written, and the
functional round's detailed route drew only the nets without wires instead
of every signal net. Both rounds ran on 4 threads, beside the candidate's
sign-off run and the partition's rebuild.

- The repair was the same as in run top_candidate: 2,277 changed nets and
  911 new cells, 877 of them hold buffers. Extraction in a session of its
  own gave the same parasitics.
- The router's first pass ended with 2,928 violations, against 12,215 after
  the first pass of the candidate's own ECO route (1,546 after its second),
  and took 43 minutes at 27 GB, its pin access another 25 minutes on a
  loaded machine.
- The trial was still in the router's second pass when this record was
  written, so its markers and its timing after the route are not known,
  and the change is not in the flow. The ECO stage of commit 95bfc26 still
  routes every signal net again.

What was not run
----------------

- The top was not built on the fixed partition, and no ``make signoff`` from
  a clean checkout has passed at both levels.
- The top's sign-off run stopped before macros, routing, ir, clocks, sdc,
  constrained, exceptions, levels, goals and record.
- The project's scripts ran on the layouts of runs port_candidate and
  top_candidate, and their figures are listed in the section below.
