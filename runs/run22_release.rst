=====================================================================
Run 22 and release 1.7: the via stacks in one clean run
=====================================================================

.. ----------------------------------------------------------------------
.. run22_release.rst : record of run 22 and of release 1.7
.. ----------------------------------------------------------------------

1 Aim and outcome
=================

Release 1.6 signs off both configurations with 1,516 clock trunk pieces
below M5. The flow at ``a10cccf`` writes a via stack at every trunk pin
in the trunk stage, and its trial B, built from run 21's global route,
left 87 pieces and passed every sign-off check that it ran. Run 22 is
one clean ``make signoff`` of that flow (commit ``7c12108``, whose stage
inputs are ``a10cccf``'s), and release 1.7 is made from it as release
1.6 was. The RTL (``47a561e``), the outline, the macros, the pin order,
the rule's reading in ``scripts/rule_report`` and the locked limits are
unchanged.

Outcome:

- Run 22's block is trial B's block: ``8_grt`` is the same file as run
  21's, and ``8_trunk``, ``9_route``, ``10_eco`` and ``final`` (odb and
  DEF) are the same files as trial B's. Its sign-off read SIGNOFF FAIL
  on ``rebuilt`` alone, against release 1.6's views, with 28 checks
  passed; the own checks failed on the rule report alone (87 pieces).
  Both are the misses that the plan expected of run 22.
- Its change order moved three new registers clear of held wires
  (3.996, 8.586 and 1.674 um), added 8 cells, removed 3 and routed 26
  nets with 0 router markers and 87 pieces before and after. Its
  sign-off read SIGNOFF FAIL on ``rebuilt`` alone, with 29 checks
  passed, the goals 9 of 9 among them.
- Release 1.7 (``0b28be3``) commits run 22's timing models of both
  configurations and changes no stage input. On it, with run 22's build
  folder and no stage rebuilt, both configurations read SIGNOFF PASS
  under ``--record`` and under ``--release``.

2 Run 22
========

Run 22 was ``make signoff BUILD=$PWD/build/run22 THREADS=8`` on a clean
clone of ``7c12108``, its ``build`` a link to an empty cache folder,
started before any other job at 22:51 and finished at 03:02. Beside
it ran, each in a clone and folder of its own: the trunk stage of trial
D at 4 threads from 23:02 to 00:24, then trial D's full route and later
stages at 6 threads from 00:57 on, and from 02:03 sign-off's DRC draws
of section 6 at 2 cores. Sign-off runs its checks on the machine's
cores, so the load reached about 20 while run 22's block sign-off and
trial D's full route ran together. The stage times below are therefore
not the flow's own.

============== ========= =====================================================
Stage          Time      Content
============== ========= =====================================================
synth to grt   1,103 s   synthesis to global route
trunk          677 s     280 trunk nets alone, 0 markers, 1,516 pieces
trunk stacks   1,851 s   two passes of stacks and moves, 87 pieces, 0 markers,
                         0 open pins, 0 nets in pieces
route          3,854 s   the other nets in a new session, 0 markers, peak
                         21.3 GB
eco            1,765 s   four scenarios, 44 wire joints joined, route
                         1,285 s (peak 11.3 GB), 0 markers, 87 pieces
final, gds     154 s     filler, extraction, four scenarios, stream-out
views          529 s     abstract, netlist, parasitics, models, constraints
change order   1,670 s   synthesis 81 s, patch 50 s, physical 1,527 s,
                         stream-out 12 s
============== ========= =====================================================

The block's GDS was written at 01:30, 159 minutes after the start; the
run ended, with both sign-off runs and own checks, in 251.

2.1 Against run 21 and trial B
------------------------------

``cmp`` on each stage database:

- ``1_synth.v``, ``2_floorplan`` to ``8_grt``: the same files as run
  21's (run 21's ``6_place`` had differed from run 20's in the
  orientation of two buffers; run 22's equals run 21's).
- ``8_trunk``, ``9_route``, ``10_eco``, ``final`` (odb and DEF): the same
  files as trial B's, which was built from run 21's global route with
  the same flow.
- ``final.spef``: differs from trial B's in its date line alone.
- ``final.gds``: the same size and the same 12,250,084 records; the 199
  that differ are the time stamps of the library and structure headers.

Run 22's figures are therefore trial B's to the digit. Against run 21
(sign-off's figures):

============================== ==================== ====================
Figure                         Run 21               Run 22
============================== ==================== ====================
Setup, func SS                 +11.2 ps             +7.2 ps
Setup, shift SS                +13.5 ps             +13.0 ps
Hold, func FF                  +7.6 ps              +7.6 ps
Hold, shift FF                 +8.0 ps              +7.6 ps
Port register skew, func SS    25.98 ps (clk_core), 27.27 ps, 33.37 ps
                               32.63 ps (clk_ctrl)
Clock pin slew, TT             21.5 ps              20.5 ps
Cell area                      7,015.4 um2          7,020.3 um2
Wire                           428,107 um           428,490 um
Power at TT                    63.2 mW (estimate)   63.2 mW (estimate)
Trunk pieces (rule report)     1,516                87
============================== ==================== ====================

2.2 The setup loss
------------------

The worst func SS path is the same in both runs, from the read clock of
``u_level_store/u_bank0/u_macro`` (``fakeregfile_128x64``) through
``rdata_out[48]`` to ``u_update/age[15]``. Its slack fell 3.98 ps:

=================================== ============ ============ ==========
Point (func SS)                     Run 21       Run 22       Change
=================================== ============ ============ ==========
Launch clock at ``u_macro/rclk``    384.61 ps    386.57 ps    +1.96 ps
``u_level_store/_0888_`` (AND2x2)   77.13 ps     79.19 ps     +2.06 ps
Data arrival at ``age[15]/D``       1,272.38 ps  1,276.57 ps  +4.19 ps
Capture clock at ``age[15]/CLK``    1,310.84 ps  1,310.97 ps  +0.13 ps
Slack                               11.21 ps     7.23 ps      -3.98 ps
=================================== ============ ============ ==========

- Launch clock: the stage of ``wire6856`` (BUFx6f, on the memory clock
  branch) is 1.31 ps slower. The stacks' first pass moved it 0.054 um
  west (82.674 to 82.620 um), since its A pin was blocked by its own
  output net ``net6839`` on M5 at 82.656 um, and the move step routed
  that trunk net again: M5 12.82 to 19.52 um, M6 27.41 to 30.00 um.
  ``max_length6854`` after it is 0.19 ps slower (its net ``net6837``,
  M5 11.87 to 12.98 um).
- Data: ``_0888_`` is not moved, and its output net is the same. Its
  input net ``u_level_store/bank_read[240]`` was laid differently by
  the full route (M2 1.58 to 2.84 um, M4 49.32 to 48.14 um, M7 0.70
  to 0.19 um), and the cell is 2.06 ps slower.

The flow of trial D applies the moves in the join and routes no trunk
net again (``runs/trunk12_last_pieces.rst``).

.. image:: run22_stacks.png
   :width: 640

The picture (``scripts/stack_picture.py``, 6 um square round
``wire6856``) shows the trunk nets' M1 to M6 wiring of run 21 on the
left and of run 22 on the right, trunk pins grey: on the right the pins
carry their via stacks, and ``net6839`` runs on a longer M5.

3 Block sign-off
================

The block's sign-off in ``make signoff`` (output ``build/signoff/run22``)
read:

::

    FAIL  rebuilt      1 of 4 items passed, 0 s
            fail views/huanuco_irt_ss.lib: 466 entries differ from build/run22/views/huanuco_irt_ss.lib: huanuco_irt/alert_ready/timing/fall_constraint/values (105.47518 against 106.70219), ...
    PASS  slack        36 of 36 items passed, 264 s
    PASS  lvs          7 of 7 items passed, 280 s
    PASS  clocks       13 of 13 items passed, 548 s
    PASS  drc          3 of 3 items passed, 758 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  routing      6 of 6 items passed, 866 s
    figures: ... setup_slack_ns=0.007232 hold_slack_ns=0.007555 ... power_mw=63.206 ...
    SIGNOFF FAIL huanuco_irt (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

``rebuilt`` compares release 1.6's committed models with run 22's: the
abstract is the same, and the three models differ in 466 to 493 entries,
since the clock tree's wiring at the trunk pins changed. The own checks
all passed but the rule report:

::

    FAIL: 87 pieces of trunk off M5 to M7, first clknet_2_3_0_u_rank\/snapshot_clk M3 0.136 um at 127.044 63.643, 5667 pin via pieces admitted, longest 0.104 um

``scripts/trunk_wires`` passed (280 trunk nets, none changed between the
trunk stage and the final database), and ``scripts/port_skew`` passed.

4 Change order
==============

The change order ran on run 22's final database. Its physical stage:

::

    eco: cells added 8, start cells moved 0, largest displacement of a new cell 4.146 um (u_infer/infer_refill_add$_DFF_P_)
    eco: start cells swapped to another Vt 0, removed 3, filler removed 308598
    clear_sites: 55429 nets held, 75264 of their M1 and M2 shapes near the cells (4829 patches), 8 cells, 3 moved, largest move 8.586 um, reach 10.000 um
      u_infer/formed_data\[3\]$_SDFF_PP0_ 3.996 um from the placer's site, 143.478 75.330 to 140.292 74.520 R0, placer's site near u_order_store/net509 (wire on M2)
      u_infer/infer_refill_add$_DFF_P_ 8.586 um from the placer's site, 147.798 73.710 to 139.752 73.170 MX, placer's site near net70 (wire on M2)
      u_update/result_refill_add$_SDFF_PP0_ 1.674 um from the placer's site, 153.522 68.040 to 153.576 66.420 R0, placer's site near u_infer/_0051_ (wire on M2)
    covered_nets: PASS (no held net within spacing of the placed cells)
    eco: router markers left 0
    eco: trunk pieces off M5 to M7 before the routing 87, after 87
    wire_changes: PASS (26 nets with other wiring, all in the allowed list of 26)

On run 21's block two new registers had left the placer's site; on run
22's a third, ``u_infer/formed_data[3]``, did, because a held M2 wire of
``u_order_store/net509`` lay within spacing of its site on the new
route. The 26 nets with other wiring are run 21's 26 by kind (13 of
the cone, 1 removed input, 3 clock leaves, 6 scan nets, 3 nets of
removed cells).

Slack at func SS is +7.9 ps after the change order against +7.2 ps on
the block; hold at FF is +7.6 ps on both. Its sign-off in ``make
signoff`` (output ``build/signoff/run22_eco1``) read:

::

    FAIL  rebuilt      1 of 4 items passed, 0 s
            fail views/eco1/huanuco_irt_ss.lib: 468 entries differ from build/run22/eco1/views/huanuco_irt_ss.lib: ...
    PASS  frozen       7 of 7 items passed, 316 s
    PASS  routing      6 of 6 items passed, 900 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... setup_slack_ns=0.007896 hold_slack_ns=0.007555 ... power_mw=63.213 ...
    SIGNOFF FAIL huanuco_irt_eco1 (not signed off): 29 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults

The goals read cells_moved 0, cells_added 8 (at most 16) and
nets_rerouted 26 (at most 26). The own checks all passed but the rule
report (87 pieces).

5 Release 1.7
=============

The release commit ``0b28be3`` is made on run 22's commit ``7c12108``
and holds the three timing models of the block and the three of the
change order from run 22 (both abstracts were equal to the committed
ones); it changes no stage input. With run 22's build folder:

- ``make signoff SIGNOFF_FLAGS="--record -j 3" BUILD=$PWD/build/run22
  SIGNOFF_OUT=build/signoff/run22_record
  ECO_OUT=build/signoff/run22_eco1_record`` in run 22's clone, moved to
  the release commit, rebuilt no stage (no ``inputs changed`` line in its log);
- ``signoff run`` with ``--release -j 3`` on each configuration, each
  with its own ``--out`` (``build/signoff/run22_release``,
  ``build/signoff/run22_eco1_release``), in a clone of the release
  commit beside the locked limits.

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
    PASS  drc          3 of 3 items passed, 2083 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS huanuco_irt: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS huanuco_irt_eco1: 31 passed; not applicable: antenna, levels, faults

The first ``--release`` run of the change order was ended by the
kernel's out-of-memory killer at 03:19, while trial D's change order
and sign-off, the ``--record`` run and the DRC draws shared the
machine; it was run again, alone of its kind, with ``-j 4``.

The ``--record`` run ran in run 22's clone, which has no locked limits
beside it, so its ``lock`` reads not applicable. It renewed the rows of
``runs/signoff.csv``. Its own checks failed on the rule report alone,
for both configurations (87 pieces), as in run 22.

6 DRC draws
===========

After run 22's GDS was written, five further draws (``--seed`` 721 to
725, each with its own ``--out``, ``-j 2``) ran on it one at a time.
Each passed (``PASS  drc          3 of 3 items passed``, 1,064 to 1,193 s
each). Counted with ``scripts/drc_windows.py 23 12`` over the draws'
window lists:

============================================== ==================== =========
Draws                                          Windows checked      Share
============================================== ==================== =========
Run 22: sign-off's draw                        56                   20.3%
Run 22: with seeds 721 to 725                  136                  49.3%
Run 22 and trial B: twelve draws, one layout   153                  55.4%
============================================== ==================== =========

No rule was broken in any window. Trial B's GDS holds run 22's layout
(section 2.1), so the union over the two is a union over one layout.
The 90% aimed at is not reached, and the item stays open.

7 Continuous integration
========================

``.ci/run`` passed on a clean clone of the release commit ``0b28be3``
in 1,242 s with an empty HOME, beside the change orders' sign-off runs
of run 22 and trial D. A candidate merge of trial D's branch into the release commit passed
``.ci/run`` on a clean clone in 1,224 s.

8 Not done, and weaknesses
==========================

- The trunk rule is unmet on the released block: 87 pieces. Trial D
  reads 0 (``runs/trunk12_last_pieces.rst``); a clean run of the flow
  with it (run 23) was not made.
- Run 22's stage times are not the flow's own: trial D's stages ran
  beside it, and sign-off, which takes the machine's cores unless told,
  brought the load to about 20 on 15 cores while run 22's block
  sign-off and trial D's full route ran together (RV-86).
- The ``--record`` and ``--release`` runs were given ``-j 3`` each and
  ran beside trial D's sign-off and change order, so their check times
  are longer than run 21's.
- Run 22's block repeats trial B's, and its setup loss of 4.0 ps
  against run 21 (section 2.2) stays in the release. Trial D moves
  ``wire6856`` as well but routes no trunk net again: on the same path
  its launch clock arrives at 385.55 ps and ``_0888_`` takes 79.56 ps,
  for +7.4 ps at func SS in the flow's own timing.
