========================
Ektara-WTA Design Review
========================

1 First review
==============

The plan of Ektara-WTA was reviewed from the requirements and the plan alone,
before any design work, for faults in normal operation, at limits, on errors
and mode changes, and against the budgets. Each finding was shown with a case
that fails. The findings, their fixes in Ektara-WTA Specification and the test
or run that covers each are listed below.

======  ====================================  ========  ====================================  ========================
Item    Failing case                          Severity  Fix                                   Covered by
======  ====================================  ========  ====================================  ========================
DR-1    Two packets of one flow are granted   high      Tag, valid, rates, last arrival and   the top bench's runs
        one cycle apart. The second reads               epoch are taken at D from the         hazards and ordering
        the row before the first writes it,             youngest matching operation in        (Murphi cases M1 to M4
        so its gap and drain use the old                flight. Levels, bins, peaks and       and M6), the Murphi
        last arrival and its levels come out            counts are forwarded in E2, U and P   cycle model
        low. A packet granted within 5                  (Ektara-WTA Specification, section
        cycles of its flow's registration               6.5).
        fails the tag check on the old tag.
DR-2    A packet's write is dropped because   high      Every operation writes all three      the top bench's runs
        a later operation on its index is in            words of its row from its forwarded   hazards and ordering
        flight, and that operation, a tag               state. A tag miss writes the row      (Murphi cases M2, M4
        miss of an unregistered flow, writes            unchanged, and a sweep takes its      and M7), both Murphi
        nothing, and the update is lost. A              record from the forwarded row.        models
        sweep within 6 cycles after a packet
        loses the packet from both intervals
        in the same way.
DR-3    With peaks and counts in U, the       medium    Peaks and counts move to a stage P    routed timing of the
        distance-1 forward became a select,             with its own distance-1 forward.      distance-1 paths, in the
        an add, a clamp, a compare and a                Write-back is at cycle 7, the bank    run record of the top's
        select, more than the select, add               slot at distance 6 and the            first routed run
        and clamp that the requirements fix.            forwarding table at distances 2 to
                                                        6.
DR-4    host_out_tready is held low for 1 us  medium    wta_report keeps one record slot per  the top bench's run
        during a sweep. Each port's counter             port always free, and only the        host_stall
        report waits for host_out, the                  sweeper waits for host_out.
        descriptors queued behind it wait
        too, and all ports drop minimum
        frames after about 240 ns.
DR-5    After an rx reset alone the           medium    The rx side loads its last-toggle     the partition bench's
        last-toggle register restarts at 0              register from the synchronized        runs rx_reset, tod_reset
        and a snapshot up to 32 ns old is               toggle and stays invalid until a      and time_copy, the top
        loaded, and stamps run late by up to            snapshot with valid time.             bench's runs rx_reset
        12 rx cycles. After a tod reset                 Descriptors carry a time-valid flag,  and tod
        alone the toggle's reset acts as a              and the engine skips gap, drain and
        toggle and time 0 is loaded, which              offset for a packet without it.
        makes the next gap wrap.
DR-6    During a core reset the link          medium    wta_clock_gate ORs its domain's       the four-state
        buffer's clock gate is closed, and              synchronized reset into the enable,   simulation after reset,
        its valid bits and desc_ready keep              and each reset's minimum length       the partition bench's
        old values. A stale entry is granted            counts the gate's latch.              run reset_all, the top
        in the first cycle after reset, and                                                   bench's run resets
        the four-state simulation shows X on
        the grant.
DR-7    With desc_ready registered on the     medium    desc_ready is a register output of    the partition bench's
        partition side, the partition                   the top's link buffer and drives the  run backpressure
        advances a cycle late and a                     partition's link output enable
        descriptor is taken twice. Advancing            directly, with a derived budget.
        on the previous cycle's ready
        instead loses the descriptor shown
        when ready falls.
DR-8    Only M6 crosses the 126 um bank row   medium    The read return is an AND-OR chain    the top's global-route
        east-west, with about 1,690 free                that merges bank by bank along each   congestion and overflow,
        tracks. An OR tree at the engine                half, and only 448 read bits cross    in the run table
        brought about 2,272 read, write and             any cut. The engine band is at least
        address wires through the cut beside            60 um, sized from its wire count.
        the spine, and a 40 um engine band
        was nearly 90% full with through
        wires alone.
DR-9    An offset of 100 ps built from        medium    The offset table gives one planned    the offset check on the
        buffers at SS is about 54 ps at FF              arrival per corner, and the routed    routed top at SS and FF
        (BUFx12 60.5 ps at SS, 32.6 ps at               arrivals are compared at each. FF
        FF), 46 ps away from a single                   hold is quoted from the FF column.
        planned figure against the 20 ps
        limit.
DR-10   About 3,900 partition flops grow      low       The outline is sized at 57% of the    the floorplan check in
        from 0.292 to 0.365 um2 in scan                 synthesized area plus 0.073 um2 for   CI, placed utilization
        replacement, so an outline sized at             each flop.                            against 57%
        57% of the synthesized area starts
        at 59 to 64%.
DR-11   A PTP unit that corrects its          low       The residue adds 900 units for each   the top bench's run tod
        frequency with occasional advances              nanosecond of any advance of 0 to 15
        of 7 or 9 ns makes a fixed step of              ns, and the divider runs only after
        7,200 units drift by about 0.9 ticks            a larger or backward step.
        a second, or calls the divider
        10,000 times a second.
======  ====================================  ========  ====================================  ========================

Three findings led to no change, or to a partial one. They are listed below.

========  ====================================  ========  ====================================  ========================
Item      Finding                               Severity  Reason                                Covered by
========  ====================================  ========  ====================================  ========================
Ceilings  The locked cell ceilings (48,000 and  none      No change. The ceiling stops a        the first synthesis
          36,000) were read as relaxing the               runaway netlist at twice each         count in the README
          size estimates.                                 estimate, because synthesis settings
                                                          alone move the count by half. The
                                                          size is held to the estimate by the
                                                          count of the first synthesis, and
                                                          the planned size is corrected where
                                                          the design is still off it.
Depth     Choosing QUEUE_DEPTH from the cell    none      Partly changed. Any depth from 4 to   the top bench's runs
          count was read as adding logic to               16 meets the requirements, and the    workload and bank_stall
          reach a size.                                   depth is now the one nearest the
                                                          estimate among those at which no
                                                          descriptor is dropped.
Tree      Insertion delay and skew are not in   none      No change. The sign-off command       the flat timing script,
          the locked limits.                              counts one level's registers only.    both modes, SS and FF
                                                          The project's flat timing script
                                                          therefore measures both targets, and
                                                          a miss is listed as pending with its
                                                          figure.
========  ====================================  ========  ====================================  ========================

2 Second review
===============

The fixed plan was reviewed again in the same way, with the interfaces between
the units. The five cases that it found, and their fixes, are listed below.

======  ====================================  ========  ====================================  ========================
Item    Failing case                          Severity  Fix                                   Covered by
======  ====================================  ========  ====================================  ========================
SR-1    SRAM rows hold arbitrary data after   high      An init pass writes zero rows to all  the top bench's run
        power-up and after a core reset. A              2,048 indices in 256 cycles after     core_reset, the
        packet can hit a row with a stray               each core reset, with desc_ready and  four-state simulation
        valid bit and a matching tag, and a             host_in_tready low until it ends.     after reset
        sweep reports records of flows that
        were never registered.
SR-2    After a time step, and for the first  medium    An epoch of 1 to 7 advances at each   the top bench's run tod,
        packet after registration (last                 step and travels in the time bus,     the partition bench's
        arrival 0), the gap spans the step              the descriptor and the state word. A  run time_copy
        or the whole time count, and the                packet whose epoch differs from its
        levels drain fully and the gap lands            row's, which is 0 after
        in the wrong bin.                               registration, is a first packet,
                                                        without gap or drain.
SR-3    Forwarding the arrival of the         high      Each operation in flight carries the  the top bench's runs
        youngest matching operation is wrong            last arrival and epoch that it will   hazards and ordering
        when that operation is a tag miss, a            write, and D takes them from the      (Murphi cases M1, M2
        packet without valid time or a                  youngest match.                       and M4), the Murphi
        registration, since none of them                                                      cycle model
        writes its own arrival.
SR-4    Truncating each packet's drain to     medium    The drain is the difference of        the top bench's run
        whole level units loses up to one               floor(r x arrival / 2^16) at the two  drift
        unit a packet, so a flow whose drain            arrivals, computed from the last
        per gap has a fractional part climbs            arrival's low 16 bits and the gap,
        by that much each packet.                       and loses no fraction.
SR-5    With host_out stalled past the end    medium    The next mark waits for the expiry,   the top bench's run
        of an interval, the next mark comes             the end of the sweep and all records  host_stall
        while the sweep or the port records             of the previous interval. The
        of the previous interval are still              interval record flags the extension
        pending, and counts merge and a                 and gives the length used.
        sweep starts over an unfinished one.
======  ====================================  ========  ====================================  ========================

3 Runs at release 1.0
=====================

Every row above was run again at the release commit 7347e9c. The benches ran
inside the sign-off runs of the release run (runs port_release and
top_release), the scripts inside its make signoff, and the Murphi models
with make model on a clean checkout of the same commit. The results are
listed below.

==============================  ===============================  ===============================================
Run                             Rows                             Result at commit 7347e9c
==============================  ===============================  ===============================================
Top bench: hazards, ordering,   DR-1, DR-2, DR-4, DR-5, DR-6,    pass, all 12 runs of the top's bench check
host_stall, rx_reset, tod,      DR-11, Depth, SR-1 to SR-5       (top_release), init from random SRAM rows
resets, core_reset, workload,                                    included
bank_stall, drift, init
Partition bench: rx_reset,      DR-5, DR-6, DR-7, SR-2           pass, all 12 runs of the partition's bench
tod_reset, time_copy,                                            check (port_release)
reset_all, backpressure
Murphi models                   DR-1, DR-2, SR-3                 pass, 4,039,602 states (flow operations) and
                                                                 3,429,338 states (pipeline), no error
Four-state simulation           DR-6, SR-1                       pass, every control output known after reset,
                                                                 RTL and netlist of both levels
Routed timing of the            DR-3                             met: the top's 9 setup misses at SS end at
distance-1 paths                                                 host_out_tdata and at the engine's intake
                                                                 registers, none on a forwarding path
Global-route congestion         DR-8                             no overflow; M6 at 28.5% (top_release)
Offset check                    DR-9                             fails: SRAM pins +21.2 ps at SS and +69.5 ps
                                                                 at FF against 20 ps (targets script)
Floorplan check, utilization    DR-10                            the floorplan check passes in CI; placed
                                                                 utilization 56.6% against the sized 57%
                                                                 (port_release)
Cell count                      Ceilings                         21,184 and 39,741 cells against 42,400 and
                                                                 78,600 (release run's synthesis)
Flat timing script              Tree                             fails: skew 149.7 ps at SS and 125.2 ps at
                                                                 FF against 100 ps; insertion 598.8 ps passes
==============================  ===============================  ===============================================

The two rows that fail are open items of release 1.0, listed with their
figures and attempts in the record of the release run.

4 Review of the core clock tree at both corners
===============================================

The change of the core clock tree (the branches as trees, sink clusters
balanced, the balance made at SS and FF on global-route parasitics in the
tree stage, and the FF column of the offset table derived from the tree) was
reviewed from the requirements and its plan alone, before it was built. The
findings, what was done about each and the run that covers it are listed
below. Run top_clock_corners is the top's tree stage and global route on the
partition of the baseline build, judged at global route.

======  ====================================  ========  ====================================  ========================
Item    Failing case                          Severity  Fix                                   Covered by
======  ====================================  ========  ====================================  ========================
CR-1    An SRAM pin trimmed in whole stages   high      A fine stage (BUFx6f, 14.6 ps at SS,  run top_clock_corners:
        of 23.8 / 14.3 ps ends up to 11.9 ps            8.0 ps at FF) halves the step. The    -16.1 ps at SS, -14.6
        from its plan at one corner, which              routed arrivals are judged on the     ps at FF at global
        leaves 8 ps of the 20 ps limit for              next full run.                        route; routed not yet
        the drift from estimate to route.                                                     run
CR-2    A split gate's clusters hang on one   medium    Dropped with the split: the split     run top_clock_corners
        planned net of about 227 um, whose              trees put the engine's clusters at    (first attempt, see the
        wire delay does not scale at FF and             590 to 609 ps at SS before any        run record)
        brings back the fault of the old                stage, 90 ps over the latest gate
        partition branch.                               unsplit. The tree builder's sink
                                                        clusters are balanced at their leaf
                                                        buffers instead.
CR-3    Partition flops brought onto the      medium    No change to the plan; the hold is    run top_clock_corners:
        top's target lose 50 to 90 ps of                measured at global route by class     hold by class and hold
        hold on the 808 descriptor paths from           and its hold buffers counted.         buffers by source (436
        the partitions into the top.                                                          against 74, +14.4 ps)
CR-4    Hold at SRAM inputs and desc_ready    medium    The estimates are restated with the   run top_clock_corners:
        quoted at group centres, without the            tolerance band; desc_ready is closed  hold at SRAM inputs by
        tolerance band and OCV.                         by the tree stage's hold repair.      bank and at desc_ready
CR-5    The top's hold-buffer share is not    medium    Hold buffers reported by source at    run top_clock_corners:
        derived; the new sources could take             global route against the baseline,    7.67% against 7.40%
        most of the 2 points left.                      with 9.5% as the point to revisit.
CR-6    The minimax choice of stages can end  low       The budget is restated with the fine  run top_clock_corners:
        a group 18.3 ps from its plan, not              stage: at most 11 ps at the worse     spread 62.0 ps at SS
        12, for a corner mismatch of 15 ps.             corner for a mismatch of 15 ps.       and 61.4 ps at FF
CR-7    The partition branch needs 10 stages  low       Found in the first attempts (9        run top_clock_corners
        at 60 um, and arrives later than the            stages, 370 ps). The branch uses 125
        313 ps it is due.                               um segments of BUFx16f, 5 stages,
                                                        335 ps, and the tree is planned at
                                                        545 ps.
CR-8    Raising the target has no ceiling     low       The FF target moves by 0.601 of the   the tree stage's log
        and no rule at FF.                              SS move; above 561 ps the stage
                                                        warns.
CR-9    Stages below a split gate make its    low       No split gates. A gate's shared       the tree stage's class
        clock earlier than its flops, so the            stages stay at its clock input.       stages
        enable's setup shrinks.
CR-10   The split rule does not follow from   low       Every gate with more than one sink    the tree stage's report
        the stated spread.                              cluster is balanced by cluster; the   of gates over 35 ps
                                                        stage names gates over 35 / 25 ps.
CR-11   The SRAM derate does not scale with   low       No change: the 10% derate is the      none beyond the setup
        the cells, so the loop figures at SS            sign-off rule for a typical-only      report by unit
        rest on it.                                     view; the loop figures are marked
                                                        as estimates.
CR-12   The arrival basis of the tree stage   low       Both read the late rising arrival     run top_clock_corners:
        and the offset check may differ by              with the 5% derate; compared at       equal to 0.01 ps on
        the 5% derate.                                  global route.                         every SRAM pin
======  ====================================  ========  ====================================  ========================
