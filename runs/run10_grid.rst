===========================================
Run 10 grid study: static drop at its cause
===========================================

.. ----------------------------------------------------------------------
.. run10_grid.rst : power grid rebuilt against the 2.5% drop limit
.. ----------------------------------------------------------------------

1 Starting point
================

Sign-off of run 09 read a static drop of 6.30% on VDD and 6.38% on VSS,
against 2.5% on each rail. The worst pins were level files 3 (VDD) and 0
(VSS), and the worst standard cells read 3.5% and 4.3%.

::

    huanuco_irt:ir:drop/VDD   6.30% (44.1 mV) at level file 3
    huanuco_irt:ir:drop/VSS   6.38% (44.7 mV) at level file 0

The power that sign-off puts into the analysis is 63.0 mW. Its
instance list of run 09 holds 9.5 mW of standard cells, and each level
file draws 5.55 mW from its view plus the specification's 2 mW (10.8 mA
at 0.70 V). The four level files therefore carry about half of each rail's
current out of a quarter of a percent of the area.

2 Method
========

Every grid was judged on run 09's final database with its placement,
sign-off's instance powers and its feed points, solved by the same
analysis with the kit's resistances (an own session that strips the grid
and draws it again with ``flow/grid.tcl``). On run 09's own grid this
read 6.29% and 6.37%. The share of each layer in the drop at a pin was
measured by raising that layer's resistance by 10%. The drop is
homogeneous of degree one in the resistances, so the shares add up to
the drop (43.2 of 44.0 mV at level file 3).

3 Findings and fixes
====================

The shares at level file 3 on VDD showed where the drop was taken.

============================ ============ ======================================
Segment                      Share (mV)   Cause
============================ ============ ======================================
M9 straps                    20.9         one strap a net over each level file
Stacks V2 to V7              11.8         44 single stacks of 46 ohms
M8 ties                      7.2          ties stopped at the memory edge
V8 cuts                      2.1
Rails and stack metal        1.1
============================ ============ ======================================

Each change below was tried on its own before the next was added. The
memory ties were carried over the halo to the nearest strap of their own
net on each side, first only where no strap of the other net lay between
(3.59% and 3.57%), then across such a strap where none of its stacks
lay within spacing of the tie (2.81% and 1.66%). Reaching a second strap
on each side gained nothing (2.89% and 1.66%). The worst pin then moved
to clock leaf buffers at the north edge beside level files 2 and 3, with
11 mV in the rails. The rails there end inside a strap at the memory
halo, and pdngen had drawn no stack at that crossing, so they were fed
from the next strap, 6 um away. Copies of a regular rail stack at those
648 crossings gave 1.87% and 1.54%. Stacks from every memory stripe to
its tie every 0.512 um in place of every 1.024 um, with 0.34 um memory
ties in place of 0.30 um, gave 1.43% and 1.49%.

A reading of the new grid against the layer rules found two faults
before the full run (design review, PG-1 and PG-2). The logic ties of the
other net ended exactly where a memory tie's reach began, which left
1,001 pairs of VDD and VSS shapes on M8 closer than the 0.04 um spacing,
some of them touching. The reach keepout now extends 0.08 um further,
and a sweep of the shapes finds no such pair. Stack columns near a strap
of either net had been skipped, and are now skipped only near straps of
their own net (5,874 memory stacks become 19,638). With both changes the
drop reads 1.65% and 1.50%.

Scaling the resistances of run 09's grid alone did not reach the limit.
Halving M8, quartering the memory stacks' cuts and taking 30% off M9
together left 3.19% and 3.35%, because the current still entered one
strap a net.

4 Results
=========

The table below gives the drop on run 09's placement and power for the
old and the new grid. The figures rest on the memories' abstract views and
budgeted power, so they are estimates.

======================= =============== =============== ===============
Grid                    VDD             VSS             Worst pin
======================= =============== =============== ===============
Run 09                  6.29%           6.37%           level files
Memory ties over halo   2.81%           1.66%           leaf buffers
Rail stacks added       1.87%           1.54%           leaf buffers
Before the review       1.43%           1.49%           leaf buffers
Final                   1.65%           1.50%           leaf buffers
======================= =============== =============== ===============

The floorplan estimate of the pdn stage, without placement, read 6.18%
and 8.92% on run 09's grid and reads 1.46% and 1.06% on the final grid.

5 Not checked here
==================

The new shapes were not checked by DRC in this study, only by the sweep
for shapes of the two nets within spacing. The memory stacks use the
kit's single-cut vias, whose pads on M5 to M7 lie below those layers'
minimum area, so each pad is drawn out to it. Routing over the
memories and next to the added rail stacks is judged in the full run
that follows (run 10).
