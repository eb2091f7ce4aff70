=====================================================================
Run 25 and release 1.9: wide M6 bridges at the trunk pins
=====================================================================

.. ----------------------------------------------------------------------
.. run25_release.rst : record of run 25 and release 1.9
.. ----------------------------------------------------------------------

1 Aim and outcome
=================

Run 24 (release 1.8) left the clock trunk rule at 123 pieces below M5,
against 87 on release 1.7, because the mended RTL's placement and tree
left 69 trunk pins with every via stack position blocked after the
trunk stage's three passes of cell moves. Run 25 is one clean ``make
signoff`` of ``2bb8822``, the flow with the trunk stage's change of
``461486d``, in a clone of its own beside the locked limits, with an
empty build folder, 8 threads and sign-off's ``--release``. No commit
entered the clone while it ran.

- The rule report reads 18 trunk pieces on run 25's final database,
  against 123 on release 1.8's (section 7). The rule is still not met,
  so the design is not signed off by the requirements' measure.
- Block: SIGNOFF PASS with ``--release``, 30 passed. Func SS setup
  +7.2 ps, shift SS +5.7 ps, FF hold +5.6 ps, port register skew
  40.95 ps at SS (limit 50).
- Change order: SIGNOFF PASS with ``--release``, 31 passed, goals 9 of
  9: 8 cells added, 0 start cells moved, 25 nets rerouted (at most 26).
- Own checks: all pass but the rule report, for the block and for the
  change order.
- Release 1.9 is ``2bb8822`` itself: its views are those of trial 25p
  (section 6), which sign-off's ``rebuilt`` found equal to run 25's.

2 Cause and fix
===============

The trunk stage writes a via stack on an access point of each trunk pin
and lands it on the net's own M5, or on an M6 bridge to another M5 track
of the net. A router group below M5 goes where every pin it touches has
a stack and the net stays joined without it, with M6 bridges from the
group's VIA45 points where it would not. Before ``461486d`` every bridge
was looked for within 64 nm of the stack's M4 or of the VIA45, that is
on the M6 track over the pin or its neighbour. On the mended RTL's tree
those tracks carry a rail or another trunk net's M6 at many pins, so
the stacks of such pins were blocked and a group that joins two M5
tracks of its net through the pin could not be replaced. On run 24's
last trunk database before the final join (``8_trunk_r2``), 28 router
groups were kept to hold their nets together, 26 of them with their
two VIA45 points 96 to 528 nm apart, wide enough for a bridge (the
other two join tracks 48 nm apart), and 35 further pins were held
with groups that also served a blocked pin.

The fix (``461486d``, ``flow/stacks.py``): where no stack of a pin and
no bridge of a group clears within 64 nm, the join and free modes look
for a bridge up to 704 nm away, to the 8 nearest M5 tracks of the net,
so that the bridge passes the rail or the other net's M6. The near
bridges are still tried first. On run 24's ``8_trunk_r2`` the final join
alone then left 20 pins blocked against 69 and 32 pieces against 123,
with 0 open pins and 0 nets in more than one piece in the extractor's
order.

3 Trunk stage
=============

The trunk route of run 25 is run 24's (the same global route), so the
passes differ by the stacks alone. Counts from the stage's logs:

========================================= ============ ============
Figure                                    Run 24       Run 25
========================================= ============ ============
Pins blocked before pass 1                104          39
Pass 1: blocked pins, cells moved         68, 62       28, 25
Pass 1: trunk nets routed again           79           32
Pass 2: blocked pins, cells moved         34, 5        9, 2
Pass 3: blocked pins, cells moved         34, 1        8, 0
Pins blocked after the last join          69           12
Router groups kept, removed in last join  1,382, 32    1,398, 23
Stacks with a wide bridge (passes 1-3)    none         40, 7, 1
Group bridges wide (passes 1-3)           none         26, 5, 2
Router markers on the stacks              0            0
Trunk pieces after the stage              123          18
Stacks steps                              1,668 s      1,372 s
========================================= ============ ============

The 12 pins left blocked after run 25's last join, by last blocker:
5 by another trunk net's M5 wire (``clkbuf_4_14__f_u_rank/snapshot_clk/A``,
``u_rank/g_cell[1]`` and ``u_rank/g_cell[0]`` clock gate outputs,
``wire6852/A``, ``clkbuf_gated_313/A``), 2 by another trunk net's M6
wire (``delaybuf_6_clk_core/A``, ``clkbuf_leaf_83_u_rank/snapshot_clk/A``),
1 by a VDD rail on M6 (``wire6785/A``) and 4 held with a router group
that also serves one of those pins. Trial D's two fixes, the router's
jogs between neighbouring M5 tracks laid on one track and a blocking M5
run laid a track aside (record of trial D, sections 2 and 3), would
address the first five; they are not in the flow.

Trunk wire by layer and SS clock arrivals (``scripts/trunk_figures.tcl``
on each run's ``8_trunk.odb``, trunk wiring alone):

=========================== =========================== ===========================
Figure                      Run 24                      Run 25
=========================== =========================== ===========================
M2, M3, M4 wire             55.8, 59.9, 165.0 um        49.7, 55.1, 157.7 um
M5, M6, M7 wire             2,779.5, 6,028.4, 21.4 um   2,822.4, 6,051.6, 20.5 um
VIA56                       4,228                       4,331
``clk_core`` mean, spread   300.8, 100.0 ps             301.2, 99.9 ps
``clk_ctrl`` mean, spread   336.4, 31.3 ps              336.7, 31.1 ps
=========================== =========================== ===========================

The wide bridges add 23 um of M6 and 103 VIA56, and cost 0.4 ps of
insertion delay and no skew.

4 Run 25
========

Command, in a clean clone of ``2bb8822`` at ``/work/run25`` beside the
locked limits, with ``build`` a link to an empty folder::

    make signoff BUILD=$PWD/build/run25 THREADS=8 SIGNOFF_FLAGS="-j 6 --release"

It started at 23:17 and wrote the block's GDS at 01:20 (123 minutes).
It ended at 02:35 with make's status 2, because the rule report, an
own check of the block and of the change order, fails; every sign-off
verdict of the run is SIGNOFF PASS (sections 5 and 8), and every other
own check passed. Stage times from the run's logs, on 8 threads, beside trial
25p's sign-off runs, five DRC draws and a CI run, so they are not the
flow's own:

============== ========= =====================================================
Stage          Time      Result
============== ========= =====================================================
synth to grt   909 s     every database the same file as run 24's
trunk          506 s     trunk route, the same file as run 24's
               1,372 s   stacks: three passes of moves and the final join,
                         18 pieces, 0 router markers
route          3,145 s   0 router markers, 18 trunk pieces, 274 trunk nets
                         held FIXED
eco            1,235 s   0 markers, 0 port registers over the limit (latest
                         40.95 ps after the mean at SS)
final, gds     107 s     0 router markers, 0 row gaps, 0 shapes on reserved
                         M7 tracks
============== ========= =====================================================

.. image:: run25_layout.png
   :width: 640

The picture is the own layout picture of run 25's final database:
outline, the eight macros (blue), placed cells (grey) and the M9 straps
(VDD red, VSS green).

Every database from the trunk stage on is trial 25p's file for file
(``cmp``), and ``final.spef`` differs from trial 25p's in its date line
alone. The flow's timing after the final stage:

::

    stage      mode   corner  setup_wns    setup_tns   hold_wns     hold_tns
    final      func   slow         7.2          0.0       14.8          0.0
    final      func   fast       195.3          0.0        5.6          0.0
    final      shift  slow         5.7          0.0       14.8          0.0
    final      shift  fast       194.5          0.0        5.6          0.0

5 Block
=======

``make signoff`` ran ``signoff run signoff/huanuco_irt.toml -D
build=run25 --out build/signoff/run25 -j 6 --release``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 162 s
    PASS  clocks       13 of 13 items passed, 461 s
    PASS  ir           2 of 2 items passed, 638 s
    PASS  routing      6 of 6 items passed, 642 s
    PASS  gatesim      24 of 24 items passed, 776 s
    PASS  drc          3 of 3 items passed, 853 s
    PASS  mutants      2 of 2 items passed, 865 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS huanuco_irt: 30 passed; not applicable: frozen, antenna, levels, faults

The other 19 checks passed as well. Sign-off's figures against run 24's:

============================== ================= =================
Figure                         Run 24            Run 25
============================== ================= =================
Setup, func SS / TT / FF       +13.8 / +139.7 /  +7.2 / +128.3 /
                               +202.8 ps         +195.3 ps
Setup, shift SS                +19.6 ps          +5.7 ps
Hold, func SS / TT / FF        +16.0 / +11.4 /   +14.8 / +10.6 /
                               +3.8 ps           +5.6 ps
Port register skew, SS         43.48, 30.25 ps   40.95, 30.04 ps
(clk_core, clk_ctrl)
Clock pin slew, TT             28.6 ps           27.6 ps
Placed cells, cell area        55,404,           55,414,
                               7,064.7 um2       7,065.6 um2
Wire                           433,104 um        433,293 um
IR drop VDD, VSS (estimate)    1.59%, 1.13%      1.59%, 1.13%
Power at TT (estimate)         63.4 mW           63.4 mW
============================== ================= =================

The own checks (``make signoff-own`` inside ``make signoff``) all
passed but the rule report: scan flush (16 chains, 6,998 flops, 984
shift cycles), four-state reset check, trunk wires (274 trunk nets, 0
changed from the trunk stage), trunk hold and eco trunk failure cases,
pin joints, grid pads, Vt mix (SLVT 20.1% of cells), utilization (worst
bin 0.722), port skew (798 port registers at both corners), drop map,
the two abstract failure cases (each failed its bad copy as expected)
and the layout picture.

6 Trial 25p and the views
=========================

Sign-off's ``rebuilt`` compares the committed timing models with the
ones that the run builds, so the models must be committed before the
run starts. Trial 25p ran the trunk stage of ``461486d`` and every later
stage, the views and the change order at 8 threads, in a checkout of
``461486d`` and on a copy of run 24's folder through the global route
(hash unchanged). Its block read SIGNOFF PASS without ``--release``
(29 passed, func SS setup +7.2 ps, FF hold +5.6 ps), its own checks all
passed but the rule report (18 pieces), and its change order read
SIGNOFF PASS without ``--release`` (30 passed, goals 9 of 9), with all its own checks passing but the rule report. Its six models were committed in ``2bb8822`` with both
abstracts unchanged.

Run 25's six models and both abstracts are the committed files, byte for byte (``cmp``).

The sign-off record ``runs/signoff.csv`` of ``2bb8822`` holds run 24's
figures, within sign-off's 2% of run 25's, so ``record`` passed in run
25. It was renewed after the run by ``signoff run --record`` on trial
25p's folder for the block and for the change order (SIGNOFF PASS, 28
and 29 passed), whose figures are run 25's since the databases are the
same files; it is no stage input.

7 Rule report
=============

The rule report (``scripts/rule_report``) on the final database of each
release:

====================================== ============= ==================
Database                               Trunk pieces  Padding, M7 tracks
====================================== ============= ==================
Run 24, release 1.8 (``final.odb``)    123           pass, pass
Run 25, release 1.9 (``final.odb``)    18            pass, pass
====================================== ============= ==================

::

    $ scripts/rule_report run24/final.odb ...
      pass  padding        12598 listed cells with 1 free site each side
      pass  reserved_track tracks 0 + 4n, marked by obstructions, are free (102726 M7 shapes over 3476 tracks)
      FAIL  clock_trunk    123 pieces of trunk off M5 to M7, first clknet_1_1__leaf_clk M3 0.466 um at 93.420 63.883, 5546 pin via pieces admitted, longest 0.100 um
    $ scripts/rule_report run25/final.odb ...   (own check of run 25)
      pass  padding        12598 listed cells with 1 free site each side
      pass  reserved_track tracks 0 + 4n, marked by obstructions, are free (102725 M7 shapes over 3476 tracks)
      FAIL  clock_trunk    18 pieces of trunk off M5 to M7, first delaynet_5_clk_core M3 0.124 um at 92.736 67.435, 5660 pin via pieces admitted, longest 0.100 um

The 18 pieces lie on 11 trunk nets.

8 Change order
==============

The change order ran inside ``make signoff`` on run 25's final
database (``make eco1``, 8 threads). Its databases are trial 25p's
change order's, file for file.

::

    eco: cells added 8, start cells moved 0, largest displacement of a new cell 2.642 um (u_infer/infer_refill_add$_DFF_P_)
    clear_sites: 56096 nets held, 300309 of their M1 and M2 shapes near the cells (19120 patches), 8 cells, 2 moved, largest move 15.444 um, reach 30.000 um
      u_infer/infer_refill_add$_DFF_P_ 6.426 um from the placer's site, 147.744 58.050 to 151.470 55.350 MX, placer's site near u_infer/_0263_ (wire on M2)
      u_update/result_refill_add$_SDFF_PP0_ 15.444 um from the placer's site, 150.228 59.940 to 148.014 46.710 MX, placer's site near order_write_data\[64\] (wire on M2)
    covered_nets: PASS (no held net within spacing of the placed cells)
    eco: router markers left 0
    eco: trunk pieces off M5 to M7 before the routing 18, after 18
    wire_changes: PASS (25 nets with other wiring, all in the allowed list of 25)

Func SS setup is +7.2 ps, shift SS +5.7 ps and FF hold +5.5 ps after
the change order. Its sign-off:

::

    signoff run signoff/huanuco_irt_eco1.toml -D build=run25 --out build/signoff/run25_eco1 -j 6 --release
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 110 s
    PASS  slack        36 of 36 items passed, 155 s
    PASS  routing      6 of 6 items passed, 523 s
    PASS  drc          3 of 3 items passed, 865 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS huanuco_irt_eco1: 31 passed; not applicable: antenna, levels, faults

Its own checks all passed but the rule report (18 pieces, the block's).

No change-order script or metal patch became unneeded with the new
layout: the alert reason change order is the only one, and run 25's
layout needs it.

9 DRC draws
===========

Five further draws (``signoff run --only drc --seed`` 721 to 725, each
with its own ``--out``, ``-j 2``, three and then two side by side) ran
on trial 25p's GDS, whose final database is run 25's file for file,
beside run 25. Each passed (``PASS  drc          3 of 3 items passed``,
850 to 900 s). Counted with ``scripts/drc_windows.py 23 12`` over the
window lists of sign-off's draw and the five draws:

============================================== ==================== =========
Draws                                          Windows checked      Share
============================================== ==================== =========
Sign-off's draw                                56                   20.3%
With seeds 721 to 725                          136                  49.3%
============================================== ==================== =========

No rule was broken in any window. The 90% aimed at is not reached, and
the pending row ``drc_window_coverage`` stands.

10 Not done, and weaknesses
===========================

- The clock trunk rule is not met: 18 pieces. Trial D's two fixes are
  not in the flow, and the 12 blocked pins of section 3 remain.
- The wide bridge looks at the 8 nearest M5 tracks of the net and up to
  704 nm, one pin at a time, greedy in the pins' order; a pin earlier in
  the order can take the bridge position of a later one.
- Func SS setup is +7.2 ps and shift SS +5.7 ps, against +13.8 and
  +19.6 ps on run 24. In both modes the worst path is the
  ``ctrl_rst_n`` input's 0.5 ns max-delay budget to the first flop of
  its synchronizer (``u_clock_reset/u_ctrl_sync/stage1``). The eco
  stage's repair upsized the port buffer ``input1`` to a ``BUFx6f`` on
  run 24 and left it a ``BUFx3`` on run 25 (the same cell at the full
  route in both runs), so its 30 fF input wire adds 16 ps; why the
  repair did not act on run 25 was not traced.
- The clear-site search still tests a site against held nets only and
  models no end-of-line rule between a new cell's M2 and a neighbour's.
- The stage times are not the flow's own (section 4).
