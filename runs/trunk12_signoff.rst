=====================================================================
Trunk trial 12, continued: hold repair, extraction and sign-off
=====================================================================

.. ----------------------------------------------------------------------
.. trunk12_signoff.rst : record of the twelfth trunk attempt's sign-off
.. ----------------------------------------------------------------------

1 Aim and outcome
=================

The twelfth attempt at the clock trunk rule (record of the twelfth
trunk trial) put a via stack on one of the access points of every trunk
pin it could, reached 93 pieces below M5 on the trunk stage and took the
stacks through the full route held FIXED, but the hold repair after it
stopped on DRT-1231 at a flop's scan enable pin and its fallback left
144 router markers. This work continues that attempt from its full
route. The RTL, the outline, the macros, the pin order, the rule's
reading in ``scripts/rule_report`` and the locked limits are unchanged.

Outcome, at 8 threads, each trial in a folder of its own:

- The hold repair's stop is traced (section 2): the router's own M2 wire
  to the flop's scan enable bar, split at a worker's edge 9 nm short of
  the bar's first access point. The same joint stands 43 times on the
  twelfth trial's full route and 47 times on run 21's final database.
  ``flow/pin_joints.py`` joins such pieces before the hold repair's and
  the change order's routes; with it, the route that had stopped ran
  clean, and the hold repair's whole-block fallback is removed.
- Trial A (section 3), the twelfth trial's 93 pieces carried on from
  its full route, passed the hold repair (0 markers, 93 pieces) and
  failed sign-off's parasitics check on 11 trunk nets that the
  extraction left in two parts, which the stacks' own connectivity
  walk had read as joined. The stacks now land on wires and vias only,
  write no wire over the net's own, and are checked in the extractor's
  order.
- Trial B (section 4) runs the stacks inside the flow's trunk stage
  from run 21's global route: 87 pieces, 0 router markers, full route
  and hold repair clean, and every check of sign-off's placement,
  routing, LVS, DRC and timing groups passing (func SS setup +7.2 ps,
  FF hold +7.6 ps). Its change order routed its 26 nets with
  0 markers and failed sign-off on ``rebuilt`` alone, the expected
  failure against release 1.6's views (29 passed, goals 9 of 9).
- The 93 pieces were worked by cause on the trunk stage alone (section
  5) down to 7, 6 of them router jogs between M5 tracks too close for a
  bridge. Merged with the checks of trial A's fix (trial C, branch
  ``trunk15``), the trunk stage reads 7 with every stack check passing;
  it has not been through the later stages and does not enter the flow.

The stacks enter the flow with the files of trial B. Run 22, a clean
run of the head, and release 1.7 were not made in this work, so release
1.6 stays current and the rule stays open at 1,516 pieces on the flow
that signs off.

2 The hold repair's stop
========================

2.1 Cause
---------

The hold repair's incremental route was run alone on a copy of the
database that the route step now keeps at a DRT-1231 stop
(``10_eco_stop.odb``: legalized cells, remade nets, incremental global
route guides), with the stage's routing layers and iterations and 6
threads. It stopped as the trial had, in the first iteration at 80%:

::

    Completing 80% with 144 violations.
    [ERROR DRT-1231] Pin u_rank/g_snapshot\[19\].entry\[44\]$_DFF_P_/SE does not have access point
    route alone: failed 1 message {DRT-1231}

The route step's new stop lines name the cells within 2 um of the flop;
all 140 are unchanged by the repair, the nearest new cell is farther
away. The flop's pin access is also unchanged: in the full route's
database and at the stop its list index is 3, with the same 31 access
points, all on the pin's M2 bar at y 37.845 um from x 95.769 to 96.741
um (read as ``flow/stacks.py`` reads them). The stop comes from the
pin's own wiring. The full route connected ``scan_enable_1_68_net`` to
the bar by a planar M2 wire from x 95.409 um that it wrote in two
pieces, 95.409 to 95.760 and 95.760 to 95.769 um, split where a
worker's edge fell (95.760 um is a 0.57 um gcell edge). The router's
incremental mode keeps a routed net's wiring and finds the net's pins
in each worker from the ends of the wire pieces inside the worker; the
end at 95.760 um lies on the pin's bar, so the worker left of the edge
takes the pin in, finds none of its access points inside its box and
stops. A full route does not meet it at that worker, because it starts
every net from its guides.

The case needs a pin with a shape above M1, which the kit's SDFHx1 (D,
SE and SI), XNOR2x1, XOR2x1, NOR3x2 inputs and ICGx1 clock pins have
(M2 bars), and a wire piece that ends on the bar away from its access
points:

====================================== ============= ===================== =====================
Database                               Joints on M2  Of them off the pin's Pins
                                       pin shapes    access points
====================================== ============= ===================== =====================
Trial's full route (``9_route.odb``)   22,446        43                    SDFHx1 D 7, SE 15,
                                                                           SI 21
Run 21's final database                22,422        47                    SDFHx1 D 6, SE 21,
                                                                           SI 20
====================================== ============= ===================== =====================

Every one of the 43 lies on a gcell edge, and every one is a joint of
two collinear pieces. Run 21's hold repair met none of its own inside a
worker that it routed, so it did not stop; run 08's two stops, each at
an unchanged flop beside new cells, fit the same case.

2.2 Fix
-------

``flow/pin_joints.py join`` writes each such pair of collinear pieces as
one wire, which draws the same shapes, and fails on any other joint on
a pin shape away from the pin's access points; ``check`` fails on any
such joint. The hold repair runs ``join`` on its edited database before
the route step, and the change order runs it before each route attempt.
Failure case ``tests/cases/pin_joints_split_on_pin.sh``, run among the
own checks: on run 21's final database ``join`` joined the 47, the check
passed the result, failed a copy with one M2 wire split 9 nm short of
its access point on ``u_rank/g_cell[31].u_cell_gate/u_cell/CLK``, and
``join`` took that split out again.

With the same command as the stop, on a copy of the stop's database
after ``join`` (43 joints on 42 nets, 0 left), the incremental route
ran to the end at 8 threads: markers by iteration 199, 50, 59, then 0
after the guide tile iteration, 14 min 56 s, peak 10.1 GB.

2.3 Fallback
------------

The fallback is removed. A DRT-1231 stop now fails the route step with
the pin, the cells within 2 um of its cell and what the round did to
each, and keeps the database at the route's start as
``10_eco_stop.odb``, from which the stop repeats with the route alone.
The fallback routed the whole block for an hour with the trunk held and
left 144 markers on the twelfth trial, and no run had used it since run
08. ``tests/cases/eco_trunk_changed.sh`` loses its step on the
fallback's clearing. The change order now stops on DRT-1231 at a trunk
pin and names it, instead of clearing the trunk net, whose held stacks
would go with its wiring.

3 Trial A: the twelfth trial's stacks to sign-off
=================================================

Trial A is the twelfth trial's folder (run 20's global route, its trunk
stage database with 93 pieces, its full route) copied to a folder of
its own and built on with a checkout of ``d8b4abb``, the commit with the
joins. That commit changes no input of the stages up to the full route:
the stage hashes of ``1_synth`` to ``9_route``, computed again by their
make targets, were unchanged, and ``10_eco`` alone read its inputs as
changed. ``make -n`` cannot show this, since every stage's hash target
runs on each call and it lists every stage. The folder's ``8_trunk.odb``
is the same file as the twelfth trial's stacks database, and its full
route's report reads ``trunk pieces off M5 to M7 after the route 93``.

``make gds`` at 8 threads ran the hold repair and the final stage:

::

    pin_joints: 16081 nets with a joint on a pin shape above M1, 22431 such joints, 43 away from every access point of the pin
    pin_joints: after joining, 0 joints away from every access point of the pin
    cells added, resized or moved 297, nets routed again 291, of them made again 291
    incremental route of the touched nets
    router markers left 0
    trunk pieces off M5 to M7 before the round's routing 93, after 93
    stacks: V1 on trunk pins away from every access point of the pin 0
    stacks: connectivity walk, 280 trunk nets, 0 open pins

The incremental route took 982 s (run 21: 1,057 s), and the final stage
read func SS setup +13.5 ps and func FF hold +8.0 ps (shift +14.5 and
+8.0 ps). ``signoff run --only placement,routing,lvs,drc,timing`` with
its own output folder then failed one check:

::

    FAIL  parasitics   0 of 3 items passed, 108 s
            fail SS: 11 of 55472 loaded nets have no or partial parasitics (unrouted or open?): clknet_4_0_0_clk_regs, clknet_3_4_0_u_rank/snapshot_clk, clknet_4_14__leaf_u_rank/snapshot_clk, clknet_0_u_rank/cell_clk\[7\], clknet_0_u_rank/cell_clk\[5\] and 6 more

Placement, electrical, slack, corners, lvs, exceptions, constrained,
clocks, sdc and drc passed. ``scripts/port_skew`` failed on the same 11
nets of the flow's own extraction, ``scripts/trunk_wires`` passed (280
trunk nets, 23,012 shapes, none changed) and the rule report read 93
pieces. The change order on trial A's final database routed its 26
nets with 0 markers (23 routed and 3 of removed cells, 8 cells added,
no start cell moved, no joint to join), and its sign-off was not run,
since its block failed.

3.1 Cause of the open trunk nets
--------------------------------

Each of the 11 nets came out of the extraction in two parts with no
resistor between them, one holding a single pin (the driver on 6). The
extractor orders a net's wiring into a tree from its pins and makes
resistors along it, and a wire that the order does not reach stays a
part of its own; the stacks' connectivity walk, which joins any
touching boxes, had read every trunk net as joined. The same 11 nets
are split in the extraction of the trial's trunk stage database, 10
already after the first pass's stacks, and none of the router's trunk
(run 21's trunk stage). Two constructions made them:

- On 5 nets a stack's M5 met the router's M5 through an area patch
  alone (``clknet_3_4_0_u_rank/snapshot_clk``: the stack's M5 from
  22.736 down to 22.657 um, the router's M5 up to 22.620 um, and the
  router's patch from 22.620 to 22.669 um between them). The planner
  took the patch as the net's M5.
- On 6 nets an M6 bridge lay over the net's own M6 and closed a loop,
  which the order broke at the stack (``clknet_0_u_rank/cell_clk[7]``:
  a bridge from 83.916 to 84.012 um on the net's M6 from 83.916 to
  89.196 um). With the bridge taken out, the order reached the stack's
  pin.

3.2 Fix
-------

``flow/stacks.py`` (``3c3de1f``): a stack lands only on the net's M5
wires and vias, never on a patch; a new wire is written only where the
net has no wire on its layer and centre line, so a bridge over the
net's own M6 is not written; the connectivity walk leaves patches out;
and join and check order a copy of the database as the extractor does
and fail on a trunk net whose paths start from more than one root. On
the twelfth trial's trunk stage database the check names exactly the
11 nets that sign-off named; on run 21's final database it reads 0;
the first pass's join on the router's trunk, written again, reads 0
(10 before), and its extraction has no split net. Failure case
``tests/cases/stacks_patch_joint.sh`` cuts an M5 wire of a trunk net and
covers the cut with a patch; the check fails the copy on that net.

4 Trial B: the trunk stage with the stacks, from run 21's global route
======================================================================

Trial B runs the stacks inside the flow's trunk stage (``a10cccf`` on
branch ``trunk13``, which is ``3c3de1f`` with the stage change): after
the router's trunk route, the stage runs the passes of moves and stacks
that the trial target ran, the last join, the router's check and rule
count, the stack check and both failure cases, and the stacks database
becomes the stage's ``8_trunk.odb``. ``stacks.py``, ``hold_wires.py`` and
the two cases are inputs of the stage. The folder was restarted from
run 21's build folder up to the global route; the stage's comments in
``flow/route.tcl`` changed, so ``make gds`` at 8 threads built the
global route again, to the same file as run 21's, and then the trunk
stage, the full route, the hold repair, the final stage and the GDS.

The passes, against the twelfth trial's:

====== ============ ===== ========== ============================= ===================== ========= ============ ===== ========
Pass   Blocked      Cells Not moved  Distance (0.5, 1, 2 um, more) Blocker (rail, stack, Stacks    Nets routed  Route Pieces
       pins         moved                                          wire)                 written   again, held  s     after
====== ============ ===== ========== ============================= ===================== ========= ============ ===== ========
1      67 (70)      64    1          47, 4, 6, 7                   9, 6, 49              965       90, 190      503   477
2      35 (37)      10    22         8, 0, 1, 1                    2, 1, 7               265       14, 266      483   145
3      26 (29)      0     23         none                          none                  40 (last) none         none  87
====== ============ ===== ========== ============================= ===================== ========= ============ ===== ========

The stage's lines:

::

    stacks: mode join, 280 trunk nets, 1437 pins, 1384 stacks placed
    stacks: 0 pins without an access point, 0 without a position, 53 with every position blocked, 1344 with a stack already (router group or earlier pass)
    stacks: pins without a stack by last blocker: rail on M5 3, rail on M6 5, router group on - 27, trunk stack on M6 1, trunk wire on M5 15, trunk wire on M6 2
    stacks: V1 on trunk pins away from every access point of the pin 0
    stacks: connectivity walk, 280 trunk nets, 0 open pins
    stacks: wiring in the extractor's order, 280 trunk nets, 0 in more than one piece
    router markers on the stacks 0
    87 pieces of trunk off M5 to M7, first clknet_2_3_0_u_rank\/snapshot_clk M3 0.136 um at 127.044 63.643, 5667 pin via pieces admitted, longest 0.104 um
    case stacks_v1_off_access_point: the check failed the copy as expected
    case stacks_patch_joint: the check failed the copy as expected

The stage took 1,935 s (the router's trunk route 524 s and the stacks
1,411 s) against run 21's 612 s.

The full route read the stacks held FIXED and took 2,950 s at a peak
of 21.3 GB (run 21: 3,489 s; the twelfth trial: 3,694 s and 19.8 GB),
with markers by iteration 19,667, 2,214, 1,347, 53, 5, 5, 0:

::

    trunk nets 280, held FIXED 280
    router markers left 0
    trunk pieces off M5 to M7 after the route 87
    antenna violations 0
    stacks: wiring in the extractor's order, 280 trunk nets, 0 in more than one piece

The hold repair met every scenario (func FF hold -5.2 to +8.0 ps) with
246 cells added, resized or moved; its joins and route:

::

    pin_joints: 16076 nets with a joint on a pin shape above M1, 22410 such joints, 44 away from every access point of the pin
    pin_joints: after joining, 0 joints away from every access point of the pin
    cells added, resized or moved 246, nets routed again 240, of them made again 240
    incremental route of the touched nets
    router markers left 0
    trunk pieces off M5 to M7 before the round's routing 87, after 87
    stacks: V1 on trunk pins away from every access point of the pin 0
    stacks: wiring in the extractor's order, 280 trunk nets, 0 in more than one piece

The incremental route took 974 s with markers 184, 28, 19, 6, 0, and no
second round was needed. The final stage and the GDS followed.
``signoff run --only placement,routing,lvs,drc,timing`` with its own
output folder:

::

    PASS  placement    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       13 of 13 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PARTIAL huanuco_irt (not signed off): 12 passed; not run: lock, design, bench, ...

``scripts/trunk_wires`` passed (280 trunk nets, none changed between the
trunk stage and the final database), ``scripts/port_skew`` passed, and
the rule report read 87 pieces. Against run 21's block, from the two
sign-off runs' figures:

============================== ==================== ====================
Figure                         Run 21               Trial B
============================== ==================== ====================
Setup, func SS / TT / FF       +11.2 / +124.5 /     +7.2 / +130.7 /
                               +189.6 ps            +195.9 ps
Setup, shift SS                +13.5 ps             +13.0 ps
Hold, func SS / TT / FF        +9.4 / +8.1 / +7.6   +16.3 / +11.2 / +7.6
                               ps                   ps
Hold, shift FF                 +8.0 ps              +7.6 ps
Port register skew, func SS    25.98 ps (clk_core), 27.27 ps, 33.37 ps
                               32.63 ps (clk_ctrl)
Clock pin slew, TT             21.5 ps              20.5 ps
Placed cells, cell area        54,682, 7,015.4 um2  54,748, 7,020.3 um2
Wire, vias                     428,107 um, 586,537  428,488 um, 588,007
Trunk pieces (rule report)     1,516                87
============================== ==================== ====================

Sign-off's DRC draw and five further draws (``--seed`` 716 to 720) on
trial B's GDS passed and checked 137 of the die's 276 windows (49.6%,
``scripts/drc_windows.py``).

Setup at func SS lost 4.0 ps, within the 5 ps that would call for its
path to be read; the trial's clock trunk arrives later on the longer M5
and M6 of the stacks (clk_core mean arrival at SS 336.9 ps against
333.9 ps), and the worst endpoint of run 21's table was not compared
path for path.

4.1 Change order on trial B
---------------------------

``make eco1`` on trial B's final database, then ``make eco1-signoff``
(views, ``signoff run`` of the change order's configuration with its
own output folder, own checks):

::

    eco: cells added 8, start cells moved 0, largest displacement of a new cell 4.146 um (u_infer/infer_refill_add$_DFF_P_)
    pin_joints: 16091 nets with a joint on a pin shape above M1, 22382 such joints, 0 away from every access point of the pin
    eco: nets to route 23, trunk nets among them 0
    eco: router markers left 0
    eco: trunk pieces off M5 to M7 before the routing 87, after 87
    eco: nets rerouted 26, all of them cleared or removed with their cells
    SIGNOFF FAIL huanuco_irt_eco1 (not signed off): 29 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults

``rebuilt`` is the one failure, and the expected one: it compares the
change order's rebuilt timing models with release 1.6's, made on
another block (489, 468 and 469 entries differ at FF, SS and TT; at SS
``alert_valid`` rise 638.1 against 623.4 ps). The goals passed 9 of 9
(26 nets rerouted, at most 26; 8 cells added, at most 16; 0 start cells
moved), and func SS setup read +7.9 ps and FF hold +7.6 ps.
The change order's own checks passed but for the rule report (87
pieces): scan flush, trunk wires (280 nets, none changed), both failure
cases, grid pads, Vt mix, utilization, port skew, drop map and picture.

The picture below (``scripts/stack_picture.py``, 1.6 um round
``clkbuf_3_4_0_u_rank/snapshot_clk``, one of the 11 nets of section 3.1)
shows run 21's final database on the left, where the router's M3 jog
(red) at the driver's output is a piece, and trial B's on the right,
with the stack on the pin's access point landing on the net's M5
(violet) and no piece.

.. image:: trunk12_signoff_stacks.png

5 Pieces by cause
=================

The 93 pieces of the twelfth trial were worked by cause on the trunk
stage alone, in a folder of its own restarted from run 21's trunk
route, with the trial target and 6 threads; the changes are on branch
``trunk14`` (``43df69b``), which carries ``flow/stacks.py``, the move
step of ``flow/route.tcl`` and the trial target as they were before the
extractor's order was read (section 3). Seven trials were run; each
ended with 0 router markers, 0 open pins on the walk and 0 V1 off an
access point.

=============================================== ============= ==========
Cause                                           Twelfth trial Trial 7
=============================================== ============= ==========
Pin whose router group also serves a blocked    52            6
pin (42 of them in fact the pin's own group
joining two M5 tracks through an M4 jog)
Pin blocked by a trunk wire on M5 or M6         26            1
Pin blocked by a rail stack on M5 or M6         13            0
Router M4 jog between two M5 tracks, no bridge  2             0
clear
Total                                           93            7
=============================================== ============= ==========

The changes: a router group whose pin has no clear stack is cut to the
shortest path from that pin to a VIA45, so that the group's other pins
get stacks; M6 bridges reach 704 nm where a group is removed, and 704
nm to the 8 nearest M5 tracks of the net for a pin whose every stack is
blocked; no stack whose pads would merge with another stack of its net
into a piece longer than a pad; and the moves are applied in the join,
with their stacks on the net's existing M5, so that the move step routes
no trunk net again. The trunk wire and rail classes had one cause: a
moved pin's stack was judged against an M5 landing that the move step's
route of its net then did not lay where planned, and the rule that a
cell moves once for a pin froze it there; the incremental global route
of the move step had also destroyed the wiring of 68 trunk nets.

The 7 left, pin by pin:

=========================================== =============================== ==============================================
Pin                                         Piece                           Blocker
=========================================== =============================== ==============================================
``clkbuf_2_3__f_u_rank/cell_clk[3]/A``      M3 0.178 um, M4 0.118 um        its group joins M5 tracks 105.948 and 105.996
``max_length6873/A``                        M3 0.184 um, M4 0.106 um        its group joins M5 tracks 106.476 and 106.524
``max_length6867/A``                        M3 0.178 um                     its group joins M5 tracks 89.196 and 89.244
``clkbuf_2_0__f_u_rank/cell_clk[13]/A``     M3 0.322 um                     its group joins M5 tracks 75.516 and 75.564
``wire6922/A``                              M4 0.148 um                     M5 of ``clknet_0_u_rank/cell_clk[0]``; none of
                                                                            5 free sites in reach clears its stacks
=========================================== =============================== ==============================================

The first four are the router's jogs between M5 tracks 48 nm apart,
where an M6 bridge cannot go, since its two VIA56 need 96 nm; removing
them needs the trunk route itself to change. ``clkbuf_0_u_rank/cell_clk[3]``
(the BUFx12 that never found a site) sits in a row segment that starts
just right of a memory's halo, and the widest free gap within 3 rows and
60 sites is 15 sites against its 16; from the second trial on its output
gets a stack in place through a wider M6 bridge, so it need not move.

Trial 7 against the router's trunk and the twelfth trial
(``scripts/trunk_figures.tcl``, trunk stage, SS):

====================== ============== ============== ==============
Figure                 Router's trunk Twelfth trial  Trial 7
====================== ============== ============== ==============
M2 wire                96.3 um        52.2 um        48.9 um
M3 wire                110.6 um       60.0 um        56.3 um
M4 wire                158.0 um       164.3 um       160.1 um
M5 wire                2,661.4 um     2,964.0 um     2,955.5 um
M6 wire                5,559.2 um     5,761.0 um     5,789.9 um
clk_core mean, spread  309.7, 90.2 ps 310.8, 88.9 ps 310.9, 92.2 ps
clk_ctrl mean, spread  345.7, 34.6 ps 346.6, 35.3 ps 347.4, 35.3 ps
====================== ============== ============== ==============

Trial 7's trunk stage database, read by the stack check of
``3c3de1f``, has 13 trunk nets in more than one piece in the
extractor's order (15 pins open on the walk without patches). Branch
``trunk15`` (``7aa5f3c``) merges ``trunk14`` into the head's trunk
stage, with section 3's fix, and its trunk stage on run 21's global
route (trial C, 8 threads) read:

::

    stacks: pass 1, 23 blocked pins on 23 cells, 22 cells moved, 1 not moved, 3 sites skipped without a class read
    stacks: moves applied 21 of 22
    trunk pieces off M5 to M7 after pass 1 10
    trunk pieces off M5 to M7 after pass 2 7
    stacks: connectivity walk, 280 trunk nets, 0 open pins
    stacks: wiring in the extractor's order, 280 trunk nets, 0 in more than one piece
    router markers on the stacks 0
    7 pieces of trunk off M5 to M7, first clknet_0_u_rank\/cell_clk\[3\] M3 0.178 um at 105.912 83.899, 5746 pin via pieces admitted, longest 0.100 um
    case stacks_v1_off_access_point: the check failed the copy as expected
    case stacks_patch_joint: the check failed the copy as expected

The stacks took 704 s, against 1,411 s in trial B. Trial C's full
route, hold repair and sign-off were not finished in this work, so
branch ``trunk15`` does not enter the flow; it is the next candidate for
the steps that trial B passed.

6 Attempts at the trunk rule
============================

================================================== ================== ==========================================
Attempt                                            Record             Best figure
================================================== ================== ==========================================
Stacks on the pins' access points, moves with the  this record        87 on the final database of trial B, every
other stacks held, wire joints on pin bars joined,                    sign-off check run passing (flow at the
stacks read in the extractor's order (twelfth,                        head); 7 on the trunk stage of trial C
continued)                                                            (branch ``trunk15``), not yet routed
================================================== ================== ==========================================

7 Not done, and weaknesses
==========================

- Run 22 and release 1.7 were not made: the trials took the stretch of
  machine time, and run 22 needs about four hours.
- Trial B's sign-off ran the placement, routing, LVS, DRC and timing
  groups; the function, logic, power, IR, goals and record checks were
  not run on it, nor the DRC draws beyond sign-off's own.
- Setup at func SS is 4.0 ps below run 21's; the path was not read.
- Trial A's change order was not signed off, since its block failed.
- The extractor's order is read by the database's own wire ordering,
  which is what the extraction runs; no other extractor was compared.
- The joins cover joints of two collinear pieces. Any other joint on a
  pin shape away from its access points fails the stage, and none was
  found on the three databases read.
- The section 5 trials changed ``flow/route.tcl``, a hash input of the
  global route and the trunk stage, and were run with make told to take
  the trunk stage as built; their piece counts rest on the trial target
  alone. Their breakdown by cause takes each piece to the nearest pin
  without a stack within 1.5 um. Trials 6 and 7 both read 7 but leave
  different pins, so the greedy order still matters.
