Run port_views
==============

Run port_views is the partition of a build of commit 354c529, whose
sign-off figures equal run port_release's, with its hand-off views written
again by the view script of commit 2a39b9b. It was made to find why the
hand-off read-back's slacks differed from sign-off's on the same databases.
The partition's sign-off run (``signoff run signoff/wta_port.toml -j 4``)
ends in::

   SIGNOFF PASS wta_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The lock check is not applicable because the run was made in a checkout of
its own, beside which the locked limits do not stand.

Diagnosis
---------

The read-back of commit 354c529 reads these views as it read the release
run's, to the tenth of a picosecond::

   PASS wta_port_func.sdc        3 clocks, worst setup/hold slack in ps: SS 173.4/1.4, TT 240.9/-4.8, FF 278.1/-8.9

Its worst FF hold path shows no wire delay on any net, and its clock-to-Q
of 34.9 ps is that of an unloaded output (49.9 ps with the SPEF). The
session had read each corner's SPEF with read_spef -name, which OpenSTA
keeps apart from the timing corner, while report_parasitic_annotation -name
found every driver annotated. The same three-corner session with the SPEF
read without a name gives SS 112.3/47.2 and FF 261.9/16.1, sign-off's
figures. In the shift sessions a second fault stood behind the first:
scan_en holds every clock gate's SE at 1, the kit's ICG arcs then stop the
rising edge, and only 20 of the 3,770 register clock pins had an arrival.

Fix
---

Commit c492493 runs one session for each level, mode and corner, reads the
SPEF without a name and again after the SDC, and reads the kit's clock
gates with the falling arc's condition removed. Commit 2a39b9b extracts the
SPEF before the view session releases the tied gate enables, so that the
SPEF covers the ENA pin of the tie net of u_time_copy.u_gate_tod_control.
The figures before and after, in ps, are listed below.

==================  ==================  ==================  ==================
Mode and corner     Read-back before    Read-back after     Sign-off
==================  ==================  ==================  ==================
func SS             173.4 / 1.4         112.3 / 47.2        112.3 / 47.2
func TT             240.9 / -4.8        221.6 / 29.3        221.6 / 29.3
func FF             278.1 / -8.9        261.9 / 16.1        261.9 / 16.1
shift SS            4,506.5 / 38.8      4,466.4 / 47.2      4,466.4 / 47.2
shift TT            4,568.7 / 20.8      4,537.9 / 29.3      4,537.9 / 29.3
shift FF            4,600.8 / 12.8      4,575.8 / 16.1      4,575.8 / 16.1
==================  ==================  ==================  ==================

The view SPEF of each corner now equals sign-off's extraction of the same
database apart from the date and divider in its header. Of the views, only
the FF Liberty changed in its bytes, with the arcs of scan_en in another
order. The old view script, run on 2 threads, wrote the same bytes as the
new one, and the build's views had run on 6.

The top of the same build had reached its clock tree (6_1_cts.odb). Its
netlist, timed by the new sessions without a SPEF, reads func SS setup
60.0 ps and hold -92.5 ps and func FF 246.4 ps and -63.4 ps, against the
release read-back's 59.1 / -92.5 and 246.4 / -63.4 ps, so the top's
read-back differed from sign-off for the same reason. With the kit's
Liberty as shipped, 8,467 of the top's 8,629 register clock pins had an
arrival in the functional mode and 38 in shift mode; with the mended copy,
all 8,629.

Not checked
-----------

The top's final database of this build was not ready, so the top's timing
sessions on its views, their comparison with a sign-off run of the top, and
test-handoff's good, spef and topband cases were not run.
