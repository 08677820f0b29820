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
a view is missing or cannot be read.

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
differ only in their headers. The constraints source /opt/signoff/sdc.tcl,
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

====================  ========  ===============================================
Session               Tool      Views
====================  ========  ===============================================
layout LEVEL          KLayout   LEVEL.gds, LEVEL.lef (with the kit's
                                technology LEF)
liberty LEVEL CORNER  OpenSTA   LEVEL_CORNER.lib
timing LEVEL func     OpenSTA   LEVEL.v, LEVEL_CORNER.spef of all three corners,
                                LEVEL_func.sdc
timing LEVEL shift    OpenSTA   LEVEL_shift.sdc
====================  ========  ===============================================

A timing session loads the kit's cells and SRAMs at all three corners and,
at the top, the partition's hand-off Liberty of each corner. It links the
netlist, reads each corner's SPEF, then the mode's SDC with clocks
propagated, and finds the worst setup and hold path at every corner. Those
paths are written to timing_LEVEL_MODE.paths.

4.2 Checks
----------

Every view must be read without an error and without a warning that names
its file, and every view of a session that ends with an error fails. The
further checks are listed below.

========================  =============================================================
Item                      Passes when
========================  =============================================================
LEVEL.gds                 the one top cell is LEVEL, no cell is empty other than the
                          SRAMs (the kit has no layout for them), and the top holds
                          eight wta_port instances
LEVEL.lef                 macro LEVEL has an outline, pins, and VDD and VSS
LEVEL.lef:outline         the LEF outline equals the GDS outline to 1 nm
wta_port.lef:band         the M6 obstruction covers the band, and no M6 pin of the
                          LEF and no M6 shape of the GDS lies in it
wta_top.lef:band          the M6 obstruction leaves the band open across the die, at
                          the partitions' band as the GDS places them, and no M6
                          pin of the LEF and no M6 shape of the GDS lies in it
LEVEL_CORNER.lib          library LEVEL_CORNER holds cell LEVEL, its signal pins are
                          the LEF's, its time unit is 1 ps, and its nominal voltage
                          and temperature are those of the kit's cells at the corner
``LEVEL_*.lib:corners``   the largest clock-to-output delay (rising clock, smallest
                          load) falls from SS through TT to FF
LEVEL.v                   module LEVEL links, every instance has a timing view, and
                          the ports are the LEF's signal pins
LEVEL_CORNER.spef         the SPEF names design LEVEL, and report_parasitic_annotation
                          finds no unannotated or partially annotated driver
LEVEL_MODE.sdc            at least one clock is defined, and setup and hold paths
                          are timed at every corner
========================  =============================================================

The physical-only tap and filler cells have no Liberty, so the timing
session declares them as empty modules. The flow extracts the layout with
the enables of tied-high clock gates taken off their tie nets, because
OpenSTA passes no clock edge through such a gate, and the timing session
does the same before it reads the SPEF. An input that nothing reads has no
wire to extract, so a driver with no load is counted apart and does not
fail the SPEF.

The read-back judges whether a view can be read and agrees with the others.
It does not judge slack, which is the sign-off command's. The slacks that
it prints are its own, on the hand-off views, and are not sign-off figures.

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
threads of the read-back.

6 Test
======

test-handoff (scripts/handoff/readback_test.tcl) runs the read-back on
copies of build/handoff/ in build/handoff_test/, in each of which one view
is broken. The good case must pass. Each other case must fail on its view
with the expected message, and no other view may fail apart from the checks
against the broken one. The cases are listed below.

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
=======  ==================  ==========================================  ==============================

7 Results
=========

The views were written from the final databases of the release run, runs
port_release and top_release of commit 7347e9c, by make handoff in the same
checkout and build folder once its make signoff had ended. The manifest
lists 22 files at commit 7347e9c with every stage current. It calls the
tree dirty, since the run's --record had rewritten the run table of
figures. The partition's final ECO round ran again before the views (43 s),
because its copied database kept an older date (section 8). The times of
each part are listed below, with OpenROAD on 6 threads for the top's views.

==============================  ==========  ===========
Part                            Time        Memory
==============================  ==========  ===========
wta_port views, each corner     24 to 27 s  0.96 GB
wta_top views, SS               121 s       6.1 GB
wta_top views, TT and FF        100 s each  5.5 GB each
wta_top LEF with the band open  8 s         1.7 GB
whole make handoff              590 s
==============================  ==========  ===========

Every one of the 28 items of the read-back passed. The worst slacks that
its sessions read are listed below, in ps.

===================  ===================  ===================  ===================
Constraints          SS setup / hold      TT setup / hold      FF setup / hold
===================  ===================  ===================  ===================
wta_port_func.sdc    173.4 / 1.4          240.9 / -4.8         278.1 / -8.9
wta_port_shift.sdc   4,506.5 / 38.8       4,568.7 / 20.8       4,600.8 / 12.8
wta_top_func.sdc     59.1 / -92.5         180.5 / -75.2        246.4 / -63.4
wta_top_shift.sdc    4,479.8 / 29.0       4,529.7 / 14.0       4,560.8 / 7.8
===================  ===================  ===================  ===================

test-handoff ran next on the same views (261 s, the partition's ECO round
again included). The good case passed its 17 items, and each of the eight
broken views failed as section 6 expects: test-handoff 9 passed, 0 failed.

8 Limits
========

The points below are known and not mended.

- The partition's Liberty lists VDD and VSS as ordinary inputs, while the
  top's lists no supply pin. The read-back compares signal pins alone.
- In shift mode the constraints hold scan_en high, which holds every clock
  gate's SE high, so OpenSTA passes no clock edge through the gates and the
  shift sessions time only the registers without a gate.
- The read-back's sessions read the views with their own settings, not
  sign-off's: the worst functional hold at the top is -92.5 ps at SS in the
  read-back of the release run, against sign-off's +23.4 ps at SS on the
  same databases (-89.2 ps against -11.0 ps in run top_rebuilt), and the
  partition's hold reads -8.9 ps at FF against sign-off's +16.1 ps. The
  read-back judges only whether each view reads; the differences have not
  been traced.
- In the release run's build the partition's final ECO round, whose output
  is a copy of the routed database, kept that database's date, so make ran
  the round again at every call. A commit after the release sets the
  copy's date.
- The commit in the manifest is the checkout's when the folder was written.
  With HANDOFF_FROM_BUILT=1 the views may come from an older build, and the
  stages column says so.
