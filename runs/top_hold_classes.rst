Hold buffers of the rebuilt top by path class
=============================================

The routed top of run top_rebuilt holds 12,488 hold buffers, 728.5 um2 or
9.06% of its 8,039.9 um2 of standard cells, against the 10% limit. This
study sorts them by the path that each one serves and by the stage that
inserted it, and looks for the causes of the largest classes. It changes
nothing in the flow or the layout. The flow of that run (commit 1898cc2)
repaired hold with a 20 ps margin at the tree stage and in the shift stage,
and 10 ps at global route.

Method
------

scripts/hold_classes.tcl reads the final database with its extracted
parasitics, one mode and corner a session. A buffer belongs to the first
stage database (6_1_cts, 6_1_shift, 6_2_grt) that holds its name within
10 um of its place, because each stage renames its new buffers with the
first free index. For every buffer the session reads the worst hold slack
through it with the test ports held as the mode's constraints hold them,
then with scan_en free, with scan_mode free, and with both free, as the
repair stages leave them. At FF it also traces the worst hold path through
each buffer with both ports free. The summary takes as the buffer's binding
path the worse of the two modes at FF, and its class from that path's
endpoint: a flop's SI, a lockup latch or a partition's scan_in is scan
shift, a synchronizer's first stage a crossing, an SRAM pin at either end
SRAM, a partition pin at either end the partition boundary, a top port at
either end the ports class, and the rest, which end at top flops' D pins,
functional. The sessions and the summary were run as follows::

   env LEVEL=wta_top BUILD_DIR=build/wta_top FLOW_HOME=/opt/orfs/flow \
       KIT_LIB_DIR=<kit>/lib PARTITION_LIB=<partition>/wta_port_ss.lib THREADS=2 \
       HOLD_DB=<top>/6_final.odb HOLD_SPEF=<top>/6_final.spef \
       HOLD_STAGES="cts=<top>/6_1_cts.odb shift=<top>/6_1_shift.odb grt=<top>/6_2_grt.odb" \
       HOLD_MODE=func HOLD_CORNER=FF HOLD_PATHS=1 HOLD_OUT=build/studies/hold \
       openroad -no_init -no_splash -threads 2 -exit scripts/hold_classes.tcl

   (the same with HOLD_MODE=shift HOLD_CORNER=FF HOLD_PATHS=1, and with
   HOLD_CORNER=SS HOLD_PATHS=0 in both modes)

   env HOLD_STEP=summary HOLD_OUT=build/studies/hold \
       openroad -no_init -no_splash -threads 2 -exit scripts/hold_classes.tcl

Here <top> and <partition> are the build folders of the run and <kit> the
kit folder beside them. The FF sessions took 21 and 25 minutes, the SS
sessions 3 minutes each, all under 6 GB.

Classes
-------

The buffers by class and stage are listed below. The tree stage's 10,037
and the shift stage's 2,155 lost 47 and 30 to the setup repair at global
route, which then added 373. No buffer's worst path ends at or starts from
an SRAM pin or ends at a synchronizer's first stage, so the SRAM and
crossing classes are empty.

=====================  ======  ======  ======  ======  =========  =========
Class                  Tree    Shift   Global  Total   Area um2   Share of
                       stage   stage   route                      cell area
=====================  ======  ======  ======  ======  =========  =========
Scan shift             5,390   201     19      5,610   327.1      4.07%
Functional, top flops  4,009   262     346     4,617   269.2      3.35%
Top ports              463     1,662   0       2,125   124.3      1.55%
Partition boundary     128     0       8       136     7.9        0.10%
SRAM, crossings        0       0       0       0       0          0
All                    9,990   2,125   373     12,488  728.5      9.06%
=====================  ======  ======  ======  ======  =========  =========

A walk through each buffer's fanout, through buffers and logic, gives the
same class for 10,283 buffers. Of the rest, 1,897 feed an SI pin directly
and D pins through logic, 187 reach SRAM inputs through logic while their
worst path ends at a flop, and 119 start at a port behind logic, which the
walk back through buffers does not pass. The class follows the path that
needs the buffer.

The functional mode times the same 12,465 buffers whatever the test ports
hold, because the flops' SI checks do not depend on scan_en. The other 23
sit between the scan_in ports and the lockup latches, which the functional
constraints bound as crossings. In the shift mode, scan_en free puts all
12,488 on a timed path and scan_mode free adds none: no buffer's slack
changes with scan_mode, in either mode or corner. The shift constraints
define scan_clk alone, so the multiplexers pass one clock whatever their
select. With scan_en held, OpenSTA passes no clock edge through the gates
and only 34 buffers are timed, so the shift mode's own need could not be
read with the ports held.

Causes
------

The binding paths of each class are summed below (FF, test ports free).
Raw slack leaves out the path's own hold buffers. A path needs its buffers
because of skew when the raw slack is negative and the skew added back
makes it positive. It holds unbuffered when the raw slack is already
positive, so that its buffers serve the repair margin alone.

=================  =====  ======  =======  =======  ===========  ===========  ==========  =======
Class, mode        Count  Across  Skew     Raw      Skew across  Skew in one  Holds       Buffers
                          gates   mean ps  mean ps  gates        gate         unbuffered  on path
=================  =====  ======  =======  =======  ===========  ===========  ==========  =======
Scan, func         5,587  91      3.1      +10.4    65           265          5,257       1.1
Scan, shift        23     23      71.7     -42.2    21           0            2           4.3
Functional, func   4,612  4,603   30.8     -1.0     1,939        0            2,673       2.1
Functional, shift  5      5       30.2     +3.4     2            0            3           1.4
Ports, shift       2,125  2,125   139.4    -128.7   2,125        0            0           16.6
Partition, func    136    136     115.6    +41.1    0            0            136         1.0
=================  =====  ======  =======  =======  ===========  ===========  ==========  =======

For the ports class the launch is the register that the input delays count
from. For the partition class it is the partition's pin, which is planned
early by the partition's own insertion (123 ps at FF). That insertion then
lies in the data delay, so the large skew of those paths is harmless.

- Scan shift: a repair margin larger than the paths need. All but 91 of
  the 5,587 links stay inside one gate's subtree (3.1 ps of skew on
  average) and hold by +10.4 ps without a buffer, under the tree stage's
  20 ps margin, so almost every link of the top's chains got one buffer. That margin covers
  flat timing against the partition alone, where the measured difference
  is a few picoseconds (the ECO stage keeps 8 ps for it), and it was applied
  to every top path. Chain order across gating domains is a small part:
  91 links cross gates, and 65 of them need their buffer for that.
- Functional: local skew between gate subtrees. 4,603 of the 4,612 paths
  run from one gate's subtree into another's, mostly along the engine's
  pipeline, and 1,939 need their buffers for that skew. The largest pairs
  are E1 to E2 (790 buffers, 52.2 ps of skew, raw -32.8 ps), the
  last-results second to third (394) and E2 to U (328). At SS the routed
  mean of E2's flops is 563.7 ps against E1's 523.2 ps, because E2 carries
  four balancing stages that overshot (see the clock study of this run).
- Top ports: the shift stage timing the D inputs with scan_en free. The
  shift constraints count the input delays of tod_ns and host_in from a
  register near scan_clk's mean arrival, and the capturing registers arrive
  later: u_tod's sample registers 165 ps at FF (1,415 buffers) and u_host's
  beat registers 88 ps (703). Sign-off's shift mode holds scan_en high, so
  those registers take SI, and the functional mode alone keeps 509 of the
  buffers (below). The tod_ns paths are also built far past their need: 22
  buffers, 310 ps, on an average path that now holds by +147 ps. The shift
  stage read -368.5 ps at u_tod.sample_ns[10]/D, and the routed raw slack
  is -162 ps.
- Partition boundary: every path holds by +41 ps without its buffer.

Buffers kept at a margin
------------------------

An estimate of how many buffers each margin needs is listed below. Buffers
are grouped by the endpoint of their binding path (8,467 groups), and each
group keeps as many as its least slack over both corners needs to reach
the margin, at the group's mean buffer delay. The last column keeps them
for the functional mode alone, with the test ports held.

====================  =======  ======  ======  ======  ======  ==========
Class                 Now      0 ps    8 ps    10 ps   20 ps   Func, 0 ps
====================  =======  ======  ======  ======  ======  ==========
Scan shift            5,610    224     884     1,623   5,485   210
Functional            4,617    1,904   2,593   2,773   3,540   1,904
Top ports             2,125    1,412   1,504   1,519   1,575   509
Partition boundary    136      0       0       0       0       0
All                   12,488   3,540   4,981   5,915   10,600  2,623
====================  =======  ======  ======  ======  ======  ==========

At 8 ps, the ECO stage's functional margin, about 4,981 buffers would stay,
some 290 um2 or 3.6% of the cell area at 0.058 um2 each. Most of the gain
is the scan links (4,726) and the functional paths whose skew the routed
tree no longer has (2,024). Timing the shift stage's D paths as sign-off
does would spare most of the ports class, since the functional mode keeps
509 of its 2,125. The flow has since taken the top's pre-route margin to
10 ps (commit 6c66ddf), which this run predates.

Report lines
------------

The repair lines of the three stages, from their logs::

   6_1_cts    [INFO RSZ-0046] Found 10181 endpoints with hold violations.
                      0 |       0 |       0 |            0 |    +0.0% | -66.664 | -8388.374 | u_tod.dividend[12]$_DFFE_PN_/SI
                  final |       1 |   10037 |            0 |    +0.6% |  -6.683 |  -6.683 | cfg_profiles[105]$_DFF_P_/SI
   6_1_shift  [INFO RSZ-0046] Found 633 endpoints with hold violations.
                      0 |       0 |       0 |            0 |    +0.0% | -368.494 | -23396.480 | u_tod.sample_ns[10]$_DFF_P_/D
                  final |       2 |    2155 |            0 |    +0.1% |  20.003 |   0.000 | u_engine.last_first[405]$_DFF_P_/SI
   6_2_grt    [INFO RSZ-0059] Removed 80 buffers.
              [INFO RSZ-0046] Found 231 endpoints with hold violations.
                  final |       0 |     373 |            0 |    +0.0% |  10.016 |   0.000 | u_engine.row_u[284]$_DFF_P_/D

Not checked
-----------

- The stages' own views (placement and global-route parasitics) were not
  rebuilt. Every figure is from the routed, extracted database, so a buffer
  that holds as built may have been needed in its stage's estimate. Why the
  shift stage read the tod_ns paths 200 ps worse than the route was not
  examined.
- Paths were traced at FF only. SS enters through the slack through each
  buffer, which was 38 to 106 ps better than FF on the samples read.
- The kept counts are estimates. A buffer shared by several endpoints
  counts in the group of its binding path alone, the groups' slack is not
  timed again after a removal, and setup after a removal was not checked.
- The partition paths were timed against the partition's Liberty views,
  not flat.
- The shift mode's need with scan_en held could not be read, as above.
