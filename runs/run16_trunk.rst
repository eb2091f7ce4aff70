====================================================
Runs 16 and 17: the clock trunk rule as worded
====================================================

.. ----------------------------------------------------------------------
.. run16_trunk.rst : record of runs 16 and 17 and their trials
.. ----------------------------------------------------------------------

1 The runs
==========

Release 1.2 (run 15) passes sign-off, and its rule report found 159
pieces of clock trunk below M5. This record reads the trunk rule as the
requirements word it (only pin vias are excepted, RV-26), and removes
the causes that run 15's record named: pin windows that let the trunk
run along the pins (RV-27), trunk nets that also clock a register or a
gate (RV-28), and the change order's and the full route's moves of the
trunk (RV-29). The RTL stays at ``47a561e``; the outline, macros, pin
order and locked limits are unchanged.

Run 16 was built by ``make signoff BUILD=$PWD/build/run16`` from a clean
clone of ``f1f7e83`` on 8 threads with an empty build folder (a build
folder given relative stopped synthesis, since it runs in a folder of
its own; the Makefile now makes it absolute). It passed the tree stage
and the global route, and its full route stopped after the third
iteration on the router's connectivity check:

::

    Error: clk 1 pin not visited #guides = 16
    Error: checkConnectivity break, net clk
    [ERROR DRT-0206] checkConnectivity error.

The trial of flow ``8722333`` on the same tree, whose trunk route ran
ten iterations, stopped in the same way. Both trunk routes used windows
round each pin's access point (section 4), left router markers on net
``clk`` at its first buffer (``wire6847/A``) and handed them to the full
route. Run 16's stage times up to the stop (``logs/runtimes.txt``):

============== ========= =====================================================
Stage          Time      Content
============== ========= =====================================================
synth          72 s      ORFS Yosys
floorplan      14 s      outline, macros, pins
pdn            254 s     grid and its checks; IR 56 s
scan, gplace   44 s      scan flop swap, placement, chain stitching
place          92 s      port buffers, repair at both corners
cts            503 s     tree 242 s, balance 181 s, hold and setup one
                         corner each
grt            161 s     global route and repair
trunk          832 s     280 trunk nets alone, 73 markers left, 469 pieces
route          stopped   DRT-0206 after the third iteration
============== ========= =====================================================

Run 17 is ``make signoff BUILD=$PWD/build/run17`` from a clean clone of
``f1fdae3`` on 8 threads with an empty build folder: the flow of run 16
with the windows round the whole pin shape again (0.2 um, as in run 15).
Its stages up to the global route reproduced run 16's reports exactly
(tree stage, balance and the single-corner timing after the global
route), and it was stopped in its trunk stage to give the machine to a
trial build of the same flow, which could reach sign-off sooner: the
trial build ``w16`` holds run 16's stages up to the global route (the
same inputs as run 17's) and runs the trunk and full route of
``9b27d68`` (equal in what it does to ``f1fdae3``, whose trunk stage
differs in comments only) and the rest of ``f1fdae3``'s flow by ``make
signoff``. It is a trial, not a release run, because its build folder
was not empty.

2 Rule report under the requirements' reading (RV-26)
=====================================================

The report up to run 15 admitted any wire of M1 to M4 up to 0.5 um long
within 0.5 um of a pin of the net, and gave no count of what it
admitted. From ``8722333`` on, ``rule_clock_trunk`` admits below M5 only
a pin's via stack: the vias, and lower-metal shapes that overlap a via
of the net's wire and are no longer than the layer's minimum-area
landing pad. The pad is the layer's minimum area over its width, from
the kit's technology LEF, plus twice the largest enclosure of the net's
vias on that layer, read from the vias' own shapes:

========= ==================== ================= ==========
Layer     AREA / WIDTH         Largest enclosure Pad
========= ==================== ================= ==========
M1        0.000666 / 0.018 um  2 nm (VIA12)      0.041 um
M2        0.000666 / 0.018 um  5 nm              0.047 um
M3        0.000666 / 0.018 um  5 nm              0.047 um
M4        0.002 / 0.024 um     11 nm             0.105 um
========= ==================== ================= ==========

The report also reads the router's patches, which the wire path iterator
skips: their layer and point come from the wire decoder and their
offsets from the wire's own operands, and a count that does not match
fails the report. Every run prints the admitted count and the longest
admitted piece. Run 15's databases under both readings (the old
reading's admitted count from a copy of it that counts):

======================== ========================== ==========================
Database of run 15       Old reading                New reading
                         pieces, admitted, longest  pieces, admitted, longest
======================== ========================== ==========================
``8_trunk`` (trunk only) 57, 3,213, 0.498 um        1,399, 4,140, 0.105 um
``9_route``              64, 3,213, 0.498 um        1,411, 4,126, 0.105 um
``final``                159, 3,221, 0.498 um       1,546, 4,083, 0.105 um
======================== ========================== ==========================

Of the final database's 1,546 pieces under the new reading, 1,298 lie
within 0.3 um of a trunk pin's access point and 248 away from the pins.
Those at the pins are mostly the links between the vias of a pin's
stack where the vias do not stand on one spot, because the tracks of M2
to M5 do not line up over the pin: 54 nm of M2 between a V1 and a V2 36
nm apart, for instance, or 0.117 to 0.2 um of M4 between a V3 and a V4.
Ten of the old reading's offenders are admitted by the new one: short
pads at vias in the middle of a route, more than 0.5 um from a pin. With
the patches read, 19 pieces more fail than without.

The failure case ``tests/cases/rule_report_trunk_jog.sh`` builds a
two-buffer trunk on a copy of the placed database, wires both trunk nets
on M5 with V4 to V1 stacks to the buffers' pins, and once adds a 0.4 um
M3 jog at one stack. The new reading passes the copy without the jog and
fails the copy with it, naming the jog; the old reading passed both. It
runs in ``make ci``:

::

    case trunk_jog: trunk built, M3 jog at 3.798 56.286
      pass  clock_trunk    2 trunk nets on M5 to M7, 1 pin via pieces admitted below, longest 0.040 um
      FAIL  clock_trunk    1 pieces of trunk off M5 to M7, first trunk_jog_middle M3 0.418 um at 3.798 56.286, 1 pin via pieces admitted, longest 0.040 um
    case trunk_jog: rule report failed as expected

3 Pin windows (RV-27)
=====================

Stage ``8_trunk`` opens M2 to M4 0.2 um round the whole shape of each
trunk pin. Windows round each pin's preferred access point only (the pin
access that the global step stores) were tried on a copy of run 15's
global route, the trunk routed alone in its own build folder:

==================================== ======= ================================= ============
Windows on M2, M3, M4                Threads Router markers by iteration       Pieces (new)
==================================== ======= ================================= ============
0.2 um round the pin shape (run 15)  8       504, 50, 11, 0 (524 s in the run) 1,399
0.055, 0.060, 0.090 um               8       5,272, 8,442 (stopped, 575 s)     not measured
the same, minimum-width strips       5       8,564 (stopped)                   not measured
0.060, 0.070, 0.110 um, strips       5       2,262 (stopped)                   not measured
0.080, 0.080, 0.130 um               5       1,325, 920 (stopped)              not measured
0.100, 0.100, 0.160 um               5       716, 250, 179, 84 (1,185 s)       481
==================================== ======= ================================= ============

With the smallest windows, 7,115 of the 8,442 markers were spacing or
shorts against an obstruction: the router gives an obstruction the
spacing of wide metal (72 nm on M4 against the 24 nm minimum). An
effective width, and then a design rule width, set on each obstruction
left the marker counts exactly as they were, and obstructions drawn as
strips of minimum width along each track did no better. On run 16's
tree the largest of these windows gave 469 pieces after the trunk route,
all within 0.3 um of a pin's access point (140 on M2, 236 on M3, 93 on
M4), against 1,399 with the whole-pin windows on run 15, but 73 router
markers after six iterations (810 s) and 48 after ten (2,379 s), among
them markers on ``clk`` at its first buffer. The full route stopped on
both (section 1). A full route with the wires of the 32 marked trunk
nets removed first was started on the ten-iteration trunk route and
stopped unfinished when run 17 began, so it gives no result. The
windows round the whole pin shape are back in the flow from ``9b27d68``.

4 Trunk nets with other sinks (RV-28)
=====================================

Run 15's tree left six trunk nets that drive a clock gate or a register
as well as a clock buffer: five leaf nets of the top tree that clock
rank gates and drive one of the builder's delay buffers, and
``net6843``, which the clock net repair put ahead of three leaf buffers
and one scan flop. The tree stage now lists every sink of a trunk net
that is not a clock buffer, moves the sinks of each net to a twin of the
net's driving buffer fed from that buffer's input (one twin for every
group within 20 um), so that they keep their number of stages, and runs
the move again after the clock net repair. A sink left on a trunk net
fails the stage, and the route stage checks again before the trunk
route. Run 16's tree stage (``reports/backend/7_cts.txt``, the same in
run 17):

::

    trunk nets with other sinks 7, sinks 15
    stray sink u_rank/u_snapshot_gate/u_cell/CLK                of clknet_leaf_4_clk            on clkbuf_stray_0 (twin)
    ...
    stray sink u_rank/new_entry\[41\]$_DFF_P_/CLK               of clknet_4_9_0_clk_regs        on clkbuf_stray_8 (twin)
    trunk nets with other sinks left 0

The 15 sinks are 14 rank clock gates on six nets and one scan flop.
Moved to a fresh buffer a stage later instead of a twin, the 14 gates
took the mean arrival of ``clk_core`` at SS from 331.9 ps to 341.7 ps
on the placement estimate; with twins it read 330.6 ps (run 15: 331.9
ps). The twins on ``clknet_leaf_10_clk`` lengthened its parent net, and
the clock net repair then put a buffer ahead of the divider's delay
chain, which left ``clk_ctrl`` 18 ps after ``clk_core`` at SS; the chain
is now trimmed again after the repair (one buffer, 3.2 ps after).

The cost, from sign-off of the trial build against run 15 (section 7):
mean insertion of ``clk_core`` at SS 336.2 ps (337.8 ps), port register
skew 27.23 ps for ``clk_core`` and 32.37 ps for ``clk_ctrl`` at SS
(27.87 and 32.41 ps), clock pin slew at TT 21.2 ps (30.9 ps).

5 The change order and the full route (RV-29)
=============================================

On run 15 the change order routed 17 trunk nets again: 22 clock buffers
whose sinks span more than 20 um were upsized in its first step, and four
memory clock twins took the memory pins off leaf nets in its clock step
(the tree had hung memories within 10 um of a leaf buffer on the leaf
net). Both edits are now made at the tree stage: each memory gets a clock
buffer of its own, a copy of the nearest ungated leaf buffer fed from
that buffer's input, and the wide clock buffers are upsized at the end
of the stage (20 on runs 16 and 17). The change order's log gives the
rule report's count before and after its routing.

On the trial build the change order upsized no clock buffer, mended no
clock leaf and delayed no port register leaf, so its round touched no
trunk net (``reports/backend/10_eco_round1.txt``):

::

    clock leaves with memory pins or over 54 ps at TT mended 0
    port registers 767, clocked more than 45 ps before the mean at SS on 0 leaves, delayed; earliest before: 32.4 ps at u_control/s_axi_rdata\[27\]$_DFFE_PP_
    cells added, resized or moved 158, nets routed again 149, of them made again 149
    trunk nets routed again 0
    router markers left 0
    trunk pieces off M5 to M7 before the round's routing 1424, after 1424

On run 15 the same round routed 17 trunk nets again and added 95 pieces
under the old reading.

Holding the trunk through the full route was tried on flow ``8722333``:
the trunk nets that the trunk route had left clean were made special,
their shapes copied into special wires and their own wires left in
place. The router stopped before routing on DRT-0218 (guide not
connected) for the 43 nets that the held nets' cells drive, and for 261
nets with all 280 trunk nets held. The hold is not in the flow, and the
touched trunk nets of the change order are still routed without the
trunk stage's obstructions: routing them alone under the obstructions
needs every other routed net kept out of the router's way, which the
lost patches of run 14's trial and the stop on held nets above both
rule out for now.

6 Trunk pieces through the trial build
======================================

The trial's trunk and route stages (``reports/backend/8_trunk.txt`` and
``9_route.txt``) on 8 threads, the full route with a run of 6 threads
beside it for its first 20 minutes:

::

    trunk nets 280, with the trunk rule 280
    trunk route: 280 nets, 8421 obstructions, 513 s, router markers 0
    trunk pieces off M5 to M7 after the trunk route 1406
    router markers left 0
    trunk pieces off M5 to M7 after the route 1424
    antenna violations 0

The full route took 3,137 s. Pieces under both readings, with run 15's
beside them (new reading; "at a pin" is within 0.3 um of a trunk pin's
access point):

======================================= ============ ============ ============
Figure                                  Run 15       Trial        Run 16
======================================= ============ ============ ============
after the trunk route, old reading      57           57           --
after the trunk route, new reading      1,399        1,406        469
of them at a pin / away                 1,280 / 119  1,298 / 108  469 / 0
after the full route, old reading       64           61           stopped
after the full route, new reading       1,411        1,424        stopped
of them at a pin / away                 1,279 / 132  1,297 / 127  stopped
======================================= ============ ============ ============

With the windows round the whole pin shape the pieces at the pins stay
as on run 15, and the full route adds about 20 away from them. The
scan flop and the rank gates are off the trunk, so no trunk net is
routed on the lower layers as a leaf net.

7 Sign-off of the trial build
=============================

``make signoff`` on the trial build (output ``build/signoff/w16``) read
SIGNOFF FAIL with 28 checks passed. Its one failure was ``rebuilt``, as
on run 15: the committed timing models are release 1.2's. Sign-off's own
lines:

::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    figures: bench_events_per_kcycle=500 bench_latency_cycles=8 bench_cycles=28981 synth_cells=43363 die_area_um2=24749 core_area_um2=23326 cell_area_um2=7020.2 wire_length_um=4.2688e+05 power_mw=63.162 period_ns=1 setup_slack_ns=0.006418 hold_slack_ns=0.008066 timed_endpoints=30588 exceptions=12 excepted_endpoints=8 max_delays_ns=0.5 die_aspect=2
    SIGNOFF FAIL huanuco_irt (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

============================================= ============== ==============
Figure                                        Run 15         Trial build
============================================= ============== ==============
setup, func SS                                +14.29 ps      +6.42 ps
hold, FF                                      +3.43 ps       +8.07 ps
port register skew, clk_core func SS          27.87 ps       27.23 ps
port register skew, clk_ctrl func SS          32.41 ps       32.37 ps
clock pin slew at TT (limit 60 ps)            30.9 ps        21.2 ps
mean clock arrival, clk_core func SS          337.8 ps       336.2 ps
IR drop VDD / VSS (estimate)                  1.57 / 1.21 %  1.57 / 1.10 %
power on the workload at TT (estimate)        63.14 mW       63.16 mW
cell area                                     6,999.9 um2    7,020.2 um2
wire                                          427,924 um     426,880 um
hold buffers of the change order              68             73
clock trunk pieces, old / new reading         159 / 1,546    61 / 1,424
============================================= ============== ==============

Every check but ``rebuilt`` passes, in both modes at every corner. Setup
at SS is 7.9 ps lower than run 15's (the flow's extraction after the
change order read +6.4 ps in func at SS against +14.3 ps); clock pin
slew at TT falls by 9.7 ps, since the wide clock buffers are upsized
before routing and the memories have buffers of their own. The own
checks pass but for the rule report's clock trunk rule (scan flush of
16 chains, 6,998 flops and 984 shift cycles; four-state reset check;
grid pads; Vt mix, SLVT 20.0% of cells; utilization, worst bin 0.697).
The port register script, the drop map and the layout picture had not
run when this record was written, and no further drc draw was run on
the trial's GDS.

8 What is open
==============

The trunk rule as worded is not met: 1,424 pieces on the trial build,
1,297 of them links in the via stacks at the trunk's pins, where the
tracks of M2 to M5 over a pin do not line up, and 127 away from the
pins. Windows round the access points remove most of the first kind at
the trunk stage but leave router markers that the full route cannot
mend; clearing the marked nets' wires before the full route was started
and not finished. Release 1.3 needs a clean run of the flow that is
chosen, its views committed, and both sign-off verdicts; none was made
here, and the five further drc draws on its GDS were not run.
