=================================================
Runs 10 and 11: closure of the run 09 findings
=================================================

.. ----------------------------------------------------------------------
.. run11_signoff.rst : grid, tree, scan enable and router fixes, sign-off
.. ----------------------------------------------------------------------

1 Runs
======

Both runs built the frozen RTL (``47a561e``) from an empty build folder
with ``make backend`` on 8 threads. Run 10 carried the grid of the study
in ``run10_grid.rst`` with the fixes of the grid review. Its detailed
route sat at 12 markers from its 11th iteration on, all on M6 over level
file 2, and it was stopped there. Run 11 carried the same flow with the
memory stacks' pad patches typed as fill. Its route stage was started
again when the router was held to 20 iterations with the marker rounds
added (commit ``c90b18b``); the stages before it are those that a clean
run of that commit builds, because their inputs did not change. Sign-off
ran with ``make signoff`` on run 11.

::

    marker round 1: 12 markers, memory stacks removed 18, nets routed again 10
    marker round 3: 33 markers, memory stacks removed 5, nets routed again 21
    router markers left 40                                  (route stage)
    stack round 1: 1 markers, memory stacks removed 3, strap stacks removed 2
    router markers left 2                                   (change order)

2 Findings of run 09
====================

2.1 Static drop (RV-1)
----------------------

The grid was rebuilt at its cause, as recorded in ``run10_grid.rst`` and
derived in section 7 of the plan.

======== ============= =============
Rail     Run 09        Run 11
======== ============= =============
Worst    6.38%         1.71% (12.0 mV)
======== ============= =============

2.2 Clock-pin slew (RV-2)
-------------------------

Gated leaves whose sinks span more than 16 um are split in the tree
stage, each half driven by a copy of the leaf buffer from the same input,
so no branch gains a stage. On run 09's placement the worst gated pin at
TT fell from 30.9 to 16.1 ps at the tree stage. Measured on run 09's
routed tree, the SS/TT ratio of the worst, wire-bound pins is 1.04, so the
60 ps limit at TT stands for about 62 ps at SS.

Sign-off on run 11: worst clock-pin slew at TT 56.3 ps (71.7 ps on run 09), the item passes.

2.3 Port register skew (RV-3)
-----------------------------

A port register more than 25 ps behind its clock's mean at SS after the
tree gets its own copy of its clock gate, clocked from the nearest
ungated leaf. In run 11 this took ``u_rank/entry_left[6]`` (26.0 ps) and
``u_rank/entry_left[567]`` (25.2 ps). Eleven alert queue registers 27 to
33 ps late have no gate and were left.

Sign-off on run 11: the port_skew items pass (53.4 ps on run 09).

2.4 Scan enable slew (RV-4)
---------------------------

The scan enable had been left to ``repair_design``, which built a chain
of 14 levels. Its setup miss at the freed SE pins drew setup repair into
cloning and unbuffering on it, and 86 pins ended over 320 ps. It is now a
planned tree of four levels (at most 24 SE pins per BUFx4, 12 per BUFx8,
then BUFx12f) built at placement before any repair, for 250 ps at SS. The
place stage stops if any SE pin is over the limit at either corner. The
change order sizes the tree's drivers on the fresh extraction at SS and
then at FF, one corner a session. The freed test pins switch at mid cycle
in the flow's constraints, so that the shallow tree does not draw hold
buffers.

The change order's extraction session of run 11 reads no SE pin over the
limit, worst 220.3 ps at SS and 153.4 ps at FF (run 09: 126 pins, worst
517.7 ps at SS). Sign-off's electrical check fails on one other pin,
``_07_/Y`` on the clock side of the divider, at 323.3 ps.

2.5 Clock trunk rule (RV-5)
---------------------------

The rule allows clock trunk wire only on M5 to M7, apart from via stacks
to cell pins. Three attempts missed it.

1. Runs 09 to 11 restrict the clock nets above the leaves to M5 to M7 in
   global routing and give them double spacing. The detailed router
   still leaves short pieces on M2 to M4: 464 on run 09, not measured on
   run 11.
2. The trunk nets alone, routed first on run 09's global route with the
   other nets held, left 365 pieces, and 313 without the double spacing.
   Most are M4 hops of 0.2 to 0.6 um under the rail stacks of an M9
   strap that a trunk run on M6 crosses, because pdngen gives every rail
   stack pads on M6 and M7 as wide as the strap (1.8 um). The rest are
   jogs at pins.
   (Measured later on the databases, the rail stack pads of runs 09 and
   11 are single cuts, at most 0.054 um wide. See ``run12_closure.rst``.)
3. With M2 to M4 obstructed except within 0.1 um of the trunk pins, the
   trunk wire on those layers fell from about 380 um to 86 um, but the
   router left spacing markers against the obstructions themselves, and
   the trial was stopped at 10.6 GB before it finished, so it gave no
   rule figure. A trunk pass in the route stage would also be undone by
   the change order, which routes every net again.

The rule stays open with its best figure. The cause that remains is the
strap-wide pads of the rail stacks on M6 and M7, so the next grid would
give the rail stacks single-cut pads on those layers, drawn out to the
minimum area as the memory stacks' are, before a trunk pass is tried
again.

2.6 Placement against the plan (RV-6)
-------------------------------------

The plan's floorplan section now states the placement as built, with the
measured reason and the figures of runs 09 and 11.

2.7 Surviving mutants (RV-7)
----------------------------

The level file model now checks that its write clock rises with its read
clock (within a quarter of the period), which is how the block uses it,
and the ageing test restarts the scrub with a core reset at two chosen
rows and checks which adds are refills. The interface manual states the
scrub's schedule. Sign-off's mutant check on the RTL:

::

    9,all,caught,test=reset_ctrl,rtl/irt_level_ram.sv:16: ... inverted at pin wclk of u_level_store.u_bank1.u_macro
    29,all,caught,test=ageing,"rtl/irt_level_store.sv:71: u_clock_reset.u_core_sync.stage2 stuck at 1 ..."

========================= ============== ==============
Figure                    Run 09         Now
========================= ============== ==============
Mutants caught            28 of 30       30 of 30
Control mutants caught    20 of 20       20 of 20
========================= ============== ==============

3 Sign-off of run 11
====================

``make signoff-run`` on run 11 gave SIGNOFF FAIL: 24 checks pass (slack
+8.3 ps setup and +3.8 ps hold, ir 1.71%, clocks, routing, lvs, power
63.1 mW, goals, mutants 30 of 30). electrical is open on one pin. drc
fails on M6.AUX.3 (176), M8.A.1 (42), M8.L.1 (474), M8.S.1 (30) and
M8.W.1 (252) in the sampled windows, around the VSS strap at x = 67.98 um
beside level file 0. rebuilt failed because the committed views were
still run 09's (renewed afterwards), and record because the run was not
recorded.

4 Not run or not met
====================

The own checks (scan flush, four-state reset check, rule report, Vt
mix, utilization, port skew, drop map, layout picture) were not run on
run 11. Sign-off was not run again after the views were renewed, and
release 1.0 was not made. The flow's own timing of run 11 read -5.8 ps of
hold in shift mode at FF, which sign-off's slack check did not find. The
DRC faults of the new grid are not fixed.
