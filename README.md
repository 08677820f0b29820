# Ektara-WTA

Ektara-WTA is the SMPTE ST 2110-21 wire-timing analyzer of a broadcast probe
chip. It follows the RTP flows that the host registers on eight 25 GbE ports,
stamps every packet from the time of day, and for each packet advances the
flow's network-compatibility bucket and virtual receiver buffer and bins its
RTP offset and inter-packet gap. Histograms, peaks and per-port counts leave on
the host's output stream once per interval. It is built in ASAP7 for a 1.0 GHz
core clock, as eight hardened port partitions (`wta_port`) and a top level
(`wta_top`) with 24 SRAMs in eight banks.

![Routed top level, run top_rebuilt](runs/wta_top_final.png)

The partition is signed off: its whole sign-off run on the layout of run
port_eco ends in SIGNOFF PASS. The top is not. Its whole run on the layout
of run top_rebuilt ends in SIGNOFF FAIL, with 21 checks passing, equiv, rtl,
crossings, routing and IR drop failing, and slack, clocks and electrical
open. Both levels were rebuilt from synthesis in a clean build folder, and
their flow inputs are those of commit 1898cc2 and of the current commit.
The partition was judged at commit 08072ff and the top at 1898cc2. The RTL
is frozen at commit 510d877 (Ektara-WTA Specification, section 12.6).

## Targets and results

The records of the runs are in runs/, and runs/runs.rst gives the commit of
each. Slack figures are sign-off's, one corner a session. The bench figures
come from commit 3f94670.

| Target | Limit | wta_port | wta_top | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS | FAIL (equiv, rtl, crossings, routing, ir; slack, clocks and electrical open) | port_eco, top_rebuilt |
| Setup at SS, func, OCV and uncertainty in | >= 0 at 1.0 GHz | +108.6 ps | -16.6 ps (8 endpoints) | port_eco, top_rebuilt |
| Hold, func, SS / FF | >= 0 | +47.1 / +15.1 ps | -11.0 ps (14) / -16.6 ps (222) | port_eco, top_rebuilt |
| Setup at SS, shift | >= 0 | +4,465.2 ps | +197.4 ps | port_eco, top_rebuilt |
| Hold, shift, SS / FF | >= 0 | +28.3 / +11.9 ps | -11.0 ps (17) / -16.7 ps (228) | port_eco, top_rebuilt |
| Engine rate, saturation run | >= 894 Mpps | | 999 | top bench, saturation |
| Dropped descriptors, workload run | 0 | | 0 | top bench, workload |
| Coverage, lines and branches | >= 90% | 100% / 98.6% | 99.7% / 98.1% | CI |
| Cells (estimate) | 24,000 / 18,000 | 21,184 | 40,123 own | placed_f8f7d06 |
| Starting utilization | 57% | 56.88% | | Ektara-WTA Specification, section 7 |
| Outline (um) | partition 1:2 | 53.082 x 106.380 | 610.254 x 298.890 | Ektara-WTA Specification, section 7 |
| Channels between partitions | <= 12 um | | 8.214 um | targets script |
| SLVT share | <= 35% | 2.9% | 11.5% | port_eco, top_rebuilt |
| Hold buffers, share of cell area | < 8% / < 10% | 7.39% | 9.06% | port_eco, top_rebuilt |
| core_clk insertion at every flop, both levels flat | <= 600 ps | 195 to 221 ps (partition alone) | 624.5 ps at SS, 424.0 ps at FF | flat timing |
| core_clk skew, both levels flat | <= 100 ps | | 142.5 ps at SS, 115.7 ps at FF | flat timing |
| SRAM offsets against the tree | <= 150 ps | | -75.6 ps at most | targets script |
| SRAM routed arrivals against the offset table | <= 20 ps | | +86.4 ps (SS), +109.3 ps (FF) | targets script |
| Static IR drop | 1.0% / 2.0% | 0.32% | VDD 2.64%, VSS within 2% | port_eco, top_rebuilt |

## Closed

- Specification, interface, integration notes, review table and model-checking
  record in doc/.
- Both Murphi models of the update pipeline pass (`make model`, outside CI).
- Full RTL of both levels, frozen at 510d877. Both benches pass every run on
  the RTL, the mutant bars pass at both levels, and coverage of lines and
  branches is above 90% at both levels and runs in CI.
- Constraints of both levels in the func and shift modes, scan chains
  stitched by location (4 in each partition, 16 at the top, with lockup
  latches), clock trees with the SRAM offsets and the partitions' own
  insertion planned in constraints/wta_top_offsets.csv.
- Both levels routed to GDS with no global-route overflow, and the
  partition's hand-off views written one corner a session.
- The partition signs off (run port_eco): SIGNOFF PASS on every check, with
  its ECO stage on the routed database.
- The project's scan shift and four-state simulations pass on both final
  netlists, and the hold-buffer, SLVT, channel and offset-plan targets pass.
- Size: the top's own cells (40,123 at synthesis in run top_rebuilt) lie
  within the locked ceiling of 78,600, twice the planned size of
  Ektara-WTA Specification, section 13.2.

## Open

- The top's sign-off run (run top_rebuilt, runs/top_rebuilt.rst):
  SIGNOFF FAIL with 21 checks passing, among them LVS, DRC, the power grid,
  power, sdc, constrained, exceptions, macros and levels. The crossings
  failure was mended in the top's configuration after the run (commit
  a5d431e), and a run of that check alone then passed. IR drop on VDD is
  2.64% against 2% at the north-east corner, 62 um beyond the last VDD bump
  row, after the mesh was doubled (3.71% before), and VSS passes. Clock-pin
  slew now passes, and the clocks check fails on the port skew of the scan_in lockup
  latches below (98 ps against 50 ps at SS). The remaining failures follow.
- The top's ECO stage stopped in its shift round. The round times shift mode
  with scan_en free and found 824 hold misses that sign-off's shift mode does
  not see. It inserted 2,458 hold buffers, and the incremental global route
  then ended congested (GRT-0116). The Makefile passes the top's routed
  database through the stage until the round times shift mode as sign-off
  does. The top's setup and hold misses above therefore stand unrepaired.
- The lockup latch that now takes each top chain into its partition (added
  for a flat shift-hold miss of -119 ps at partitions 4 to 7) makes the
  partitions' scan_in pins differ from the synthesised netlist and the RTL,
  so the equiv and rtl checks fail on them. The partition should meet that
  hold itself instead, for example with a scan_in hold budget in its shift
  constraints, and the latch then go.
- 8 M4 spacing violations, one in each bank, between the wire to the state
  SRAM's lowest pin and the peak SRAM below it, which it abuts. The router
  cannot clear them, and the stacked SRAMs need a gap of a few M4 tracks.
- The time bus's buffers (one BUFx3 for each bit across the die to all eight
  partitions) exceed the slew and capacitance limits on 50 pins. The
  global-route stage repairs slew only when timing fails.
- Flat timing of both levels (make signoff-scripts): core_clk setup at SS
  -43.8 ps on 120 endpoints, hold -11.0 ps at SS and -16.6 ps at FF,
  insertion 624.5 ps at SS against 600, skew 142.5 ps at SS and 115.7 ps at
  FF against 100. The top's tree target rose to 563.6 ps, the mean arrival
  at its own flops, against the 520 ps planned.
- Flat timing in shift mode fails on 8 endpoints (-519.1 ps at SS, -420.4 ps
  at FF): the rx to core crossing into each partition's FIFO reset
  synchronizer, whose D pin keeps an unconditional hold check while scan_en
  selects SI. It is no miss in shift, and the partition's shift constraints
  need a hold exception with its proof. The flat shift sessions also hold
  scan_en high at every clock gate's SE, so that OpenSTA passes no clock
  edge through the gates and most gated flops go untimed there.
- The SRAM clock pins arrive 86 ps (SS) and 109 ps (FF) after the offset
  table, because the tree stage aimed them at 100 ps before its own target
  of 563.6 ps rather than at the table's 420 ps. Against the tree they are
  within 76 ps.
- Mutant survivors that no short test reaches: counter and histogram
  saturation (65,536 events), the partition's tod-side snapshot phase after a
  tod reset, which the specification leaves free, one arbiter fairness
  register and one report guard that no output shows.
- `make signoff` has not run whole from a clean checkout. Its parts were run
  one by one on a clean build folder in this pass.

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
| `make signoff-scripts` | the project's own sign-off scripts (scan shift, four-state simulation, flat timing, targets) on the latest database of both levels (Ektara-WTA Sign-off Scripts, section 2) |
| `make test-signoff-scripts` | each of those scripts on a working and a broken input |
| `make signoff` | both levels rebuilt to GDS (the partition first), then the full sign-off of each level and the scripts. It takes hours, so it runs outside CI |

Open items of the sign-off command stand in signoff/pending, and the scripts'
misses stand there too, under keys without a colon.
