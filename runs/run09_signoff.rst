==========================================
Runs 07 to 09: second pass to sign-off
==========================================

.. ----------------------------------------------------------------------
.. run09_signoff.rst : runs 07 to 09, fixes and sign-off result
.. ----------------------------------------------------------------------

1 Runs
======

The fixes of the run 06 record were taken through three more full runs,
each from an empty build folder with ``make backend`` on 8 threads, two of
them side by side. Their differences are listed below.

===== ========= =================================== ===================================
Run   RTL       Grid                                Tree and change order
===== ========= =================================== ===================================
07    0f594c9   1.6 um M9 at 7.68 um, memory ties   clusters of 12 within 20 um,
                without cuts                        incremental reroute
08    0f594c9   1.8 um M9 at 5.632 um, memory ties  as run 07, memories on own buffers
                with cuts                           beyond 10 um
09    47a561e   as run 08                           as run 08, whole block rerouted
===== ========= =================================== ===================================

2 Run 07
========

Run 07 routed with no router marker and met timing in every mode at every
corner after the change order. Its sign-off run passed 24 checks. It
failed four, listed below, and the record check, since no sign-off
record had been written yet.

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/FF: 125 pins over; worst u_rank/g_cell[14].u_cell_gate/u_cell/SE 0.3919 ns (at most 0.32)
    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 61.622 ps (at most 60), u_rank/keep_q[0]$_DFF_P_/CLK; 6 of 6998 pins over
    ERROR ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 20.112, 18.0] lies on no wire of VDD
    FAIL  rtl          5 of 6 items passed
            fail registers: 134 of 7008 registers' next states differ from the RTL: u_rank.snapshot_entry[1][0], ...

The port buffers, the hold repair, the V8 spacing and the structure
allowances held. The scan enable of the rank's clock gates was driven by
BUFx2 rebuffers from the setup repair after global route, which no later
step repaired, so the change order now repairs slew and capacitance
before hold. Upsizing the clock leaves whose sinks span more than 30 um
left six clock pins at 61.6 ps, so the bound is now 20 um. The feed
points had already been written for the grid of run 08 and lie on no
strap of run 07. The rank's snapshot copies were folded by synthesis
like the alert queue before them, which commit ``47a561e`` fixes.

3 Run 08 and the change order
=============================

Run 08 carried the new grid. Its change order stopped twice in the
detailed route of the touched nets, after about ten minutes, on a pin
of an unchanged flop among the new cells::

    [ERROR DRT-1231] Pin u_rank/snapshot_entry\[0\]\[53\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_rank/snapshot_entry\[0\]\[598\]$_DFF_P_/SI does not have access point

The second time, unchanged cells had been locked during legalization.
Routing the whole block again from its guides started cleanly (5,813
markers at 30% of the first iteration) and was stopped to free the
machine for run 09, which uses it.

4 Run 09
========

Run 09 is the frozen RTL on the final flow. The detailed route ended with
no marker after 2,518 s. The change order repaired four slew misses,
upsized 30 clock leaves, added 62 hold buffers and routed the whole block
again from its guides, again with no marker, in 2,401 s. Filler, the
reserved-track check and the GDS followed. The sign-off verdict was
``SIGNOFF FAIL`` with 25 checks passed, three failed and the record
written for the first time (``runs/signoff.csv``). The failing items are
listed below.

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 92 pins over; worst u_counters/errors_count[18]$_SDFF_PP0_/SE 0.3834 ns (at most 0.32)
            fail slew/func/FF: 123 pins over; worst u_rank/g_cell[17].u_cell_gate/u_cell/SE 0.3974 ns (at most 0.32)
    FAIL  clocks       10 of 13 items passed
            fail port_skew/func/SS/clk_core: 0.053351 ns (at most 0.05), u_rank/entry_left[6]$_DFF_P_/CLK at 0.3687, mean 0.3154
            fail slew/func/TT: 71.719 ps (at most 60), u_rank/entry_left[2314]$_DFF_P_/CLK; 13 of 6998 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.3016 % (at most 2.5), 44.1 mV at u_level_store/u_bank3/u_macro (160.51, 92.4)
            fail drop/VSS: 6.3843 % (at most 2.5), 44.7 mV at u_level_store/u_bank0/u_macro (61.906, 92.016)

The comparison with the RTL, setup and hold in both modes at every
corner, DRC on the drawn windows, LVS, routing, the bench on both
netlists and the crossings passed. The sign-off figures are compared
across the runs below.

======================== ============ ============ ============
Figure                   Run 06       Run 07       Run 09
======================== ============ ============ ============
Setup slack, func        +8.6 ps      +7.6 ps      +13.8 ps
Hold slack, func         -10.8 ps     +7.3 ps      +6.3 ps
Power, workload at TT    63.5 mW      63.0 mW      63.0 mW
Drop VDD / VSS           21.9 / 27.0% not measured 6.30 / 6.38%
Clock-pin slew at TT     100.5 ps     61.6 ps      71.7 ps
Standard-cell area       6,999.3 um2  6,997.9 um2  6,955.7 um2
Signal wire              459,490 um   461,520 um   425,278 um
Checks passed            21           24           25
======================== ============ ============ ============

The own checks of ``make signoff`` on run 09 gave the results below.

===================== ======= ==============================================
Check                 Result  Figure
===================== ======= ==============================================
Scan flush            pass    16 chains, 6,998 flops, 984 shift cycles
Four-state reset      pass    no control output unknown after reset
Rule report           fail    464 clock trunk pieces on M2 to M4
Vt mix                pass    19.6% SLVT, limit 35%
Utilization           pass    58.7% of the core, worst 20 um bin 0.685
Port skew             pass    spread 42.9 ps at SS, 25.6 ps at FF
Drop map              pass    written to ``run09_ir_map.png``
===================== ======= ==============================================

The drop now stands at the level files. Each is 8.36 um wide with one
strap of each net over it, and its 2 mW runs 20 to 35 um along that strap
to a row of ties and on to a bump. The worst standard cells read 3.5% on
VDD and 4.3% on VSS, beside the memories. The drop map below shows VDD on
the left and VSS on the right, on a scale of 0 to 5% of the supply.

.. image:: run09_ir_map.png

The clock slew misses lie behind the rank's clock gates, whose gated
leaves are not among the leaves that the change order upsizes, and the
port skew miss is a scan chain head on a late leaf. The scan enable slew
lies on the tree that repair built for the scan enable at placement. The
change order's repair runs at the fast corner with a 10% margin and
found only four nets, while sign-off reads 0.397 ns there. The rule
report's trunk pieces are short jogs near buffer pins, the longest
1.55 um, which the router makes although trunk nets are held to M5 to
M7.

5 Not run or not checked
========================

DRC ran on 56 of the die's 276 windows, which sign-off draws. The kit has
no antenna rules, so the antenna check does not apply. The four copies of
the block at the top and their shared bump map were not analyzed. The
clock gates' skew and the M7 patch approximation of the finishing
stage's reserved-track check were not checked separately.

.. image:: run09_layout.png
