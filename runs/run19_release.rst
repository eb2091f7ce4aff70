=====================================================
Run 19: clean run with the change order, release 1.5
=====================================================

.. ----------------------------------------------------------------------
.. run19_release.rst : record of run 19 and of release 1.5
.. ----------------------------------------------------------------------

1 The run
=========

Release 1.4 put alert reason bit 3 on release 1.3 as a change order, but
its verdicts came from run 18's build folder, and ``make signoff`` had
never run from a clean checkout through the block and then the change
order (RV-38). The RTL stays at ``47a561e``, the change order's patch is
the released one, and the outline, macros, pin order and locked limits
are unchanged.

Run 19 was built by ``make signoff BUILD=$PWD/build/run19`` from a clean
clone of ``1e4bf41``, with an empty build folder and 8 threads. It holds
the trunk through the full route (section 2) and the change order's
hold, estimate and folder (section 4); the scripted stacks of section 3
are not part of it. The change order now writes ``build/run19/eco1``
inside the block's build folder (RV-48). Nothing else heavy ran beside
it: a change order sign-off on run 18's folder had ended by the time run
19 reached its clock tree stage, and the stacks trial of section 3 (77 s,
one thread) ran on its trunk database during the full route. The run
went from synthesis to the block's GDS in 101 minutes and through the
change order's GDS in 159 minutes, and its change order then failed
sign-off (section 4):

============== ========= =====================================================
Stage          Time      Content
============== ========= =====================================================
synth          61 s      ORFS Yosys
floorplan      16 s      outline, macros, pins
pdn            240 s     grid and its checks; IR 47 s
scan, gplace   41 s      scan flop swap, placement, chain stitching
place          92 s      port buffers, repair at both corners
cts            441 s     tree 220 s, balance 151 s, hold and setup one
                         corner each
grt            145 s     global route and repair
trunk          527 s     280 trunk nets alone, 0 markers, 1,435 pieces
hold           2 s       280 trunk nets FIXED
route          2,994 s   the other nets in a new session, 0 markers
eco            1,306 s   four scenarios (55 hold buffers), route 976 s
final, gds     105 s     filler, extraction, four scenarios, stream-out
change order   2,309 s   synthesis 54 s, patch 37 s, physical 2,208 s,
                         stream-out 10 s
============== ========= =====================================================

Run 19's trunk stage database is the same file as run 18's (``cmp``), so
every stage up to the trunk route repeats run 18's, and run 19 differs
from it in the routed signal wires only.

The block's first sign-off (output ``build/signoff/run19``) read:

::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    SIGNOFF FAIL huanuco_irt (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

The abstract LEF equalled the committed one and the three timing models
did not, so the views of both configurations were committed as release
1.5 (section 7). The own checks passed but for the rule report (the
trunk rule, 1,435 pieces), and the new comparison of the trunk read:

::

    trunk_wires: PASS (280 trunk nets, none changed)

2 Trunk held through the full route (RV-42)
===========================================

On run 18 the full route ripped up trunk nets that the trunk stage had
finished and routed them again, 18 pieces of them below M5 away from the
pins. ``scripts/trunk_wires`` between run 18's trunk database and its
final one finds 12 of the 280 trunk nets changed:

::

    trunk_wires: FAIL (12 of 280 trunk nets changed)

The detailed router takes a net whose wiring starts with a FIXED path
as fixed and neither rips it up nor routes it again, while it keeps the
net's pins. Holding the trunk as special wiring, the form tried before,
took the pins from the router and stopped it on DRT-0218 for the nets
of the held nets' cells. The route stage now has a hold step
(``8_trunk_hold``, ``flow/hold_wires.py``) that writes every wire path of
the trunk nets again as FIXED, shape for shape, and the detailed step
reads that database and fails on a trunk net that is not held (failure
case ``tests/cases/trunk_hold_missing.sh``). With a fixed net in the
design every rip-up pass of the router runs in its incremental mode. A
trial on run 18's trunk database, before run 19, routed in 50 min 15 s
(run 18: 43 min 16 s) to 0 markers with 428,067 um of wire (run 18:
428,072 um), through 19,174, 2,085, 1,233, 62, 3, 3 and 0 violations
(run 18: 19,307, 2,092, 1,204, 46, 3, 3 and 0), and the trunk came
through unchanged:

::

    [INFO DRT-0199]   Number of violations = 0.
    trunk_wires: PASS (280 trunk nets, none changed)

Run 19's full route repeated the trial pass for pass (48 min 39 s,
428,067 um) and read:

::

    trunk nets 280, held FIXED 280
    router markers left 0
    trunk pieces off M5 to M7 after the route 1435
    trunk nets held FIXED after the route 280

The trunk nets stay FIXED in the final database, so the hold repair's
route and the change order keep them too. The own checks now run
``scripts/trunk_wires`` between the trunk stage's database and the final
one.

3 Via stacks at the trunk pins (RV-41, RV-43 to RV-45)
======================================================

The tenth attempt at the trunk rule builds the via stack at each trunk
pin by script instead of leaving the pin's connection to the router
(``flow/stacks.py``). The kit's tracks do not line up: M1 and M3 share
their x tracks (0.009 + 0.036k um), M2 and M4 tracks meet within 3 nm
once or twice a 0.270 um row, M3 and M5 tracks within 21 nm, and the A
and Y pins of a tree buffer lie an odd number of half pitches apart, so
no site puts both on M1 tracks (RV-43). A stack therefore takes its
limits from the rule report's pads (0.047 um on M2 and M3, 0.105 um on
M4, as the report prints them and as the kit's minimum areas and the
vias' enclosures give them): V1 at the pin's centre on an M2 track
inside the pin, V2 on the nearest M3 track, V3 on an M4 track, V4 on an
M5 track, each lower shape a single pad across the two vias it joins.
Stacks of different nets keep the layers' side, end-of-line and corner
spacing to each other, to the rail stacks and to other pins, on tracks
of their own where two pins lie 0.054 um apart (RV-45).

Two forms were tried on the trunk stage's database, which is the same
file on runs 18 and 19.

Stacks written before the trunk route, with M5 landings of their own,
fitted at all 1,437 trunk pins, one pad a layer each. The trunk route
then stopped in its first iteration, because the router no longer found
an access point at a pin that its own stack covered:

::

    [ERROR DRT-1231] Pin clkbuf_2_2_0_clk_regs/Y does not have access point
    Error: route.tcl, 200 trunk: trunk route failed: DRT-1231

The router reads ROUTED wiring as a route to rip up and build again, and
FIXED wiring as a net it does not route, so neither type lets it join
stacks written ahead. The second form keeps the trunk route as it is
and replaces, after it, the router's wiring below M5 at each trunk pin
by a stack that lands on the net's own M5 wire, or on an M6 bridge to
it where the M5 track under V4 is not the net's. The tree's cells are
not moved: they are placed and legalized for the last time before the
trunk route, so the stacks are written on the final placement of every
clock cell (RV-44), and no cell moved for a stack.
``make trunk-stacks-trial BUILD=...`` runs it on a build's trunk
database. On run 19's (the same file as run 18's) it read, in 77 s:

::

    stacks: mode join, 280 trunk nets, 1437 pins, 1345 stacks placed, 1345 written, 1315 of them one pad a layer, 591 M6 bridges
    stacks: longest M2 0.046 um, M3 0.058 um, M4 0.124 um, 87 M5 area patches
    stacks: 0 pins without a position, 92 with every position blocked
    stacks: router groups below M5 removed 1280, kept 94 (12 away from pins, 0 kept to hold the net together)
    stacks: connectivity walk, 280 trunk nets, 0 open pins
    FAIL: 151 pieces of trunk off M5 to M7, first clknet_leaf_4_clk M2 0.141 um at 95.400 49.356, 5978 pin via pieces admitted, longest 0.105 um

The router's own check (``check_drc`` on the whole database) found no
marker on the trunk with the stacks; an earlier version of the script
had 1,066 (M5 minimum area, V5 cut spacing and wide-metal spacing to the
rail stacks) and one after that 7 (M4 end-of-line keepout to the rails,
one M4 short against a kept router group), which the spacing rules now
in the script removed at the cost of more pins left to the router. The
connectivity walk joins overlapping shapes a layer, takes each via as
one conductor, and fails on a trunk pin or the clock port not reached
(failure case ``tests/cases/stacks_open_pin.sh``, which removes one V1).
The following picture (``scripts/stack_picture.py``) shows the leaf
buffer ``clkbuf_leaf_10_clk`` and its neighbour with the router's wiring
(left) and the stacks (right): M2 green, M3 red, M4 yellow, M5 violet,
M6 cyan, cuts white, pins grey. The router's M4 run to the right of the
buffer is gone, and the stack's V4 lands on an M5 stub under an M6
bridge.

.. image:: run19_stacks.png

The following table gives the pieces of the trunk stage's database.

=============================== ============ ============ ============ ======
Trunk stage                     M2           M3           M4           All
=============================== ============ ============ ============ ======
Router's wiring (runs 18, 19)   399          655          381          1,435
With the stacks                 46           54           51           151
=============================== ============ ============ ============ ======

The 151 pieces left are the router's wiring at the 92 pins where every
stack position was blocked (most on M5, by the trunk rule's 48 nm
spacing to other trunk nets and by the rails), and 12 router groups that
touch no pin; 30 stacks run past a pad across their landings (M3 up to
0.058 um, M4 up to 0.124 um) although each of their wire shapes passes.
Moving cells for those pins was not tried. The bar for going on to the full
route is no marker and the pieces at the pins
near zero; 151 is not near zero, and the 591 M6 bridges and 87 M5
patches are trunk wire whose effect on latency and skew was not
measured. The stacks were therefore withdrawn before any full route,
and run 19 was built without them. ``flow/stacks.py`` stays as the
trial's tool, outside the flow.

The ten attempts on record and the best figure of each (pieces on the
final database unless said; the reading up to run 15 admitted lower
metal up to 0.5 um at a pin). The trunk hold of section 2 is not an
attempt at the pins' pieces but removes the full route's share: run 19's
final database holds the trunk stage's 1,435.

================================================== ================== ==========================================
Attempt                                            Record             Best figure
================================================== ================== ==========================================
Trunk held to M5 to M7 by the global router with   runs 09 to 11      557 (run 11, old reading)
double spacing
Trunk routed alone first, M2 to M4 obstructed but  runs 11 and 12     60 after the trunk pass (old reading); no
near the pins (scratch sessions)                                      full route
Trunk held as special wiring while the rest route  runs 12, 14, 16    none: the router stopped (DRT-0218 on the
round it                                                              last)
Single-spaced M6 trunk rule                        run 14             325 against 553 on run 13's route (old
                                                                      reading)
Bottom routing layer of M5                         run 15             none: no path to the pins (DRT-0255)
Trunk routed again among the kept wires after the  run 15             none: the router's patches were lost
full route
Trunk in a stage of its own, kept as the nets'     run 15             159 (old reading); 1,546 as worded
wires, the rest routed in a new session
Windows round each pin's access point              run 16             469 after the trunk stage as worded; the
                                                                      full route stopped (DRT-0206)
Stray sinks moved off the trunk, whole-pin         runs 17 and 18     1,424 and 1,469 as worded
windows, no trunk edit in the change order
Scripted via stack at each trunk pin in place of   run 19, section 3  151 after the trunk stage as worded; no
the router's connection                                               full route
================================================== ================== ==========================================

The rule is not met, and it stays in ``signoff/pending`` with run 19's
figure. Sign-off itself does not judge it.

4 The change order on run 19 (RV-39, RV-40, RV-47)
==================================================

The change order now holds every routed net that it does not clear as
FIXED wiring through its detailed route, and gives the held nets back
the ROUTED type afterwards, while the trunk nets, FIXED before it, stay
FIXED. A held net named in a marker that the route leaves is cleared on
the next attempt, as a net stopped by DRT-1231 is. Before run 19 this
was tried with the change order's stages alone on run 18's build folder
(RV-47, ``runs/eco1_hold.rst``): with every net held, the route ended on
one M3 short between the new chain net ``u_update/net6608`` and a held
wire, and with the two held nets of its markers cleared it closed, with
28 nets of other wiring and none of release 1.4's eight neighbours
moved. That trial's sign-off did not finish, so its figure is the
stage's own comparison (``eco/wire_changes.py``), which reads 34 on
release 1.4's databases as sign-off does.

The patch stage now counts, before the physical stage, every net whose
pins it changes, by kind (RV-40). On run 19 it read, as on run 18:

::

    ESTIMATE cells added 8, removed 3, nets 26 (cone 13, tie 0, endpoint 0, removed 1, clock 3, scan 6, gone 3)

In run 19's ``make signoff`` the stage placed the 8 new cells with every start cell locked
(largest move of a new cell 4.146 um, 0 start cells moved) and held
55,079 nets (55,359 with the FIXED trunk). The first attempt ended, after
960 s, on the same M3 place as the trial, and the marker reports of its
passes named four held nets, which the second attempt cleared:

::

    eco: router markers left 1
    eco: held net u_alert_queue/_0573_ in a marker on M3 at 148.284 73.849, cleared for the next attempt
    eco: held net u_update/_0122_ in a marker on M3 at 148.356 73.723, cleared for the next attempt
    eco: held net count_alert in a marker on M3 at 148.320 73.849, cleared for the next attempt
    eco: held net net70 in a marker on M2 at 148.265 73.854, cleared for the next attempt

The second attempt closed in 924 s (134, 3, 2, 1, 1 and 0 markers). The
stage's comparison with the start and its table against the estimate
read:

::

    wire_changes: 55666 nets in the start, 55671 in the change order, 30 with other wiring (19 changed, 3 only in the start, 8 only in the change order)
    wire_changes: 55359 of 55359 nets have their recorded wire type
    wire_changes: PASS (30 nets with other wiring, all in the allowed list of 30)

      kind          estimate    routed   changed
      cone                13        13        13
      removed              1         1         1
      clock                3         3         3
      scan                 6         6         6
      gone                 3         0         3
      not listed           -         4         4
      not cleared          -         -         0
      total               26        27        30


The first change order of run 19 failed sign-off. Its detailed route
reported no marker, yet sign-off found shorts on M2 between held nets
and the new registers:

::

    FAIL  lvs          6 of 7 items passed, 232 s
            fail shorts: 3 shorts: the inside of u_infer/infer_refill_add$_DFF_P_ to u_update/_0980_ to u_update/_0981_, scan_enable_1_267_net to scan_enable_2_22_net to the inside of u_update/result_refill_add$_SDFF_PP0_ to u_infer/_0051_, clknet_leaf_103_clk_regs to scan_enable_1_265_net
    FAIL  routing      4 of 7 items passed, 561 s
            fail rules/Short/M2: 7 in build/signoff/run19_eco1/routing/violations.txt: ...
    SIGNOFF FAIL huanuco_irt_eco1 (not signed off): 26 passed; failed: routing, lvs, rebuilt; open: goals; ...

The new registers stand on sites that the start's M2 wires cross. Held
as FIXED, those wires could not move out of the cells' own metal, and
the router marks no clash between two fixed shapes (a placed cell's
metal and a fixed wire), so the route closed over the shorts. Release
1.4's router had moved these nets for that reason: seven of its eight
neighbours are exactly the nets whose M1 or M2 metal lies within spacing
of a new cell's pins or obstructions. The stage now clears such nets
before the first attempt (``eco/covered_nets.py``, 71eda73), which on
run 19's placed change order names:

::

    covered_nets: 7 nets over 8 placed cells (264 shapes): clknet_leaf_103_clk_regs net70 scan_enable_1_267_net scan_enable_2_22_net u_infer/_0051_ u_update/_0980_ u_update/_0981_

The trial on run 18 had the same fault: its stage comparison passed and
its sign-off did not finish, so the shorts went unseen before run 19
(RV-47's trial was too short a check). The change order was then made
again on run 19's build folder with the fixed stage (``make eco1``; only
``3_physical`` ran again), not by a new clean run.

The change order made again read, in one route attempt of 859 s (160,
4, 1 and 0 markers):

::

    covered_nets: 7 nets over 8 placed cells (264 shapes): clknet_leaf_103_clk_regs net70 scan_enable_1_267_net scan_enable_2_22_net u_infer/_0051_ u_update/_0980_ u_update/_0981_
    eco: nets held as FIXED during the route 55076
    eco: router markers left 0
    wire_changes: PASS (33 nets with other wiring, all in the allowed list of 33)

      kind          estimate    routed   changed
      cone                13        13        13
      removed              1         1         1
      clock                3         3         3
      scan                 6         6         6
      gone                 3         0         3
      not listed           -         7         7
      not cleared          -         -         0
      total               26        30        33

No net outside those the stage cleared and those of the removed cells
changed its wires, and every held net came back with its recorded type
(55,356, the 280 trunk nets FIXED). The stage took 1,158 s on 8 threads.
The goal ``nets_rerouted`` reads 33 against 26 (section 7): the 23 nets
with changed pins, the 3 nets of the removed cells, and the 7 nets that
the new cells' placement covers, which must move. Placing the new cells
where no wire crosses their metal was not tried. The goal of 26 is kept,
and the item stays in ``signoff/pending`` with this figure and cause.

5 Figures against run 18 and release 1.4
========================================

The following table sets run 19 and its change order beside run 18
(release 1.3) and release 1.4's change order on run 18, from the
sign-off reports of the record runs and the own checks.

============================================= ============ ============ ============ ============
Figure                                        Run 18       Release 1.4  Run 19       Release 1.5
                                                           change order              change order
============================================= ============ ============ ============ ============
setup, func SS                                +11.41 ps    +11.61 ps    +11.21 ps    +11.67 ps
setup, shift SS                               +11.22 ps    +11.22 ps    +13.48 ps    +13.48 ps
hold, worst of func and shift FF              +8.02 ps     +8.02 ps     +7.58 ps     +7.58 ps
port register skew, clk_core func SS          25.94 ps     25.94 ps     25.98 ps     25.98 ps
clock pin slew at TT (limit 60 ps)            21.6 ps      21.6 ps      21.5 ps      21.5 ps
IR drop VDD / VSS (estimate)                  1.68 / 1.10% 1.68 / 1.10% 1.68 / 1.10% 1.68 / 1.10%
power on the workload at TT (estimate)        63.20 mW     63.20 mW     63.20 mW     63.20 mW
wire                                          428,112 um   428,187 um   428,107 um   428,184 um
trunk pieces below M5                         1,469        1,469        1,435        1,435
trunk nets changed after the trunk stage      12           12           0            0
nets rerouted by the change order (goal 26)   (start)      34           (start)      33
cells added, removed, moved                   (start)      8, 3, 0      (start)      8, 3, 0
============================================= ============ ============ ============ ============

Run 19 repeats run 18 up to the trunk stage, so the differences come
from the full route alone: hold at FF is 0.44 ps lower and setup at
func SS 0.20 ps lower, the shift mode at SS 2.26 ps higher, and every
bar holds at every corner.

6 DRC draws
===========

After run 19's block had finished, five further draws (``--seed`` 601
to 605, each with its own ``--out``, ``-j 2``) ran on its GDS two at a
time, beside the change order made again and the record run. Each draw
passed (``PASS  drc          3 of 3 items passed``). Counted with
``scripts/drc_windows.py 23 12`` over the draws' window lists:

============================================== ==================== =========
Draws                                          Windows checked      Share
============================================== ==================== =========
Run 19: sign-off's draw                        56                   20.3%
Run 19: with seeds 601 to 605                  140                  50.7%
Runs 18 and 19: twelve draws                   151                  54.7%
============================================== ==================== =========

No rule was broken in any window. Run 15's 26 draws, which with run
18's six had reached 199 windows (72.1%), are no longer on this
machine, so their union with run 19's draws was not counted. The draws
keep favouring windows with standard cells (seed 605 added 5), the 90%
aimed at is not reached, and the item stays open.

7 Release 1.5
=============

Release 1.5 is commit ``a28697f``. It commits the timing models of the
block that run 19 built (its abstract is unchanged) and the abstract and
timing models of the change order made again on run 19's folder, and
changes no input of any stage. ``make signoff SIGNOFF_FLAGS=--record
BUILD=$PWD/build/run19`` on that commit rebuilt no stage, found the
committed views equal to the rebuilt ones, and read for the block:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS huanuco_irt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

and for the change order:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    OPEN  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 33 (at most 26) [open: ...]
    SIGNOFF OPEN huanuco_irt_eco1 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record

The own checks that followed passed but for the rule report (the trunk
rule, section 3). The renewed ``runs/signoff.csv`` is committed with this
record. ``signoff run --release`` on each configuration, each with its
own ``--out`` (``build/signoff/run19_release`` and
``build/signoff/run19_eco1_release``), read:

::

    SIGNOFF PASS huanuco_irt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

    FAIL  goals        8 of 9 items passed, 0 s
    SIGNOFF FAIL huanuco_irt_eco1 (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, faults

The change order fails under ``--release`` on its open goal alone,
since a release allows no open item.

Of the three manufacturability rules two are met and the clock trunk
rule is not (section 3), so by the requirements' measure the job is not
done, although the block signs off.

8 Continuous integration
========================

``.ci/run`` on a clean clone of the release commit ``a28697f``, with an
empty HOME and an empty build folder, passed in 879 s (``rc=0``),
beside the record run and the DRC draws.

9 Not done
==========

Release 1.5 does not come from one clean ``make signoff`` for both
configurations: the clean run's change order failed sign-off, and the
fixed change order was made on run 19's build folder without a second
clean run. The scripted stacks were not taken to a full route, and no
cell was moved for the 92 pins that got no stack. Placing the change
order's new cells where no wire crosses them, which would take the
seven covered nets off ``nets_rerouted``, was not tried.
