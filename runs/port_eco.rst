Partition rebuilt with the ECO stage
====================================

The partition was built again from synthesis to its views with the flow as
it stands at commit 52e0910 (run port_eco), in a clean build folder. It is
the first build with the committed MAC-stream budget and with the ECO stage
on the routed database. Its sign-off run passed every check.

Causes and fixes
----------------

The MAC stream's minimum input delay is set back by the rx tree's mean
arrival, so that it counts from the clock at the rx_clk pin. The flow times
SS and FF in one session, and the SDC took the later of the two arrivals.
At FF that asked for 85 ps more hold than sign-off does, one corner a
session, and the tree stage's repair stopped at its buffer limit::

   final |  5 |  4340 |  0 |  +8.1% | -93.568 | -1926.163 | beat_data[43]$_DFFE_PP_/D
   [ERROR RSZ-0060] Max buffer count reached.

A session of both corners now takes the fast corner's arrival. Buffers that
meet it give about the slow corner's figure at SS, where sign-off found 47 ps
of hold left. The tree stage then needed 3,957 buffers.

The ECO stage (flow/eco.tcl) times the routed database with its own
extraction, one round in shift mode for hold and one in the functional mode
for slew, setup and hold, and routes the block again. Its functional slacks
equalled sign-off's to 0.1 ps. In shift mode the scan ports' hold read up to
8 ps better than sign-off's, because a session of both corners takes another
register as the scan clock's mean arrival, so that round keeps 15 ps of
margin. Given the routed database, the router drew every net again over its
old wires and ended its first pass with 625,694 markers. The stage therefore
removes every signal wire and routes the block again from its guides.

On this partition the shift round added one hold buffer (scan_in to the
first flop of chain 0, 7.0 ps at FF by the stage's reckoning) and the
functional round changed nothing.

The view stage wrote no LEF or netlist in the first attempt. The partition's
SDC loops over a variable named corner, which the view script also used, so
the session's corner became 'default'. The script now keeps its corner under
a name of its own (commit 52e0910).

Results
-------

The figures of the routed partition are listed below. Those of run port_eco
are sign-off's, one corner a session.

========================  =====================  =====================
Figure                    port_rx_budget         port_eco
========================  =====================  =====================
Setup WNS, func, SS       +110.5 ps              +108.6 ps
Setup WNS, func, FF       +262.0 ps              +261.9 ps
Hold WNS, func, SS        +47.2 ps               +47.1 ps
Hold WNS, func, FF        +15.4 ps               +15.1 ps
Setup WNS, shift, SS      +4,464.8 ps            +4,465.2 ps
Hold WNS, shift, SS       +0.5 ps                +28.3 ps
Hold WNS, shift, FF       -0.25 ps               +11.9 ps
Hold buffers              4,149, 7.27%           4,225, 7.39%
Cell area                 3,330 um2              3,334 um2, 62.8% of the core
SLVT share                2.9%                   2.9%
Static IR drop                                   0.32% (2.2 mV)
Router markers            0                      0
========================  =====================  =====================

The stage times on 8 threads, with other runs beside them, were 1,684 s for
detailed routing and 1,467 s for the ECO stage, most of it the second
detailed route.

Sign-off
--------

``signoff run signoff/wta_port.toml --record`` on this layout::

   PASS  slack        30 of 30 items passed, 265 s
   PASS  clocks       16 of 16 items passed, 392 s
   PASS  ir           2 of 2 items passed, 405 s
   PASS  drc          3 of 3 items passed, 644 s
   SIGNOFF PASS wta_port: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

The drc check ran its deck on 36 of the die's 66 windows, as it does by
default. Its figures are in signoff.csv.

Not covered
-----------

The partition alone sees no skew between its three clock pins. Flat timing
of both levels reads shift-mode hold misses at the partition's FIFO reset
synchronizer, whose D pin keeps an unconditional hold check while scan_en
selects SI (see the README).
