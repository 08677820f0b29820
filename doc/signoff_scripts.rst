==============================
Ektara-WTA Sign-off Scripts
==============================

1 Design
========

The sign-off command judges each level on its own. Five scripts of the
project measure the targets that it does not: a scan shift through every
chain, a four-state simulation after reset, flat timing across both levels,
a proof that the hold exceptions of the shift constraints cover only data
that a flop never takes in shift, and the remaining targets of the
requirements (SRAM clock offsets, hold buffers, SLVT share, channels and
clock-tree slew). They live in scripts/signoff/ and run with tclsh from the
project's root. The scripts are listed below.

================  =============================================  ===========================
Script            Targets                                        Tools
================  =============================================  ===========================
scan_shift.tcl    every chain of both levels shifts a pattern    openroad (trace), Icarus
fourstate.tcl     no control output unknown after reset          Icarus
flat_timing.tcl   setup and hold by clock, a clock at every      sta
                  register, core_clk insertion and skew, both
                  modes, SS and FF
shift_select.tcl  each flop whose D pin has a hold exception     sta
                  in shift takes SI while scan_en is high, and
                  every check that a hold-exempt input port
                  reaches is such a flop or a clock gate that
                  passes the clock while scan_en is high
targets.tcl       offset plan, routed SRAM arrivals, hold        openroad
                  buffers, SLVT, channels, clock-tree slew
================  =============================================  ===========================

Each script prints one line per target, PASS or FAIL with its figure, and a
last line with its verdict. It exits with 1 when any target fails and with 0
when all pass. A file that is missing, a tool that stops and a report that
cannot be read are failures, never passes. Lines that start with "note:" say
where the figures come from and what was left out. Each script takes levels
as arguments (wta_port, wta_top, both by default) and writes its work to
build/signoff_scripts/. Sessions run one at a time or two side by side
(SIGNOFF_THREADS, 2 by default).

2 Make targets
==============

The scripts are run by make with the targets listed below. Each target
runs all of its parts even when one of them fails, and fails at the end
if any did.

====================  ==========================================================
Target                Runs
====================  ==========================================================
signoff-scripts       scan_shift, fourstate, flat_timing, shift_select and
                      targets, once each on both levels
test-signoff-scripts  every test in tests/signoff/ (section 9)
signoff               the partition to GDS with its views, then the top to GDS,
                      then the sign-off command on signoff/wta_port.toml and on
                      signoff/wta_top.toml, then signoff-scripts
====================  ==========================================================

signoff-scripts prints the lines of each script and its time in seconds,
and a last line that names the scripts that failed. In make signoff a
build that fails stops the target before any check, because the checks
would otherwise judge an older database. The command judges the partition
first, since the top's levels check reads the partition's run.

SIGNOFF_THREADS and the overrides of section 3.2 pass through make. A
level that is being rebuilt is judged from a copy of its database, so that
no script reads a file while the flow writes it::

    make signoff-scripts SIGNOFF_DB_wta_top=build/signoff_scripts/inputs/wta_top/5_place.odb

3 Inputs
========

3.1 Databases and views
-----------------------

Each script reads the latest database of a level, which is the one with the
highest stage number in build/LEVEL/ (6_2_grt.odb after 5_place.odb, for
example). The netlist and parasitics of that database are written once into
build/signoff_scripts/views/LEVEL/ and written again when the database is
newer. A routed database is extracted with the kit's rules. Before routing
the parasitics are estimated from placement, and every figure says so. A
database of a stage before the clock tree (synth, scan, floorplan, pdn,
global, stitch, place) has no tree, and figures that need one fail with that
reason.

3.2 Overrides
-------------

The variables below replace the default inputs. The tests use them, and make
can use them to point the scripts at other databases.

===================================  ===================================================
Variable                             Replaces
===================================  ===================================================
SIGNOFF_DB_<level>                   the level's latest database
SIGNOFF_NETLIST_<level>              the netlist written from the database
SIGNOFF_SPEF_<level>                 the parasitics written from the database
SIGNOFF_STAGE_<level>                the stage of a given netlist, which has a clock
                                     tree unless it names a stage before the tree
SIGNOFF_SDC_<level>_<mode>           constraints/<level>_<mode>.sdc
SIGNOFF_OFFSETS                      constraints/wta_top_offsets.csv
SIGNOFF_PARTITION_LIB_<corner>       build/wta_port/wta_port_<corner>.lib
SIGNOFF_RTL_DIR                      rtl/
SIGNOFF_WORK                         build/signoff_scripts/
KIT_LIB_DIR                          build/kit/lib/, the run-time copies of the kit's
                                     Liberty views
===================================  ===================================================

4 Scan shift
============

4.1 Chain trace
---------------

The chains are traced through the netlist itself. openroad links the
partition's netlist as a module of the top's, so that the top's chains are
followed through every partition. A walk starts at scan_in[k] and passes
buffers and inverters to the next chain element, which is the SI pin of a scan
flop, the D pin of a lockup latch (DLLx1) or scan_out. Functional loads on the
same nets are passed by. A chain fails when a net reaches no element or more
than one, when it meets an element twice, or when it ends on another chain's
scan_out. The trace counts the flops, the lockup latches and the inversions
(each SDFH flop inverts, since it has only QN).

A partition has 4 chains. The top has 16, and chain 2N + k must hold chains 2k
and 2k + 1 of u_portN, whole and in order, with top flops beside them and no
flop of another partition. The trace also counts the level's scan flops, and
every one must lie on a chain.

4.2 Shift simulation
--------------------

Icarus simulates the netlists with the kit's cell models from
$FLOW_HOME/platforms/asap7/verilog/stdcell, including its clock gate ICGx1.
Run-time copies give the models every threshold flavor, since the kit ships
RVT only, and define each primitive once. They are kept in
build/signoff_scripts/models/ and written again whenever common.tcl, which
generates them, changes. In the copies each flop and latch output has 10 ps
of delay, because with zero delay a bit races through a flop whose clock
comes one buffer later. The SRAMs use the models of section 5.2.

The testbench holds scan_en (and scan_mode at the top) high and pulses every
clock pin that scan_clk reaches: core_clk, rx_clk and tod_clk at the
partition, scan_clk at the top. It shifts 64 random bits into each chain,
then zeros. A chain passes when scan_out first becomes known after exactly
as many shifts as the chain has flops and then shows all 64 bits, each
inverted where the chain inverts.

5 Four-state simulation
=======================

5.1 Stimulus
------------

Each level runs twice in Icarus, once from its RTL and once from its netlist
(with the partition's netlist inside the top). Every reset is held low for
64 ns from time 0, the specification's minimum length, and the run then
lasts 480 ns, which covers the top's init pass of 256 core_clk cycles. The
clocks run at their periods with different phases. The inputs are driven by
role, as listed below.

========================  ===============================================================
Role                      Inputs
========================  ===============================================================
Clock                     core_clk (1.0 ns), rx_clk and rxN_clk (2.56 ns), tod_clk (8 ns)
Reset                     every reset input (core_rst_n, rx_rst_n, rxN_rst_n, tod_rst_n)
Low                       scan_en, scan_mode, scan_clk, the valids, tlast, tuser,
                          time_valid, interval_mark
High                      desc_ready, host_out_tready
Counting                  tod_ns, from 1 s in steps of 8 ns at each tod_clk edge
Unknown                   every data input (tdata, tkeep, the time bus, scan_in)
========================  ===============================================================

5.2 Checks
----------

The control signals are sampled at every falling core_clk edge from the end
of reset to the end of the run, and each must be 0 or 1 at every sample. The
partition's is desc_valid. The top's are host_in_tready, host_out_tvalid and
host_out_tlast, and at each u_portN the link and time controls desc_valid,
desc_ready, interval_mark and time_valid.

The SRAM models (scripts/signoff/fakeram_models.v) stand in for the kit's
three macros. Their rows start unknown. A write replaces the row, where the
kit's model ORs into it, and read data is unknown after an edge without chip
enable. A write with an unknown enable or address makes its row unknown.

6 Flat timing
=============

6.1 Sessions
------------

One sta session is run for each mode (func, shift) and corner (SS, FF), so
that no corner's latency reaches another. Each session reads the corner's
Liberty of the cells and SRAMs, links the top's netlist with the partition's
netlist as its module, reads the top's constraints of the mode, and reads the
top's parasitics and the partition's under each u_portN (read_spef -path).
Clocks are propagated once the databases have a tree.

A clock gate whose ENA is driven by a tie-high cell passes no rising edge in
sta, which would leave its flops without a clock arrival. Each session
therefore disconnects such enables at both levels after linking, as the flow
does while it times, and records the number released. In the shift mode the
top's constraints hold scan_en high, and sta then passes only the falling
clock edge through any gate whose SE pin scan_en drives, so the rising-edge
flops behind it have no clock. Shift sessions therefore also disconnect the
SE pin of every clock gate, as the flow's shift hold repair does, and record
that number too. An SE pin driven by a tie cell is kept, so that a gate tied
open in the netlist shows as flops without a clock.

The partition's own exceptions (the crossing, reset and scan bounds) are read
again under each instance. Their pins and cells take the instance's path, and
their clocks the top clock on the same pin (rx_clk becomes rxN_clk). Clocks,
uncertainty, derates, drivers, loads, port delays and case analysis come from
the top's constraints only. An exception on a partition pin is left to the
top's constraints, and one that matches nothing in the flat design stops the
session.

An exception of the top's constraints whose -from or -to is a partition pin
(the reset bounds into each u_portN) matches no path once the levels are
flat, and sta warns of it only. Such pins are counted from the session's log
and named in a note. Their paths are then timed as the rest of the flat
design is.

6.2 Figures
-----------

Setup and hold are reported by capturing clock as the worst slack, the total
negative slack and the number of failing endpoints. Failing endpoints of a
bound that has no capturing clock (a set_max_delay to a pin or to an
unclocked port) are reported under the name unclocked. Setup is judged at SS
and hold at SS and FF. Setup at FF is printed as a note. When
FLAT_SETUP_PATHS or FLAT_HOLD_PATHS names a folder, each session also writes
the ten worst setup or hold paths of each clock there, as
MODE.CORNER.setup.txt or MODE.CORNER.hold.txt, with full clock paths.

A register without a clock arrival has no setup or hold check, so its paths
would pass unseen. In every session the clock pin of every flop and latch of
both levels must see both edges of a clock, counted from the clock's
source. The item MODE/CORNER/clocked fails otherwise and names up to five
such pins. The released ENA and SE pins of each session are given in a
note.

In the func mode the latest rising arrival of core_clk is read at the clock
pin of every flop of both levels and at every SRAM clock pin. Only paths that
start at the clock's source count, so that an enable arriving at a gated
clock is left out. Insertion is the largest of these arrivals, within 600 ps.
Skew is the spread of the arrivals of every flop and pin that has no row in
the offset table, within 100 ps. A flop or SRAM clock pin that core_clk does
not reach fails the item func/CORNER/clocked as well.

7 Shift select
==============

7.1 Claim
---------

In the shift mode every scan flop takes SI, so its D pin cannot corrupt the
shift, and a hold exception to that pin removes no check that matters. The
script proves this claim for each flop whose D pin has a hold exception in
the level's shift constraints. It fails when any of the following is not
met.

* The flop's cell is a scan flop. The next_state of its one ff group in the
  Liberty view follows D for some inputs while SE is low, and for no inputs
  while SE is high. Every assignment of the other inputs of the function is
  evaluated.
* The flop's SE pin is driven from the port scan_en through buffers and
  inverters only, and the number of inverters is even. A cell counts as a
  buffer or an inverter when it has one input and its output function is
  that input or its inverse.
* Each pin pattern of the exceptions matches at least one pin of the
  netlist.

7.2 Exceptions read
-------------------

The shift constraints of the level (constraints/LEVEL_shift.sdc, or
SIGNOFF_SDC_LEVEL_shift) are the only source of the flops. They are run in a
safe interpreter in which the object queries return their patterns and every
other command does nothing. A set_false_path with -hold, or with neither
-setup nor -hold, and a set_multicycle_path with -hold are hold exceptions.
The pin patterns of their -to, -rise_to and -fall_to options that end in /D
give the flops. This covers the exceptions from the reset ports to the first
stage of each reset synchronizer, as well as one without -from, such as the
one below::

    set_false_path -hold -to [get_pins {u_async_fifo.u_write_reset_sync.first_stage*/D}]

A hold exception that ends on no D pin is counted in a note and not judged.
A level whose constraints have no hold exception to a D pin is named in a
note, since it has nothing to prove.

7.3 Netlist
-----------

The netlist is the one written from the level's latest database (section
3.1), with the partition's netlist linked as a module at the top. The
Liberty views are those of the kit at SS, and the file that holds each
flop's cell is read for its next_state. The script prints one line per flop,
naming its cell, its next_state and the buffers and inverters from scan_en.

8 Targets
=========

8.1 Offset table
----------------

The offset table, constraints/wta_top_offsets.csv, is read by the clock-tree
stage of the flow and by this script. It is a CSV file whose lines starting
with # are comments and whose fields hold no commas. Its columns are listed
below.

==============  ==========================================================================
Column          Content
==============  ==========================================================================
group           name of the row; the first row is "tree"
pins            clock pins of the row, as patterns joined by semicolons
                (u_bank3/u_hist.u_mem/clk)
path            the path that the offset serves, and the paths that pay for it
offset_ps       the planned offset against the tree target at SS, in ps (negative is
                early)
arrival_ss_ps   planned latest rising arrival at SS, in ps from the core_clk port
arrival_ff_ps   the same at FF
==============  ==========================================================================

The tree row gives the target arrival of every flop without an offset. The
targets script writes the table again with routed_ss_ps and routed_ff_ps
columns into build/signoff_scripts/targets/wta_top/offsets_routed.csv.

8.2 Checks
----------

The checks are listed below. Each is made at each level where it applies,
and the clock figures at SS and FF.

===============  ===============================================================================
Target           Check
===============  ===============================================================================
offset_plan      each row's offset_ps, and its planned arrivals at SS and FF against the tree
                 row's, within 150 ps
offsets          the routed arrival of each SRAM clock pin within 20 ps of its row's plan,
                 and its offset from the mean arrival of the top's core_clk flops without
                 offset within 150 ps, at SS and FF; every row must match a pin
hold_buffers     area of the buffers named hold_buffer_<N> (the flow's hold repair) or
                 hold<N> (OpenROAD's own name), under 8% of the standard-cell area of the
                 partition and 10% of the top's
slvt             SLVT cells at most 35% of the standard cells
channels         the gaps between neighbouring partitions of the top's row at most 12 um
clock_slew       where a mode's constraints set set_max_transition -clock_path, the slew at
                 every pin of that clock's tree (buffers, inverters, multiplexers, clock
                 gates and register, SRAM and partition clock pins) within the limit, in
                 each mode and corner
===============  ===============================================================================

Standard cells exclude macros, partitions, tap cells, fill and decap. The
clock-slew limit is taken from the constraints as they are read, and a mode
whose constraints set none is named in a note. The targets can be run one at a
time by naming them as arguments.

9 Tests
=======

Each script is tested in tests/signoff/ on an input that meets its targets and
on one that is broken on purpose. The inputs are in tests/cases/signoff/. The
tests are listed below.

=====================  ========================================  ================================================
Test                   Working input                             Broken input and expected failure
=====================  ========================================  ================================================
scan_shift_test.tcl    a stand-in partition with four chains,    the clock gate of chain 1 has its test enable
                       with a clock gate, a lockup latch, an     tied low (the chain traces whole and fails in
                       inverter and functional loads             simulation), and chain 3 ends at its flop
                                                                 (trace fails)
fourstate_test.tcl     a partition whose desc_valid is reset     desc_valid holds itself and is never reset
                       through a synchronizer
flat_timing_test.tcl   two stand-in partitions behind a top      the partition's clock passes eight delay cells,
                       with two buffers of partition tree, the   so insertion, skew and hold fail. A
                       same with the second buffer replaced by   set_max_delay of 20 ps to a pin without a
                       a clock gate whose ENA is tied high       clock fails as unclocked setup, and one to a
                       (both gates are released), and that gate  partition pin is named in a note. A clock gate
                       with its SE on scan_en (released in       whose SE is tied high is not released, so its
                       shift); every register has a clock, and   four flops fail as having no arrival in every
                       each session writes its worst paths       session and are named. With ENA free and SE
                                                                 tied high, sta passes only the falling edge,
                                                                 and the flops fail alike.
shift_select_test.tcl  a stand-in partition whose two            the first stage's SE tied low, or taken
                       synchronizer stages have hold             through one inverter; a pattern that matches no
                       exceptions in shift, SE taken through a   pin; the kit's Liberty views with D and SI
                       buffer and two inverters and straight     swapped in the RVT scan flop's next_state, so
                       from scan_en; a second stand-in whose     that both flops follow D while SE is high; the
                       hold-exempt ports reach a scan flop and   port-reached flop's SE tied low; a port that
                       a clock gate's enable                     reaches an output port; the clock gate's
                                                                 statetable edited so that SE high passes ENA
targets_test.tcl       clean copies of both levels' latest       unplaced buffers named like hold buffers (12%),
                       databases, an offset table within the     40% SLVT, u_port7 6 um further east, an offset
                       limit and a loose clock-path limit        of 180 ps and a clock-path limit of 5 ps
models_test.tcl        cell models written after common.tcl,     cell models older than common.tcl, which
                       which are kept                            generates them, must be written again
=====================  ========================================  ================================================

A test passes when every working item passes, every broken item fails, and
each run exits with the matching status. The targets test needs placed
databases of both levels.
