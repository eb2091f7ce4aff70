=====================================================================
Trial D: the clock trunk rule's last seven pieces
=====================================================================

.. ----------------------------------------------------------------------
.. trunk12_last_pieces.rst : record of trial D of the trunk rule
.. ----------------------------------------------------------------------

1 Aim and outcome
=================

Trial C (branch ``trunk15``, ``7aa5f3c``) left 7 trunk pieces below M5
on the trunk stage, at 5 pins, with every stack check passing. Trial D
removes them at their causes in ``flow/stacks.py`` alone, on branch
``trunk17`` (``513fb49``, then ``94b6d9a`` with the stage guard of
RV-87). ``flow/route.tcl``, ``flow/trunk.tcl``, ``flow/backend.tcl`` and
``flow/hold_wires.py`` are unchanged, so the trial starts from run 21's
global route (``8_grt.odb`` the same file as trial C's and run 22's)
with trial C as its reference. Branches ``trunk15`` and ``trunk17`` and
the commits named on them below are not in the repository, so trial D's
flow can only be made again from this record.

Outcome:

- The trunk stage reads 0 pieces, 0 router markers, 0 open pins, 0 V1
  off an access point and 0 trunk nets in pieces, at no cost in trunk
  insertion delay or skew.
- Through the full route, the hold repair and the final stage the trunk
  stays at 0 pieces with 0 router markers. The block's sign-off fails
  ``rebuilt`` alone, against release 1.6's models, with 28 checks
  passed, and every own check passes, the rule report among them: all
  three manufacturability rules are met on this block.
- Its change order routed its 26 nets with 0 markers and 0 pieces, but
  its sign-off failed the routing check: three M2 end-of-line keep-out
  markers and one end-of-line spacing marker between a new register
  that the clear-site search had moved 8.100 um and its neighbour. The
  trial therefore does not enter main.

2 Causes
========

2.1 Router jogs between neighbouring M5 tracks
----------------------------------------------

At four of the five pins the net runs through the pin: one connection
comes down from M5 on one track, and the next climbs back to M5 from
the pin on the neighbouring track, 48 nm away. The jog below M5 that
joins them cannot become an M6 bridge (two VIA56 need 96 nm), and M5
takes rectangles only, so no M5 jog can replace it either.

====================================== ============================== ==============================
Net                                    Run on the first track         Run on the second track
====================================== ============================== ==============================
``clknet_0_u_rank/cell_clk[3]``        105.948, 81.612 to 83.916      105.996, a VIA45 and VIA56 stub
                                                                      at 84.05
``clknet_0_u_rank/cell_clk[4]``        106.476, 81.296 to 83.628      106.524, 83.772 to 84.972
``clknet_0_u_rank/cell_clk[7]``        89.196, a VIA45 and VIA56 stub 89.244, 72.924 to 74.748
                                       at 72.78
``net6914``                            75.516, 64.764 to 65.488       75.564, 62.224 to 64.476
====================================== ============================== ==============================

No other net and no obstruction lies within spacing of either track
over the other run's span. The trunk route closes M2 to M4 but for
0.2 um windows at the pins (``flow/trunk.tcl``), so a pin inside a run
gets two VIA45 drops, one a connection, and the router put the second
on the neighbouring track. Why its costs chose that track was not
traced inside the router. The trunk route of run 21's global route
holds 19 such jogs, of which trial C's later steps had removed 15.

2.2 ``wire6922/A``
------------------

All six access points of the pin lie on one M3 column (x 100.197), so a
stack of one pad a layer lands on M5 track 100.188, 100.236 or 100.284.
``clknet_0_u_rank/cell_clk[0]`` runs on track 100.236 from its own pin
stack at 85.740 up to 87.824, and with the M5 spacing of 48 nm that run
blocks all three. None of the 5 free sites in reach clears the stacks
of the buffer's pins.

3 Fixes
=======

- ``bfc8c6f``: where a net's group below M5 joins two M5 tracks 48 nm
  apart, the join and free modes lay the M5 run of one track, with its
  VIA45 and VIA56, on the other track, fill M4 or M6 where a moved via
  would lose its wire, and close the M5 gap there. The direction that
  clears every other net, with the shorter move, is taken. On the trunk
  route 17 of the 19 jogs were laid on one track, the four of trial C
  among them; the two kept (``clknet_4_13__leaf_u_rank/snapshot_clk``
  at 108.492 87.708 and ``clknet_4_6__leaf_u_rank/snapshot_clk`` at
  85.596 64.380) did not clear and leave no piece. Failure case
  ``tests/cases/stacks_neighbour_track.sh`` (a VIA45 one track off its
  M5) is failed by the stack check.
- ``513fb49``: in the last join, another trunk net's M5 run that blocks
  every stack of a pin is tried one or two tracks aside (48 and 96 nm
  either way), the stacks are planned again, and the move is kept only
  where the pin gains a stack and no other pin loses one. The run of
  ``clknet_0_u_rank/cell_clk[0]`` laid on 100.188 left the pin blocked
  and was laid back; on 100.284 it was kept, and the pin's stack lands
  on 100.236 with an M6 bridge to its own net. Failure case
  ``tests/cases/stacks_via56_off_m6.sh`` (an M6 cut back 0.2 um from
  its VIA56) is failed by the stack check.

Both new cases are inputs of the trunk stage and run in it.

.. image:: trunk12_last_pieces.png
   :width: 640

The picture (``scripts/stack_picture.py``, 4 um square round
``clkbuf_2_3__f_u_rank/cell_clk[3]``) shows the trunk stage of trial C
on the left and of trial D on the right: the M5 run of
``clknet_0_u_rank/cell_clk[3]`` on 105.996 is laid on 105.948, and the
buffer's pin takes a stack.

4 Trunk stage
=============

The trunk stage ran at 4 threads in a folder of its own, restarted from
trial C's files through ``8_grt`` (hash unchanged, ``cmp`` the same
file), beside run 22.

======================= ======= ======= ========= ====== ====== ========= =========
Trunk stage             Pieces  Markers Open pins V1 off Nets   Router    Stacks
                                                         in     trunk     steps
                                                         pieces
======================= ======= ======= ========= ====== ====== ========= =========
Trial C (``7aa5f3c``)   7       0       0         0      0      499 s     704 s
Run 1 (``bfc8c6f``)     1       0       0         0      0      1,169 s   1,196 s
Run 2 (``513fb49``)     0       0       0         0      0      1,241 s   1,295 s
======================= ======= ======= ========= ====== ====== ========= =========

Both runs read 1,516 pieces after the trunk route and the same first
pass of moves as trial C (23 blocked pins, 22 cells moved), so the
router's trunk is trial C's. The router trunk is slower here because
it ran at 4 threads beside run 22.

::

    router markers on the stacks 0
    trunk pieces off M5 to M7 with the stacks 0
    280 trunk nets on M5 to M7, 5749 pin via pieces admitted below, longest 0.100 um
    stacks: V1 on trunk pins away from every access point of the pin 0
    stacks: connectivity walk, 280 trunk nets, 0 open pins
    stacks: wiring in the extractor's order, 280 trunk nets, 0 in more than one piece

Trunk wire by layer and SS clock arrivals (``scripts/trunk_figures.tcl``
on each trunk stage database):

=========================== ==================== ====================
Figure                      Trial C              Trial D, run 2
=========================== ==================== ====================
M2, M3, M4 wire             48.9, 56.3, 160.2 um 49.0, 55.7, 160.0 um
M5, M6 wire                 2,948.6, 5,756.8 um  2,900.8, 5,736.7 um
``clk_core`` mean, spread   311.2, 92.9 ps       311.0, 90.9 ps
``clk_ctrl`` mean, spread   347.2, 35.3 ps       346.9, 34.9 ps
=========================== ==================== ====================

Neither change costs insertion delay or skew.

5 Later stages
==============

The later stages ran in a checkout of their own at ``94b6d9a``
(branch ``trunk17``: trial D's two commits and the stage guard of RV-87,
which changes no stage hash) and in a folder restarted from trial D's
trunk stage (``8_trunk.hash`` unchanged), at 6 threads beside run 22's
hold repair, sign-off and change order and release 1.7's sign-off runs.

- Full route: ``8_trunk.odb`` is the stage's stacks database, and the
  full route's log reads 0 trunk pieces and 280 trunk nets held FIXED
  after the route; 0 router markers after 7 iterations, 5,307 s, peak
  20.6 GB. The stack check after it passed (0 V1 off an access point,
  0 open pins, 0 nets in pieces).
- Hold repair, one round: 37 wire joints on pin bars joined, 129 cells
  added, resized or moved, 127 nets routed again, 0 trunk nets among
  them, route 1,614 s (peak 12.7 GB), 0 router markers, 0 pieces before
  and after, 280 trunk nets compared and 0 changed. Port registers 767,
  0 over the skew limit (earliest 32.7 ps before the mean).
- Final stage and stream-out: 129 s and 16 s.

The flow's timing after the final stage:

::

    stage      mode   corner  setup_wns    setup_tns   hold_wns     hold_tns
    final      func   slow         7.4          0.0       11.7          0.0
    final      func   fast       193.5          0.0        8.0          0.0
    final      shift  slow        14.9          0.0       11.7          0.0
    final      shift  fast       192.2          0.0        8.0          0.0

6 Block sign-off
================

``signoff run`` on trial D's block (``make signoff-run``, ``-j 5``,
output ``build/signoff/t42trialD`` of the trial's checkout) and the own
checks (``make signoff-own``):

::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 576 s
    PASS  routing      6 of 6 items passed, 1483 s
    PASS  ir           2 of 2 items passed, 1633 s
    PASS  gatesim      24 of 24 items passed, 1650 s
    PASS  drc          3 of 3 items passed, 1813 s
    PASS  mutants      2 of 2 items passed, 1846 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL huanuco_irt (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

``rebuilt`` compares release 1.6's models, committed in the trial's
checkout, with the trial's (the abstract is equal), the expected miss.
Every own check passed, the rule report among them:

::

    clock_trunk: clock nets above the leaf buffers on M5 to M7, apart from pin vias
      pass: 280 trunk nets on M5 to M7, 5749 pin via pieces admitted below, longest 0.100 um
    rule_report: PASS
    trunk_wires: PASS (280 trunk nets, none changed)
    own checks: all passed

Against run 21 (release 1.6) and run 22 (release 1.7), from the sign-off
runs' figures:

============================== =============== =============== ===============
Figure                         Run 21          Run 22          Trial D
============================== =============== =============== ===============
Setup, func SS / TT / FF       +11.2 / +124.5  +7.2 / +130.7   +7.4 / +129.3
                               / +189.6 ps     / +195.9 ps     / +193.5 ps
Setup, shift SS                +13.5 ps        +13.0 ps        +14.9 ps
Hold, func SS / TT / FF        +9.4 / +8.1 /   +16.3 / +11.2   +11.7 / +9.7 /
                               +7.6 ps         / +7.6 ps       +8.0 ps
Hold, shift FF                 +8.0 ps         +7.6 ps         +8.0 ps
Port register skew, func SS    25.98 ps,       27.27 ps,       25.53 ps,
(clk_core, clk_ctrl)           32.63 ps        33.37 ps        32.74 ps
Clock pin slew, TT             21.5 ps         20.5 ps         22.3 ps
Placed cells, cell area        54,682,         54,748,         54,690,
                               7,015.4 um2     7,020.3 um2     7,016.0 um2
Wire                           428,107 um      428,488 um      428,407 um
IR drop VDD, VSS (estimate)    1.68%, 1.10%    1.68%, 1.10%    1.68%, 1.10%
Power at TT (estimate)         63.2 mW         63.2 mW         63.2 mW
Trunk pieces (rule report)     1,516           87              0
============================== =============== =============== ===============

No figure is more than 5 ps worse than run 21's but func SS setup,
3.8 ps below it on the same path as run 22's (record of run 22,
section 2.2): the memory read clock arrives 0.94 ps later and
``u_level_store/_0888_`` takes 2.43 ps longer behind the input net that
the full route laid differently.

7 Change order
==============

The change order ran on trial D's final database (``make eco1``,
``ECO_THREADS=6``):

::

    eco: cells added 8, start cells moved 0, largest displacement of a new cell 4.146 um (u_infer/infer_refill_add$_DFF_P_)
    clear_sites: 55371 nets held, 75207 of their M1 and M2 shapes near the cells (4773 patches), 8 cells, 2 moved, largest move 8.100 um, reach 10.000 um
      u_infer/infer_refill_add$_DFF_P_ 8.100 um from the placer's site, 147.798 73.710 to 141.318 75.330 MX, placer's site near u_update/_0980_ (wire on M2)
      u_update/result_refill_add$_SDFF_PP0_ 1.674 um from the placer's site, 153.522 68.040 to 153.468 66.420 R0, placer's site near order_write_data\[100\] (wire on M2)
    covered_nets: PASS (no held net within spacing of the placed cells)
    eco: router markers left 0
    eco: trunk pieces off M5 to M7 before the routing 0, after 0
    wire_changes: PASS (26 nets with other wiring, all in the allowed list of 26)

Func SS setup is +7.9 ps and FF hold +8.0 ps after the change order.
Its sign-off (``make eco1-signoff``, ``-j 4``) failed the routing check:

::

    FAIL  routing      5 of 7 items passed, 1281 s
            fail rules/Lef58EolKeepOut/M2: 3 in .../t42trialD_eco1/routing/violations.txt: inst:u_infer/infer_refill_add$_DFF_P_ and u_level_store/_0514_ at 141.480 75.402 um, ...
            fail rules/Lef58SpacingEndOfLine/M2: 1 in .../t42trialD_eco1/routing/violations.txt: inst:u_infer/infer_refill_add$_DFF_P_ and u_level_store/_0514_ at 141.480 75.411 um

The markers lie between the cells' own M2 shapes: the clear-site search
(``eco/clear_sites.py``) moved the new register 8.100 um, to 141.318
75.330 MX, clear of held wires, but it tests a site against the held
nets' shapes and models no end-of-line rule, so a site whose pin shapes
break the M2 end-of-line rules against the neighbouring cell's passes
it. Run 22's change order moved the same register to another site
(139.752 73.170) and passed. The failure is the change order's, not
the trunk's, but the trial fails the bar of entering main with
``rebuilt`` as its one miss, so trial D stays on branch ``trunk17``.
The rest of the change order's sign-off (views, bench, goals, own
checks) was not read here.

8 Attempts at the trunk rule
============================

========================================== ================================ ==========================================
Attempt                                    Record                           Best figure
========================================== ================================ ==========================================
Stacks on the pins' access points, in the  ``runs/trunk12_signoff.rst``,    87 on the final database of run 22, the
trunk stage (twelfth, continued)           ``runs/run22_release.rst``       flow of release 1.7
Router jogs laid on one M5 track, blocking this record                      0 on the trunk stage and on the final
M5 runs laid aside (trial D)                                                database of trial D, every check of the
                                                                            block passing but ``rebuilt``
========================================== ================================ ==========================================

9 Not done, and weaknesses
==========================

- The change order's clear-site search tests a site against held nets
  only and models no end-of-line rule between the new cell's shapes and
  its neighbour's; that is the cause of the change order's routing
  failure (section 7) and is not fixed here.
- Trial D is not a clean run: it restarts from trial C's files through
  the global route (run 21's), and its figures must be confirmed by
  run 23, a clean ``make signoff`` of the flow with it.
- Its stage times are not the flow's own: the trunk stage ran at 4
  threads and the later stages at 6, beside run 22 and release 1.7's
  sign-off runs; the full route took 5,307 s.
- Why the router takes the neighbouring M5 track at a pin inside a run
  was not traced inside the router; the fix lays the run again after
  the route.
- Two of the 19 jogs are kept, since neither track's run clears; they
  leave no piece on this trunk, but another trunk could leave one.
- The relay of a blocking M5 run tries four offsets, one pin at a time,
  in the last join only.
- The new failure cases each copy one kind of bad stack (a VIA45 one
  track off its M5, an M6 cut back from its VIA56) on one net; neither
  copies a re-laid run.
- Run 1 of the trunk stage read a working copy of ``flow/stacks.py``
  that already held the second change in its first two steps; run 2,
  which the later stages continue, ran the committed ``513fb49``.
- ``tests/cases/trunk_move_unheld.sh``, the move step's failure case
  from branch ``trunk14``, is not called by any target and was not run
  here.
