=====================================================================
Run 24 and release 1.8: the ageing mend signed off
=====================================================================

.. ----------------------------------------------------------------------
.. run24_release.rst : record of run 24 and of release 1.8
.. ----------------------------------------------------------------------

1 Aim and outcome
=================

Run 23, the first ``make signoff`` of the ageing mend (RTL ``7f42a28``),
failed sign-off's port register skew at one scan chain head, and its
change order routed 30 nets against the goal of 26
(``runs/run23_signoff.rst``). Run 24 is one ``make signoff`` from an
empty build folder with both causes mended, and release 1.8 is made
from it.

Outcome:

- Block: SIGNOFF PASS in the run's ``make signoff``, 29 checks passed,
  the committed timing models equal to the rebuilt ones. Port register
  skew 43.5 ps at SS (limit 50), func SS setup +13.8 ps, FF hold
  +3.8 ps.
- Change order: SIGNOFF PASS in the same ``make signoff``, 30 checks
  passed, goals 9 of 9: 8 cells added, 0 start cells moved, 25 nets
  rerouted (at most 26).
- The own checks pass but the rule report: 123 trunk pieces below M5,
  as on run 23, against 87 on release 1.7 (section 7). The clock trunk
  rule stays open.
- Release 1.8 is commit ``6c025b4``: ``signoff run --release`` reads
  SIGNOFF PASS for the block (30 passed) and for the change order (31
  passed), beside the locked limits.

2 Changes since run 23
======================

=========== =================================================================
Commit      Change
=========== =================================================================
``6de6cce`` Eco stage, ports step: the port register set takes the scan
            ports as sign-off does (each chain's first flop at SI and its
            last flop), 799 registers where it read 767, and a port
            register clocked more than 45 ps after the mean at SS moves
            onto the nearest leaf of the same gate or port whose flops lie
            within 35 ps of the mean, within 50 um, when its setup slack
            covers the earlier capture with 20 ps to spare.
``ea1379b`` Change order, clear sites: a new cell looks for a site clear
            of held M1 and M2 within 30 um of the placer's site instead of
            10 um, nearest first, before the nets it covers are cleared.
``b9ca872`` Own ``port_skew`` check: a scan group (each chain's first flop
            at SI and its last flop).
``3ac4781`` Timing models of the block and of the change order from trial
            24p (section 6).
``37a86e9`` Pending list: the port register skew row and the change
            order's ``nets_rerouted`` row removed (section 6).
=========== =================================================================

The RTL, bench, constraints, floorplan, grid, macros, pin order and
locked limits are those of run 23.

3 Run 24
========

Run 24 was ``make signoff BUILD=$PWD/build/run24 THREADS=8
SIGNOFF_FLAGS="-j 6"`` in a clean clone of ``18e726b`` whose ``build``
was a link to an empty cache folder, started at 16:26. The commits of
section 2 after ``6de6cce`` change no input of the block's stages; each
was moved into the clone by a fast-forward before the part of ``make
signoff`` that reads it began: ``ea1379b`` and ``b9ca872`` at 17:17,
during the trunk stage, ``3ac4781`` at 18:08, during the eco stage, and
``37a86e9`` at 18:29, while the views were written and before the
sign-off run began (about 18:34). Every stage and check of the run
therefore read the content of ``37a86e9``, and no stage was built
twice. Trial 24p, the change order trial of section 6 and five DRC
draws ran beside it, so the stage times are not the flow's own.

Every database through the full route (``9_route.odb``) is the same
file as run 23's (``cmp``); ``10_eco.odb``, ``final.odb`` and
``final.def`` are the same files as trial 24p's, and ``final.spef``
differs from it only in its date line.

============== ========= =====================================================
Stage          Time      Content
============== ========= =====================================================
synth to grt   1,018 s   synthesis (43,367 cells) to global route
trunk          2,280 s   trunk nets alone (564 s), two passes of stacks and
                         moves (1,668 s), 123 pieces, 0 markers
route          2,494 s   the other nets, 0 markers
eco            1,308 s   one round, 138 cells, 122 nets, route 984 s,
                         0 markers, 123 pieces
final, gds     106 s     filler, extraction, four scenarios, stream-out
views          about 380 s abstract, netlist, parasitics, models, constraints
============== ========= =====================================================

The block's GDS was written at 18:27, 121 minutes after the start.

The eco stage's ports step read:

::

    port register u_rank/new_entry\[5\]$_DFF_P_: 72.7 ps after the mean on clknet_leaf_10_clk_regs, moved to clknet_leaf_3_clk_regs (46.4 um, 33.7 ps after), setup slack 321.6 ps
    port registers 799, clocked more than 45 ps before the mean at SS on 0 leaves, delayed; earliest before: 30.3 ps at u_control/s_axi_rdata\[25\]$_DFFE_PP_
    port registers clocked more than 45 ps after the mean at SS 1, moved to another leaf 1

4 Block
=======

4.1 Against run 23
------------------

============================== ==================== ====================
Figure (sign-off)              Run 23               Run 24
============================== ==================== ====================
Setup, func SS                 +13.8 ps             +13.8 ps
Setup, shift SS                +19.6 ps             +19.6 ps
Hold, func FF                  +8.1 ps              +3.8 ps
Port register skew, func SS    72.69 ps (clk_core)  43.48 ps (clk_core)
Port register skew, func TT    61.35 ps             37.37 ps
Port register skew, func FF    55.21 ps             33.78 ps
Clock pin slew, TT             28.5 ps              28.6 ps
Synthesized cells              43,367               43,367
Placed cells                   55,405               55,404
Cell area                      7,064.8 um2          7,064.7 um2
Wire                           433,065 um           433,104 um
Power at TT                    63.4 mW (estimate)   63.4 mW (estimate)
IR drop, VDD and VSS           1.59%, 1.13%         1.59%, 1.13% (estimate)
Trunk pieces (rule report)     123                  123
============================== ==================== ====================

The worst func FF hold path runs from
``u_rank/g_snapshot[46].entry[10]`` to ``u_rank/keep_q[44]`` (+3.8 ps);
the eco stage's own timing after its hold repair read +8.1 ps at FF
before the incremental route. The next paths read +8.1 ps. The hold
margin is positive and thinner than run 23's; it was not traced
further.

4.2 Sign-off
------------

The block's sign-off in ``make signoff`` (output
``build/signoff/run24``) read, among its lines:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  clocks       13 of 13 items passed, 350 s
    SIGNOFF PASS huanuco_irt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

and the clocks items:

::

    port_skew/func/SS/clk_core: 0.043481 ns (at most 0.05), u_rank/new_entry[5]$_DFF_P_/CLK at 0.3807, mean 0.3372; 0 of 703 port registers over
    port_skew/func/SS/clk_ctrl: 0.030254 ns (at most 0.1), u_control/s_axi_rdata[25]$_DFFE_PP_/CLK at 0.3502, mean 0.3804; 0 of 96 port registers over
    slew/func/TT: 28.644 ps (at most 60), u_rank/new_entry[5]$_DFF_P_/CLK; 0 of 6998 pins over

4.3 Own checks
--------------

Every own check passed but the rule report (123 pieces, section 7). The
own ``port_skew`` check now reports the scan group:

::

      interface clock     registers      min     mean      max   spread  buffers
      event     clk_core        102    316.6    322.4    330.1     13.5    12-12
      alert     clk_core        573    319.3    332.3    355.6     36.3    12-13
      s_axi     clk_ctrl         96    350.2    381.3    384.8     34.6    12-13
      scan      clk_core         32    324.4    343.3    380.7     56.3    10-14

(slow corner, ps). The scan flush passed on all 16 chains, and both
abstract failure cases failed as expected.

5 Change order
==============

The change order ran in the same ``make signoff`` on run 24's final
database (``ECO_THREADS`` 8): synthesis 53 s, patch 39 s, physical stage
1,149 s, GDS 9 s. Its clear-site search read:

::

    clear_sites: 56086 nets held, 301678 of their M1 and M2 shapes near the cells (19093 patches), 8 cells, 3 moved, largest move 12.474 um, reach 30.000 um
      u_infer/formed_data\[3\]$_SDFF_PP0_ 11.232 um from the placer's site, 143.100 59.940 to 132.948 61.020 R0, placer's site near formed_data\[52\] (wire on M2)
      u_infer/infer_refill_add$_DFF_P_ 6.426 um from the placer's site, 147.744 58.050 to 151.470 55.350 MX, placer's site near u_infer/_0263_ (wire on M2)
      u_update/result_refill_add$_SDFF_PP0_ 12.474 um from the placer's site, 150.228 59.940 to 149.634 48.060 R0, placer's site near order_write_data\[0\] (wire on M2)
    clear_sites: PASS, 0 cells kept at the placer's site
    covered_nets: PASS (no held net within spacing of the placed cells)
    eco: router markers left 0
    eco: trunk pieces off M5 to M7 before the routing 123, after 123
    wire_changes: PASS (25 nets with other wiring, all in the allowed list of 25)

8 cells were added and 3 removed, no start cell moved, and no held net
was cleared: 22 nets routed (8 new, 14 changed) and the 3 nets of
removed cells, 25 against the goal of 26, where run 23's change order
had 30. Func SS setup reads +13.8 ps and FF hold +3.8 ps, as on the
block. Its final database and DEF are the same files as trial 24p's
change order's, and its abstract and three models equal the committed
ones.

Its sign-off in ``make signoff`` (output ``build/signoff/run24_eco1``)
read, among its lines:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  clocks       13 of 13 items passed, 346 s
    PASS  routing      6 of 6 items passed, 529 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS huanuco_irt_eco1: 30 passed; not applicable: lock, antenna, levels, faults

Its own checks passed but the rule report (123 pieces). ``make signoff``
therefore ended with status 2 at 19:41, 195 minutes after the start: its
two sign-off runs passed and its two rule reports failed.

6 Trials beside the run
=======================

6.1 Change order of ``ea1379b`` on run 23's block
-------------------------------------------------

The change order's physical stage of ``ea1379b`` ran on a copy of run
23's folder (6 threads). Its clear-site search moved the two registers
that had found no site within 10 um 11.232 um
(``u_infer/formed_data[3]``) and 12.474 um
(``u_update/result_refill_add``), kept none at the placer's site, and
cleared no held net: 22 nets routed and the 3 nets of removed cells, 25
against the goal of 26, 0 router markers, func SS setup +13.8 ps and FF
hold +8.1 ps as on the block. ``signoff run --only routing`` passed (6
of 6), and ``--only frozen,goals,clocks`` read ``frozen`` passing,
``nets_rerouted`` 25, and ``clocks`` failing on run 23's chain head,
which is the block's. The goals that need a whole run were not judged.

6.2 Trial 24p
-------------

Run 24's databases through the trunk stage were compared with run 23's
as they came and were the same files, so trial 24p built the eco stage
of ``6de6cce``, the final stage, the views and the change order of
``ea1379b`` at 8 threads on a copy of run 23's folder through the full
route, beside run 24's full route. Its eco stage read the same ports
step lines as section 3, and its block sign-off (``-j 4``) read SIGNOFF
FAIL on ``clocks`` alone, 28 passed, with ``rebuilt`` passing on its own
models:

::

    fail pending/port_skew/func/*/clk_core: nothing fails under the pending row huanuco_irt*:clocks:port_skew/func/*/clk_core: remove the row

``3ac4781`` commits trial 24p's six timing models (both abstracts
equalled the committed ones), and ``37a86e9`` removes the two pending
rows under which nothing failed. With them, trial 24p's change order
read SIGNOFF PASS, 30 passed. Both commits reached run 24's clone before
its views were built.

7 Clock trunk rule
==================

The rule report reads 123 pieces below M5 on run 24's final database,
the same database through the trunk stage as run 23's, against 87 on
release 1.7. The flow's trunk stage is release 1.7's; the difference
comes from the new placement and tree of the mended RTL. After its
three passes of cell moves the trunk stage leaves 69 trunk pins with
every stack position blocked (run 23's and run 24's
``trunk_stacks/logs/free3.log``):

====================================== =====
Last blocker                           Pins
====================================== =====
the router's own group below M5        35
another trunk net's M5 wire            15
another trunk net's M6 wire            11
a supply rail on M5 or M6              8
====================================== =====

Trial D's two changes (router jogs between neighbouring M5 tracks laid
on one track, a blocking M5 run laid a track aside), which read 0
pieces on run 21's global route, answer the first two kinds, but its
flow is not in the repository (``runs/trunk12_last_pieces.rst``), and
no trunk stage change was made or tried for run 24. The pending row
``rule_clock_trunk`` stands.

8 Release 1.8
=============

The release commit ``6c025b4`` holds run 24's sign-off record
(``runs/signoff.csv``) and the pending rows with run 24's
figures; against ``37a86e9``, whose stage inputs run 24 read, it changes
no stage input. The views in it are run 24's (``3ac4781``, equal to the
rebuilt ones).

- ``signoff run --record -j 4`` on each configuration with run 24's
  build folder, each with its own ``--out``, in a clone of
  ``37a86e9`` (no locked limits beside it, so ``lock`` reads not
  applicable): SIGNOFF PASS for the block (28 passed) and for the
  change order (29 passed). The two runs renewed the rows of
  ``runs/signoff.csv``. They were run with ``signoff run`` rather than
  ``make``, since ``make signoff`` was still at work in run 24's clone.
- ``signoff run --release -j 4`` on each configuration, each with its
  own ``--out``, in a clone of ``6c025b4`` beside the locked limits,
  side by side:

========================= ============================ ==================================================
Configuration             ``--record``                 ``--release``
========================= ============================ ==================================================
``huanuco_irt.toml``      SIGNOFF PASS, 28 passed      SIGNOFF PASS, 30 passed (lock and record included)
``huanuco_irt_eco1.toml`` SIGNOFF PASS, 29 passed      SIGNOFF PASS, 31 passed (lock and record included)
========================= ============================ ==================================================

The lines of the two ``--release`` runs:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  clocks       13 of 13 items passed, 568 s
    PASS  drc          3 of 3 items passed, 1213 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS huanuco_irt: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS huanuco_irt_eco1: 31 passed; not applicable: antenna, levels, faults

``.ci/run`` passed on a clean clone of ``6c025b4`` in 798 s with an
empty HOME, beside the two ``--release`` runs.

9 DRC draws
===========

Five further draws (``signoff run --only drc --seed`` 721 to 725, each
with its own ``--out``, ``-j 2``) ran one at a time on trial 24p's GDS,
whose final database is run 24's file for file, beside run 24. Each
passed (``PASS  drc          3 of 3 items passed``, 847 to 896 s).
Counted with ``scripts/drc_windows.py 23 12`` over the window lists of
sign-off's draw in run 24 and the five draws:

============================================== ==================== =========
Draws                                          Windows checked      Share
============================================== ==================== =========
Run 24: sign-off's draw                        56                   20.3%
Run 24: with seeds 721 to 725                  136                  49.3%
============================================== ==================== =========

No rule was broken in any window. The count equals that of run 22's
draws with the same seeds; whether the windows are the same ones was
not compared. The 90% aimed at is not reached, and the pending row
``drc_window_coverage`` stands.

10 Not done, and weaknesses
===========================

- The clock trunk rule is not met: 123 pieces, more than release 1.7's
  87. No change to the trunk stage was made.
- Func FF hold is +3.8 ps, 4.3 ps less than run 23's, on one path; the
  cause was not traced.
- Run 24 started at ``18e726b``, and the later commits of section 2
  entered its clone during the run (section 3); no stage was built from
  another commit's content, but the run was not started at the head it
  signs off.
- The clear-site search still tests a site against held nets only, and
  models no end-of-line rule between the new cell's M2 and a
  neighbour's (trial D's routing failure). On the library's cells, the
  M2 shapes lie at least 0.016 um from a cell's side and 0.036 um from
  its top and bottom, so the M2 of two abutting cells lies at least
  0.032 um apart, over the 0.031 um end-to-end rule, and a model of
  that rule would reject no legal site; the cause of trial D's markers
  was not found, since its database is not kept.
- The ``--record`` runs were ``signoff run`` on run 24's folder, not a
  ``make signoff`` on the release commit, so no make showed that no
  stage is rebuilt there; the release commit differs from ``37a86e9``
  in ``runs/signoff.csv`` and ``signoff/pending`` alone, and neither is
  a stage input.
- The ``clk`` pin's input capacitance in the SS model is 12.6 fF on run
  24's layout, as on run 23's, against 1.59 fF up to release 1.7: on the
  mended RTL's tree the pin drives a ``BUFx3`` and a ``BUFx12`` delay
  buffer (``delaybuf_32_clk_core``). No limit names it, the clock pin
  slew passes (28.6 ps at TT), and the tree was not changed; the
  integration datasheet states the new figure.
- The stage times are not the flow's own (section 3).
