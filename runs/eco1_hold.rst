=====================================================
Change order 1: neighbouring nets held in the route
=====================================================

.. ----------------------------------------------------------------------
.. eco1_hold.rst : record of the change order's route with held nets
.. ----------------------------------------------------------------------

1 The route of the change order
===============================

The change order's physical stage clears and routes again only the nets
whose pins the netlist patch changed. Every other routed net is held
during the detailed route. Before each route attempt a session of its
own reads the placed database, lists the nets that the attempt clears,
records the wire type of every other net, and lists the nets whose
paths are all ROUTED. ``flow/hold_wires.py`` rewrites those nets as
FIXED in a copy, the route step reads the copy, and after the route the
same nets take back the ROUTED type. A net that was FIXED before the
route stays FIXED, so the trunk nets will keep the type that the base
flow gives them.

The detailed router reads a net whose wiring starts with a FIXED path
as fixed. With a fixed net in the design, every rip-up pass runs in
incremental mode, and a fixed net is never ripped up.

After timing, ``eco/wire_changes.py`` compares the wires of every net
with the start database. On release 1.4's databases its count was 34
(23 changed, 3 only in the start, 8 only in the change order), equal to
sign-off's ``nets_rerouted``. The stage fails where a net outside the cleared nets and the nets
of removed cells has other wiring, or where a kept net lost the wire
type recorded before the route. A held net named in a marker that the
route leaves is cleared on the next attempt, the same way as a net
stopped by DRT-1231, with at most three retries. Nets that an earlier
run's markers named can be cleared from the first attempt with
``ECO_CLEAR``. The comparison's failure case
(``tests/cases/wire_changes_moved.sh``) shifts one signal net by one M2
track in a copy of the start and retypes it FIXED in another:

::

    case wire_changes_moved: alert_data[0] shifted by 0.036 um
    wire_changes: PASS (0 nets with other wiring, all in the allowed list of 0)
    wire_changes: FAIL (0 nets outside the allowed list of 0 have other wiring, 1 nets lost their recorded wire type)
    wire_changes: FAIL (1 nets outside the allowed list of 0 have other wiring, 0 nets lost their recorded wire type)
    wire_changes: PASS (1 nets with other wiring, all in the allowed list of 1)

2 Cause of the eight moves on release 1.4
=========================================

Release 1.4's route held no net. Its passes left 106, 14, 14 and 0
markers, and in the repair passes the router moved eight neighbours
that it had not been asked to route. The router wrote no marker report
for these passes (the route ended before iteration 5), so each cause was read from the wires of
the start and the change order's databases.

The following table gives, for each neighbour, the layers where its
wire changed and the nearest new object to the place of its old wire.

============================ ========== ================================================
Net                          Layers     Nearest new object to the old wire
============================ ========== ================================================
``net70``                    M2 to M4   M2 over ``u_infer/infer_refill_add$_DFF_P_``,
                                        touching ``eco1_net7`` and ``u_update/net6608``
``u_update/_0980_``          V1 to M4   M2 over the same register, 0.018 um from
                                        ``eco1_net7``
``u_update/_0981_``          M2 to M4   M2 over the same register, 0.054 um from
                                        ``eco1_net7``
``clknet_leaf_103_clk_regs`` V1 to M4   M2 over the same register, 0.018 um from
                                        ``clknet_leaf_97_clk_regs``
``u_infer/_0051_``           M2 to M4   M2 over ``u_update/result_refill_add$_SDFF_PP0_``,
                                        0.018 um from ``eco1_net3``
``scan_enable_1_267_net``    M2 to M4   M2 over the same register, 0.018 um from
                                        ``clknet_leaf_99_clk_regs``
``scan_enable_2_22_net``     M2 to M4   M2 over the same register, 0.018 um from
                                        ``eco1_net3`` on M3
``count_alert``              M3 to M5   0.126 um from ``clknet_leaf_97_clk_regs`` and
                                        ``eco1_net7`` on M3
============================ ========== ================================================

Seven of them crossed one of the two new registers on M2, where the new
nets reach the registers' pins, and the new wires now run where their
old wires ran or one track beside them. This matches the M2 and M3
shorts of the first pass. ``count_alert`` was in no short with a new wire and
was rerouted with the repair of the area round ``clknet_leaf_97_clk_regs``.
With every neighbour FIXED, no repair pass can move them.

3 Estimate of the nets to route again
=====================================

The netlist patch now counts every net whose pins it changes under the
step that changed it first, and the nets removed with their cells,
before the physical stage runs. Release 1.4's estimate (8 cells, 13
nets) counted the nets of the copied cones alone. On run 18 the patch
stage read:

::

    ESTIMATE cells added 8, removed 3, nets 26 (cone 13, tie 0, endpoint 0, removed 1, clock 3, scan 6, gone 3)

The following table gives the kinds and their nets on run 18.

======== ======= =============================================================
Kind     Nets    Nets on run 18
======== ======= =============================================================
cone     13      ``eco1_net1`` to ``eco1_net8``, ``formed_alert``,
                 ``u_alert_queue/_1257_``, ``u_infer/_0682_``,
                 ``u_update/_0735_``, ``u_update/_1023_``
removed  1       ``u_alert_queue/_1187_`` (input of the removed AO21)
clock    3       ``clknet_leaf_97_clk_regs``, ``clknet_leaf_99_clk_regs``,
                 ``clknet_leaf_104_clk_regs``
scan     6       ``scan_enable_1_262_net``, ``scan_enable_1_265_net``,
                 ``scan_enable_1_268_net``, ``u_update/_0131_``,
                 ``u_update/net2904``, ``u_update/net6608``
gone     3       ``u_alert_queue/_0649_``, ``formed_data\[3\]``, ``net273``
======== ======= =============================================================

The physical stage prints the estimate beside the nets it routed and
the nets whose wires changed, kind by kind, with a row for nets routed
without being estimated (DRT-1231 and held nets in markers) and a row
for nets that changed without being cleared.

4 Trials on run 18
==================

The first trial ran from a clone of the head with these changes, before
the retry on markers was added, on a build folder of links to run 18's
files, with ``make eco1 BUILD=$PWD/build/run18 THREADS=4``. Synthesis
(61 s) and the patch (41 s) gave the same netlist and patch as release
1.4. The
placement equalled release 1.4's (8 cells added, 3 removed, none moved,
largest move 4.146 um), and 55,363 nets were held:

::

    eco: wire types before the route: ROUTED 55363, FIXED 0, cleared 23
    hold_wires: 55363 nets FIXED, 55363 of them changed type

The held route did not close. Its passes left 95, 3, 2 and then 1
marker up to iteration 20, and it stopped after 1,772 s (peak 11.0 GB):

::

    [INFO DRT-0199]   Number of violations = 95.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M3
    Short                1
    eco: router markers left 1

The one short is between ``u_update/net6608``, the chain net that now
feeds the scan input of ``u_infer/infer_refill_add$_DFF_P_``, and a held
M3 wire. The marker reports of iterations 5, 10 and 15 name
``u_update/_0122_``, and the last names ``u_alert_queue/_0573_``:

::

    srcs: net:u_update/_0122_ net:u_update/net6608
    bbox = (148.3560, 73.7230) - (148.3740, 73.8770) on Layer M3
    srcs: net:u_alert_queue/_0573_ net:u_update/net6608
    bbox = (148.2840, 73.8490) - (148.3020, 73.9010) on Layer M3

The new wire moved from a short with one held M3 wire to a short with
the other, 0.054 um away, and the route cannot close here with both
held. In the database left with the marker no held net moved. The
comparison with the start read 26 nets with other wiring (15 changed, 3
only in the start, 8 new), all of them cleared or removed with their
cells.

The stage now clears the held nets of every marker report of the
attempt and routes again. To spare the attempt that ends on the known
marker, the second trial cleared the two nets from its first attempt,
and held the other 55,361 nets:

::

    make eco1 BUILD=$PWD/build/run18 THREADS=4 ECO_CLEAR="u_update/_0122_ u_alert_queue/_0573_"

Its route closed in its fourth pass (94, 2, 1, then 0 markers, 1,711
s, peak 10.5 GB), every held net came back ROUTED, and no net outside
the cleared ones and the nets of removed cells moved. None of release
1.4's eight neighbours changed. The stage's own record read:

::

    hold_wires: 55361 nets ROUTED, 55361 of them changed type
    wire_changes: 55666 nets in the start, 55671 in the change order, 28 with other wiring (17 changed, 3 only in the start, 8 only in the change order)
    wire_changes: 55361 of 55361 nets have their recorded wire type
    wire_changes: PASS (28 nets with other wiring, all in the allowed list of 28)

    Nets routed again against the estimate
      kind          estimate    routed   changed
      cone                13        13        13
      removed              1         1         1
      clock                3         3         3
      scan                 6         6         6
      gone                 3         0         3
      not listed           -         2         2
      not cleared          -         -         0
      total               26        25        28

Timing after extraction met in both modes at both corners, equal to
release 1.4's to 0.1 ps, so no repair round ran. The physical stage took
2,026 s (placement 9 s, route 1,711 s, wire types held and returned
87 s, filler and checks 82 s, timing 121 s, comparison 16 s).

The following table compares release 1.4 with the two trials.

=========================== ============= ============== ==============
Figure                      Release 1.4   First trial    Second trial
=========================== ============= ============== ==============
cells added, removed, moved 8, 3, 0       8, 3, 0        8, 3, 0
nets cleared and routed     23            23             25
nets held FIXED             none          55,363         55,361
router markers left         0             1 (M3 short)   0
nets with other wiring      34            26             28
of them not cleared         8             0              0
setup, func SS              +11.6 ps      (not reached)  +11.7 ps
setup, shift SS             +11.2 ps      (not reached)  +11.2 ps
hold, func and shift FF     +8.0 ps       (not reached)  +8.0 ps
route time, 4 threads       1,528 s       1,772 s        1,711 s
route memory peak           9.7 GB        11.0 GB        10.5 GB
=========================== ============= ============== ==============

The slacks are the stage's own, one corner a session. The goal of 26
nets routed again is missed by two, the two held nets that blocked the
new scan net. The goal stays as set.

5 Build folder and design file
==============================

The change order writes its stages in ``$(BUILD)/eco1``, so that
``make eco1 BUILD=/abs/path/run19`` writes ``/abs/path/run19/eco1``.
The configuration names ``build/$build/eco1`` for the synthesized
netlist, database, GDS and rebuilt views, as the block's configuration
names ``build/$build``.

A design file takes no variable: with ``build/$build/eco1/src`` in its
paths, sign-off read ``there is no file
build/$build/eco1/src/rtl/irt_sync.sv``. Sign-off's help gives the
design file as a committed file of the project (``design.json`` or
``designs/NAME.json``, one for each kit), and only the configuration's
own paths take entries of ``[vars]``. The design file of the change
order therefore stays committed. The patched sources that it names
depend on the committed sources alone, so ``eco/apply.sh`` writes them
once to ``build/eco1_src`` for every build folder, and the synthesis of
each build folder reads them there. On the trial,
``--only design`` read ``PASS design 14 of 14 items passed``.

6 Open items
============

Sign-off of the second trial (``make eco1-signoff`` with ``--record``)
had not finished when this record was written, so ``nets_rerouted`` is
the stage's own count (28) and not yet sign-off's. The following were
not checked:

- the automatic retry that clears held nets named in markers, since the
  second trial named its two nets from the first,
- the stage's refusal of a net with paths of mixed wire types, which no
  input has shown,
- a start database with FIXED trunk nets, whose types the stage keeps,
- the route's memory, which reached 11.0 GB against the 8 GB allowed.

7 Outcome on run 19
===================

The trials' sign-off did not finish. On run 19 the stage ran with the
automatic retry and with the trunk nets FIXED in the start database,
and its sign-off found what the trials had not: seven nets held as
FIXED had M2 wires across the pins and obstructions of the new
registers, which the router does not mark between two fixed shapes, so
sign-off's ``routing`` and ``lvs`` checks failed on shorts. The stage
now clears every net whose M1 or M2 metal lies within spacing of a
placed cell's shapes (``eco/covered_nets.py``). These are the nets that
release 1.4's router moved, all but ``count_alert``, so the holding of
section 1 does not lower ``nets_rerouted`` by itself: run 19's change
order reads 33. The record of run 19, section 4, holds the lines.

8 New cells on clear sites
==========================

Clearing the covered nets kept the change order clean but cost the
goal. The physical stage now moves each new cell that the placer puts
within spacing of held M1 or M2 metal to the nearest free legal site
clear of it, within 10 um, and clears the covered nets only of a cell
that finds no such site (``eco/clear_sites.py``). The cover test reads
the router's patches and keeps M2's corner spacing for shapes that
face each other across a corner. On run 19's start two registers moved
(7.290 and 1.674 um), no net was covered, and the stage routed 26 nets,
the goal. The record of run 20, section 3, holds the two trials and
their sign-off.
