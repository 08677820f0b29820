Repeatable builds
=================

Two clean builds of the partition at one commit, in two build folders under
two worktree paths, must give the same database at every stage. At commit
354c529 they did not. This record gives the first stage that differed, its
cause, the fix and the builds that show it.

1. Runs
-------

Each run below built the partition from synthesis in an empty build folder.
Routing and the ECO stage ran on 8 threads in every run, as the Makefile
sets them, and the other stages on the threads given (make THREADS=N).

==============  =======  ==============  =======  ========================
Run             Commit   Worktree        Threads  Reached
==============  =======  ==============  =======  ========================
port_base       354c529  wt_base         6        GDS, views, pictures
port_rep        354c529  wt_rep          6        stopped during 6_3_route
port_repeat_a   0e48832  wt_repeat       4        GDS, views, pictures
port_repeat_b   0e48832  wt_repeat_b     4        GDS, views, pictures
port_repeat_c   0e48832  wt_repeat_c     4        GDS, views, pictures
==============  =======  ==============  =======  ========================

Each worktree is a folder of that name outside the checkout, with its build folder
beside it. Run port_repeat_c ran with one more environment variable than
the other two (RUN_NAME=port_repeat_c), for the reason given in section 3.
The three runs' view stages ran again at commit a6ac9b9 (section 5).

Files were compared byte for byte, the logs apart. Databases that differed
were written out in a session of their own as DEF, as a list of every
instance with its master, place and database id, as a list of every net
with its pins and id, and as each net's route guides.

2. Before the fix
-----------------

Runs port_base and port_rep give the same files up to 5_1_global.odb. The
first file that differs is 5_2_stitch.odb, while every report of the stage,
scan_chains.metrics among them, is equal. The two stitched databases hold
the same content. Their DEF is the same, and so is every instance's place
and every net's pins. They differ in database ids alone, on four lockup
latches and their output nets, as listed below.

=============  ================  ================
Database id    port_base         port_rep
=============  ================  ================
17361          scan_lockup_0_0   scan_lockup_1_0
17362          scan_lockup_1_0   scan_lockup_0_2
17363          scan_lockup_0_1   scan_lockup_0_0
17364          scan_lockup_0_2   scan_lockup_0_1
=============  ================  ================

The databases of 5_place, 6_1_cts, 6_1_shift and 6_2_grt carry the same
swap and nothing else. Their DEF, pins and route guides are equal, and so
is every report up to global route. The detailed router takes the nets in
id order, and from its track assignment on the two runs part, as its log
shows below.

==================================  ==================  ==================
6_3_route.log                       port_base           port_rep
==================================  ==================  ==================
Track assignment wires (DRT-0186)   13,594 / 19,971     13,550 / 20,017
Markers after the first pass        5,457               5,742
==================================  ==================  ==================

The wire pair is the vertical and horizontal wires of track assignment. Run
port_rep stopped during its route, so no routed database of it was
compared. Runs port_fixed and port_release, in the Release run record,
section Partition, also differed from the stitch stage on with equal stitch
reports, and their setup slack at sign-off by 2.7 ps. Their databases were
not kept, so the cause below is not confirmed on them.

3. Cause
--------

The stitch stage disconnects each scan_out port from its tie cell and then
removes the tie cells left without a load. It went through their nets as
``lsort -unique`` of the Tcl handles. A handle spells the object's memory
address, so the removal order followed the heap layout of the session. The
database hands out freed ids again, last freed first, and the lockup latches
made next took ids 17361 to 17364 in that order.

The heap layout moves with the strings that the session copies at its start
(the working folder and the whole environment) and with the thread count.
The stitch stage of commit 354c529, run on the 5_1_global.odb of run
port_base, gave the databases listed below. All of them have the same DEF.

==================================================  =====================
Session                                             5_2_stitch.odb (MD5)
==================================================  =====================
Run port_base, make, wt_base, 6 threads             c1ef2f57
Run port_rep, make, wt_rep, 6 threads               3501d3fd
Alone, 6 threads, working folder path of 11 to 15   3501d3fd
Alone, 6 threads, working folder path of 16 to 32   89979831
Make, 4 threads, wt_repeat and wt_repeat_b          89979831
Make, 4 threads, wt_repeat_c with RUN_NAME          c1ef2f57
Make, 4 threads, one variable of 128 characters     c42cb5e9
The fixed stage, in each session above              fea16bcc
==================================================  =====================

One session repeated six times, one after another or side by side, gave
the same database each time. A build therefore repeats in one shell and
folder and changes in another. Under the old stage, runs port_repeat_a and
port_repeat_b would have matched as well. Run port_repeat_c was therefore
started with one more variable, under which the old stage gives other ids.

4. Fix
------

The stitch stage keeps the tie nets in chain order, by name, and removes
them in that order (commit e83bd28). Elsewhere in the flow a handle serves
only as a dictionary key, whose order is the order of insertion, and no
handle is sorted.

Two stage outputs also carried the date they were written. KLayout writes
the date into the GDS library and cell headers, and OpenROAD's write_spef a
``*DATE`` line. Both reach the hand-off. The GDS is now written without
timestamps, and write_spef_undated in flow/common.tcl blanks the SPEF's date
in place, keeping its length (commit 0e48832).

The view stage sorts each pin's timing groups in the Liberty that
write_timing_model gives, by their text (commit a6ac9b9). OpenSTA keeps a
pin's setup, hold and clock-to-output figures in maps keyed by the clock
edge's address and writes the groups in that order. The stage stops if a
timing group lies deeper than the pin level or a line is lost.

5. After the fix
----------------

At commit 0e48832, runs port_repeat_a and port_repeat_b gave the same 115
files, byte for byte. Run port_repeat_c gave the same files but one,
wta_port_ff.lib. In it the timing groups of pin scan_en came in the order
core_clk, rx_clk, and in the other two runs rx_clk, core_clk, with the same
values. With the groups sorted (commit a6ac9b9), make ran the three view
stages of each build again on its unchanged 6_final.odb. The three builds
now give the same 115 files, byte for byte, listed below.

===================  ========================================================
Stage                Files
===================  ========================================================
Synthesis            1_synth.v, its statistics, the ABC constraint
Scan to placement    2_scan, 3_floorplan, 4_pdn, 5_1_global, 5_2_stitch and
                     5_place databases, 5_place.def
Tree and routing     6_1_cts, 6_1_shift, 6_2_grt, 6_3_route, 6_3_eco_shift
                     and 6_3_eco databases, the ECO rounds' SPEF
Final                6_final database, DEF, netlist, SPEF and GDS, the
                     stream's technology file
Views                LEF, netlist, both SDC, and the Liberty, SPEF and clock
                     insertion of SS, TT and FF
Other                60 reports, scan_chains.metrics, 15 content stamps, two
                     pictures
===================  ========================================================

The figures of the final stage are listed below beside those of run
port_base. The fix changes the ids of four latches, and so the route.

==========================  ==============  ==================================
Figure, final.metrics       port_base       port_repeat_a, _b and _c
==========================  ==============  ==================================
Setup WNS, SS and FF        +112.3 ps       +111.7 ps
Hold WNS, SS and FF         +16.1 ps        +16.0 ps
Hold buffers                4,264, 7.46%    4,264, 7.46%
Cells                       24,788          24,788
Router markers              0               0
==========================  ==============  ==================================

The routes took 2,459 s in run port_base and 3,603 s, 3,626 s and 1,952 s
in runs port_repeat_a, _b and _c, with other runs beside them.

6. Not checked
--------------

The builds were not repeated whole at commit a6ac9b9. Its change reaches
the view stage alone, and only that stage ran again. The top was not built
twice. Its stitch stage removes no tie cells, but its own scripts
(floorplan_top.tcl, cts_top.tcl) and its view stage, which now sorts the
top's Liberty as well, were not run. Builds at different thread counts were
not compared past global placement. Runs port_base and port_repeat_a (6
and 4 threads) give the same files up to 5_1_global.odb, after which the
fix changes the ids. The SPEF that scripts/signoff/views.tcl writes for the
sign-off run keeps its date.
