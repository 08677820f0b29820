# Ektara-WTA

Ektara-WTA is the SMPTE ST 2110-21 wire-timing analyzer of a broadcast probe
chip. It follows the RTP flows that the host registers on eight 25 GbE ports,
stamps every packet from the time of day, and for each packet advances the
flow's network-compatibility bucket and virtual receiver buffer and bins its
RTP offset and inter-packet gap. Histograms, peaks and per-port counts leave on
the host's output stream once per interval. It is built in ASAP7 for a 1.0 GHz
core clock, as eight hardened port partitions (`wta_port`) and a top level
(`wta_top`) with 24 SRAMs in eight banks.

![Routed top level, run top_closure](runs/wta_top_final.png)

The partition is signed off: its whole sign-off run on the layout of run
port_closure ends in SIGNOFF PASS. The top is not. Its whole run on the
layout of run top_closure ends in SIGNOFF FAIL with 22 checks passing. Of
its failures, equiv, rtl, routing, clocks and electrical failed only on
pending rows of earlier misses that the layout no longer has (the rows are
now removed), IR drop passes once the bump file is corrected, and slack
stays open. Both levels were built from synthesis in a clean build folder
with the flow inputs of commit c1d5c41, and judged at that commit. The RTL is frozen at commit 510d877
(Ektara-WTA Specification, section 12.6).

## Targets and results

The records of the runs are in runs/, and runs/runs.rst gives the commit of
each. Slack figures are sign-off's, one corner a session. Figures that rest
on the SRAM models, which have only a typical view, are estimates. The bench
figures come from commit 3f94670.

| Target | Limit | wta_port | wta_top | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS | FAIL (slack open; IR open in the run and passing with the corrected bump file; five checks failed on stale pending rows only) | port_closure, top_closure |
| Setup at SS, func, OCV and uncertainty in | >= 0 at 1.0 GHz | +101.5 ps | -64.7 ps (25 endpoints) | port_closure, top_closure |
| Hold, func, SS / FF | >= 0 | +47.1 / +16.5 ps | +24.9 / -18.5 ps (2) | port_closure, top_closure |
| Setup at SS, shift | >= 0 | +4,466.0 ps | +4,411.4 ps | port_closure, top_closure |
| Hold, shift, SS / FF | >= 0 | +47.1 / +16.5 ps | +19.7 / -23.2 ps (10) | port_closure, top_closure |
| Engine rate, saturation run | >= 894 Mpps | | 999 | top bench, saturation |
| Dropped descriptors, workload run | 0 | | 0 | top bench, workload |
| Coverage, lines and branches | >= 90% | 100% / 98.6% | 99.7% / 98.1% | CI |
| Cells (ceiling, twice the planned size) | 42,400 / 78,600 | 21,184 | 39,741 own | port_closure, top_closure |
| Die area (goal at RTL freeze) | 5,647 / 182,399 um2 | 5,646.9 um2 | 182,399 um2 | port_closure, top_closure |
| Channels between partitions | <= 12 um | | 8.214 um | targets script |
| SLVT share | <= 35% | 2.85% | 11.39% | targets script |
| Hold buffers, share of cell area | < 8% / < 10% | 7.46% | 9.80% | targets script |
| core_clk insertion at every flop, both levels flat | <= 600 ps | 195.6 to 220.3 ps (partition alone) | 585.9 ps at SS, 398.5 ps at FF | flat timing |
| core_clk skew, both levels flat | <= 100 ps | | 150.5 ps at SS, 130.3 ps at FF | flat timing |
| SRAM offsets against the tree | <= 150 ps | | -74.9 ps at most | targets script |
| SRAM routed arrivals against the offset table | <= 20 ps | | +24.9 ps (SS), +76.9 ps (FF) | targets script |
| Static IR drop | 1.0% / 2.0% | VDD 0.31%, VSS 0.32% | VDD 1.04%, VSS 1.45% (VSS from a run of the ir check alone, with the corrected bump file) | port_closure, top_closure |

## Closed

- Specification, interface, integration notes, hand-off description, review
  table and model-checking record in doc/.
- Both Murphi models of the update pipeline pass (`make model`, outside CI).
- Full RTL of both levels, frozen at 510d877. Both benches pass every run on
  the RTL, the mutant bars pass at both levels, and coverage of lines and
  branches is above 90% at both levels and runs in CI. One mutant survives
  at each level, neither visible at any output (below).
- Constraints of both levels in the func and shift modes, scan chains
  stitched by location (4 in each partition, 16 at the top, lockup latches
  between clock trees), and clock trees with the SRAM offsets and the
  partitions' own insertion planned in constraints/wta_top_offsets.csv.
- The partition signs off (run port_closure), meeting the hold of its own
  scan_in pins and carrying that check to the top in its timing view.
- At the top (run top_closure): no router marker, no slew or capacitance
  violation (the time bus runs through one repeater a partition), port skew
  15.7 ps against 50 ps, clock-pin slew 43.0 ps against 60 ps, equivalence
  and RTL proofs with no lockup latch ahead of the partitions, LVS, DRC,
  crossings, power and the sdc, constrained and exceptions checks.
- The project's scan shift, four-state and shift_select scripts pass on both
  final netlists, and the hold-buffer, SLVT, channel and offset-plan targets
  pass. `make handoff` writes and reads back the views of both levels.
- Size: both levels lie within the locked ceilings, twice the planned sizes
  of Ektara-WTA Specification, section 13.2.

## Open

- Top slack (run top_closure, runs/top_closure.rst): setup at SS -64.7 ps on
  25 endpoints, from host_out_tready to the report unit's clock gates behind
  a hold buffer that the shift stage placed for the port's shift-mode hold;
  hold at FF -18.5 ps on 2 endpoints (u_link2.desc_ready to u_port2); shift
  hold -23.2 ps at FF on 10 endpoints (host_in_tlast to u_host.beat_last).
  The top's functional input ports need a shift-mode hold exception with its
  proof, since scan_en holds their capture flops on SI and every clock gate
  open.
- The top's whole sign-off run could not judge VSS drop, since the bump file
  put feed points off the end of an M9 strap. With the corrected file
  (commit b63919c) a run of the ir check alone on the same layout gave VDD
  1.04% and VSS 1.45% against 2%; a whole run with it has not been made.
- Flat timing (make signoff-scripts): core_clk setup at SS -136.3 ps (the
  path above, read against the mean over both levels' flops), hold at FF
  -23.8 ps on 109 endpoints, skew 150.5 ps at SS and 130.3 ps at FF against
  100. Shift-mode hold misses on the crossing FIFO's core-side D pins
  (-466.7 ps) are removed by commit 11f199a, which the run predates.
- The SRAM clock pins arrive 24.9 ps (SS) and 76.9 ps (FF) after the offset
  table: the tree stage balances them at SS alone.
- The core tree: runs/top_clock_study.rst and runs/top_hold_classes.rst give
  the causes of the skew and of most hold buffers, and the changes that
  would fix them. Commit 6c66ddf halves the top's pre-route hold margin;
  the tree changes are not made yet.
- Mutant survivors that no output shows: at the partition, the reset value
  of the time copy's tod-side toggle; at the top, the report unit's send
  guard, which the sweeper's credits make redundant.
- Neither `make signoff` nor `make handoff` has run whole from a clean
  checkout. Their parts were run on a clean build folder in this pass.

## Release

Release 1.0 is not declared: the top is not signed off.

## Use

Tools the project needs: `signoff` (the sign-off command; only its SIGNOFF
PASS signs a level off), Yosys with read_slang, OpenROAD with its flow scripts
and the ASAP7 platform ($FLOW_HOME), Verilator 5, Icarus Verilog, KLayout and,
for `make model`, rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, mutants and coverage of both levels, the partition from synthesis through placement, early sign-off of both levels, and the floorplan and macro checks with their bad-input tests |
| `make wta_port wta_top` | each level from synthesis to GDS, with pictures (the partition first, with its views) |
| `make model` | both Murphi models |
| `signoff run signoff/wta_port.toml` | the full sign-off of a level, once its final database exists |
| `make signoff-scripts` | the project's own sign-off scripts (scan shift, four-state simulation, flat timing, shift select, targets) on the latest database of both levels (Ektara-WTA Sign-off Scripts, section 2) |
| `make test-signoff-scripts` | each of those scripts on a working and a broken input |
| `make signoff` | both levels rebuilt to GDS (the partition first), then the full sign-off of each level (the partition's while the top is built) and the scripts. It takes hours, so it runs outside CI |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff, with a manifest, each read back (Ektara-WTA Hand-off Views) |

Open items of the sign-off command stand in signoff/pending, and the scripts'
misses stand there too, under keys without a colon.
