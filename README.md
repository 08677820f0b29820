# Ektara-WTA

Ektara-WTA is the SMPTE ST 2110-21 wire-timing analyzer of a broadcast probe
chip. It follows the RTP flows that the host registers on eight 25 GbE ports,
stamps every packet from the time of day, and for each packet advances the
flow's network-compatibility bucket and virtual receiver buffer and bins its
RTP offset and inter-packet gap. Histograms, peaks and per-port counts leave on
the host's output stream once per interval. It is built in ASAP7 for a 1.0 GHz
core clock, as eight hardened port partitions (`wta_port`) and a top level
(`wta_top`) with 24 SRAMs in eight banks.

<img src="runs/wta_top_correlated_final.png" alt="Routed top level, run top_correlated" width="480">

Release 1.0 is commit 7347e9c (section Release 1.0). The partition is signed
off. The top is not: its sign-off run ends in SIGNOFF OPEN, with setup, hold
and slew misses on the pending list, and the flat timing and targets scripts
fail. Each miss is listed below with its figure and cause, after three
recorded attempts. The RTL is frozen at commit 510d877 (Ektara-WTA
Specification, section 12.6), except for two mends that keep a packet's gap
and drain within one time base: the top's scrubber (commits eedb0d1 and
fca19af, runs/epoch_scrub.rst), which clears a stored epoch before its value
is taken again and ages stored arrivals, and the held-epoch report of both
levels (commits 1b5201b and 775d42a, runs/epoch_held.rst), with which the
ToD unit takes no value that a descriptor on its way to the engine still
carries. With both mends the partition signs off again (runs port_held and
port_held_rerun). The top with both is routed (run top_held_routed, commit
381e2f1 to detailed route, ECO stage of commit f518a9c) but has no
sign-off run, so the current RTL has no finished layout: the last top
taken through its ECO and the whole sign-off is release 1.0's (commit
7347e9c), which has neither mend. The targets table keeps release 1.0's
figures; the later figures stand under Closed and Open and in their run
records.
Every figure in this file comes from the run named beside it, made at the
commit that runs/runs.rst gives for that run.

## Targets and results

The figures below come from the release run, one `make signoff` from a
clean checkout of commit 7347e9c (runs port_release and top_release in
runs/runs.rst, recorded in runs/release.rst). Slack figures are sign-off's,
one corner a session. Figures that rest on the SRAM models, which have only
a typical view, are estimates.

| Target | Limit | wta_port | wta_top | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 27 checks | OPEN: 27 pass, slack and electrical open | port_release, top_release |
| Setup at SS, func, OCV and uncertainty in | >= 0 at 1.0 GHz | +112.3 ps | -32.9 ps (9 endpoints) | port_release, top_release |
| Setup at SS, shift | >= 0 | +4,466.4 ps | +4,367.0 ps | port_release, top_release |
| Hold, func and shift, SS / FF | >= 0 | +47.2 / +16.1 ps | +23.4 / -19.8 ps (3 endpoints) | port_release, top_release |
| Engine rate, saturation run | >= 894 Mpps | | 999 | top bench, saturation (sign-off bench check) |
| Dropped descriptors, workload run | 0 | | 0 | top bench, workload (sign-off bench check) |
| Coverage, lines and branches | >= 90% | 100% / 100% | 99.7% / 98.7% | sign-off coverage check |
| Cells (ceiling, twice the planned size) | 42,400 / 78,600 | 21,184 | 39,741 own | port_release, top_release |
| Die area (goal at RTL freeze) | 5,647 / 182,399 um2 | 5,646.9 um2 | 182,398.8 um2 | port_release, top_release |
| SLVT share | <= 35% | 2.85% | 11.81% | targets script |
| Hold buffers, share of cell area | < 8% / < 10% | 7.46% | 8.00% | targets script |
| Max slew | <= 320 ps | passes | 327.5 ps at FF (16 pins) | port_release, top_release |
| core_clk tree target at SS | 520 ps planned | | 520.6 ps | top_release |
| core_clk insertion at every flop, both levels flat | <= 600 ps | | 598.8 ps at SS, 411.8 ps at FF | flat timing script |
| core_clk skew, both levels flat | <= 100 ps | | 149.7 ps at SS, 125.2 ps at FF | flat timing script |
| SRAM routed arrivals against the offset table | <= 20 ps | | +21.2 ps at SS, +69.5 ps at FF | targets script |
| Static IR drop, VDD / VSS | 1.0% / 2.0% | 0.31% / 0.32% | 1.06% / 1.72% (estimate) | port_release, top_release |
| Static IR drop, both levels | 3.0% | | VDD 1.36%, VSS 2.04% | port_release, top_release |

## Closed

- Specification, interface, integration notes, hand-off description, review
  table and model-checking record in doc/.
- Both Murphi models of the update pipeline pass (`make model`, outside
  CI), and since commit a14246a they include the scrubber's SCRUB
  operations within the bounds listed in Ektara-WTA Model Checking; ten
  faults planted in copies of the models each gave an error.
- Full RTL of both levels, frozen at 510d877 and mended since as listed
  above. Both benches pass every run, the mutant bars pass at both levels,
  and coverage of lines and branches is above 90% at both levels, all in
  CI. Four mutants survive at the top and none at the partition (below).
- Constraints of both levels in the func and shift modes. In the shift mode
  the top's functional inputs are asynchronous, bounded by one scan_clk
  period without hold checks, and the crossing FIFO's core-side D pins have
  no hold check; the shift_select script proves on the netlists that no
  value reaches a capture while scan_en is high (847 checks at the top).
- Scan chains stitched by location (4 in each partition, 16 at the top), all
  flushed by the scan_shift script, and the core tree built to the planned
  520 ps (520.6 ps).
- The partition signs off (run port_release), and meets the hold of its own
  scan_in pins with the check carried to the top in its timing view.
- At the top, drc, lvs, routing, ir, clocks, equiv, rtl, crossings and the
  other checks pass; only slack and electrical are open. Hold buffers take
  8.00% of the top's cell area and 7.46% of the partition's.
- `make handoff` writes and reads back the views of both levels, the top's
  LEF with the reserved M6 band open for the chip's capture buses. Its
  timing sessions on the partition's views read sign-off's setup and hold
  in both modes at SS, TT and FF to 0.1 ps (run port_views).
- Size: both levels lie within the locked ceilings.
- Flows that stay silent while the time of day steps, and stored arrivals
  older than the 40-bit wrap: the scrubber clears a stored epoch before the
  ToD unit takes its value again and ages stored arrivals (Ektara-WTA
  Specification, section 6.10). The tod run's epoch_wrap parts (seven large
  steps, seven small steps, seven tod resets) and the white-box run
  arrival_wrap fail on the frozen RTL and pass on commit fca19af, as do the
  other runs, the mutant bars and coverage (99.7% of lines, 98.8% of
  branches at the top) in CI (runs/epoch_scrub.rst).
- The top with the scrubber, routed with no router marker and judged
  without its ECO (run top_scrub_routed): drc, lvs, equiv, rtl, gatesim,
  bench, power, grid, placement, macros, routing, ir, sdc, constrained and
  exceptions pass among 25 sign-off checks, the two new clock-domain
  crossings pass the crossing check with the entries of commit 909ffbb, and
  the scan shift, four-state and shift select scripts pass.
- Descriptors stamped before the ToD unit takes seven epochs: each
  partition reports on epoch_held the values that a stamp or descriptor in
  it still carries, the top ORs them with the link buffers' entries and
  stage R, and the ToD unit takes no value held and spaces its takes four
  tod_clk cycles apart (Ektara-WTA Specification, sections 5.6 and 6.10).
  The tod run's three held-epoch parts (seven steps during a 1,500-byte
  frame, seven tod resets during a 9,000-byte frame, a descriptor held in
  link 0's head) and its check that a packet past the take bound carries
  valid time pass; the first two fail on the RTL before the mend. The port
  bench checks epoch_held in every run. In CI at commit 3a93a98: benches,
  coverage, and mutants (top 26 of 30 general and 20 of 20 control,
  partition every mutant drawn caught).
- The partition with the held-epoch report, at the outline of the RTL
  freeze (run port_held, flow of commit c2aa7a3): SIGNOFF PASS, setup
  +82.1 ps at SS, hold +14.3 ps at FF, recorded in runs/signoff.csv.

## Open

- Top setup at SS, -32.9 ps on 9 endpoints (u_report.slot_valid to
  host_out_tdata, and link 1's head register through the arbiter's grant
  into the engine's intake registers), and hold at FF, -19.8 ps on 3 in both modes
  (u_linkN.desc_ready into u_port4, u_port2 and u_port5). The ECO met its
  margins in its own timing and lost them when it routed every net again;
  its resizer timed the nets it changed without wires. A trial that gives
  the resizer a parasitics source changed little (-31.2 ps and -19.9 ps),
  so the reroute of the unchanged nets is what remains. Best earlier
  figures -16.6 ps and -16.7 ps (run top_rebuilt).
- Top slew: 16 pins at up to 327.5 ps against 320 ps, on one 143 um select
  net of 57 multiplexers (run top_closure passed at 285.6 ps).
- Flat timing of both levels: setup -47.6 ps at SS on 78 endpoints and hold
  -26.2 ps at FF on 9 (the top's misses read flat). Insertion passes with
  1.2 ps to spare.
- Flat skew, 149.7 ps at SS and 125.2 ps at FF against 100, and the SRAM
  arrivals, +21.2 ps at SS and +69.5 ps at FF against 20, since the tree
  stage balances at SS alone. A re-balance on extracted parasitics projects
  81.7 ps and 79.6 ps (runs/top_clock_rebalance.rst), not yet in the flow.
- Mutant survivors at the top that no output shows: the report unit's send
  guard, which the sweeper's credits make redundant, the reset value of the
  scrubber's turn flag, which only orders a sweep and a scrub that wait
  together, and two held-epoch terms of a port's FIFO (slot 0's age, the
  output register's time-valid bit), which the FIFO's rx-side slot report
  covers for 10 to 15 ns after each read. The tod part that catches link
  0's head report rests on exact cycle alignment (runs/epoch_held.rst).
- The benches' runs take about 50 s in all against the 40 s goal.
- The top with the scrubber is not signed off. Run top_scrub_routed, its
  routed database (no router marker) taken through the final stage without
  the ECO, reads setup -15.4 ps at SS on 9 endpoints (the scrubber's
  clearing flag into the enable of link 5's tail clock gate, and link 4's
  head_valid) and hold -1.6 ps at FF on 1 in the final stage, and setup
  -15.4 ps and hold -5.4 ps at FF in sign-off's timing reports, with slew
  of 323.4 ps at FF on the SE pins of three engine clock gates. Its full
  sign-off run passed 18 checks, found slack and electrical open with those
  figures, and failed crossings, whose entries are corrected (commit
  909ffbb). A second run of the checks it left unfinished, on the same
  layout with commit ab7f5fa's configuration, passed crossings (7 of 7),
  ir, routing, sdc, constrained, exceptions and levels, and failed clocks:
  one flop of the engine's E2 gate, u_engine.row_e2[221], has 143.1 ps of
  clock slew at TT against 60, on the branch buffer with three delay stages
  in front of it that commit 042528a moves in front of its own flops. Its
  record check fails on 33 exceptions and 1,855 excepted endpoints against
  the 26 and 1,822 of runs/signoff.csv (release 1.0, within 2%): the
  scrubber's constraints added them, and only a release run with --record
  writes that file. Its goals check could not be judged there, since the
  bench and area figures come from checks that the second run left out.
  Flat timing reads setup -15.4 ps at SS, hold -8.3 ps (core_clk) and -0.7
  ps (tod_clk) at FF, a latest flop of 607.1 ps at SS (in u_port4) against
  600 and skew of 129.5 ps at SS against 100 (91.1 ps at FF passes). The
  targets script reads an SRAM arrival +31.4 ps from plan at SS against
  20. Scan shift, four-state and shift select, which proves the scrubber's
  new shift-mode hold exception, pass. The ECO's shift round (6 hold
  buffers) spent 65 minutes routing 37 changed nets and was stopped.
- The tree stage balanced the top's clocks on global-route parasitics,
  which read the top's flops 6 to 75 ps later than routing gives them and
  the partitions' pins 7 to 29 ps earlier (run top_scrub_routed), so a
  tree balanced there came out with 129.5 ps of flat skew. Since commit
  e234898 the balance adds each sink's routed-minus-estimated difference
  from a table written from a routed run (`make tree-correlation`,
  flow/wta_top_tree_correlation.csv from run top_scrub_routed) and moves a
  group only where it gains about 10 ps. In run top_correlated it ends at a
  spread of 60.8 ps at SS and 58.6 ps at FF, SRAM pins within 19.8 ps of the
  table and a latest flop of 594.8 ps, in those expected arrivals
  (runs/tree_correlation.rst). Routed and taken through the final stage
  without its ECO (no router marker), its flat skew passes for the first
  time, 90.0 ps at SS and 75.4 ps at FF, and the SRAM arrivals come to
  +22.1 ps at SS (FF +17.1 ps) against 20; the latest flop, in u_port2,
  reads 612.2 ps against 600, 17 ps later than the balance expected.
  Its final stage reads setup -13.1 ps at SS on 8 endpoints, hold -2.7 ps
  at FF and 27 slews over 320 ps at up to 371.7 ps (hold buffers into link
  6's tail flops, five engine clock-gate test enables); flat timing reads
  setup -53.1 ps at SS on 11 endpoints and hold -7.8 ps at FF. Sign-off
  has not been run on it.
  The table holds only while a build's trunk and branch wires repeat those
  of the run it came from: the partitions' pins moved by up to 12 ps between
  balance passes with no change to their branch. The partitions' branch has
  no stage to take out, so their flops set the latest flop: 594.8 ps
  expected at the tree stage, 612.2 ps routed.
- The top with the held-epoch report is routed but not signed off (run
  top_held_routed: commit 381e2f1, whose flow inputs are those of commit
  3a93a98, to detailed route; the ECO stage of commit f518a9c). Its global
  route repeats run top_held (setup +1.5 ps at SS, hold +10.0 ps at FF, no
  overflow), and its detailed route took 4,083 s on 12 threads and left no
  violation. Read on the routed database before the ECO, by the flat
  timing and targets scripts with the clock nets' names apart from their
  buffers' (commit 706f100): latest flop 593.0 ps at SS against 600 (release
  1.0: 598.8 ps), flat skew 73.7 ps at SS and 66.2 ps at FF against 100,
  SRAM pins +13.9 ps at SS and -10.5 ps at FF against 20, flat setup -19.7
  ps at SS on 7 endpoints and hold -2.5 ps at FF on 6. The ECO's shift round
  meets its margins (hold +19.7 ps) without a change; its functional round
  found setup -19.7 ps, hold -2.5 ps and 40 slew violations and repaired
  them (662 changed nets, 108 new cells); its route of those nets had not
  finished when this file was last written, so no figure after the ECO
  and no sign-off figure of this layout exists. The top's sign-off with
  --record and the project's scripts on its final database are still to
  be made (runs/epoch_held.rst, section 6; picture of the routed database
  before the ECO, runs/wta_top_held_route.png).
- Until commit 706f100 the ECO stage timed the top with 110 clock nets read
  in part or not at all: the tree stage gives each buffer that it builds
  and the net that the buffer drives one name, and read_spef then drops
  the net's internal nodes (STA-1652). Only the final stage renamed them, so
  sign-off read them whole while the ECO's own timing did not. The flat
  timing script on run top_held's global-route database read the same
  clash (partitions about 200 ps early).
- The partition's record check now holds run port_held's figures; the
  top's still holds release 1.0's, so its record item stays pending until
  a top sign-off run with --record.

The attempts on each miss and their causes are in runs/release.rst.

## Release 1.0

Release 1.0 is commit 7347e9c. Its release run, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder,
took 259 minutes and ended with `signoff: FAIL, signoff-scripts`: the
partition SIGNOFF PASS, the top SIGNOFF OPEN (not signed off), the scan
shift, four-state and shift-select scripts pass, and the flat timing and
targets scripts fail. Its figures stand in runs/signoff.csv. `make handoff`
ran on the same build. The release is made from this best routed database
with every miss listed, as the requirements allow after three attempts; it
is not signed off.

The commits after 7347e9c add the release run's records and docs, the
offset table's routed columns (which no stage reads) and a date fix for the
ECO stage's copied database (commit 16e326e); the figures above come from
7347e9c.

## Since release 1.0

The changes below act on the causes of the release run's misses. None of
them has been through a release run yet, so no figure in the targets table
comes from them. Each is judged at the stage named, in the run records
given.

| Change | Miss it acts on | Judged | Record |
|---|---|---|---|
| ECO in rounds: extraction in a session of its own, changed nets alone routed again, unchanged nets' wires compared | top setup and hold after the ECO | top trial (run top_eco_rounds): 3,444 changed nets routed to no violations, 310 of 60,230 unchanged nets redrawn by the router's repair passes; such nets are now listed and timed by the next round, and the top gets one repair round | runs/eco_rounds.rst |
| High-fanout logic trees rebuilt by load cluster at placement | top slew (grant selects) | global route: select slew 50.2 ps against 245.8 ps, link head into the engine +48.3 ps against +10.1 ps | runs/top_select_tree.rst |
| Core tree balanced at SS and FF on global-route parasitics, partition and SRAM branches built as trees, FF column of the offset table derived | flat skew, SRAM arrivals, desc_ready hold | global route: spread 62.0 / 61.4 ps against 95.8 / 90.8 ps, SRAM pins -16.1 / -14.6 ps against the table | runs/top_clock_corners.rst |
| Hand-off read-back one corner a session with the SPEF applied | view timing against sign-off | partition: 12 of 12 figures equal sign-off's; top not yet read | runs/port_views.rst |
| Stitch order, undated SPEF and GDS, sorted Liberty groups | repeatable builds | three clean partition builds equal at every stage | runs/repeatable_builds.rst |
| make signoff fails unless each level ends in SIGNOFF PASS, top log in build/signoff/wta_top.log | the release run's SIGNOFF OPEN passing make | not yet run whole | |
| Scrubber (RTL of the top, commits eedb0d1 and fca19af) | flows silent through time steps, stored arrivals past their wrap | benches, coverage and mutants in CI; partition signed off again (run port_scrub); top routed, and judged without ECO in run top_scrub_routed (under Open) | runs/epoch_scrub.rst |
| Tree stage: a branch buffer's own flops get their delay stages in front of them, not of the buffer; gates' branch buffers of eight leaves or more are BUFx24 (commit 042528a) | latest flop over 600 ps (the E2 gate's leaves, 615.7 ps in run top_scrub) | tree stage to its balance (trial B): E2 within its own spread, latest flop 601.5 ps at SS at global route; not yet routed | runs/epoch_scrub.rst |
| Tree stage balances the arrivals that routing gives: routed-minus-estimated table by sink (`make tree-correlation`), partition flat offset, moves only where they gain about 10 ps, stages inserted on placement parasitics; global-route repair of the top with 10 ps setup margin, 10% slew margin and hold repaired below 10 ps (commit e234898) | flat skew (129.5 ps), SRAM arrivals (+31.4 ps), latest flop (607.1 ps), routed setup, hold and slew of run top_scrub_routed | top to the final stage without ECO (run top_correlated): flat skew 90.0 / 75.4 ps, SRAM +22.1 / +17.1 ps, latest flop 612.2 ps, setup -13.1 ps (flat -53.1 ps), hold -2.7 ps (flat -7.8 ps), 27 slews to 371.7 ps; not signed off | runs/tree_correlation.rst |
| Time bus nets into the repeater chains held until the tree stage; the balance passes, and a global-route repair that the incremental route stops, end in full global routes; no shift-mode hold check at the D pins of the epoch crossings' first flops | the top build's stops (RSZ-3006, GRT-0183, GRT-0229) and 22 shift hold buffers on one crossing | top to global route (run top_scrub): setup -8.7 ps at SS on 25 endpoints, hold -0.9 ps at FF on 7, no overflow | runs/epoch_scrub.rst |
| Held-epoch report of both levels (commits 1b5201b, 775d42a), crossing entries (c620ad1), partition outline fixed at the RTL freeze's (c2aa7a3) | descriptors stamped before seven epoch takes | benches, coverage and mutants in CI; partition signed off (run port_held); top to global route (run top_held) | runs/epoch_held.rst |
| Tree stage: SLVT buffers on the partitions' clock branch, and a last balance pass that moves the SRAM pins alone (commit bf84abf) | latest flop set by the partitions (612.2 ps routed in run top_correlated), SRAM arrivals | global route (run top_held_trial): latest flop 586.4 ps at SS, no longer a partition's; SRAM pins +19.6 ps at SS, the last pass gained nothing; setup -0.6 ps, hold +10.1 ps | runs/epoch_held.rst |
| Nets that share their buffer's name renamed before every routed extraction, not only in the final stage (commit 706f100) | ECO timing of the top (110 clock nets read in part or not at all) | routed top before the ECO (run top_held_routed): latest flop 593.0 ps, flat skew 73.7 / 66.2 ps, SRAM pins +13.9 / -10.5 ps, setup -19.7 ps, hold -2.5 ps, against 538.3 ps, 193.0 / 129.1 ps, -172.9 / -125.0 ps, -60.8 ps and -54.2 ps read with the clash | runs/epoch_held.rst |
| ECO setup repair without buffer removal (commit f518a9c) | the functional round's stop with GRT-0703 | routed top (run top_held_routed): the round repairs its 8 setup endpoints and 43 slew violations and routes the changes; not yet finished | runs/epoch_held.rst |

Known risks of these changes, from their runs: the global-route reading
of the baseline's skew (95.8 / 90.8 ps) fell well short of the routed
release run's (149.7 / 125.2 ps), so the new tree's figures may not hold
once routed, the latest flop reads 587.7 ps at global route against the
600 ps limit, setup into the SRAMs
reads -10.6 ps in a global-route session, hold buffers on partition-to-top
paths rise from 74 to 436, and the ECO's router stopped with DRT-1231 on
the partition in each forced trial. A top ECO round took 72 minutes in run
top_eco_rounds. In run top_scrub, with the scrubber, the balance did not
converge as in run top_clock_corners: 88.5 / 70.8 ps of spread and a latest
flop of 615.7 ps at global route, set by the engine's gated subtrees of
stages E2, U and P (runs/epoch_scrub.rst). Routed, that tree read 607.1 ps
and 129.5 ps of skew at SS in flat timing (run top_scrub_routed). The
ECO's router took 30 minutes a pass on the routed top for 37 changed nets.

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
| `make tree-correlation CORRELATION_DIR=... CORRELATION_RUN=...` | the top's clock arrivals as routed against the tree stage's estimate, from a routed top's build, written to flow/wta_top_tree_correlation.csv, which the tree stage reads |
| `make bench-backdoor` | the top bench's white-box runs (arrival_wrap), which reach inside the design; part of `make ci` |
| `signoff run signoff/wta_port.toml` | the full sign-off of a level, once its final database exists |
| `make signoff-scripts` | the project's own sign-off scripts (scan shift, four-state simulation, flat timing, shift select, targets) on the latest database of both levels (Ektara-WTA Sign-off Scripts, section 2) |
| `make test-signoff-scripts` | each of those scripts on a working and a broken input |
| `make signoff` | both levels rebuilt to GDS (the partition first), then the full sign-off of each level (the partition's while the top is built) and the scripts. It takes hours, so it runs outside CI |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff, with a manifest, each read back (Ektara-WTA Hand-off Views) |

Open items of the sign-off command stand in signoff/pending, and the scripts'
misses stand there too, under keys without a colon.
