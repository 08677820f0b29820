Top rebuilt for the closure
===========================

The top was built again from its scan stage to GDS (run top_closure) on the
views of run port_closure, with the flow inputs of commit c1d5c41, in a clean
build folder. Its inputs changed from run top_rebuilt as follows.

- Scan: no entry lockup latches. The partition meets its scan_in hold and its
  view carries the check (run port_closure).
- Floorplan: each peak SRAM six M4 tracks (0.288 um) below the state SRAM, for
  the 8 M4 spacing markers at the abutting pair.
- Time bus: each of the 124 bits is a chain of one fixed BUFx2 repeater over
  each partition's pin (992 repeaters), in place of one BUFx3 across the die.
- Power: supply bumps over the whole die (72 a rail, a row and a column more),
  and the M9 straps placed from the bump columns.
- Clock tree: gate balancing counts a stage at no less than 23 ps and rounds
  down, so that gates no longer overshoot their target.
- Shift rounds time with scan_en and scan_mode held, opening the clock gates'
  SE pins, and the ECO stage runs at the top again. Slew and capacitance are
  repaired at global route in every run.

Stages
------

The stages and their times are listed below (routing on 12 threads, the rest
on 8, with other runs beside them).

==============  ==========  ============================================================
Stage           Time        Result
==============  ==========  ============================================================
5_1_global      179 s       timing-driven global placement, 992 fixed repeaters
5_3_place       38 s        34 slew repairs (236 buffers), setup repair
6_0_gates       22 s        subtrees of the core and tod clock gates
6_1_cts         459 s       gates balanced with 432 delay buffers (729 before); core
                            tree target 521.9 ps at SS against the planned 520 ps
                            (563.6 ps before); 10,847 hold buffers
6_1_shift       56 s        1,984 hold buffers for the shift mode
6_2_grt         442 s       no overflow, 5 slew repairs, 186 hold buffers
6_3_route       3,499 s     15,794 markers after the first pass, 0 at the end
6_3_eco_shift   84 s        5 hold buffers (-32.9 ps on 2 endpoints)
6_3_eco         2,838 s     setup at SS -79.7 ps and hold at FF -29.3 ps (337) read
                            on the routed top; 852 cells, 815 of them hold buffers,
                            and the block routed again, 0 markers
6_4_final       229 s       fill and extraction
6_5_gds         36 s        the partition's and the kit's layouts merged
==============  ==========  ============================================================

The gates' own latencies were 301.6 to 460.1 ps before balancing (the
slowest gate 56 ps faster than in run top_rebuilt), and the tree stage took
521.9 ps as its target, set by the SRAM and partition branches. The flop
tree was then delayed by two root stages to 523.7 ps, and every SRAM clock
pin came within 10.6 ps of its target of 423.7 ps at that stage.

Results
-------

The flow's figures of the final database are listed below (extracted
parasitics, SS and FF in one session, core_clk).

==========================  ==================  ==================
Figure                      top_rebuilt         top_closure
==========================  ==================  ==================
Setup WNS, SS               -16.6 ps (8)        -49.1 ps (22)
Setup WNS, FF               +198.1 ps           +167.5 ps
Hold WNS, SS                -11.0 ps (14)       +24.9 ps
Hold WNS, FF                -16.6 ps (222)      -18.5 ps (3)
Hold buffers                12,488, 9.06%       13,532, 9.80%
SLVT share                  11.5%               11.4%
Router markers              8                   0
Electrical violators        58                  0
==========================  ==================  ==================

The ECO's functional round read setup at SS -79.7 ps on the routed top and
repaired it on the routed wires, and routing the whole block again then
took back 30 ps of it. The worst path runs from host_out_tready through a
100.7 ps HB1xp67 hold buffer, which the shift stage placed for the port's
shift-mode hold, to a clock gate of the report unit whose clock arrives early
by its balancing stages.

Sign-off
--------

``signoff run -j 11 --record signoff/wta_top.toml`` took 81 minutes::

   FAIL  equiv        6 of 7 items passed
         fail pending/macros: nothing fails under the pending row
         wta_top:equiv:macros: remove the row
   FAIL  rtl          7 of 8 items passed (the same, row wta_top:rtl)
   FAIL  routing      6 of 7 items passed (the same, row wta_top:routing)
   FAIL  clocks       13 of 14 items passed (the same, row wta_top:clocks)
   FAIL  electrical   13 of 14 items passed (the same, row wta_top:electrical)
   OPEN  slack        32 of 36 items passed
   OPEN  ir           1 of 2 items passed
         error drop/VSS: power.sources: ['M9', 17.627, 3.945] lies on no
         wire of VSS
   SIGNOFF FAIL wta_top (not signed off): 22 passed; failed: equiv, rtl,
   routing, clocks, electrical; open: ir, slack

Equiv, rtl, routing, clocks and electrical now pass on the design. Each
failed only because the run's checkout still held the pending row of its
earlier miss, and the rows are removed. The port skew of core_clk is 15.7 ps
at SS against 50 ps, the clock-pin slew 43.0 ps against 60 ps, the worst
slew 285.6 ps against 320 ps, and no router marker or spacing violation is
left at the SRAMs.

The slack items that miss are listed below.

===================  ===========  =========  ====================================================
Item                 Slack        Endpoints  Path
===================  ===========  =========  ====================================================
setup/func/SS        -64.7 ps     25         host_out_tready to u_report.u_gate_out_data.u_icg/ENA
hold/func/FF         -18.5 ps     2          u_link2.desc_ready to u_port2/desc_ready
hold/shift/TT        -5.0 ps      1          host_in_tlast to u_host.beat_last D
hold/shift/FF        -23.2 ps     10         host_in_tlast to u_host.beat_last D
===================  ===========  =========  ====================================================

Static drop on VDD is 1.04% (7.3 mV) against 2.0%, from 2.64% in run
top_rebuilt, with the bump row and column that were missing. VSS was not
judged: the bump generator put feed points 8 um below the lowest VSS bump
row, under the end of the M9 strap, which pdngen ends at its last M8 crossing
(y = 5.28 um). The generator now keeps only feed points that lie on a strap
of their rail (commit b63919c). A run of the ir check alone on this layout
with the new file (``signoff run --only ir``, 1,223 s) gave::

   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row wta_top:ir
   VDD: Worstcase IR drop: 7.30e-03 V, Percentage drop: 1.04 %
   VSS: Worstcase IR drop: 1.01e-02 V, Percentage drop: 1.45 %

Both rails are within the top's 2.0%, and with the partition's 0.31% and
0.32% the two levels' worst drops sum to 1.35% on VDD and 1.77% on VSS
against 3%. The row wta_top:ir is removed.

Project scripts
---------------

``make signoff-scripts`` on the final databases of runs port_closure and
top_closure, at commit c1d5c41, with every gated flop now clocked in every
flat session:

=================================  ========================  ========================
Item                               top_rebuilt               top_closure
=================================  ========================  ========================
scan_shift, fourstate              PASS                      PASS
shift_select                       (new)                     PASS
Flat setup, func, SS               -43.8 ps (120)            -136.3 ps (137)
Flat hold, func, SS / FF           -11.0 / -16.6 ps          +24.9 / -23.8 ps (109)
Flat hold, shift, SS / FF          -519.1 / -420.4 ps (8)    -466.7 / -383.4 ps (1,776 / 1,783)
Flat insertion, SS / FF            624.5 / 424.0 ps          585.9 / 398.5 ps
Flat skew, SS / FF                 142.5 / 115.7 ps          150.5 / 130.3 ps
SRAM arrivals against the table    +86.4 / +109.3 ps         +24.9 / +76.9 ps
Hold buffers, partition / top      7.39% / 9.06%             7.46% / 9.80%
=================================  ========================  ========================

The worst flat setup path is the sign-off path above, 72 ps worse flat: the
flat session takes host_out_tready's input delay from the mean arrival over
both levels' flops, 556 ps against the top's own mean. Insertion now passes
(600 ps). The skew runs from the bank's read_last flops at 435.4 ps to
u_port0's FIFO reset synchronizer at 585.9 ps. The flat shift-mode hold
misses are the crossing FIFO's core-side D pins, which now that every gated
flop is timed include the FIFO's output register. Commit 11f199a, made after
this build, removes those checks in the partition's shift constraints with
the shift_select proof. The SRAM pins arrive within 25 ps of the table at SS,
but 77 ps late at FF, because the tree stage balances them at SS alone.

What limits the top now
-----------------------

- The shift stage repairs hold on the top's functional input ports
  (host_in_*, host_out_tready, tod_ns), whose capture registers are clocked
  after the mean arrival that the port budgets count from. In shift mode
  scan_en holds those scan flops on SI and every clock gate open, so those
  D and enable checks are false there. The hold buffers placed for them
  (about 2,100, runs/top_hold_classes.rst) cost the functional setup path
  above. They need an exception with its proof in the top's shift
  constraints.
- The top's tree-stage hold repair used the partition's 20 ps margin
  (10,847 buffers). Commit 6c66ddf gives the top 10 ps.
- The ECO's functional round routes the whole block again when anything
  changed (2,559 nets here), which took back 30 ps of its setup repair and
  2,838 s.
- The core tree follows the plan at SS (target 521.9 ps), but its flat skew
  is 150.5 ps. runs/top_clock_study.rst gives the changes that reach 520 ps
  with 40 ps to spare: one trunk wire repair, the multiplexer on SLVT, the
  partition branch as a tree on M6 and M7, and balancing on routed
  parasitics. The FF column of the offset table needs its own balancing.

Not checked
-----------

The whole sign-off run was made once, at commit c1d5c41's configuration,
whose pending rows were stale. Commits 11f199a, 6c66ddf and 5b9548a are not
in this layout.
