Runs
====

Each run below was made with the committed flow at the commit given. Slack is
core_clk setup at SS with ideal clocks, 5% derates and the setup uncertainty of
the constraints, unless the stage reached is the clock tree or later. Hold,
overflow and DRC figures need a clock tree or routing and are blank where the
run stopped before them. Area is the core outline.

==========================  =======  ========  ==============  ==========  ===========  ======  ========  =====  =================
Run                         Commit   Level     Stage reached   WNS (ps)    TNS (ps)     Hold    Overflow  DRC    Area (um)
==========================  =======  ========  ==============  ==========  ===========  ======  ========  =====  =================
placement_first             098b847  wta_port  placement       +161.6      0                                     53.082 x 106.380
placement_first             098b847  wta_top   placement       -132.7      -11,678                               610.254 x 298.890
placement_repair            6ba154b  wta_port  placement       +156.1      0                                     53.082 x 106.380
placement_repair            6ba154b  wta_top   placement       -0.3        -0.3                                  610.254 x 298.890
top_timing_rtl              988c8a8  wta_top   placement       -5.0        not kept                              610.254 x 298.890
placed_f8f7d06              f8f7d06  wta_port  placement       +155.3      0                                     53.082 x 106.380
placed_f8f7d06              f8f7d06  wta_top   placement       +9.8        0                                     610.254 x 298.890
port_routed                 e4bf735  wta_port  GDS             +90.3       0            +13.2   0         0      53.082 x 106.380
port_signoff                45ee4ca  wta_port  sign-off PASS   +90.3       0            +1.7    0         0      53.082 x 106.380
top_clock_tree              6ccddf9  wta_top   clock tree      -6.1        -6.1         -108.6                       610.254 x 298.890
port_rx_budget              8556f3f  wta_port  sign-off FAIL   +110.5      0            -0.25   0         0      53.082 x 106.380
top_routed                  8556f3f  wta_top   GDS             -47.0       -127.2       -2.4    0         8      610.254 x 298.890
port_eco                    52e0910  wta_port  sign-off PASS   +108.6      0            +11.9   0         0      53.082 x 106.380
top_rebuilt                 1898cc2  wta_top   sign-off FAIL   -16.6       -78.6        -16.7   0         8      610.254 x 298.890
port_closure                c1d5c41  wta_port  sign-off PASS   +101.5      0            +16.5   0         0      53.082 x 106.380
top_closure                 c1d5c41  wta_top   sign-off FAIL   -64.7       -848.3       -23.2   0         0      610.254 x 298.890
port_candidate              ebecea9  wta_port  sign-off FAIL   +112.3      0            +16.1   0         9,081  53.082 x 106.380
top_candidate               ebecea9  wta_top   sign-off FAIL   -32.9       -84.6        -19.8   0         0      610.254 x 298.890
port_fixed                  95bfc26  wta_port  sign-off PASS   +115.0      0            +15.9   0         0      53.082 x 106.380
port_release                7347e9c  wta_port  sign-off PASS   +112.3      0            +16.1   0         0      53.082 x 106.380
top_release                 7347e9c  wta_top   sign-off OPEN   -32.9       -84.6        -19.8   0         0      610.254 x 298.890
port_views                  354c529  wta_port  sign-off PASS   +112.3      0            +16.1   0         0      53.082 x 106.380
top_clock_corners           1c6ec12  wta_top   global route    -1.0        -1.0         +10.0   0                610.254 x 298.890
top_select_tree             d758f5c  wta_top   global route    -1.0        -1.0         +9.6    0                610.254 x 298.890
top_eco_rounds              8ae3fce  wta_top   ECO round 1     -68.3       not kept     -36.8   0         0      610.254 x 298.890
port_scrub                  1d4e6f3  wta_port  sign-off PASS   +111.7      0            +16.0   0         0      53.082 x 106.380
top_scrub                   9356458  wta_top   global route    -8.7        -47.4        -0.9    0                610.254 x 298.890
top_scrub_routed            9356458  wta_top   final           -15.4       -62.1        -1.6    0         0      610.254 x 298.890
top_correlated              e234898  wta_top   final           -13.1       -59.1        -2.7    0         0      610.254 x 298.890
port_held_first             1b5201b  wta_port  global route    -282.3      -58,116      +15.0   0                53.460 x 106.920
top_held_trial              bf84abf  wta_top   global route    -0.6        -0.6         +10.1   0                610.254 x 298.890
port_held                   c2aa7a3  wta_port  sign-off PASS   +82.1       0            +14.3   0         0      53.082 x 106.380
top_held                    3a93a98  wta_top   global route    +1.5        0            +10.0   0                610.254 x 298.890
port_held_rerun             381e2f1  wta_port  sign-off PASS   +82.1       0            +14.3   0         0      53.082 x 106.380
top_held_routed             381e2f1  wta_top   route           -19.7       -40.2        -2.5    0         0      610.254 x 298.890
==========================  =======  ========  ==============  ==========  ===========  ======  ========  =====  =================

Run top_scrub_routed is run top_scrub's detailed route taken through the
final stage without the ECO, which was stopped; its DRC figure is the
router's (epoch_scrub.rst). Run top_correlated is the top built again from
run top_scrub's placement with the tree stage that reads the correlation
table, taken through the final stage without the ECO; its DRC figure is
the router's, and sign-off was not run on it (tree_correlation.rst).

Runs port_held_rerun and top_held_routed build both levels again from
synthesis on a new machine at commit 381e2f1, whose flow inputs are those of
commit 3a93a98; they repeat runs port_held and top_held exactly up to global
route. The top's row gives the ECO's first extraction of the routed
database (ECO stage of commit f518a9c, nets named apart from their buffers
by commit 706f100) and the router's markers; its ECO and sign-off are in
epoch_held.rst, section 6.

Run port_held_first is the first partition build of the held-epoch report,
whose FIFO-word bound matched no register. Run top_held_trial is the top
with the SLVT partition branch and the SRAM pass of the tree stage, built on
that partition's views, which the later floorplan replaced; it was judged at
global route only (epoch_held.rst).

The DRC figure of run port_candidate is its sign-off routing check's
markers; its router left none, and the markers came from the ECO stage's
write of reordered wires (release_candidate.rst).

The records of the runs that decided something are placement_first.rst (the
first placement of both levels, the scan-enable stop and the supply
connections), placement_repair.rst (setup repair at placement),
scan_stitch.rst (chains by location and their effect on hold buffers),
top_timing_rtl.rst (ABC's depth target at the top, before repair),
placed_f8f7d06.rst, port_routed.rst (the partition to GDS, with its
shift-mode hold and hold margin), port_signoff.rst (the partition's whole
sign-off run, SIGNOFF PASS) and top_clock_tree_first.rst (the top's clock
tree, which did not converge then), top_clock_tree.rst (the top's planned
trunk and its first repair), port_rx_budget.rst (the partition with its
MAC-stream hold counted from its rx_clk pin, and its sign-off run),
top_routed.rst (the top to GDS and its sign-off run), port_eco.rst (the
partition rebuilt with the ECO stage, which signs off) and top_rebuilt.rst
(the top rebuilt on it, with the doubled mesh, and its sign-off run), and
port_closure.rst (the partition that meets its own scan_in hold, which signs
off), top_closure.rst (the top on it, with the time bus repeaters, the SRAM
gap, bumps over the die and the ECO stage, and its sign-off run),
release_candidate.rst (the release candidate's make signoff at ebecea9, the
partition's ECO fault and its rebuild at 95bfc26 as run port_fixed, and the
ECO trials beside it), release.rst (the release run, make signoff at
7347e9c, release 1.0, with every miss, its cause and its attempts),
the two studies of run top_rebuilt's top,
top_clock_study.rst (where the core tree's latency goes) and
top_hold_classes.rst (its hold buffers by path class),
top_clock_rebalance.rst (a re-balance of run top_closure's tree on
extracted parasitics, projected), and the records made after release 1.0:
repeatable_builds.rst (clean partition builds in three folders, equal at
every stage once the stitch stage no longer orders by address),
port_views.rst (the hand-off read-back's timing traced to sign-off's on the
partition), top_select_ingress.rst (the grant select and link-head paths,
and two flow changes not kept), top_select_tree.rst (the top's high-fanout
logic trees rebuilt by load cluster at placement, to global route),
top_clock_corners.rst (the core tree balanced at SS and FF in the tree
stage, to global route), eco_rounds.rst (the ECO stage in rounds that
keep the routed design, its cause, and its trials on both levels) and
epoch_scrub.rst (the scrubber's tests, the partition signed off again as
run port_scrub, the top with the scrubber as run top_scrub, routed and
judged without its ECO as run top_scrub_routed, and the tree-stage trials
after it) and tree_correlation.rst (the tree stage's estimate against the
routed clock arrivals, the correlation table, and run top_correlated).

The pictures wta_port_place.png and wta_top_place.png are the placed layouts
of run placed_f8f7d06, wta_port_final.png the routed partition of run
port_release, wta_top_final.png the routed top of run top_release and
wta_top_scrub_final.png that of run top_scrub_routed and
wta_top_correlated_final.png that of run top_correlated, all drawn by
flow/image.py.
