=================================================
Run 12: grid pads, constant outputs, change order
=================================================

.. ----------------------------------------------------------------------
.. run12_closure.rst : grid pad faults, output slew, incremental change order
.. ----------------------------------------------------------------------

1 Run
=====

Run 12 built the frozen RTL (``47a561e``) from an empty build folder with
``make backend`` on 8 threads, from the flow of commit ``f588c3f``, and its change order stage ran the
script of commit ``2a8db3d`` (one round of stack removal at the markers
instead of two), which a clean run of that commit reproduces because the
stages before it have the same inputs. Sign-off ran with ``make
signoff-run`` on its result.

============== ========== ==========
Stage          Run 11     Run 12
============== ========== ==========
pdn            124 s      196 s
Detailed route 6,465 s    4,449 s
Change order   3,456 s    2,812 s
============== ========== ==========

Run 11's route time includes one restart of its stage.

2 Grid pad faults (RV-8)
========================

Run 11's DRC faults lay around the VSS strap at x = 67.98 um beside level
file 0, where two things of the new grid met. The rails there end at the
memory halo inside the strap, pdngen leaves out their stacks, and the
grid script adds a copy of a regular rail stack. The copy took the
template's cuts but not the fill patches with which pdngen squares off
the stack's pads on M4 and M6 to M8. The M5 and M7 cuts of a stack stand
on their own tracks, 20 nm apart at that strap, so the two M6 pads of a
copied stack formed a bent shape (M6.AUX.3), and its M8 pad was a 40 nm
square with the V7 pad across it (M8.A.1, M8.W.1, M8.L.1). Second, the
logic ties on M8 stop at the keepout of the memory ties that cross the
strap, so the rail stacks there kept only their own M8 pad, and some of
pdngen's M8 patches stood 2 to 14 nm from a memory tie (M8.S.1).

The grid script now copies the template's fill patches with its cuts,
and joins every rail stack pad on M8 that no tie of its net contains to
the nearest tie of its net above or below by a bar as wide as the pad,
clear of the other net. A pad that no bar can reach would lose its whole
stack, and none did. The pdn stage then checks every group of touching
pads and patches on M4 to M8 that no strap, tie or pin of its net
contains (``flow/grid_check.tcl``, also ``scripts/grid_pads``) and stops
on any fault. The counts below are from ``scripts/grid_pads`` on the two
floorplan databases.

========= ================================ ================
Layer     Run 11 (bend, small, jog, close) Run 12
========= ================================ ================
M4        0, 648, 0, 0                     none
M5        none                             none
M6        648, 0, 0, 0                     none
M7        0, 648, 0, 0                     none
M8        360, 305, 112, 110               none
========= ================================ ================

::

    rail stacks added                   648
    rail stack M8 bars                  222
    rail stacks without a bar             0
    pad and patch faults          0/0/0/0/0

The bars add 222 short pieces of M8 and remove no stack, so the drop
estimate stays at 1.46% on VDD and 1.06% on VSS, as on run 11's grid.

Sign-off's DRC of run 12 passes every judged rule in its 56 sampled
windows of 276, where run 11 broke M6.AUX.3, M8.A.1, M8.L.1, M8.S.1 and
M8.W.1. Its pending row is removed. ``scripts/grid_pads`` finds no fault
on run 12's final database either, after the change order's removals.

::

    FAIL  drc          3 of 4 items passed, 488 s
        fail pending/rule/*: nothing fails under the pending row huanuco_irt:drc:rule/*: remove the row
        note: the deck ran on 56 of the die's 276 windows; --seed draws others

3 Rail stack pads and free tracks (RV-9)
========================================

The record of run 11 named strap-wide pads on M6 and M7 as the cause of
the trunk's M4 hops. The databases do not bear this out. Both run 09's
and run 11's grids were drawn with ``add_pdn_connect -max_columns 1``,
and the widest supply shape under a strap is 0.046 um on M5, 0.054 um
on M6 and 0.032 um on M7 in both, with nothing of 1 um or wider below
M9. The free tracks under the 116 strap regions (78 straps split at the
memories and their halos) were counted on both floorplans. A track is
free when a wire of minimum width on it touches no supply shape. On M6
the count is of strap crossings.

====== ======== ========================== ==========================
Layer  Span     Run 09 free                Run 11 free
====== ======== ========================== ==========================
M5     logic    2,856 of 2,938 (97.2%)     2,846 of 2,938 (96.9%)
M5     memory   1,402 of 1,432 (97.9%)     1,292 of 1,432 (90.2%)
M6     logic    76,997 of 90,675 (84.9%)   76,342 of 90,675 (84.2%)
M6     memory   36,556 of 39,625 (92.3%)   33,725 of 39,625 (85.1%)
M7     logic    2,180 of 2,262 (96.4%)     2,176 of 2,262 (96.2%)
M7     memory   1,072 of 1,102 (97.3%)     963 of 1,102 (87.4%)
====== ======== ========================== ==========================

The new grid took tracks over the memories only, where the memory stacks
stand every 0.512 um. Global routing had no overflow on either run, and
used 11.4% of M5, 28.7% of M6 and 0.6% of M7 on run 11 (10.0%, 27.9%
and 0.4% on run 09). With the pads already single cuts, there was nothing
to narrow, and the grid was not changed for the trunk. The floorplan
estimate stays at 1.46% and 1.06%, within the plan's 2.0%.

4 Clock trunk rule (RV-10)
==========================

The own rule report fails on run 11 with 557 pieces of trunk wire off M5
to M7 (M2 74, M3 98, M4 385 on 200 of the 276 trunk nets), and on run 12
with 614. The global guides of the trunk nets lie on M5 and M6 (2,614 and
1,116, with 8 on M7), and the guides on M1 to M4 are pin access in the
pins' own gcells. The detailed router leaves the guides: 337 of run 11's
pieces lie where the net has no guide on that layer. Its offending
pieces fall into three groups.

================================================= ========
Group on run 11's route                           Pieces
================================================= ========
In a pin's gcell, longer or farther than 0.5 um   228
Within 0.15 um of a rail stack under a strap      166
M4 jogs between M5 tracks, detours                164
================================================= ========

The rail stacks' M6 pads stand 21 nm from the next M6 track, while the
trunk's rule asks for 64 nm on M6, so a trunk on M6 that crosses a strap
drops to M4 under each stack, where the rule adds no spacing. The cause
is the double spacing against the single-cut pads, not their width.

A trunk pass was tried on run 11's global route in a scratch session.
The other signal nets were cut from their pins and their guides
cleared, M2 to M4 were obstructed except within 0.2 um of each trunk
pin, and only the 276 trunk nets were routed (1,094 s on 4 threads, 0
markers). That left 60 pieces off M5 to M7 (M2 31, M3 7, M4 22), 47 of
them in another trunk net's pin window. The trunk wiring was then held
as special wiring and released again as regular wiring with every wire
step unchanged, with no antenna violation and with parasitics from
extraction. The route of the other nets around the held trunk did not
run within the time, so this attempt gave no rule figure on a whole
route, and the flow does not carry it. Routing the trunk alone with M5
to M7 as the only layers stops on DRT-0255 (pins out of reach), and
holding the other nets as special wiring stops on DRT-0218.

The change order now keeps every wire it does not touch, so a trunk
pass in the route stage would no longer be undone by it. The rule stays
listed in ``signoff/pending`` with run 12's figure.

5 Slew at a constant output (RV-11)
===================================

The pin over the limit on run 11 was not on the clock side of the
divider. Sign-off's report names ``_07_/Y``, a BUFx2 from synthesis that
drives the output port ``s_axi_bresp[1]`` from a tie cell:

::

    port    s_axi_bresp[1]  output  1  1  0  buffer _07_/Y
    _07_/Y        0.320000    0.323276   -0.003276 (VIOLATED)

``repair_design`` leaves such a driver alone because its net carries a
constant and no timing, while sign-off still reads its slew into the
port load. The place stage now gives each output driver that a tie cell
feeds a BUFx4 of the same Vt (four ports on run 12: ``_06_`` to ``_09_``).

Sign-off on run 12 no longer names ``_07_/Y``. It finds two other pins
over the limit, on one net of the level store:

::

    slew/func/SS: 2 pins over; worst u_level_store/_1505_/A 0.3429 ns (at most 0.32),
        u_level_store/_1504_/Y 0.338 ns (at most 0.32)

The cause of that net's slew was not looked into.

6 Flow and sign-off hold in shift mode (RV-12)
==============================================

Run 11's flow timing read -5.8 ps of hold in shift mode at FF on
``scan_in[14]`` to ``u_rank/new_entry[3]``, which sign-off times at
+5.7 ps. The data path and the capture clock agree to 0.01 ps, and only
the launch reference differs (176.6 ps in the flow, 188.1 ps in
sign-off). ``constraints/shift.sdc`` times ``scan_in`` from the mean
clock arrival at the registers (``set scan_clock [at_mean_arrival
clk_scan]``). With the scan enable held at 1, the kit's views of the
clock gates switch off the gates' clock arcs in OpenSTA, so the flow
clocks 1,773 of the 6,998 registers and takes the mean over those.
Sign-off clocks all of them. The flow also reads the constraints before
the SPEF, so its mean has no wire delay. The sessions below were run on
run 11's final database at FF in shift mode.

=============================== ============ ========= ============== =========
Session                         Mean arrival Clocked   new_entry[3]   Hold WNS
=============================== ============ ========= ============== =========
Flow order, kit views           148.1 ps     1,773     -5.77 ps       -5.8 ps
SPEF first, kit views           185.4 ps     1,773     -8.56 ps       -8.6 ps
SPEF first, sign-off's views    201.6 ps     6,998     +5.69 ps       +4.6 ps
Sign-off, shift at FF           201.6 ps     6,998     +5.7 ps        +4.6 ps
=============================== ============ ========= ============== =========

The constraint line stays. It is right for the block, and the flow's
figure is the more pessimistic one on the scan inputs, while the flow
does not time the gated registers in shift mode at all. Sign-off's
figure is the one of record. The scan enable's own transition is timed
and derived in section 8 of the plan (hold +397.5 ps at FF with the
flow's 500 ps input delay, so the tester must change it at least 103 ps
after a scan clock edge).

7 Placement figures (RV-13)
===========================

Port-path slack at SS in the functional mode from the flow's extraction,
the densest 20 um bin from ``scripts/utilization`` and the signal wire
length, on the final databases. Section 6 of the plan gives the table
with run 09 and explains the shift between runs 09 and 11 (an earlier
mean clock arrival, the planned scan enable tree).

============================== ============ ============
Figure                         Run 11       Run 12
============================== ============ ============
Event input paths, slack       +71.2 ps     +73.9 ps
Alert ready input, slack       +44.9 ps     +59.7 ps
Event outputs, slack           +133.6 ps    +152.2 ps
Alert outputs, slack           +186.8 ps    +177.0 ps
AXI inputs, slack              +533.6 ps    +548.4 ps
AXI outputs, slack             +648.5 ps    +647.5 ps
``ctrl_phase``, slack          +321.9 ps    +310.8 ps
Densest 20 um bin              0.700        0.700
Signal wire length             430,809 um   431,163 um
============================== ============ ============

8 Change order and route
========================

Run 11's route stage spent 30 minutes in rounds that removed memory
stacks at the router's markers and left more markers than it found (12,
then 25, 33 and 40). The route stage now ends after its 20 iterations,
and the markers go to the change order's two rounds. The change order
routes only the nets that its new, resized and moved cells touch, so the
clock trunks and every other wire keep their routes. A stop on DRT-1231,
as on run 08, falls back to routing the whole block again. Removing a
memory stack at a marker is now limited to stacks over a memory, and a
removed strap stack takes its fill patches with it.

::

    router markers left 17                                   (route stage)
    cells added, resized or moved 58, nets rerouted 107
    incremental route of the touched nets
    stack round 1: 8 markers, memory stacks removed 8, strap stacks removed 14, nets routed again 8
    router markers left 16                                   (change order)

The incremental route met no DRT-1231. It still spent about 8 minutes
on each of its first two passes, which cover the whole die, and the
change order took 47 minutes against 58 on run 11. As on run 11, the
round that removes stacks at the markers left more markers than it found
(8, then 16). ``scripts/grid_pads`` passes on the final database after
the removals.

9 Sign-off
==========

``make signoff-run`` on run 12 (output in the build's sign-off folder):

::

    ERROR rebuilt      0 of 1 items passed     (views not built for run 12)
    FAIL  drc          3 of 4 items passed     (only the stale pending row)
    PASS  grid         7 of 7 items passed
    OPEN  electrical   11 of 13 items passed
    FAIL  slack        30 of 36 items passed
    FAIL  lvs          6 of 7 items passed
        fail hold/func/SS: -0.010255 ns (at least 0), scan_in[15] to u_rank/g_snapshot[3].entry[9]$_DFF_P_/SI
        fail hold/shift/FF: -0.002496 ns (at least 0), scan_in[11] to u_rank/g_snapshot[10].entry[6]$_DFF_P_/SI
        fail shorts: 1 shorts: VDD to u_level_store/net1628

Size, structure, placement, design, crossings, coverage, bench, equiv,
rtl, grid, parasitics, corners, macros, power, gatesim and mutants pass.

=========================== ================== ==================
Figure                      Run 11             Run 12
=========================== ================== ==================
Setup, worst                +8.3 ps            passes
Hold, worst                 +3.8 ps            -10.3 ps (5 paths)
Slew over the limit         1 pin (_07_/Y)     2 pins (_1504_/_1505_)
Shorts                      0                  1 (M6, level file 2)
Grid pad faults             2,831              0
Judged DRC rules broken     5                  0
Router markers at the end   2                  16
=========================== ================== ==================

The hold misses are paths from ``scan_in`` to the first flop of a chain.
The change order repairs hold with the flow's constraints, which give
the free test pins a mid-cycle input delay, so these paths are not
critical there. Sign-off times them from the mean clock arrival. The
short and the markers lie on M6 over level file 2, against the memory
and strap stacks, as in runs 10 and 11.

10 Not run or not met
=====================

The views were not rebuilt for run 12, so ``rebuilt`` erred and
``record`` was not run. The own checks of ``make signoff`` other than
the rule report and ``scripts/grid_pads`` were not run on run 12. The
hold misses at the scan inputs, the short over level file 2 and the two
slew pins are not fixed, and no change order was tried on them. The
trunk-first route was not carried into the flow. Release 1.0 was not
made.
