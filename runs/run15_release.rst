==========================================
Run 15: clock trunk first and release 1.2
==========================================

.. ----------------------------------------------------------------------
.. run15_release.rst : record of run 15 and of release 1.2
.. ----------------------------------------------------------------------

1 The run
=========

Run 15 was built by ``make signoff BUILD=build/run15`` from a clean
clone of commit ``157021c`` on 8 threads, with an empty build folder and
RTL ``47a561e``. Against run 14's flow it holds two changes: the grid
stage of ``94717dc`` (RV-25, section 4) and the clock trunk routed first
and alone in a new stage ``8_trunk`` (RV-24, section 3). It ran from
synthesis to GDS in 97 minutes and through views, sign-off and the own
checks in 115. The change order needed one round. Stage times
(``logs/runtimes.txt``):

============== ========= =====================================================
Stage          Time      Content
============== ========= =====================================================
synth          59 s      ORFS Yosys
floorplan      12 s      outline, macros on the M6 track rule, pins
pdn            218 s     grid, pad, patch, tie end and strap end checks;
                         IR 45 s
scan, gplace   41 s      scan flop swap, placement, chain stitching
place          89 s      port buffers, repair at both corners
cts            437 s     tree 222 s, free branch balance 145 s, hold and
                         setup one corner each
grt            138 s     global route and repair
trunk          524 s     279 trunk nets alone, M2 to M4 obstructed, 0 markers
route          2,915 s   detailed route of the other nets, 0 markers
eco            1,203 s   extraction, flow, clock, ports, four scenarios,
                         route (882 s), extraction, timing, port skew
final, gds     105 s     filler, extraction, four scenarios, stream-out
============== ========= =====================================================

Sign-off of run 15 (``make signoff``, output ``build/signoff/run15``) read
SIGNOFF FAIL with 28 checks passed. Its one failure was ``rebuilt``: the
committed timing models were still run 14's (the abstract LEF was equal).
Sign-off's own lines:

::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    figures: bench_events_per_kcycle=500 bench_latency_cycles=8 bench_cycles=28981 synth_cells=43363 die_area_um2=24749 core_area_um2=23326 cell_area_um2=6999.9 wire_length_um=4.2792e+05 power_mw=63.141 period_ns=1 setup_slack_ns=0.014287 hold_slack_ns=0.003427 timed_endpoints=30588 exceptions=12 excepted_endpoints=8 max_delays_ns=0.5 die_aspect=2
    SIGNOFF FAIL huanuco_irt (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

The three models were committed as release 1.2 (section 6), which read
SIGNOFF PASS.

2 Figures against run 14
========================

From sign-off's report of the release run (``build/signoff/run15_release``)
and run 14's (``build/signoff/run14``):

============================================= ============== ==============
Figure                                        Run 14         Run 15
============================================= ============== ==============
setup, func SS                                +15.96 ps      +14.29 ps
hold, func and shift FF                       +3.03 ps       +3.43 ps
port register skew, clk_core func SS          25.17 ps       27.87 ps
port register skew, clk_ctrl func SS          31.94 ps       32.41 ps
clock pin slew at TT (limit 60 ps)            23.9 ps        30.9 ps
mean clock arrival, clk_core func SS          329.1 ps       337.8 ps
IR drop VDD / VSS (estimate)                  1.57 / 1.22 %  1.57 / 1.21 %
power on the workload at TT (estimate)        63.15 mW       63.14 mW
cell area                                     7,005.4 um2    6,999.9 um2
wire                                          430,684 um     427,924 um
vias                                          601,610        585,319
cells (finish stage)                          54,314         54,244
clock trunk pieces below M5 (rule report)     632            159
============================================= ============== ==============

Every figure stays inside its limit in both modes at every corner
(sign-off ``slack``, ``clocks``, ``electrical`` and ``ir`` pass). The
trunk change costs 1.7 ps of setup at SS, 2.7 ps of port register skew,
7 ps of clock pin slew at TT and 8.7 ps of mean insertion at SS, and
gives back 0.4 ps of hold; the global route before it read +14.0 ps at
SS where run 14's read +17.1 ps. The change order put in 68 hold
buffers (run 14: 132) and after its routing the flow's extraction reads
(``10_eco_timing.txt``):

::

    stage      mode   corner  setup_wns    setup_tns   hold_wns     hold_tns
    10_eco     func   slow        14.3          0.0        7.0          0.0
    10_eco     func   fast       200.0          0.0        3.4          0.0
    10_eco     shift  slow        23.3          0.0        8.4          0.0
    10_eco     shift  fast       199.2          0.0        3.4          0.0

3 Clock trunk below M5 (RV-24)
==============================

The rule report's trunk is every clock net that drives a clock buffer or
inverter, walked from ``clk``; a piece off M5 to M7 counts unless it is
lower metal no longer than 0.5 um and within 0.5 um of one of the net's
pins. Run 14's final database held 632 pieces (in a gcell that holds a
pin of the net 235, within 0.15 um of a rail stack 203, other 194); its
route database held 587, and the change order's routing added 45.

**Layer range.** The installed ``detailed_route`` refuses
``-bottom_routing_layer`` (``[ERROR DRT-0509] -bottom_routing_layer is
deprecated. Use set_routing_layers command instead.``). On a copy of run
14's routed database, with the 279 trunk nets' wires removed and
``set_routing_layers -signal M5-M7`` with ``-via_access_layer M5``, the
router found no path from any trunk pin:

::

    Failed to find a path between pin clkbuf_leaf_0_u_rank\/snapshot_clk/A and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net delaynet_32_clk_core in worker of routeBox ( 7980 55860 ) ( 11970 59850 ).

It reached 25 GB in 2.5 minutes and was stopped. In the router's
source (its guide reader), a layer below the bottom routing layer is
allowed only where it is the via access layer, so a stack from M1
through M2 to M4 lies outside what it routes; that was read, not tried
further. The check ran on the full design's database, not on a small
case. A layer range for the trunk alone is therefore not
available, and both orders below obstruct M2 to M4 instead.

**Order (a): trunk routed again after the route.** On a copy of run 14's
final database, the trunk nets with pieces had their wires removed and
were routed alone, with every other wire taken out for the run and put
in as obstructions on M5 to M7, the vias from M4 to M8 and inside the
trunk pins' windows, and M2 to M4 obstructed but for 0.2 um windows at
the trunk pins. 119 nets were routed again (the 87 others with pieces
have ``\/`` in their names and were missed by the name match) in
1,369 s on 6 threads, and the pieces fell from 632 to 236. The
incremental route that followed read 870,359 markers at 30% of its first
iteration in the same session and 20,616 in a new one. In the change
order's own form on run 14's round (17 touched trunk nets, trunk route
217 s, 548 pieces after it), the next session's incremental route read
50,834 markers after its first iteration, 50,069 of them minimum area on
M2 to M6: the wires put back by the wire encoder had lost the router's
patches. All three were stopped, and order (a) is not in the flow.

**Order (b): trunk routed first and kept as the nets' own wires.** On a
copy of run 14's global route, with the trunk rule's M6 spacing at the
layer's 32 nm, the 279 trunk nets were routed alone with M2 to M4
obstructed but for the pin windows (8,406 rectangles):

::

    trunk route: nets 279 obstructions 8406 seconds 605
    rule after trunk route: 51 pieces of trunk off M5 to M7, first delaynet_29_clk_core M4 0.675 um at 98.421 38.160 (51)

In the same session the route of the other nets around the trunk had
not reached 10% of its first iteration after about 9 minutes (run 14's
route: 31 s), as in run 13's trial with the trunk held as special
wiring. Run again in a new session from the saved database, it ran at
the pace of run 14's route (20% at 2:02 and 19,017 markers after the
first iteration, against 1:26 and 19,593 on 8 threads):

::

    main route 3318 s, markers 0
    rule after full route: 62

So what slowed the held trunk was not the special wiring but the
router's state within a session: the router keeps the design that it
read for the trunk route, and the later route ran on it. That picks
order (b), run in two sessions, and it is the flow of run 15 (new stage
``8_trunk``, ``flow/trunk.tcl``). Trial (b) against run 14 at the route
stage, each extracted and timed in the flow's single-corner sessions:

============================================= ============ ============
Figure (route stage, before the change order) Run 14       Trial (b)
============================================= ============ ============
trunk route, then detailed route              3,283 s      605 + 3,318 s
router markers                                0            0
trunk pieces off M5 to M7                     587          62
in a pin's gcell / beside a stack / other     --           47 / 2 / 13
setup, func SS                                +18.2 ps     +16.1 ps
hold, func FF                                 -5.2 ps      -7.5 ps
port registers, earliest before the mean, SS  31.94 ps     32.47 ps
clk_core insertion at SS, min / max           281.8/422.2  288.9/427.3
============================================= ============ ============

The 62 pieces: 47 lie in a gcell of one of the net's pins, 0.52 to 1.27
um of M2 to M4 along the pin inside its 0.2 um window (all but one over
the 0.5 um allowance by 19 to 770 nm); 12 are detours where the full
route ripped up a trunk wire and routed it again without the
obstructions (``delaynet_8_clk_core`` alone gives 6); 2 lie beside a
rail stack and 1 beside a memory. The change order's touched trunk nets
are routed with the other touched nets, under the trunk rule, since
order (a) failed in its form (above).

**Run 15.** The flow of ``157021c`` routes the trunk first in stage
``8_trunk`` and the other nets in ``9_route``, in separate sessions
(``reports/backend/8_trunk.txt`` and ``9_route.txt``):

::

    trunk nets 279, with the trunk rule 279
    trunk route: 279 nets, 8406 obstructions, 506 s, router markers 0
    trunk pieces off M5 to M7 after the trunk route 57
    router markers left 0
    trunk pieces off M5 to M7 after the route 64

The change order's round (``10_eco_round1.txt``) and the rule report of
the final database:

::

    trunk nets routed again 17, trunk pieces off M5 to M7 after the round's routing 159
    FAIL  clock_trunk    159 pieces of trunk off M5 to M7, first clknet_1_1__leaf_clk M4 0.117 um at 95.664 59.136

Sorted by cause, with run 14's final database beside them:

============================================= ========== ========== ==========
Cause of a piece                              Run 14     Run 15     Run 15
                                              final      route      final
============================================= ========== ========== ==========
in a gcell that holds a pin of the net        235        53         66
within 0.15 um of a rail stack (M5 to M7)     203        1          15
other (M4 jogs between M5 tracks, detours)    194        10         78
total                                         632        64         159
============================================= ========== ========== ==========

After the route, 53 of the 64 pieces are pin access inside a trunk pin's
0.2 um window, 0.17 to 1.21 um of M2 to M4 along the pin, which the
report counts once a piece passes 0.5 um or lies farther than 0.5 um from
the pin; the other 11 are trunk wires that the full route ripped up and
routed again without the obstructions. The change order added 95 pieces
on 12 of its 17 touched trunk nets: 49 on ``net6843``, which drives three
clock buffers and one scan flop (``SDFHx1``), so that the global router
takes it for a leaf net and gives it guides on M1 to M4 only (2, 7, 9
and 5 guides on M4, M3, M2 and M1, none higher), 19 on ``net6842`` and 9
on ``clknet_leaf_10_clk``. Routing the change order's touched trunk nets
alone among the kept wires (order (a) in its change-order form) failed
on the lost patches, so they are routed with the other touched nets.

The rule stays open in ``signoff/pending`` at 159 pieces. The attempts
on record: the trunk kept to M5 to M7 in global routing with double
spacing (runs 09 to 11); the trunk alone routed first with M2 to M4
obstructed (run 11's record, sessions on run 09); the trunk routed first
and held as special wiring while the rest routed round it (run 12's
record on run 11, run 14's record on run 13; stopped both times, the
cause now known to be the router's state within a session); the
single-spaced M6 trunk rule (run 14's record, in the flow from run 15);
a bottom routing layer of M5 (above: no path to the pins); the trunk
routed again after the route among the kept wires (above: patches lost);
and the trunk routed first and kept as the nets' own wires, with the
other nets routed in a new session (run 15, 632 to 159). What remains
has three causes: pin access over the report's allowance inside the
windows (66), the change order's rerouting of touched trunk nets
without the obstructions, above all ``net6843``, which the global router
keeps below M5 (68 of the 95 it added lie off pins and stacks), and wires
that the full route or the change order put beside a rail stack (15).
Smaller pin windows, a clock buffer of its own for the scan flop on
``net6843``, and a wire encoder that keeps the router's patches would
address them in turn; none of them is in run 15.

4 Strap ends of the grid (RV-25)
================================

Run 14's GDS broke M9.L.1 in one further draw of sign-off's deck
(``--seed 2``): the M8 to M9 cut pads of three copied rail stacks on the
topmost VSS tie passed the top end of their M9 strap by 31 nm (run 14's
record, section 2). The grid stage of ``94717dc`` does not draw such a
stack and fails on any via pad past a strap end. Run 15's grid report
(``reports/pdn.txt``) against run 14's:

::

    rail stacks added                   644
    stacks removed at rail ends           0
    stacks short of strap ends            3

============================ ============== ==============
Figure                       Run 14         Run 15
============================ ============== ==============
rail stacks added            647            644
stacks short of strap ends   (none)         3
M9 pads past a strap end     3              0 (the stage
                                            fails on one)
drop estimate VDD / VSS      1.48% / 1.07%  1.48% / 1.07%
sign-off drop VDD / VSS      1.57% / 1.22%  1.57% / 1.21%
============================ ============== ==============

**Further draws.** Sign-off's ``drc`` checks 56 of the die's 276
windows of 10 um in one draw. On run 15's GDS it passed in the release
run (``build/signoff/run15_release``), and further draws were run side
by side, each ``signoff run --only drc --seed N -j 2`` with its own
``--out`` (``build/signoff/run15_drc_seedN``). The windows that each
draw checked were counted from its window files by
``scripts/drc_windows.py`` (seen to fail on bad draw folders in
``tests/cases/drc_windows_bad_draws.sh``):

::

    run15_release: 56 windows, 56 new, 56 covered
    run15_drc_seed1: 56 windows, 34 new, 90 covered
    run15_drc_seed2: 56 windows, 19 new, 109 covered
    run15_drc_seed3: 56 windows, 18 new, 127 covered
    run15_drc_seed4: 56 windows, 9 new, 136 covered
    run15_drc_seed5: 56 windows, 6 new, 142 covered
    run15_drc_seed6: 56 windows, 6 new, 148 covered
    run15_drc_seed7: 56 windows, 4 new, 152 covered
    run15_drc_seed8: 56 windows, 2 new, 154 covered
    run15_drc_seed9: 56 windows, 2 new, 156 covered
    run15_drc_seed10: 56 windows, 5 new, 161 covered
    run15_drc_seed11: 56 windows, 2 new, 163 covered
    run15_drc_seed12: 56 windows, 1 new, 164 covered
    run15_drc_seed13: 56 windows, 3 new, 167 covered
    run15_drc_seed40: 56 windows, 2 new, 169 covered
    run15_drc_seed41: 56 windows, 2 new, 171 covered
    run15_drc_seed42: 56 windows, 2 new, 173 covered
    run15_drc_seed43: 56 windows, 4 new, 177 covered
    run15_drc_seed44: 56 windows, 2 new, 179 covered
    run15_drc_seed45: 56 windows, 1 new, 180 covered
    run15_drc_seed46: 56 windows, 0 new, 180 covered
    run15_drc_seed210: 56 windows, 4 new, 184 covered
    run15_drc_seed211: 56 windows, 4 new, 188 covered
    run15_drc_seed402: 56 windows, 2 new, 190 covered
    run15_drc_seed405: 56 windows, 3 new, 193 covered
    run15_drc_seed411: 56 windows, 3 new, 196 covered
    covered 196 of 276 windows (71.0 %)

======= ======== ======== ============ ==========================
Draw    Verdict  Time     New windows  Rules broken
======= ======== ======== ============ ==========================
release PASS     in run   56           none
1       PASS     1632 s    34           none
2       PASS     1692 s    19           none
3       PASS     1717 s    18           none
4       PASS     1702 s    9            none
5       PASS     1487 s    6            none
6       PASS     1439 s    6            none
7       PASS     1444 s    4            none
8       PASS     1051 s    2            none
9       PASS     1068 s    2            none
10      PASS     1030 s    5            none
11      PASS     1104 s    2            none
12      PASS     1095 s    1            none
13      PASS     1085 s    3            none
40      PASS     1046 s    2            none
41      PASS     1028 s    2            none
42      PASS     1025 s    2            none
43      PASS     1038 s    4            none
44      PASS     1091 s    2            none
45      PASS     1104 s    1            none
46      PASS     1077 s    0            none
210     PASS     1140 s    4            none
211     PASS     1110 s    4            none
402     PASS     1071 s    2            none
405     PASS     1105 s    3            none
411     PASS     1082 s    3            none
======= ======== ======== ============ ==========================

New windows are counted in the order of the list. Seeds 1 to 13 and 40
to 46 were drawn as they came. After them each further seed added 0 to 4
windows, so seeds 200 to 222 and 401 to 419 were started and each one
that added fewer than 3 windows to the others was stopped as soon as its
window files were written, before its deck ran; seeds 210, 211, 402,
405 and 411 were kept and ran in full. The stopped draws checked nothing
and are not counted.

Coverage grows slowly because the draws are not uniform: the map below
counts how often each window was checked (north at the top, west at the
left, ``.`` never, 9 for nine times or more). The windows over the two
large memories at the west and east ends and along those edges came up
rarely or never, while those over the standard cells came up many
times.

::

    3..1111.11289288.21....
    ..11.23961599479181...1
    11...9199499669919..11.
    .2.119199679779729.1.1.
    1...29999999997699..1..
    11...99999999969891..1.
    2...19899999999799...1.
    ....19999999999969.....
    2111399999999997991..2.
    .1...9989969999958.....
    .111299799999931.1...11
    ..11.3598949792.1....1.

Run 14's M9.L.1 places lie in windows (1, 11), (5, 11) and (17, 11)
(column, row from the south-west corner); run 15's draws checked two of
them, (5, 11) once and (17, 11) twice, and found nothing there; (1, 11)
was not drawn. The 90% coverage that was aimed at was not reached,
which stays open in ``signoff/pending`` (``drc_window_coverage``).

5 Own checks
============

``make signoff`` on the release commit ran the own checks after sign-off
(``run15_release`` make log). All pass but the rule report's clock trunk
rule (section 3):

::

    bump_sources: PASS
    scan_flush: PASS: 16 chains, 6998 flops, 984 shift cycles
    XCHECK PASS
      FAIL  clock_trunk    159 pieces of trunk off M5 to M7, first clknet_1_1__leaf_clk M4 0.117 um at 95.664 59.136
    rule_report: FAIL (1 rules)
    grid_pads: PASS
    vt_mix: PASS: SLVT 20.0% of cells, limit 35%
    utilization: PASS: worst bin density 0.696, limit 0.80
    port_skew: PASS: slow corner, 766 port registers
    port_skew: PASS: fast corner, 766 port registers
    ir_map: PASS

The failure cases of the abstract check failed as expected on run 15's
views. The padding rule passes on 12,593 cells and the reserved M7 track
rule on 869 tracks.

6 Release 1.2
=============

Release 1.2 is commit ``4e9250f``. It commits the SS, TT and FF timing
models that run 15 built; the abstract LEF equals run 14's, and no input
of any stage changes. ``make signoff SIGNOFF_FLAGS=--record`` on that
commit in run 15's clone, with run 15's build folder, rebuilt no stage
(the make log starts with the views' checks and holds no stage line),
found the committed views equal to the rebuilt ones and renewed
``runs/signoff.csv``:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    SIGNOFF PASS huanuco_irt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``signoff run signoff/huanuco_irt.toml -D build=run15 --release --out
build/signoff/run15_release`` on the same commit:

::

    figures: bench_events_per_kcycle=500 bench_latency_cycles=8 bench_cycles=28981 synth_cells=43363 die_area_um2=24749 core_area_um2=23326 cell_area_um2=6999.9 wire_length_um=4.2792e+05 power_mw=63.141 period_ns=1 setup_slack_ns=0.014287 hold_slack_ns=0.003427 timed_endpoints=30588 exceptions=12 excepted_endpoints=8 max_delays_ns=0.5 die_aspect=2
    SIGNOFF PASS huanuco_irt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The block is signed off by both verdicts. Of the three manufacturability
rules, cell padding and the reserved M7 tracks are met and the clock
trunk rule is not (159 pieces, section 3).
