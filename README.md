# Ektara-WTA

Ektara-WTA is the SMPTE ST 2110-21 wire-timing analyzer of a broadcast probe
chip. It follows the RTP flows that the host registers on eight 25 GbE ports,
stamps every packet from the time of day, and for each packet advances the
flow's network-compatibility bucket and virtual receiver buffer and bins its
RTP offset and inter-packet gap. Histograms, peaks and per-port counts leave on
the host's output stream once per interval. It is built in ASAP7 for a 1.0 GHz
core clock, as eight hardened port partitions (`wta_port`) and a top level
(`wta_top`) with 24 SRAMs in eight banks.

<img src="runs/wta_top_final.png" alt="Routed top level, run top_candidate" width="480">

Neither level is released. The partition is signed off: its layout of run
port_fixed (commit 95bfc26) gives SIGNOFF PASS, 28 checks, once
runs/signoff.csv carries the exception figures that its constraints gained
with commit 11f199a (renewed with `--record --only sdc,constrained,exceptions`
on that layout). The top is not
signed off. The release-candidate run, one `make signoff` from a clean
checkout of commit ebecea9 (runs port_candidate and top_candidate), failed
at the partition on a fault of the ECO stage, which commit 95bfc26 fixes,
and the top built on that partition misses setup and hold (below). The RTL
is frozen at commit 510d877 (Ektara-WTA Specification, section 12.6).

## Targets and results

The records of the runs are in runs/, and runs/runs.rst gives the commit of
each. Slack figures are sign-off's, one corner a session. Figures that rest
on the SRAM models, which have only a typical view, are estimates. The top's
figures come from run top_candidate (commit ebecea9), whose sign-off run was
stopped for lack of memory after judging 20 of its checks (17 passed) (runs/release_candidate.rst).

| Target | Limit | wta_port | wta_top | Run |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS | no verdict: stopped with drc, electrical and slack failing and 10 checks not judged | port_fixed, top_candidate |
| Setup at SS, func, OCV and uncertainty in | >= 0 at 1.0 GHz | +115.0 ps | -32.9 ps (9 endpoints) | port_fixed, top_candidate |
| Hold, func, SS / FF | >= 0 | +47.0 / +15.9 ps | +23.4 / -19.8 ps (3) | port_fixed, top_candidate |
| Hold, shift, FF | >= 0 | +15.9 ps | -19.8 ps (3, the same partition pins) | port_fixed, top_candidate |
| Engine rate, saturation run | >= 894 Mpps | | 999 | top bench, saturation |
| Dropped descriptors, workload run | 0 | | 0 | top bench, workload |
| Coverage, lines and branches | >= 90% | 100% / 98.6% | 99.7% / 98.1% | sign-off coverage check |
| Cells (ceiling, twice the planned size) | 42,400 / 78,600 | 21,184 | 39,741 own (its synthesis is that of run top_closure, bit for bit) | port_fixed, top_candidate |
| Die area (goal at RTL freeze) | 5,647 / 182,399 um2 | 5,646.9 um2 | 182,399 um2 | port_fixed, top_candidate |
| SLVT share | <= 35% | 2.9% | 11.8% | flow reports |
| Hold buffers, share of cell area | < 8% / < 10% | 7.46% | 8.00% | flow reports |
| Max slew | <= 320 ps | passes | 327.5 ps at FF (16 pins) | port_fixed, top_candidate |
| core_clk tree target at SS | 520 ps planned | | 520.6 ps | top_candidate |
| core_clk insertion at every flop, both levels flat | <= 600 ps | | 598.8 ps at SS, 411.8 ps at FF | flat timing |
| core_clk skew, both levels flat | <= 100 ps | | 149.7 ps at SS, 125.2 ps at FF | flat timing |
| SRAM routed arrivals against the offset table | <= 20 ps | | +21.2 ps (SS), +69.5 ps (FF) | targets script |
| Static IR drop | 1.0% / 2.0% | VDD 0.31%, VSS 0.32% | VDD 1.04%, VSS 1.45% (run top_closure; not judged in top_candidate) | port_fixed, top_closure |

## Closed

- Specification, interface, integration notes, hand-off description, review
  table and model-checking record in doc/.
- Both Murphi models of the update pipeline pass (`make model`, outside CI).
- Full RTL of both levels, frozen at 510d877. Both benches pass every run on
  the RTL, the mutant bars pass at both levels, and coverage of lines and
  branches is above 90% at both levels and runs in CI. One mutant survives
  at each level, neither visible at any output (below).
- Constraints of both levels in the func and shift modes. In the shift mode
  the top's functional inputs are asynchronous, bounded by one scan_clk
  period without hold checks, and the crossing FIFO's core-side D pins have
  no hold check; the shift_select script proves on the netlists that no
  value reaches a capture while scan_en is high. That removed the shift
  stage's hold buffers on those paths (45 in run top_candidate, 1,984 in run
  top_closure) and the top's setup miss behind one of them (-64.7 ps).
- Scan chains stitched by location (4 in each partition, 16 at the top), and
  the core tree built to the planned 520 ps (520.6 ps in run top_candidate).
- The partition signs off (run port_fixed), meeting the hold of its own
  scan_in pins and carrying that check to the top in its timing view.
- The top's hold buffers are 8.00% of its cell area (9.80% before), and its
  routing has no router marker.
- `make handoff` writes and reads back the views of both levels, the top's
  LEF with the reserved M6 band open for the chip's capture buses.
- Size: both levels lie within the locked ceilings.

## Open

- The release: no `make signoff` from a clean checkout has passed at both
  levels. The next one runs at the fixed commit.
- Top setup at SS, -32.9 ps on 9 endpoints (u_report.slot_valid to
  host_out_tdata), and hold at FF, -19.8 ps on 3 (u_linkN.desc_ready into
  u_port4, u_port2 and u_port5). Both met the ECO's margins in its own
  timing and were lost when the ECO routed every net again. A trial that
  routes only the changed nets is in runs/release_candidate.rst.
- Top DRC, from the partition's layout of run port_candidate, and 16 pins
  over the 320 ps slew limit at FF (up to 327.5 ps, multiplexer inputs on
  one select net that the ECO did not repair).
- Flat timing of both levels (run top_candidate on port_candidate): setup
  -47.6 ps at SS on 78 endpoints and hold -26.2 ps at FF on 9 (the top's
  misses above, read flat); insertion 598.8 ps passes, with 1.2 ps to spare.
- Flat skew and the SRAM arrivals (skew 149.7 ps at SS and 125.2 ps at FF against 100; SRAM pins +21.2 ps at SS and +69.5 ps at FF against 20, since the tree stage balances them at SS alone). A
  re-balance on extracted parasitics projects 81.7 ps at SS and 79.6 ps at
  FF (runs/top_clock_rebalance.rst) and is not in the flow yet.
- Mutant survivors that no output shows: at the partition, the reset value
  of the time copy's tod-side toggle; at the top, the report unit's send
  guard, which the sweeper's credits make redundant.

## Release 1.0

Release 1.0 is not declared. It needs one `make signoff` from a clean
checkout that signs off both levels, or lists every miss with its figure and
cause after three recorded attempts, and that run has not been made at the
current flow.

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
