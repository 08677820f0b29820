Partition rebuilt for the closure
=================================

The partition was built again from synthesis to its views with the flow
inputs of commit c1d5c41 (run port_closure), in a clean build folder. It is
the first build in which the partition meets the hold of its own scan_in
pins and carries that check in its timing view, in place of the top's entry
lockup latches, and in which the shift rounds keep scan_en held as sign-off
does. Its sign-off run passed every check.

Causes and fixes
----------------

The partition's shift constraints give scan_in a minimum input delay of
-160 ps, since the top drives the first chain of each partition from its
scan_in port, whose timing counts from the top's mean arrival, up to 160 ps
ahead of the partition's flops once flat. The shift stage read -168.5 ps
there before its repair and added 312 hold buffers, all on the chain inputs::

   Clock          WNS (ps)     TNS (ps)  Failing
   scan_clk         -168.5       -825.8       25

The timing view is written with scan_en free and the chain ends timed
against core_clk, so it now holds setup and hold arcs on every scan_in pin
(before this run the view had none, which was why the top needed the
latches). At SS before the repair the scan_in hold requirement read 94.8 ps
(rise) and 118.6 ps (fall) on the layout of run port_eco.

The shift stage and the ECO's shift round keep scan_en and scan_mode held,
and open every clock gate's SE pin instead, so that the gated flops are
timed as sign-off times them. The ECO's rounds found nothing to repair here,
and the functional round still routed the whole block again (1,551 s).

Results
-------

The figures of the routed partition are listed below. Those of both runs
are sign-off's, one corner a session.

========================  =====================  =====================
Figure                    port_eco               port_closure
========================  =====================  =====================
Setup WNS, func, SS       +108.6 ps              +101.5 ps
Setup WNS, func, FF       +261.9 ps              +261.5 ps
Hold WNS, func, SS        +47.1 ps               +47.1 ps
Hold WNS, func, FF        +15.1 ps               +16.5 ps
Setup WNS, shift, SS      +4,465.2 ps            +4,466.0 ps
Hold WNS, shift, SS       +28.3 ps               +47.1 ps
Hold WNS, shift, FF       +11.9 ps               +16.5 ps
Hold buffers              4,225, 7.39%           4,269, 7.46%
Cell area                 3,334 um2              3,337 um2
SLVT share                2.9%                   2.9%
Static IR drop            0.32% (2.2 mV)         VDD 0.31%, VSS 0.32%
Router markers            0                      0
========================  =====================  =====================

The core_clk tree of the partition is 206.6 ps at SS on the mean (195.6 to
220.3 ps), as before. Detailed routing took 1,472 s and the ECO stage 1,551
s on 8 threads, with the top's experiments beside them.

Sign-off
--------

``signoff run -j 4 signoff/wta_port.toml`` on this layout first failed only
its record (exceptions 31 against 30 recorded, excepted endpoints 703
against 702: the scan_in exceptions of the view). The run with ``--record``
gave::

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS wta_port: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Not in this run
---------------

Commit 11f199a, made after this build, removes the shift-mode D hold checks
of the crossing FIFO's core-side flops, which the project's flat timing read
as misses, and commit 5b9548a changes the ECO stage so that a round that
changes nothing keeps the routed wires. Neither is in this layout.
