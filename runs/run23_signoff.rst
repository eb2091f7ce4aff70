=====================================================================
Run 23: the ageing mend in one run, and a late scan chain head
=====================================================================

.. ----------------------------------------------------------------------
.. run23_signoff.rst : record of run 23 and of the ageing mend
.. ----------------------------------------------------------------------

1 Aim and outcome
=================

Release 1.7 signs off the RTL of ``47a561e``, whose ageing scrub can be
kept from an old exhaustion by events on its level record (section 2).
Commit ``7f42a28`` mends the RTL, and run 23 is one ``make signoff`` of
the mended design, to make release 1.8 from it as release 1.7 was made
from run 22. The flow, outline, macros, pin order and locked limits are
those of release 1.7 but for one change to the eco stage (section 3.1).

Outcome:

- The mend closes every case of the defect: the bench's eight new cases
  pass on ``7f42a28``, and seven of them fail on the RTL before it.
- Run 23's block read SIGNOFF FAIL on ``clocks`` and ``rebuilt``, with
  27 checks passed. ``rebuilt`` compared release 1.7's models and is
  answered by ``4abce53``, which commits run 23's. ``clocks`` failed on
  the port register skew of one scan chain head, 72.7 ps after the mean
  at SS against the limit of 50 ps (section 4). No release is made from
  run 23, and release 1.7 stays the last signed-off release.
- Func SS setup is +13.8 ps (run 22: +7.2), FF hold +8.1 ps, and the
  rule report reads 123 trunk pieces (run 22: 87).
- The change order routed 30 nets again against its goal of 26
  (section 5).
- Trial 23f, the eco stage of ``6de6cce`` on run 23's full route, moves
  the chain head onto a leaf near the mean and passes sign-off's
  ``clocks``, ``slack``, ``routing`` and ``equiv`` checks (section 6).

2 The ageing mend
=================

The interface manual promises that an exhaustion cannot match a
same-size add once the time field wraps, because the scrub saturates
the slice of every level record older than half the field's range. The
RTL of ``47a561e`` dropped a scrub write when an event wrote any field
of the record's row at the scrub's read edge, or read it at the
scrub's write edge, failing events included, and the scrub went on to
the next row. An event at one of those edges in every pass therefore
kept the slice, and a same-size add 65,546 coarse units (67 ms) after
the exhaustion was taken as a refill.

``7f42a28`` makes two changes:

- The update stage writes the slice as 0xFFFF into a level record that
  it read at an age of 32,768 coarse units or more, unless the event
  finishes an order (``irt_update.sv``, ``aged``).
- The scrub drops its write only when an event writes that record's
  slice at the scrub's read edge, since that slice is newer than the one
  it read (``irt_level_store.sv``). An event's write of the other fields
  is masked off the slice, so it keeps the saturation.

The interface manual, section 6, states the rule as above (``2d5644d``).
The ageing test ends with eight cases on side 0, level 74 (row 37),
each from a fresh core with WINDOW 64 and both thresholds 0 (``def0644``).
R is the edge at which the scrub reads row 37 in a pass. Each case
checks the planned acceptance edges, the same-size add's alert and
REFILLS:

======================================== ==================== ====================
Case                                     ``7f42a28``          RTL before it
======================================== ==================== ====================
Add at R - 4 and cancel at R, 9 passes   0x0000000002500206   0x000000000A500207
Add alone at R - 4                       0x0000000002500206   0x000000000A500207
Cancel alone at R                        0x0000000002500206   0x000000000A500207
Failing execute of slot 1023 at R        0x0000000002500206   0x000000000A500207
320 events at the full rate              0x0000000002500206   0x000000000A500207
Add and cancel 40 cycles early           0x0000000002500206   0x0000000002500206
Aged add saturates the slice             0x0000000002500206   0x000000000A500207
Tail write at the read edge              0x0000000002500206   0x000000000A500207
======================================== ==================== ====================

On the RTL before the mend the alert carries reason 0x07 and REFILLS
grows by one; reason bit 3 (0x0F in the defect's wording) exists only
with the alert reason change order. With the update stage's ``aged``
tied low, the aged-add case fails and the others pass, and with only
the old level store, the tail-write and failing-execute cases fail.
``signoff run --only design,bench,coverage,mutants`` on the bench of
``def0644`` passed: lines 454 of 454, branches 197 of 197, mutants 30
of 30 and 20 of 20 in the control logic.

3 Run 23
========

Run 23 was ``make signoff BUILD=$PWD/build/run23 THREADS=8
SIGNOFF_FLAGS="-j 6"`` on a clean clone of ``7f42a28``, its ``build``
a link to an empty cache folder, started at 10:32. Bench simulations,
from 14:28 a ``--release`` sign-off run and CI, and from 15:00 trial
23f (section 6) ran beside it, so the stage times are not the flow's
own.

3.1 Stop in the eco stage
-------------------------

The eco stage stopped at 13:34 on its trunk check:

::

    clock leaf clknet_0_u_rank\/cell_clk\[5\]: 57.4 ps at clkbuf_2_3__f_u_rank\/cell_clk\[5\]/A, twin clkbuf_0_u_rank\/cell_clk\[5\]_twin takes 7 of its 14 pins
    trunk nets routed again 3
    trunk pieces off M5 to M7 before the round's routing 124, after 155

Its clock step treats every clock net whose worst pin reads over 54 ps
at TT as a leaf. The net here is a trunk net that drives clock buffers,
and the twin made the router lay three trunk nets again without via
stacks. From ``ce9df16`` on, a trunk net is held as routed, and one over
sign-off's 60 ps stops the stage. The same clone, moved to ``ce9df16``,
ran ``make signoff`` again in the same folder from 13:35. Stages 1 to 9
have the same inputs in both commits and were not built again, so the
block is that of a clean run of ``ce9df16``:

::

    clock trunk clknet_0_u_rank\/cell_clk\[5\]: 57.4 ps at clkbuf_2_3__f_u_rank\/cell_clk\[5\]/A, held as routed
    trunk nets routed again 0
    trunk pieces off M5 to M7 before the round's routing 123, after 123

3.2 Stages
----------

============== ========= =====================================================
Stage          Time      Content
============== ========= =====================================================
synth to grt   1,502 s   synthesis (43,375 cells) to global route
trunk          838 s     trunk nets alone, 0 markers
trunk stacks   2,611 s   two passes of stacks and moves, 123 pieces
route          4,017 s   the other nets, 0 markers, peak 19.8 GB
eco            2,229 s   one round, 139 cells, 122 nets, route 1,600 s,
                         0 markers, 123 pieces
final, gds     160 s     filler, extraction, four scenarios, stream-out
views          583 s     abstract, netlist, parasitics, models, constraints
============== ========= =====================================================

The block's GDS was written at 14:17.

3.3 Against run 22
------------------

============================== ==================== ====================
Figure (sign-off)              Run 22               Run 23
============================== ==================== ====================
Setup, func SS                 +7.2 ps              +13.8 ps
Setup, shift SS                +13.0 ps             +19.6 ps
Hold, func FF                  +7.6 ps              +8.1 ps
Port register skew, func SS    27.27 ps             72.69 ps (clk_core)
Clock pin slew, TT             20.5 ps              28.5 ps
Synthesized cells              43,363               43,367
Cell area                      7,020.3 um2          7,064.8 um2
Wire                           428,488 um           433,065 um
Power at TT                    63.2 mW (estimate)   63.4 mW (estimate)
IR drop, VDD and VSS           1.68%, 1.10%         1.59%, 1.13% (estimate)
Trunk pieces (rule report)     87                   123
============================== ==================== ====================

The worst func SS path is again from ``u_level_store/u_bank0/u_macro``
(``rdata_out[52]``) to ``u_update/age[15]``.

4 Block sign-off
================

The block's sign-off in ``make signoff`` (output
``build/signoff/run23``) read:

::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    FAIL  clocks       10 of 13 items passed, 582 s
            fail port_skew/func/SS/clk_core: 0.072689 ns (at most 0.05), u_rank/new_entry[5]$_DFF_P_/CLK at 0.4099, mean 0.3372; 1 of 703 port registers over
            fail port_skew/func/TT/clk_core: 0.061355 ns (at most 0.05), u_rank/new_entry[5]$_DFF_P_/CLK at 0.3148, mean 0.2534; 1 of 703 port registers over
            fail port_skew/func/FF/clk_core: 0.055212 ns (at most 0.05), u_rank/new_entry[5]$_DFF_P_/CLK at 0.2627, mean 0.2075; 1 of 703 port registers over
    PASS  slack        36 of 36 items passed, 403 s
    PASS  drc          3 of 3 items passed, 1096 s
    PASS  routing      6 of 6 items passed, 798 s
    SIGNOFF FAIL huanuco_irt (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: lock, frozen, antenna, levels, faults

``u_rank/new_entry[5]`` is the first flop of scan chain 14, fed from
``scan_in[14]``, and sits on ``clknet_leaf_10_clk_regs`` with the other
new-entry flops, about 73 ps later than the mean at SS. The functional
constraints give the scan ports the decoder's budget rather than an
exception, so sign-off counts each chain's first and last flops as port
registers. The eco stage's port register set leaves the scan ports out,
and its port step only delays registers clocked early, so it neither
saw nor could mend this one; its own report read the latest of its 767
registers 18.3 ps after the mean. The own ``port_skew`` check, which
reports insertion and spread for the event, alert and AXI registers,
has no group for the scan registers, and passed. Which flop heads
a chain is decided by the scan stitch, and on run 22 every chain's
first and last flops lay within the limit.

The mend is a flow change: the eco stage takes the scan ports into its
port register set, as sign-off does, and moves a register clocked late
onto a leaf near the mean (``6de6cce``, section 6).

The own checks passed but the rule report (123 pieces). The
``--release`` run on ``4abce53``, which holds run 23's models, in a
clone beside the locked limits (output ``build/signoff/run23_release``)
read the same ``clocks`` failure with ``lock``, ``rebuilt`` and
``record`` passing.

5 Change order
==============

The change order ran on run 23's final database (1,267 s for its
physical stage):

::

    eco: cells added 8, start cells moved 0, largest displacement of a new cell 2.642 um (u_infer/infer_refill_add$_DFF_P_)
    clear_sites: 56087 nets held, 62264 of their M1 and M2 shapes near the cells (3973 patches), 8 cells, 1 moved, largest move 6.426 um, reach 10.000 um
      u_infer/formed_data\[3\]$_SDFF_PP0_ no free site within 10.000 um clear of held metal, kept at the placer's site, formed_data\[52\] (wire on M2) to be cleared
      u_update/result_refill_add$_SDFF_PP0_ no free site within 10.000 um clear of held metal, kept at the placer's site, order_write_data\[0\] (wire on M2) to be cleared
    eco: covered nets cleared: formed_data\[52\] order_write_data\[0\] order_write_data\[64\] u_alert_queue/_0568_ u_infer/_0626_
    eco: router markers left 0
    eco: trunk pieces off M5 to M7 before the routing 123, after 123
    wire_changes: PASS (30 nets with other wiring, all in the allowed list of 30)

The three removed cells carry the names of the configuration's
``frozen.except`` list. Two new registers found no site clear of held
M2 within reach, so the five held nets within spacing of them were
cleared and routed again, and 30 nets have other wiring against the
goal of 26 (25 estimated from the cones and 5 cleared). Func SS setup
reads +13.8 ps and FF hold +8.1 ps. Its sign-off (output
``build/signoff/run23_eco1``) read:

::

    FAIL  clocks       10 of 13 items passed, 348 s
            fail port_skew/func/SS/clk_core: 0.072692 ns (at most 0.05), u_rank/new_entry[5]$_DFF_P_/CLK at 0.4099, mean 0.3372; 1 of 703 port registers over
    PASS  frozen       7 of 7 items passed, 140 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 30 (at most 26)
    SIGNOFF FAIL huanuco_irt_eco1 (not signed off): 27 passed; failed: clocks, rebuilt, goals; not applicable: lock, antenna, levels, faults

``rebuilt`` compared release 1.7's models, and ``ec3e9ad`` commits run
23's three. Its own checks passed but the rule report (123 pieces). The
run ended at 15:48, with both sign-off runs and own checks.

6 Trial 23f: the late chain head
================================

``6de6cce`` changes the eco stage's ports step: the port register set
takes the scan ports (each chain's first flop at SI and last flop), and
a port register clocked more than 45 ps after the mean at SS moves to
the nearest leaf of the same gate or port whose flops lie within 35 ps
of the mean, within 50 um, when its setup slack keeps 20 ps. Trial 23f
ran ``make gds`` at 6 threads on that commit in a copy of run 23's
folder, so only the eco stage and the stages after it were built:

::

    port register u_rank/new_entry\[5\]$_DFF_P_: 72.7 ps after the mean on clknet_leaf_10_clk_regs, moved to clknet_leaf_3_clk_regs (46.4 um, 33.7 ps after), setup slack 321.6 ps
    port registers 799, clocked more than 45 ps before the mean at SS on 0 leaves, delayed; earliest before: 30.3 ps at u_control/s_axi_rdata\[25\]$_DFFE_PP_
    port registers clocked more than 45 ps after the mean at SS 1, moved to another leaf 1
    trunk pieces off M5 to M7 before the round's routing 123, after 123

The set holds 799 registers, as sign-off counts them (703 on clk_core,
96 on clk_ctrl), against 767 without the scan ports. ``signoff run
--only clocks,slack,routing,equiv`` (output ``build/signoff/run23fix``)
passed all four:

::

    pass port_skew/func/SS/clk_core 0.043481 ns (at most 0.05), u_rank/new_entry[5]$_DFF_P_/CLK at 0.3807, mean 0.3372; 0 of 703 port registers over
    pass port_skew/func/TT/clk_core 0.037368 ns (at most 0.05), u_rank/new_entry[5]$_DFF_P_/CLK at 0.2908, mean 0.2534; 0 of 703 port registers over
    pass port_skew/func/FF/clk_core 0.033779 ns (at most 0.05), u_rank/new_entry[5]$_DFF_P_/CLK at 0.2412, mean 0.2075; 0 of 703 port registers over
    pass hold/func/FF 0.003773 ns (at least 0), u_rank/g_snapshot[46].entry[10]$_DFF_P_/QN to u_rank/keep_q[44]$_DFF_P_/SI

Func SS setup is +13.8 ps and FF hold +3.8 ps (run 23: +8.1 ps). The
rest of sign-off, the own checks and the change order were not run on
trial 23f, so it is not a release candidate; a clean run of
``6de6cce`` is the next step.

7 Not done
==========

- No release: the block fails ``clocks`` (section 4) and the change
  order routes 30 nets again against 26 (section 5).
- The five further DRC draws were not run on run 23's GDS.
- The rule report's 123 trunk pieces leave the clock trunk rule unmet.
  Trial D's flow, which read 0, is not in the repository.
- The eco stage's change for trunk nets was run once, on run 23, and
  its change for late port registers once, on trial 23f.
- The change order's clear-site search found no site within 10 um for
  two new registers; its reach was not changed.
- Stage times are not the flow's own (section 3).
