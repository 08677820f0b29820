==============================
Ektara-WTA Hand-off Views
==============================

1 Design
========

Chip integration takes each level of Ektara-WTA, the port partition
(wta_port) and the top (wta_top), as a set of views written from the
level's final database: GDS, LEF, Liberty at SS, TT and FF, the final
netlist, the extracted parasitics of each corner and the constraints of the
func and shift modes. The views are generated and none is committed.
``make handoff`` builds both levels, the partition first, writes the top's
views, copies every view into build/handoff/, writes a manifest beside them
and reads each view back with the tool that uses it. The target fails when
a view is missing or cannot be read, or when a timing session on the views
reads a worst slack more than 5 ps from sign-off's.

2 Views
=======

The files of each level are listed below, with LEVEL standing for wta_port
or wta_top, CORNER for ss, tt or ff and MODE for func or shift.

====================  ============================  ==============================================
File                  Written by                    Contents
====================  ============================  ==============================================
LEVEL.gds             6_5_gds (flow/gds.py)         layout streamed from 6_final.def with the
                                                    kit's cells, at the top with the eight
                                                    partition layouts
LEVEL.lef             7_views_ss (flow/views.tcl)   abstract with every used layer obstructed
                                                    whole apart from the pins, at the top
                                                    with the reserved M6 band opened by
                                                    7_views_band (scripts/handoff/
                                                    open_band.tcl)
LEVEL_CORNER.lib      7_views_CORNER                timing model of the corner
                      (flow/views.tcl)
LEVEL.v               6_4_final (flow/final.tcl)    final netlist, filler cells removed, tap
                                                    cells kept
LEVEL_CORNER.spef     7_views_CORNER                parasitics extracted in the corner's
                      (flow/views.tcl)              session
LEVEL_MODE.sdc        constraints/                  the committed constraints of the mode
====================  ============================  ==============================================

Both levels use the same view script. Each Liberty view is written in a
session that has only its own corner loaded, because with several corners
loaded write_timing_model gives every view the slow corner's
clock-to-output. The session reads the functional constraints with
::timing_model set, so that no driving cell is counted into the arcs. The
top's session of a corner reads the partition's Liberty of the same corner.

The partition's LEF obstructs M6 over the whole outline, which covers the
band reserved for the chip's capture buses (from one third to two thirds of
the height, 35.460 to 70.920 um). Its M6 supply straps, which are its VDD
and VSS pins, stop below and above the band. At the top the chip routes its
capture buses through the same band, which crosses the whole die at the
partitions' band (40.590 to 76.050 um in the top). The top's M6 obstruction
is therefore cut at the M6 blockage that the top's floorplan places across
the die, and the top's LEF leaves the band open on M6 alone. The top's LEF
also carries its power mesh as supply pins, which makes it about 16 MB.

The Liberty views take the operating points of the kit's cells, listed
below.

======  ========  ===========
Corner  Voltage   Temperature
======  ========  ===========
SS      0.63 V    100 C
TT      0.70 V    25 C
FF      0.77 V    0 C
======  ========  ===========

The kit has one set of extraction rules, so the three SPEF files of a level
differ only in their headers. Each is extracted before the session releases
the tied clock-gate enables (section 4.1), so it covers every pin of the
netlist. On run port_views the partition's SPEF equals the parasitics that
sign-off extracts from the same database, apart from the date and the
hierarchy divider in its header. The constraints source /opt/signoff/sdc.tcl,
which sets the port delays against the mean clock arrival of the layout,
and a user of the SDC needs that file too.

3 Manifest
==========

build/handoff/MANIFEST.tsv has one row for each view, with the columns
listed below.

===============  ============================================================
Column           Contents
===============  ============================================================
file             name in build/handoff/
bytes            size
sha256           checksum of the file
source           the file it was copied from
stage            the stage that wrote it (constraints for the SDC)
database         the file that stage read: 6_final.odb, or 6_final.def for
                 the GDS
database_sha256  checksum of that database
commit           git rev-parse HEAD when the folder was written
tree             clean, or dirty when git status lists any change or
                 untracked file
stages           current when make brought every stage up to date first, as
                 built when HANDOFF_FROM_BUILT=1 took build/ as it stood
===============  ============================================================

4 Read-back
===========

4.1 Sessions
------------

scripts/handoff/readback.tcl reads every view back in the sessions listed
below. Each session writes its log to build/handoff/readback/.

========================  ========  ===========================================
Session                   Tool      Views
========================  ========  ===========================================
layout LEVEL              KLayout   LEVEL.gds, LEVEL.lef (with the kit's
                                    technology LEF)
liberty LEVEL CORNER      OpenSTA   LEVEL_CORNER.lib
timing LEVEL MODE CORNER  OpenSTA   LEVEL.v, LEVEL_CORNER.spef, LEVEL_MODE.sdc
========================  ========  ===========================================

A timing session has one corner loaded, as sign-off has. It reads the
kit's cells and SRAMs of its corner and, at the top, the partition's
hand-off Liberty of the same corner. It links the netlist, reads the SPEF,
reads the mode's SDC with clocks propagated and on-chip variation, with
recovery, removal and clock-gating checks enabled, and reads the SPEF again.
It then finds the worst setup and hold path, which it writes to
timing_LEVEL_MODE_CORNER.paths.

Three settings decide whether such a session reads what sign-off reads.

- The SPEF is read without a name. OpenSTA keeps a SPEF read with
  read_spef -name apart from its corner, so every path is timed with pin
  loads and no wire, and report_parasitic_annotation -name still finds every
  driver annotated.
- One corner is loaded. With several, the SDC's at_mean_arrival picks one
  reference register for all corners, and the partition's MAC-stream hold
  takes the fast corner's rx tree at every corner, so the port delays are
  not those of a session of one corner.
- The SPEF is read again after the SDC. The SDC asks for clock arrivals
  before its driving cells and loads are complete, and the timer keeps the
  wire models of that moment until the SPEF is read again.

The kit's clock gates (the ICG cells) give their falling CLK to GCLK arc
the condition (ENA) + (!ENA * SE). Where ENA or SE is held at 1, the
condition holds, and OpenSTA disables the gate's arc without a condition,
which carries the rising edge. A gate held open passes no rising edge, and
the registers behind it are not timed. That is one gate tied open in the
partition's functional mode (3 registers) and every gate in shift mode,
where scan_en holds SE high (3,750 of the partition's 3,770 registers). The
session therefore reads a copy of the kit's sequential Liberty without that
condition, written to build/handoff/readback/liberty/, in which both edges
pass every gate. A chip team that times these views in OpenSTA needs the
same copy. The flow gets the same result by disconnecting those enables
while it times.

4.2 Checks
----------

Every view must be read without an error and without a warning that names
its file, and every view of a session that ends with an error fails. The
further checks are listed below.

============================  ===========================================================
Item                          Passes when
============================  ===========================================================
LEVEL.gds                     the one top cell is LEVEL, no cell is empty other than the
                              SRAMs (the kit has no layout for them), and the top holds
                              eight wta_port instances
LEVEL.lef                     macro LEVEL has an outline, pins, and VDD and VSS
LEVEL.lef:outline             the LEF outline equals the GDS outline to 1 nm
wta_port.lef:band             the M6 obstruction covers the band, and no M6 pin of the
                              LEF and no M6 shape of the GDS lies in it
wta_top.lef:band              the M6 obstruction leaves the band open across the die, at
                              the partitions' band as the GDS places them, and no M6
                              pin of the LEF and no M6 shape of the GDS lies in it
LEVEL_CORNER.lib              library LEVEL_CORNER holds cell LEVEL, its signal pins are
                              the LEF's, its time unit is 1 ps, and its nominal voltage
                              and temperature are those of the kit's cells at the corner
``LEVEL_*.lib:corners``       the largest clock-to-output delay (rising clock, smallest
                              load) falls from SS through TT to FF
LEVEL.v                       module LEVEL links, every instance has a timing view, and
                              the ports are the LEF's signal pins
LEVEL_CORNER.spef             the SPEF names design LEVEL, and report_parasitic_annotation
                              finds no unannotated or partially annotated driver
LEVEL_MODE.sdc:CORNER         at least one clock is defined, and setup and hold paths
                              are timed
LEVEL_MODE_CORNER:slack       the worst setup and the worst hold slack of the session
                              each lie within 5 ps of sign-off's figure for the mode and
                              corner
============================  ===========================================================

The physical-only tap and filler cells have no Liberty, so the timing
session declares them as empty modules. An input that nothing reads has no
wire to extract, so a driver with no load is counted apart and does not
fail the SPEF.

The slack item reads sign-off's figures setup_slack_MODE_CORNER_ns and
hold_slack_MODE_CORNER_ns from the report.json of the level's sign-off run,
by default build/signoff/LEVEL/, where make signoff leaves it. Each figure
is the worst slack of its kind over every check of the mode and corner,
output ports, removal and clock gating included, as is the session's. The
item fails where the report is missing or holds no such figure, where the
run read another 6_final.odb than the one the manifest names for LEVEL.v,
and where a file that a view was copied from (the SDC, and at the top the
partition's Liberty) was read with other content than the view's. The
read-back therefore follows make signoff on the same build.

5 Make targets
==============

The rules are in flow/handoff.mk. Its targets are listed below.

================  ==============================================================
Target            Runs
================  ==============================================================
handoff           both levels to GDS with their views, then handoff-readback
handoff-views     the top's views, the copies into build/handoff/ and the
                  manifest
handoff-readback  handoff-views, then the read-back of every view
test-handoff      handoff-views, then the read-back on good and broken views
                  (section 6)
wta_top-views     the top's LEF and Liberty of every corner
================  ==============================================================

HANDOFF_FROM_BUILT=1 assembles the folder from build/ as it stands. No stage
runs and no content stamp is checked, top views that are missing are still
written, every view is copied again, and the manifest marks the stages "as
built". The handoff target also depends on the level targets, so with that
variable it is run as ``make -o wta_port -o wta_top handoff
HANDOFF_FROM_BUILT=1``. HANDOFF_THREADS (2 by default) sets the OpenSTA
threads of the read-back, and HANDOFF_SIGNOFF (build/signoff by default)
the folder of the sign-off reports. Each session can also be run alone, as
in ``tclsh scripts/handoff/readback.tcl build/handoff timing:wta_port:shift:ff``.

6 Test
======

test-handoff (scripts/handoff/readback_test.tcl) runs the read-back on
copies of build/handoff/ in build/handoff_test/, in each of which one view
is broken. The good case must pass. Each other case must fail on its view
with the expected message, and no other view may fail apart from the checks
against the broken one. The cases are listed below. Named cases alone run
with ``tclsh scripts/handoff/readback_test.tcl build/handoff CASE ...``.

=======  ==================  ==========================================  ==============================
Case     View                Change                                      Expected failure
=======  ==================  ==========================================  ==============================
good     none                none                                        none
gds      wta_port.gds        the first half of the file alone            not read, unexpected end of
                                                                         file
liberty  wta_port_ss.lib     the first pin group loses its closing       not read, syntax error
                             parenthesis
spef     wta_port_ss.spef    the top's SPEF in its place                 written for design wta_top,
                                                                         unannotated drivers
band     wta_port.lef        the M6 obstruction keeps its lowest         part of the band open
                             quarter
topband  wta_top.lef         the M6 obstruction made whole again, as     the obstruction covers the
                             the abstract writes it                      band
netlist  wta_port.v          one logic instance takes a cell name that   an instance without a timing
                             no library holds                            view
sdc      wta_port_shift.sdc  an input delay on a port that the design    the warning that the port is
                             lacks                                       not found
corners  wta_port_ff.lib     the SS view under the FF view's name and    clock-to-output does not fall
                             operating point                             from SS to FF
slack    wta_port_ff.spef    every capacitance doubled (C_UNIT 2 PF)     FF slack more than 5 ps from
                                                                         sign-off's
stale    report.json         the partition's sign-off report with        not compared, the report is
                             another checksum for its database           of another database
=======  ==================  ==========================================  ==============================

The good case times the partition in both modes at all three corners and
compares each session with sign-off. The top is read back in its layout
session only, and its timing sessions are left to make handoff.

7 Results
=========

7.1 Release run
---------------

The views were written from the final databases of the release run, runs
port_release and top_release of commit 7347e9c, by make handoff in the same
checkout and build folder once its make signoff had ended. The manifest
lists 22 files at commit 7347e9c with every stage current. It calls the
tree dirty, since the run's --record had rewritten the run table of
figures. The times of each part are listed below, with OpenROAD on 6
threads for the top's views.

==============================  ==========  ===========
Part                            Time        Memory
==============================  ==========  ===========
wta_port views, each corner     24 to 27 s  0.96 GB
wta_top views, SS               121 s       6.1 GB
wta_top views, TT and FF        100 s each  5.5 GB each
wta_top LEF with the band open  8 s         1.7 GB
whole make handoff              590 s
==============================  ==========  ===========

Every one of the 28 items of the read-back of that time passed, and
test-handoff passed its 9 cases. Its timing sessions read each SPEF with
a name and all three corners at once, so their slacks were those of a
layout without wires (section 7.2), and they differed from sign-off's on
the same databases by up to 116 ps. Those figures are listed below, in ps,
for the record only.

===================  ===================  ===================  ===================
Constraints          SS setup / hold      TT setup / hold      FF setup / hold
===================  ===================  ===================  ===================
wta_port_func.sdc    173.4 / 1.4          240.9 / -4.8         278.1 / -8.9
wta_port_shift.sdc   4,506.5 / 38.8       4,568.7 / 20.8       4,600.8 / 12.8
wta_top_func.sdc     59.1 / -92.5         180.5 / -75.2        246.4 / -63.4
wta_top_shift.sdc    4,479.8 / 29.0       4,529.7 / 14.0       4,560.8 / 7.8
===================  ===================  ===================  ===================

7.2 Run port_views
------------------

Run port_views is the partition of a build of commit 354c529 (the release
flow with the ECO stage's date fix), with its views written again by the
view script of commit 2a39b9b and its own sign-off run (SIGNOFF PASS, 27
checks), whose figures equal run port_release's. The read-back
of that time, run on these views, read the figures of section 7.1 to the
tenth of a picosecond. The sessions of section 4.1 read the slacks listed
below, in ps, each equal to sign-off's to 0.1 ps.

===================  ===================  ===================  ===================
Constraints          SS setup / hold      TT setup / hold      FF setup / hold
===================  ===================  ===================  ===================
wta_port_func.sdc    112.3 / 47.2         221.6 / 29.3         261.9 / 16.1
wta_port_shift.sdc   4,466.4 / 47.2       4,537.9 / 29.3       4,575.8 / 16.1
===================  ===================  ===================  ===================

The settings were traced one at a time on the FF sessions of run
port_views, with the results listed below.

==================================================  ==================  ==================
Session                                             func setup / hold   shift setup / hold
==================================================  ==================  ==================
three corners, SPEF read with -name (release)       278.1 / -8.9        4,600.8 / 12.8
three corners, SPEF read without a name             261.9 / 16.1        4,575.8 / 20.5
one corner, kit Liberty as shipped                  261.9 / 16.1        4,575.8 / 20.5
one corner, clock gates mended (section 4.1)        261.9 / 16.1        4,575.8 / 16.1
sign-off                                            261.9 / 16.1        4,575.8 / 16.1
==================================================  ==================  ==================

The name on the SPEF accounts for the whole functional difference. In the
shift sessions with the kit's Liberty as shipped, 20 of the 3,770 register
clock pins had an arrival, and the worst hold came from those ungated
registers alone, 4.4 ps above sign-off's at FF and 4.8 ps at SS. Leaving out the second read of the SPEF or the settings of
on-chip variation and of the recovery and gating checks changed no figure
of the partition.

The top of the same build was timed by the sessions of section 4.1 on its
clock-tree database (6_1_cts.odb), whose netlist has no routing and so no
SPEF. Without wires they read the release read-back's top figures, listed
below in ps, which confirms the cause at the top too. The kit's Liberty as
shipped gave 8,467 of the top's 8,629 register clock pins an arrival in the
functional mode and 38 in shift mode, and the mended copy all 8,629 in
both.

==========================  ===================  ===================
Session                     SS setup / hold      FF setup / hold
==========================  ===================  ===================
release read-back, func     59.1 / -92.5         246.4 / -63.4
clock-tree database, func   60.0 / -92.5         246.4 / -63.4
==========================  ===================  ===================

Each partition session took 19 to 27 s on 4 threads. test-handoff's cases
gds, liberty, band, netlist, sdc, corners, slack and stale passed on these
views. The top's final database was not yet built, so the good, spef and
topband cases and the top's timing sessions were not run (section 8).

8 Limits
========

The points below are known and not mended.

- The partition's Liberty lists VDD and VSS as ordinary inputs, while the
  top's lists no supply pin. The read-back compares signal pins alone.
- The partition's Liberty view is an abstract of its boundary. It carries
  setup and hold at its pins, clock-to-output and the pins' clock insertion
  at each corner, written in the functional mode with scan_en free, and no
  path inside the partition, which the partition's own sign-off judges. The
  top's sign-off and the read-back time the partitions through this view
  alike, so they agree. Flat timing of both netlists (the project's
  flat_timing script) reads the top further from its targets than the views
  do: in the release run, setup at SS -47.6 ps flat against -32.9 ps at the
  top's sign-off, and hold at FF -26.2 ps flat against -19.8 ps.
- The top's own Liberty view carries its ports alone. The read-back times
  the top from its netlist and SPEF, not from that view.
- The top's timing sessions have not been run on a final top database with
  the settings of section 4.1, nor compared with a sign-off run of the top.
  The top's slack items are judged by the next make handoff after a make
  signoff of the top.
- The commit in the manifest is the checkout's when the folder was written.
  With HANDOFF_FROM_BUILT=1 the views may come from an older build, and the
  stages column says so.
