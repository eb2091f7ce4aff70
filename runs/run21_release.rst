=====================================================================
Run 21 and release 1.6: one clean run, both configurations
=====================================================================

.. ----------------------------------------------------------------------
.. run21_release.rst : record of run 21 and of release 1.6
.. ----------------------------------------------------------------------

1 Aim and outcome
=================

Release 1.5 signs off the block, but its change order was made again on
run 19's build folder, and run 20's change order failed sign-off on one
M2 corner spacing, which ``d53f54e`` fixed on a trial. Run 21 is one
clean ``make signoff`` of the head with that fix, and release 1.6 is
made from it. The RTL (``47a561e``), the outline, the macros, the pin
order, the flow's stages and the locked limits are unchanged, and the
trunk rule stands as it did (1,516 pieces).

Outcome:

- The block of run 21 is the block of runs 19 and 20: every stage
  database from the clock tree on is the same file as run 20's. Its
  sign-off reads SIGNOFF PASS (29 checks passed).
- Its change order moved two registers to clear sites (7.29 and 1.674
  um), covered no held net, added 8 cells, removed 3 and routed 26
  nets with 0 router markers, as the second trial of ``d53f54e`` had.
  Its sign-off in ``make signoff`` failed ``rebuilt`` alone, against
  release 1.5's committed timing models, as expected; the 29 other
  checks passed, the goal of 26 rerouted nets among them.
- Release 1.6 (``a998d21``) commits the change order's timing models
  from run 21 and changes no stage input. On it, with run 21's build
  folder and no stage rebuilt, both configurations read SIGNOFF PASS
  under ``--record`` and under ``--release``.

2 Run 21
========

Run 21 was ``make signoff BUILD=$PWD/build/run21 THREADS=8`` on a clean
clone of ``9e7e776`` with an empty build folder, started before any
other job at 11:33 and finished at 14:44. Beside it ran work of the
trunk rule's twelfth attempt, each in a clone or folder of its own:
two confirming routes of 3 threads each from 11:40 to 12:38, then the
trial's trunk stage and full route at 8 threads from 12:37 on. The
machine has 15 cores, so run 21's stage times below are not the
flow's own.

============== ========= =====================================================
Stage          Time      Content
============== ========= =====================================================
synth to grt   1,135 s   synthesis to global route
trunk          612 s     280 trunk nets alone, 0 markers, 1,516 pieces
route          3,489 s   the other nets in a new session, 0 markers
eco            1,422 s   four scenarios, route 1,057 s, no fallback
final, gds     142 s     filler, extraction, four scenarios, stream-out
views          419 s     abstract, netlist, parasitics, models, constraints
change order   1,315 s   synthesis 62 s, patch 41 s, physical 1,202 s,
                         stream-out 10 s
============== ========= =====================================================

The run reached the block's GDS in 116 minutes and ended, with both
sign-off runs and own checks, in 191.

2.1 Against run 20
------------------

``cmp`` on each stage database against run 20's:

- ``1_synth.v``, ``2_floorplan`` to ``5_gplace``: the same files.
- ``6_place``: differs. Written as DEF, the two differ in the
  orientation of two load buffers of the level store, and nowhere else:
  ``u_level_store/u_bank2/load_slew1552`` is R180 in run 21 and MX in
  run 20, ``u_level_store/u_bank3/load_slew1605`` the other way round.
  The placement stage's last step, ``optimize_mirroring``, mirrored one
  of the two in each run, and not the same one; why it chose
  differently between two runs of the same inputs at the same thread
  count was not traced. The tree stage's detailed placement puts both
  back in their rows' orientation (MX), so:
- ``7_cts``, ``8_grt``, ``8_trunk``, ``8_trunk_held``, ``9_route``,
  ``10_eco``, ``final`` (odb and DEF): the same files as run 20's.
- ``final.gds``: the same size and the same 12,219,505 records; the
  only records that differ are the 199 time stamps of the library and
  structure headers (BGNLIB, BGNSTR), which the stream-out writes at
  each run.

The block's figures are therefore run 20's (and run 19's) to the digit.
The hold repair's route kept the trunk (280 trunk nets compared, 0
changed, 1,516 pieces before and after) and needed no fallback.

3 Block sign-off
================

The block's sign-off in ``make signoff`` (output ``build/signoff/run21``)
read:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  routing      6 of 6 items passed, 746 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.011211 hold_slack_ns=0.007583 ... power_mw=63.197 ...
    SIGNOFF PASS huanuco_irt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The committed views equal the rebuilt ones. The own checks all passed
but the rule report (clock trunk, 1,516 pieces):

::

    own checks failed:
      scripts/rule_report .../build/run21/final.odb .../reports/own/rule_report.txt

4 Change order
==============

The change order ran on run 21's final database. Its physical stage:

::

    eco: cells added 8, start cells moved 0, largest displacement of a new cell 4.146 um (u_infer/infer_refill_add$_DFF_P_)
    eco: start cells swapped to another Vt 0, removed 3, filler removed 308754
    clear_sites: 55363 nets held, 75276 of their M1 and M2 shapes near the cells (4800 patches), 8 cells, 2 moved, largest move 7.290 um, reach 10.000 um
      u_infer/infer_refill_add$_DFF_P_ 7.290 um from the placer's site, 147.798 73.710 to 143.208 71.010 MX, placer's site near net70 (wire on M2)
      u_update/result_refill_add$_SDFF_PP0_ 1.674 um from the placer's site, 153.522 68.040 to 153.468 66.420 R0, placer's site near u_infer/_0051_ (wire on M2)
    covered_nets: 0 nets over 8 placed cells (264 shapes), 55363 held nets read with 55543 patches on M1 and M2
    eco: nets to route 23, trunk nets among them 0
    eco: router markers left 0
    eco: trunk pieces off M5 to M7 before the routing 1516, after 1516
    wire_changes: PASS (26 nets with other wiring, all in the allowed list of 26)

The two new registers of the refill-by-add flag left the placer's site
because a held net's M2 wire lay within spacing of it: the add flag's
register moved 7.29 um, the result register 1.674 um. The six other new
cells kept the placer's sites. The 26 nets with other wiring, by kind:

=========== ========= ======== ======== ====================================
Kind        Estimate  Routed   Changed  Nets
=========== ========= ======== ======== ====================================
cone        13        13       13       the new cone and its neighbours
removed     1         1        1        the old bit 3 input
clock       3         3        3        three clock leaves that gained the
                                        new registers
scan        6         6        6        scan enables and scan links of the
                                        new registers
gone        3         0        3        nets of the 3 removed cells
total       26        23       26
=========== ========= ======== ======== ====================================

Slack at the slow corner, func mode, is +11.7 ps after the change order
against +11.2 ps on the block (sign-off: 11.748 against 11.211 ps);
hold at the fast corner is +7.6 ps on both. The moves cost no slack.

.. image:: run21_eco1.png
   :width: 640

The picture (``scripts/eco_picture.py``, 24 um square round the new
cells) shows run 21's block on the left and its change order on the
right: cells grey, the new cells orange, and the M1 to M4 wiring of the
26 nets in blue, green, red and yellow.

The change order's sign-off in ``make signoff`` (output
``build/signoff/run21_eco1``) read:

::

    FAIL  rebuilt      1 of 4 items passed, 0 s
            fail views/eco1/huanuco_irt_ss.lib: 19 entries differ from build/run21/eco1/views/huanuco_irt_ss.lib: huanuco_irt/bus/event_data[71]/timing/rise_constraint/values (175.94510 against 159.27086), ...
    PASS  frozen       7 of 7 items passed, 258 s
    PASS  routing      6 of 6 items passed, 761 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL huanuco_irt_eco1 (not signed off): 29 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults

``rebuilt`` compares the rebuilt views with the committed ones, which
were release 1.5's, made from a change order with no cell moved; the
moved registers change the setup constraint of ``event_data[71]`` and
its neighbours (SS 175.9 against 159.3 ps). It is the failure that the
plan of this release expected, and the release commit removes it. The
goals read cells_moved 0 (at most 0: no start cell moved), cells_added
8 (at most 16) and nets_rerouted 26 (at most 26). The own checks all
passed but the rule report (1,516 pieces).

5 Release 1.6
=============

The release commit ``a998d21`` is made on run 21's commit ``9e7e776``
and holds the change order's three timing models from run 21 (the
abstract and the block's views were equal to the committed ones); it
changes no stage input. On a checkout of it, with run 21's build folder:

- ``make signoff SIGNOFF_FLAGS=--record BUILD=$PWD/build/run21
  SIGNOFF_OUT=build/signoff/run21_record
  ECO_OUT=build/signoff/run21_eco1_record`` rebuilt no stage (no
  ``inputs changed`` line in its log);
- ``signoff run`` with ``--release`` on each configuration, each with
  its own ``--out`` (``build/signoff/run21_release``,
  ``build/signoff/run21_eco1_release``).

========================= ============================ ==================================================
Configuration             ``--record``, no stage built ``--release``
========================= ============================ ==================================================
``huanuco_irt.toml``      SIGNOFF PASS, 28 passed      SIGNOFF PASS, 30 passed (lock and record included)
``huanuco_irt_eco1.toml`` SIGNOFF PASS, 29 passed      SIGNOFF PASS, 31 passed (lock and record included)
========================= ============================ ==================================================

The lines of the two ``--release`` runs:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 925 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS huanuco_irt: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    SIGNOFF PASS huanuco_irt_eco1: 31 passed; not applicable: antenna, levels, faults

The ``--record`` run ran in run 21's clone, which has no locked limits
beside it, so its ``lock`` reads not applicable; the ``--release`` runs
ran in the project's own checkout, where sign-off compared the locked
limits. The ``--record`` run renewed the change order's rows of
``runs/signoff.csv`` (setup slack 11.748 ps, power 63.2035 mW, wire
428,205 um); the block's rows did not change. Its own checks failed on
the rule report alone, for both configurations, as in run 21.

6 DRC draws
===========

Run 21's GDS holds the layout of runs 19 and 20. After the release's
sign-off runs started, five further draws (``--seed`` 711 to 715, each
with its own ``--out``, ``-j 2``) ran on it two at a time. Each passed
(``PASS  drc          3 of 3 items passed``). Counted with
``scripts/drc_windows.py 23 12`` over the draws' window lists:

============================================== ==================== =========
Draws                                          Windows checked      Share
============================================== ==================== =========
Run 21: sign-off's draw                        56                   20.3%
Run 21: with seeds 711 to 715                  136                  49.3%
Runs 19, 20 and 21: eighteen draws, one layout 168                  60.9%
============================================== ==================== =========

No rule was broken in any window. The ``--release`` run's draw is
sign-off's own and checked the same 56 windows. Run 21's own count is
given first; the union over the three runs is a union over one layout.
The 90% aimed at is not reached, and the item stays open.

7 Continuous integration
========================

``.ci/run`` passed on a clean clone of the release commit ``a998d21`` in
1,032 s with an empty HOME, beside the two ``--release`` runs and the
DRC draws. The commits after the release commit change the trunk
trial's script and make target (``flow/stacks.py``, the target
``trunk-stacks-trial``; no stage hashes either), add a failure case and
the picture script ``scripts/eco_picture.py``, and change documents and
records.

8 Not done, and weaknesses
==========================

Weaknesses listed in run 20's record, against run 21:

- Release 1.6 not made: answered; run 21's change order, with the fix
  ``d53f54e``, failed only the expected ``rebuilt``, and both
  configurations sign off on the release commit.
- The change order's trials judged with ``--only``: answered; run 21's
  change order was judged in full, bench, views and goals included.
- The trunk trial's full route, the stacks' V1 off the access points,
  the unconfirmed cause of DRT-1231 and the moves that did not
  converge: answered in the twelfth attempt (``trunk12_trial.rst``),
  whose full route ran clean with the stacks; its hold repair failed,
  so the stacks' effect on the final stage, timing and DRC is still not
  known.
- The clear-site search keeps each cell's flip and row orientation and
  looks no farther than 10 um: still so; run 21's farthest move is
  7.29 um and its setup slack is 0.5 ps better than the block's.
- The cover test models no end-of-line rule: still so; sign-off's
  routing check passed on run 21's change order.
- Run 20's runtimes were not the flow's alone: run 21's are not either
  (section 2).

New in run 21:

- The placement stage's ``optimize_mirroring`` chose differently from
  run 20 for two buffers at the same inputs and thread count; the cause
  was not traced. It has no effect from the clock tree on, but a run of
  the same commit is not bit-for-bit repeatable at that stage.
- The ``--record`` run read ``lock`` as not applicable, since run 21's
  clone has no locked limits beside it; the ``--release`` runs, in the
  project's checkout, compared them and passed.
- The trunk rule is unmet: 1,516 pieces on the released block.
