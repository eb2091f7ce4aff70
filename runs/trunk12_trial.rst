=====================================================================
Trunk trial 12: via stacks on the router's access points
=====================================================================

.. ----------------------------------------------------------------------
.. trunk12_trial.rst : record of the twelfth attempt at the trunk rule
.. ----------------------------------------------------------------------

1 Aim and outcome
=================

The clock trunk rule misses by 1,516 pieces below M5 on the final
database of runs 20 and 21 (merged reading, ``scripts/rule_report``).
The eleventh attempt replaced the router's connection at each trunk pin
by a scripted via stack after three passes of cell moves, and reached
121 pieces on the trunk stage, but the full route with the stacks held
stopped in its second iteration on DRT-1231 at ``clkbuf_leaf_1_clk/Y``.
This twelfth attempt confirms the cause, puts each stack's V1 on one of
the pin's access points as the pin access step stored them, changes the
order of the moves so that they converge, and takes the result through
the full route, the hold repair and the sign-off checks that it can
break, on a trial folder of its own. The RTL, the outline, the macros,
the pin order, the rule's reading and the locked limits are unchanged.

Outcome, all on the trial folder with 8 threads:

- Cause confirmed (section 2): with the stack at ``clkbuf_leaf_1_clk/Y``
  rebuilt on a non-preferred access point, and as a control on the
  preferred one, both routes went past that pin and stopped in the
  second iteration at the next stacked pin whose V1 is off its access
  points.
- Every stack now stands on one of the pin's access points, read from
  the database (section 3), and a check with a failure case fails a V1
  off them.
- The moves end on their own (section 4): blocked pins 70, 37, 29 over
  three passes, the third moving no cell, since every cell left had
  been moved before for the same pin or had no free site, against 123,
  86, 79, 76 on the eleventh attempt, whose passes kept moving the
  same cells.
- Trunk stage (section 5): 93 pieces, 0 router markers, 0 open pins,
  0 V1 off an access point, each piece named by cause.
- Full route (section 6): for the first time with the stacks held, it
  ran to the end with 0 markers, no DRT-1231 and no piece added (93
  before and after).
- Hold repair (section 6): its incremental route stopped on DRT-1231 at
  a flop's scan enable pin, which is no trunk pin, and the fallback,
  which routes every other net again around the held trunk, left 144
  router markers after 20 iterations. The stage failed, so the final
  database, the GDS, the sign-off checks and the change order's trial
  did not run.

By the plan of this attempt, a stage that fails and is not fixed at its
cause on the trial ends the attempt: the steps stay as ``make
trunk-stacks-trial`` with this attempt's changes, the flow keeps the
router's own trunk wiring, and the rule stays at 1,516 pieces on the
flow that signs off, with this trial's 93 beside it.

2 Cause of DRT-1231
===================

2.1 Reading of the router
-------------------------

In each worker of a repair iteration, the detailed router looks for the
pins that the net's wiring inside the worker touches: a path end or a
via whose bottom lands on a pin's shape adds the pin to the worker's
net. It then adds the pin's access points that lie inside the worker's
route box, all of them, the preferred one at cost 0 and the others at
cost 1, and stops on DRT-1231 if none does. The router's own wiring
always lands on an access point, so the stop needs a V1 that stands on
the pin away from every access point, and a worker's edge that falls
between the two. The eleventh attempt's stacks took the middle of the
pin's tallest M1 bar. For ``clkbuf_leaf_1_clk/Y`` (a BUFx8 placed MX at
94.014 25.650) the stack's V1 stood at 94.635 25.875, on the upright bar
of the U-shaped pin, while the 22 access points of the pin's class lie
on its two flat bars, 94.257 to 94.617 in x at 25.695 and 25.875 in y;
the nearest is 18 nm away, and the preferred one is 94.257 25.695.

2.2 Confirming routes
---------------------

Two copies of the eleventh attempt's trunk database (its 1,361 stacks,
held FIXED as the full route holds them) were routed by the full
route's own command with ``-droute_end_iter 3``, 3 threads each, beside
run 21:

- other access point: the stack's V1 moved to 94.617 25.875, one of the
  pin's access points that is not the preferred one, under the stack's
  own V2;
- preferred access point: the stack rebuilt from 94.257 25.695 (V1 and
  V2 there, M4 to the net's M5 track at 94.284, M5 up to the net's M5),
  the old stack and its M6 bridge removed.

Both passed the first iteration (15,469 markers at its end) and
``clkbuf_leaf_1_clk/Y`` in the second, and both stopped at 60% of the
second iteration on the same line:

::

    [ERROR DRT-1231] Pin clkbuf_0_u_rank\/cell_clk\[8\]/Y does not have access point

That pin holds another of the eleventh attempt's stacks, with its V1 at
90.639 72.549, off all 36 access points of its pin (the nearest
90.621 72.585). The stop moved from the changed pin to the next stacked
pin whose V1 is off its access points, in both cases, so the cause is
confirmed, and the non-preferred access point serves as well as the
preferred one. The new stack check (section 3) finds 100 such V1 on
the eleventh attempt's trunk database, every one a stack's, and none
on the router's own trunk wiring of runs 20 and 21. The routes were
ended after the error line, since the router finishes its batch of
workers before it exits.

3 Access points and the stack check
===================================

The installed OpenROAD keeps the pin access step's lists in the
database, one list a unique instance class and pin, and the router
reads them again in later sessions. Neither its Python nor its Tcl
interface returns a list by index (``dbMPin getPinAccess`` and
``dbITerm getAccessPoints`` come back as unwrapped pointers; only
``getPrefAccessPoints`` is wrapped). ``flow/stacks.py`` therefore reads
a second copy of the database, clears each (master, index) list there
in turn (``dbMaster clearPinAccess``), and takes the points that go as
that list. On run 20's trunk database this gives 15,172 access points
for the 1,437 trunk pins (10.6 a pin), in 31 classes; every pin has
some.

Each stack now starts from one of its pin's access points, the
preferred one first at equal cost. ``stacks.py join`` prints for each
pin it plans the number of access points, the number with a clear stack
one pad a layer on the merged reading when the pin's turn came, and the
one chosen. A router group or a stack of an earlier pass that is already
a stack by the merged reading, with its V1 on an access point, is kept.
``stacks.py join`` and ``stacks.py check`` fail on any V1 at a trunk pin
that stands on none of the pin's access points; the failure case
``tests/cases/stacks_v1_off_access_point.sh`` moves one V1 by 5 nm and
must see the check fail on the copy and pass the database itself.

On run 20's trunk wiring, before any move, the join places 1,328
stacks, 368 of them the router's own groups that already are stacks,
and 960 new ones: 248 on the preferred access point and 712 on another.
Of those 960 pins, 47 had a single access point with a clear stack. The
trunk stage's check then reads 0 router markers and 168 pieces.

4 Moves in a changed order
==========================

The eleventh attempt's moves did not converge: 32 of its third pass's
36 cells had been moved in the second, since the trunk nets routed again
in a pass laid new M5 beside pins whose stacks had been judged clear
against the old wiring. The order is now changed, so that every stack
judged clear is in the database before any net is routed again:

1. ``stacks.py free`` plans a stack for every trunk pin from its access
   points on the last route, and moves each cell with a blocked pin to
   the nearest legal free site where every trunk pin of the cell has a
   clear stack from the access points that the cell has at that site.
   Those come from the router's unique instance classes, keyed as the
   pin access step keys them (master, orientation and the origin's
   offset to each preferred track pattern of the pin layers and the
   layer above), from a trunk cell of the same class whose list was
   read; a site of a class not read is skipped and counted. A cell is
   never moved back to a site it held, nor moved again for a pin that
   it was moved for in an earlier pass (the moves files keep each
   cell's sites and pins).
2. ``stacks.py join ... unlocked`` writes the stacks of every other pin.
3. ``hold_wires.py`` holds the whole trunk FIXED, stacks included.
4. The move step applies the moves in an incremental global route and
   routes the moved cells' trunk nets again around the held trunk.

The passes end when one frees no pin, when one moves no cell, or after
three. The trial, on a folder of its own restarted from run 20's global
route (``make trunk``, then ``make trunk-stacks-trial``, 8 threads,
the files of ``03642d2``, which are ``9e7e776`` with this attempt's
changes to ``flow/stacks.py``, its make target and a failure case), read:

====== ============ ======== ===== ========== ============================= ===================== ========= ============ ===== ========
Pass   Pins without Blocked  Cells Not moved  Distance (0.5, 1, 2 um, more) Blocker (rail, stack, Stacks    Nets routed  Route Pieces
       a stack      pins     moved                                          wire)                 written   again, held  s     after
====== ============ ======== ===== ========== ============================= ===================== ========= ============ ===== ========
1      109          70       66    1          46, 4, 7, 9                   10, 6, 50             960       95, 185      565   491
2      68           37       9     25         7, 0, 1, 1                    1, 0, 8               274       15, 265      550   147
3      58           29       0     26         none                          none                  37 (last) none         none  93
====== ============ ======== ===== ========== ============================= ===================== ========= ============ ===== ========

"Pins without a stack" counts the pins held with a router group that
also serves a blocked pin of the same net; "blocked pins" are those
whose every stack position is blocked. Every pass's route left 0
router markers and ``check_placement`` passed. 75 cells moved in all,
the farthest 3.23 um. The passes now stop on their own: pass 3 moved no
cell, since 25 of its 26 cells had been moved before for the same pin
and the last (``clkbuf_0_u_rank/cell_clk[3]``, a BUFx12) has no free
site in reach, as on the eleventh attempt. The order fixed the blocking
by stacks of other nets, but not all of it: of the 21 pins left blocked
by a trunk wire, 19 are on cells moved in pass 1 or 2, 11 blocked by
their own net's wire laid by the route of the pass and 10 by another
net routed again in the same pass. A net routed again loses its wiring
as a whole, so the stack planned at a moved pin is not in the database
while its own net is routed.

5 Trunk stage
=============

The last stacks are written on pass 2's route and the trunk cells
locked; the stage's lines:

::

    stacks: access points read for 1437 of 1437 trunk pins, 15208 points, 30 classes
    stacks: mode join, 280 trunk nets, 1437 pins, 1379 stacks placed
    stacks: 0 pins without an access point, 0 without a position, 58 with every position blocked, 1342 with a stack already (router group or earlier pass)
    stacks: router groups below M5 removed 36, kept 1398 (2 away from pins, 2 kept to hold the net together)
    stacks: pins without a stack by last blocker: rail on M5 3, rail on M6 5, router group on - 29, trunk wire on M5 18, trunk wire on M6 3
    stacks: new stacks on the preferred access point 8, on another 29
    stacks: 37 written, 1342 kept from an earlier pass, 37 of them one pad a layer, 20 M6 bridges, 4 M5 area patches, 1208 trunk cells locked
    stacks: longest M2 0.046 um, M3 0.046 um, M4 0.100 um
    stacks: V1 on trunk pins away from every access point of the pin 0
    stacks: connectivity walk, 280 trunk nets, 0 open pins
    router markers on the stacks 0
    93 pieces of trunk off M5 to M7, first clknet_0_u_rank\/snapshot_clk M2 0.136 um at 77.827 47.286, 5659 pin via pieces admitted, longest 0.104 um
    case stacks_v1_off_access_point: the check failed the copy as expected

The 93 pieces, each taken to the nearest trunk pin of its net and that
pin's state in the last join:

========================================================= ======
Cause                                                     Pieces
========================================================= ======
Pin whose router group also serves a blocked pin          52
Pin blocked by another trunk net's or its own net's M5    22
Pin blocked by a trunk wire on M6                         4
Pin blocked by a rail stack on M6                         9
Pin blocked by a rail stack on M5                         4
Router M4 jog between two M5 tracks, no bridge clear      2
========================================================= ======

The stage's log names each of the 58 pins with its blocker. The trunk
wire by layer and the slow-corner arrivals (``scripts/trunk_figures.tcl``),
against the router's own trunk of runs 20 and 21:

====================== ============== ==============
Figure                 Router's trunk Trial's stacks
====================== ============== ==============
M2 wire                96.3 um        52.2 um
M3 wire                110.6 um       60.0 um
M4 wire                158.0 um       164.3 um
M5 wire                2,661.4 um     2,964.0 um
M6 wire                5,559.2 um     5,761.0 um
VIA56                  3,255          4,178
clk_core mean arrival  309.7 ps       310.8 ps
clk_core spread        90.2 ps        88.9 ps
clk_ctrl mean arrival  345.7 ps       346.6 ps
clk_ctrl spread        34.6 ps        35.3 ps
====================== ============== ==============

The trial's trunk stage database is the one with the stacks: it was
copied over the trial folder's ``8_trunk.odb`` after the check, and the
full route read it (section 6).

6 Full route, hold repair and sign-off checks
=============================================

6.1 Full route
--------------

The stacks database was copied over the trial folder's ``8_trunk.odb``
(its trunk stage hash left as the trunk route's, so that make did not
route the trunk again), and ``make gds BUILD=.../trial THREADS=8`` ran
from the hold step on. The full route (``route.tcl``, step ``detail``)
read the stacks, held FIXED:

::

    trunk nets 280, held FIXED 280
    router markers left 0
    trunk pieces off M5 to M7 after the route 93
    trunk nets held FIXED after the route 280
    antenna violations 0

========== ======= ====== ====== ==== === === === ========= =========
Database   Iter 0  1      2      3    4   5   6   Time      Peak
========== ======= ====== ====== ==== === === === ========= =========
Run 21     15,110  1,798  996    62   3   3   0   3,489 s   not read
Trial      15,713  1,884  1,253  87   8   8   0   3,694 s   19.8 GB
========== ======= ====== ====== ==== === === === ========= =========

The route took 6% longer and converged in as many iterations, and, as
with the router's own trunk in runs 20 and 21, it added no piece to the
held trunk (93 before and after). Timing after the full
route, before the hold repair: func SS setup +13.5 ps (run 21: +5.5 ps
at the same point), func FF hold -1.5 ps (run 21: -2.2 ps).

6.2 Hold repair
---------------

The hold repair (``eco.tcl``) met timing at every scenario (func FF
hold -1.5 to +8.0 ps, func SS setup +13.5 ps) with 297 cells added,
resized or moved and 291 nets to route again (run 21: 112 and 111). Its
incremental route stopped in its first iteration:

::

    [ERROR DRT-1231] Pin u_rank/g_snapshot\[19\].entry\[44\]$_DFF_P_/SE does not have access point

That flop did not move (95.526 37.800, R0, in the full route's database
and after the repair) and its scan enable pin is no trunk pin. The
stage's fallback then cleared the ROUTED wiring of 54,901 nets, kept
the 280 FIXED trunk nets, and routed the block again:

::

    incremental route stopped (DRT-1231), whole block routed again
    fallback: ROUTED wiring cleared on 54901 nets, wiring kept on FIXED 280
    router markers left 144
    trunk pieces off M5 to M7 before the round's routing 93, after 93
    trunk nets compared 280 (23012 shapes), left out as touched 0, wires changed 0
    Error: eco.tcl, 829 eco: 144 router markers left (database kept as 10_eco_markers.odb)

The 144 markers stood from iteration 14 to 20: 62 shorts and 12
metal spacings between signal nets on M2, 60 end-of-line keep-outs, 9
end-of-line spacings and 1 cut spacing, spread over the block and not
at the trunk pins. The trunk kept its wires. So the fallback, which no
run had used since run 08 and which had never run with the trunk held,
does not converge here, where the full route from the global route's
guides did. Neither cause, of the stop nor of the markers, was
traced. The flop is an SDFHx1 whose scan enable pin has two M1
parts joined by an M2 bar inside the cell; the 31 access points stored
for it lie along that bar, on M2, and its wiring is the full route's
own. In run 21 the same flop, with the same access points, gave the
hold repair no stop.

7 Change order on the trial
===========================

Not run: the change order starts from the final database, which the
failed hold repair did not write.

7.1 Attempts at the trunk rule
------------------------------

The twelfth attempt joins the ten of the record of run 19, section 3,
and the eleventh of the record of run 20, section 5:

================================================== ================== ==========================================
Attempt                                            Record             Best figure
================================================== ================== ==========================================
Cells of blocked pins moved in three passes after  run 20, section 2  121 after the trunk stage, merged reading
the trunk route, then scripted stacks one pad a                       (178 without the moves); the full route
layer                                                                 stopped (DRT-1231)
Stacks on the pins' access points, moves with the  this record        93 after the trunk stage and after the
other stacks held (twelfth)                                           full route (168 without the moves); the
                                                                      hold repair stopped (144 markers)
================================================== ================== ==========================================

The rule is not met on the flow that signs off (1,516 pieces, runs 19
to 21), and it stays in ``signoff/pending`` with run 21's figure and
this trial's beside it.

8 Not done, and weaknesses
==========================

- The hold repair of the trial failed (section 6.2); the final
  database, the GDS, ``signoff run --only placement,routing,lvs,drc,timing``,
  ``scripts/trunk_wires``, setup and hold at every scenario, port
  register skew and clock pin slew against run 21, and the change
  order's trial did not run. The stacks stay out of the flow, and run
  22 was not started.
- The stop of the incremental route at a flop's scan enable pin and the
  144 markers of the fallback are untraced. The fallback with the trunk
  held had never been run before; only its failure case
  (``eco_trunk_changed.sh``, which clears and compares but does not
  route) had.
- 58 pins keep the router's wiring: 29 whose every stack is blocked (21
  by a trunk wire, 19 of those on cells moved in an earlier pass, 11 by
  the pin's own net; 8 by a rail stack), and 29 that share a router
  group with one of them. A net routed again loses all its wiring, so a
  moved pin's planned stack is not in the database while its own net
  is routed; the moves converge by refusing a second move, not by
  freeing those pins.
- The access points of a site that a cell might move to come from a
  trunk cell of the same class; one site in pass 1 had no class read
  and was skipped. The lists are read by clearing each (master, index)
  list in a copy of the database, since the installed interface does
  not return them. The lists were compared with the pins' shapes for
  two pins only, ``clkbuf_leaf_1_clk/Y`` and the flop's scan enable pin
  of section 6.2, and the full route took every stack placed on them;
  no check compares every list with its pin.
- The confirming routes ran at 3 threads beside run 21 and were ended
  after their error lines; the full route stops on the first such pin
  that a worker meets, so they show that the two changed stacks pass,
  not that no other stack of the eleventh attempt would have stopped
  the route.
- ``clkbuf_0_u_rank/cell_clk[3]`` (a BUFx12) found no free site in reach
  on any pass, as on the eleventh attempt.
