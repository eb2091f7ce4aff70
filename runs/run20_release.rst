=====================================================================
Run 20: clean run, trunk stacks trial and clear sites for the change
=====================================================================

.. ----------------------------------------------------------------------
.. run20_release.rst : record of run 20 and of its two trials
.. ----------------------------------------------------------------------

1 Aim and outcome
=================

Release 1.5 signs off the block from run 19, but its clock trunk rule
misses at every trunk pin, and its change order was made again on run
19's build folder after the clean run's own change order failed
sign-off. This work tried the scripted via stacks with cell moves
through the full route (the eleventh attempt at the trunk rule), placed
the change order's new cells clear of held wires, and made run 20 as one
clean ``make signoff`` of both configurations. The RTL (``47a561e``),
the outline, the macros, the pin order and the locked limits are
unchanged.

Both trials went far enough to be judged before their changes reached a
clean run, and both found a fault:

- The trunk trial (section 2) met the trunk stage's bar (0 router
  markers, 0 open pins, 121 pieces against 1,516, each pin left named),
  but its full route stopped on DRT-1231 at a pin whose stack's V1 is
  not on one of the router's access points. The stacks were withdrawn
  from the flow, and run 20 keeps the router's own trunk wiring.
- The change order's trial (section 3) placed the new cells clear of
  held wires and routed 26 nets, the goal, with 0 router markers, but
  its sign-off found one M2 corner spacing between a held via landing
  and a moved register's obstruction, which the cover test's minimum
  spacing had let through. Run 20 had started before the fix and made
  its change order with the same code, so it failed the same way
  (section 4). The fix (``d53f54e``) passed a second trial.

Release 1.6 was therefore not made: a release comes only from one clean
run in which both configurations sign off, and run 20's change order
did not.

2 Trunk stage with stacks and cell moves
========================================

2.1 Trial
---------

The stage was judged first on a copy of run 19's build folder up to the
tree stage, restarted with ``make trunk`` from the global route (flow
``267504e``, 8 threads). The global route's database came out
byte-identical to run 19's, and so did the first trunk route, so the
trial starts from run 19's trunk wiring. Judged on the merged reading of
the rule report (section 5), the router's trunk wiring holds 1,516
pieces.

2.2 Pins without a stack on run 19's trunk wiring
-------------------------------------------------

The stacks are now one pad a layer by the merged reading, and a position
whose merged metal passes a pad counts as blocked. On run 19's trunk
wiring 1,314 of 1,437 pins take a stack and 123 do not (92 under the
earlier script, which let 30 stacks pass a pad). The blocker of each
pin's last position, as ``flow/stacks.py`` names it:

=================================== ======== ======
Blocker                             Layer    Pins
=================================== ======== ======
Another trunk net's routed wire     M5       53
Another trunk net's routed wire     M6       9
Another trunk net's routed wire     M4       1
Another trunk net's stack           M5       4
Another trunk net's stack           M6       4
Another trunk net's stack           M2       1
Rail stack                          M5       6
Rail stack                          M6       5
Rail stack                          M3       1
Another pin's router group, held    any      39
=================================== ======== ======

No pin was blocked by a signal pin, a cell obstruction or the reserved M7
tracks (the stacks stop at M6). Twenty of the blocking trunk wires
belong to the pin's own net, which a landing may not approach closer
than the layer's spacing unless it joins them.

2.3 Moves
---------

After the trunk route, ``flow/stacks.py free`` plans the stacks without
writing them and moves each cell with a blocked pin to the nearest legal
free site where every trunk pin of the cell has a clear stack: the same
row first, then up to three rows either side, within 60 sites, keeping
the padding and the macro halos. A move step (``route.tcl``, step
``move``) applies the moves inside an incremental global route, checks
the placement, and routes the moved cells' trunk nets again with the
others held FIXED. The table below gives the three passes.

====== ============= ========= ===== ======= ============================= ====================== ============ ========
Pass   Blocked pins  Cells     Moved Left    Distance (0.5, 1, 2 um, more) Blocker (rail, stack,  Nets routed  Route s
                                                                           wire)                  again
====== ============= ========= ===== ======= ============================= ====================== ============ ========
1      123           82        81    1       58, 5, 7, 11                  12, 9, 60              115          522
2      86            46        45    1       45, 0, 0, 0                   8, 2, 35               68           493
3      79            38        36    2       32, 1, 1, 2                   8, 2, 26               59           484
====== ============= ========= ===== ======= ============================= ====================== ============ ========

Every pass's route left 0 router markers and ``check_placement`` passed.
The passes do not converge: 32 of pass 3's 36 cells were moved in pass 2
as well, most likely because the route of a moved cell's nets lays new
M5 next to its pins. The cells left unmoved had no free site in reach:
``clkbuf_0_u_rank/cell_clk[3]`` (a BUFx12) on all three passes and the
clock gate ``u_rank/g_cell[12].u_cell_gate/u_cell`` on the third.

2.4 Stacks and check
--------------------

The stacks are written on pass 3's route. The stage's lines:

::

    stacks: mode join, 280 trunk nets, 1437 pins, 1361 stacks placed
    stacks: 0 pins without a position, 76 with every position blocked
    stacks: router groups below M5 removed 1307, kept 69 (2 away from pins, 2 kept to hold the net together)
    stacks: 1361 written, 1361 of them one pad a layer, 592 M6 bridges, 85 M5 area patches, 1208 trunk cells locked
    stacks: longest M2 0.046 um, M3 0.046 um, M4 0.100 um
    stacks: connectivity walk, 280 trunk nets, 0 open pins
    router markers on the stacks 0
    121 pieces of trunk off M5 to M7, first clknet_0_u_rank\/snapshot_clk M2 0.136 um at 77.827 47.286, 5620 pin via pieces admitted, longest 0.100 um

Of the 76 pins left to the router, 36 share a router group with a
blocked pin of the same net, 31 are blocked by another trunk net's wire
or stack and 9 by a rail stack. Each is named with its blocker in the
stage's log. The same stacks written on run 19's trunk wiring, before
any move, leave 178 pieces on the merged reading, so the moves
gained 57 pieces.

The 12 router groups below M5 away from any pin on run 19's trunk
wiring had one cause. Inside the 0.2 um windows that the trunk route
opens round each pin, the router joins two M5 tracks of a net by an M4
jog with two V4 cuts rather than by M6. One of the 12 was the clock
port's own access on M4, which stays. The stacks now replace each jog
by an M6 bridge. Two jogs are left on pass 3's route, where no bridge
clears (``clknet_0_u_rank/cell_clk[43]`` at 93.40 50.63 and ``net6838``
at 78.37 84.85).

The picture below (``scripts/stack_picture.py``) shows the root buffer
``clkbuf_0_u_rank/cell_clk[28]``, moved 1.914 um in pass 1, and its
neighbours: run 19's trunk wiring on the left and the trial's stacks on
the right (M2 green, M3 red, M4 yellow, M5 violet, M6 cyan, cuts white,
pins grey).

.. image:: run20_stacks.png

2.5 Wire and clock arrival
--------------------------

``scripts/trunk_figures.tcl`` reads the trunk's wire by layer and the
registers' clock arrival at SS, with only the trunk extracted, on pass
3's route without the stacks and on the stage's database with them.

=========================== ================ ============= ==============
Figure                      Run 19 trunk     Pass 3 route  With stacks
=========================== ================ ============= ==============
Trunk M2, M3, M4 um         96, 111, 158     93, 111, 159  60, 66, 176
Trunk M5 um                 2,661            2,642         2,929
Trunk M6 um                 5,559            5,577         5,800
VIA56 cuts                  3,255            3,302         4,301
clk_core mean arrival ps    309.7            309.6         311.2
clk_core spread ps          90.2             81.5          81.1
clk_ctrl mean arrival ps    345.7            345.5         347.8
clk_ctrl spread ps          34.6             34.4          35.2
=========================== ================ ============= ==============

The stacks' bridges and landings add 287 um of M5 and 223 um of M6 and
1.6 to 2.3 ps of mean arrival, and do not widen the spread.

2.6 Full route and withdrawal
-----------------------------

With 0 markers and 0 open pins, and each pin left without a stack named
by its blocker after the three passes, the trial went on to the full
route (``make gds`` on the same folder). The hold step held all 280
trunk nets, stacks included, as FIXED. The route's first iteration
read 19,480 violations (run 19: 19,174), and the second stopped:

::

    [ERROR DRT-1231] Pin clkbuf_leaf_1_clk/Y does not have access point
    Error: route.tcl, 284 DRT-1231

``clkbuf_leaf_1_clk`` was not moved, and its output drives the trunk net
``clknet_leaf_1_clk``. The router's own connection on run 19 put V1 on
the output pin at x = 94.284 um, one of its access points. The stack
put V1 at the middle of the pin's tallest M1 bar, at x = 94.626 um, a
point that the pin access step did not give. The likely reading is that
the router takes such a pin for unconnected and, with the held stack
over the pin, finds no access point left for it; no run confirmed it.
The stacks take their V1 position from the pin's shape alone, so any
stack can do the same.

As planned for a full route that stops with the stacks, the change was
withdrawn: the trunk stage is again the trunk route alone, and the
moves, stacks and check stay as ``make trunk-stacks-trial``, which runs
them in a folder of its own (``7f43a9d``). The trial's sign-off did not
run, since its route did not finish. A next attempt must put each
stack's V1 on one of the router's access points of the pin (the pin
access step's own output), and check the full route on a trial before
a clean run.

3 Change order on sites clear of held wires
===========================================

3.1 Placement
-------------

The change order holds every net that it does not route again, and the
router does not mark a clash between two held shapes. On run 19 the new
registers stood where seven held nets' M2 crossed their pins and
obstructions, so those nets were cleared and ``nets_rerouted`` read 33
against its bar of 26. The physical stage now moves each new cell that
the placer puts within spacing of held M1 or M2 metal (wires, via
landings and the router's patches) to the nearest free legal site where
none is, within 10 um (``eco/clear_sites.py``), checks the placement,
and runs the cover test (``eco/covered_nets.py``) again on the result.
A cell with no such site stays at the placer's site, and the nets that
it covers are cleared.

Since the stacks were withdrawn, run 20's block is run 19's, and both
trials ran the change order's stages alone on run 19's final database,
in folders of their own, with 8 threads, and then ``signoff run`` on the
change order's configuration with ``--only`` and their own ``--out``.

3.2 First trial
---------------

The placer's sites of two registers lay on held M2 (``net70`` and
``u_infer/_0051_``), and ``clear_sites`` moved them 7.290 um and 1.620
um. The cover test then read 0 nets, and the stage routed 23 nets with
0 markers, 26 with other wiring, which meets the goal. Sign-off passed
placement, lvs, drc and timing, and failed routing:

::

    FAIL  routing      5 of 6 items passed, 589 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: inst:u_update/result_refill_add$_SDFF_PP0_ and u_update/_0218_ at 153.532 66.591 um

The held net ``u_update/_0218_`` has a VIA23 whose M2 landing ends 0.018
um below and 0.011 um to the left of the moved register's M2
obstruction. M2's corner spacing is 0.020 um, measured as the larger of
the two gaps, while the cover test took every pair at the minimum
spacing of 0.018 um. Only a corner-facing pair can fall between the
two, and this was the one.

3.3 Second trial
----------------

The cover test now keeps the corner spacing for shapes that face each
other across a corner, and on the first trial's final database it names
``u_update/_0218_``. A reach of 0.031 um (the end-to-end spacing) for
every pair was tried first on the first trial's placement and left
three registers with no clear site within 10 um. With the fix
(``d53f54e``) the second trial moved the same two registers, the second
one 1.674 um to the site next to the first trial's:

::

    u_infer/infer_refill_add$_DFF_P_ 7.290 um from the placer's site, 147.798 73.710 to 143.208 71.010 MX, placer's site near net70 (wire on M2)
    u_update/result_refill_add$_SDFF_PP0_ 1.674 um from the placer's site, 153.522 68.040 to 153.468 66.420 R0, placer's site near u_infer/_0051_ (wire on M2)
    covered_nets: 0 nets over 8 placed cells (264 shapes), 55363 held nets read with 55543 patches on M1 and M2
    eco: router markers left 0
    wire_changes: PASS (26 nets with other wiring, all in the allowed list of 26)

The stage took 1,268 s (route 936 s). Setup and hold at the four
scenarios are those of release 1.5's change order (func SS +11.7 ps,
func FF hold +7.6 ps). Sign-off passed placement, routing, lvs, drc,
timing and frozen, and its goals read ``nets_rerouted`` 26, 8 cells
added and 0 moved within their bars:

::

    PASS  routing      6 of 6 items passed, 484 s
    PASS  lvs          7 of 7 items passed, 198 s
    PASS  frozen       7 of 7 items passed, 148 s
    ERROR goals        7 of 9 items passed, 0 s

The two goals that erred are the bench's figures, which ``--only``
left out with the bench.

4 Run 20
========

Run 20 was built by ``make signoff BUILD=$PWD/build/run20`` from a
clean clone of ``7f43a9d``, with an empty build folder and 8 threads.
An earlier start from ``267504e``, which still carried the stacks, was
stopped in its trunk stage once the trunk trial's route had stopped.
Beside run 20's first 75 minutes ran the change order's two trials (8
threads each), so its stages took up to a fifth longer than run 19's;
beside its change order ran the DRC draws of section 6 and a CI run.

============== ========= =====================================================
Stage          Time      Content
============== ========= =====================================================
synth to grt   1,144 s   as run 19, timing reports aside
trunk          639 s     280 trunk nets alone, 0 markers, 1,516 pieces
route          3,113 s   the other nets in a new session, 0 markers
eco            1,376 s   four scenarios, route 1,021 s
final, gds     112 s     filler, extraction, four scenarios, stream-out
change order   1,324 s   synthesis 63 s, patch 50 s, physical 1,200 s,
                         stream-out 11 s
============== ========= =====================================================

The run went from synthesis to the block's GDS in 108 minutes. Every
stage database from the global route on is the same file as run 19's
(``cmp`` on ``8_grt``, ``8_trunk``, ``8_trunk_held``, ``9_route``,
``10_eco`` and ``final``), so the block is run 19's block, and its
figures are run 19's. The hold repair's route kept the trunk:

::

    trunk pieces off M5 to M7 before the round's routing 1516, after 1516
    trunk nets compared 280 (19339 shapes), left out as touched 0, wires changed 0

The block's sign-off (output ``build/signoff/run20``) read:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  routing      6 of 6 items passed, 418 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS huanuco_irt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The committed views (release 1.5's, from run 19) equal the rebuilt ones.
The own checks pass but for the rule report:

::

    FAIL  clock_trunk    1516 pieces of trunk off M5 to M7, first clk M3 0.121 um at 5.976 55.636, 4131 pin via pieces admitted, longest 0.100 um

The change order (``build/run20/eco1``) made the same database as the
first trial of section 3.2, file for file, since it ran the same code on
the same start with the same threads: two registers moved, 0 covered
nets, 26 nets rerouted, 0 markers. Its sign-off (output
``build/signoff/run20_eco1``) read:

::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    FAIL  routing      5 of 6 items passed, 589 s
            fail rules/Corner_Spacing/M2: 1 in build/signoff/run20_eco1/routing/violations.txt: inst:u_update/result_refill_add$_SDFF_PP0_ and u_update/_0218_ at 153.532 66.591 um
    FAIL  goals        9 of 10 items passed, 0 s
    SIGNOFF FAIL huanuco_irt_eco1 (not signed off): 27 passed; failed: routing, rebuilt, goals; not applicable: lock, antenna, levels, faults

The routing failure is the corner spacing of section 3.2, which
``d53f54e`` removes. The goals failed only on the pending row of
``nets_rerouted``: the goal now passes at 26, and sign-off asks for the
row to be removed, which this work does. The rebuilt timing models
differ from release 1.5's change order in up to 19 entries, all at
``event_data[71]``, whose setup constraint at SS falls from 175.9 ps
in release 1.5's model to 159.4 ps. The new registers stand on other
sites than in release 1.5, but which path sets that pin's constraint
was not traced. Every slack bar holds (setup at func SS +11.74 ps, hold
+7.58 ps). The change order's own checks pass but for the rule report
(1,516 pieces), and ``trunk_wires`` finds none of the 280 trunk nets
changed against the block's final database.

5 Trunk rule and figures against run 19
=======================================

The rule report now merges each trunk net's touching wires, patches and
via landings on a layer below M5 before it compares them with the
layer's pad (RV-55). Read that way, run 19's final database, and run
20's, which is the same file, hold 1,516 pieces (M2 279, M3 759, M4
478) against 1,435 on the earlier reading: M2 pieces join, and stacks
whose V3 and V4 stand apart now show their whole M3 or M4. 1,505 of the
1,516 lie within 0.5 um of a pin of their net, by the corner that the
report gives, and 11 farther, up to 8.5 um. The failure case
``tests/cases/rule_report_staggered_stack.sh`` builds a two-buffer
trunk whose second stack has V3 and V4 81 nm apart, so that its M4
wire alone is 0.105 um and its merged M4 0.124 um, and the report must
fail it and pass a copy 40 nm apart.

The eleventh attempt joins the ten of the record of run 19, section 3:

================================================== ================== ==========================================
Attempt                                            Record             Best figure
================================================== ================== ==========================================
Cells of blocked pins moved in three passes after  run 20, section 2  121 after the trunk stage, merged reading
the trunk route, then scripted stacks one pad a                       (178 without the moves); the full route
layer                                                                 stopped (DRT-1231)
================================================== ================== ==========================================

The rule is not met, and it stays in ``signoff/pending`` with run 20's
figure. Sign-off itself does not judge it.

The following table sets run 20 beside run 19 and release 1.5, from the
sign-off reports and the own checks.

============================================= ============ ============ ============ ============
Figure                                        Run 19       Release 1.5  Run 20       Run 20
                                                           change order              change order
============================================= ============ ============ ============ ============
setup, func SS                                +11.21 ps    +11.67 ps    +11.21 ps    +11.74 ps
setup, shift SS                               +13.48 ps    +13.48 ps    +13.48 ps    +13.48 ps
hold, worst of func and shift FF              +7.58 ps     +7.58 ps     +7.58 ps     +7.58 ps
clock pin slew at TT (limit 60 ps)            21.5 ps      21.5 ps      21.5 ps      21.5 ps
IR drop VDD (estimate)                        1.68%        1.68%        1.68%        1.68%
power on the workload at TT (estimate)        63.20 mW     63.20 mW     63.20 mW     63.20 mW
wire                                          428,107 um   428,184 um   428,107 um   428,204 um
trunk pieces below M5, merged reading         1,516        1,516        1,516        1,516
nets rerouted by the change order (goal 26)   (start)      33           (start)      26
cells added, removed, moved                   (start)      8, 3, 0      (start)      8, 3, 0
sign-off                                      PASS         OPEN         PASS         FAIL
============================================= ============ ============ ============ ============

Run 20's block is run 19's. Release 1.5's change order was read again
on the merged reading for the trunk row.

6 DRC draws
===========

Run 20's GDS holds run 19's layout, but its draws are counted alone.
After the block's sign-off, five further draws (``--seed`` 701 to 705,
each with its own ``--out``, ``-j 2``) ran on its GDS two at a time,
beside the change order. Each draw passed (``PASS  drc          3 of 3
items passed``). Counted with ``scripts/drc_windows.py 23 12`` over the
draws' window lists:

============================================== ==================== =========
Draws                                          Windows checked      Share
============================================== ==================== =========
Run 20: sign-off's draw                        56                   20.3%
Run 20: with seeds 701 to 705                  145                  52.5%
Runs 19 and 20: twelve draws, one layout       160                  58.0%
============================================== ==================== =========

No rule was broken in any window. Since run 20's layout is run 19's,
the union with run 19's draws is a union over one layout; it is given
beside run 20's own count, not in place of it. The draws keep favouring
windows with standard cells, the 90% aimed at is not reached, and the
item stays open. The trunk trial's layout had no GDS, so no stacked pin
was checked by a draw.

7 Continuous integration
========================

``.ci/run`` passed on a clean clone of ``d53f54e``, the last commit of
this work that changes code, in 975 s with an empty HOME, niced beside
run 20's change order and the draws. The commits after it change documents
and records only.

8 Not done, and weaknesses
==========================

- Release 1.6 was not made. Run 20's change order failed sign-off on
  the fault of section 3.2, since run 20 had started before the fix,
  and the fix (``d53f54e``) has passed a trial only, not a clean run.
- The trunk trial's full route, hold repair, final stage and sign-off
  did not run past DRT-1231, so the stacks' effect on M6 and M7 use
  after the full route, on timing and on the DRC draws is not known.
- The stacks' V1 is not on the router's access points. Putting it on
  the preferred access point alone was tried on run 19's trunk wiring
  and left 687 of 1,437 pins without a stack of one pad a layer (353
  with no position at all), so a next attempt needs every access point
  of each pin, which the Python database interface did not give here.
- The cause of DRT-1231 is read from the pin's geometry and the
  router's own wiring on run 19; no route was run with that one stack
  moved to confirm it.
- The moves do not converge: 32 of pass 3's 36 cells were moved in pass
  2 as well, and 76 pins keep the router's wiring after three passes.
- The change order's trials ran on run 19's final database with
  ``--only``, so the bench, the views and the goals that need the bench
  were not judged there; run 20's change order was judged in full.
- The clear-site search keeps each cell's flip and row orientation, and
  looks no farther than 10 um; the register moved 7.29 um lost no slack
  on the trial, but a farther one could.
- The cover test keeps the minimum and the corner spacing of M1 and M2;
  end-of-line rules are not modelled, and only sign-off's routing check
  would show a break of them.
- Run 20's stages ran beside the trials and the draws, so its runtimes
  are not run 19's and are not a figure of the flow alone.
