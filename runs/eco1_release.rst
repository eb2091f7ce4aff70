==========================================================
Change order 1: alert reason bit 3 on release 1.3's layout
==========================================================

.. ----------------------------------------------------------------------
.. eco1_release.rst : record of the alert reason change order
.. ----------------------------------------------------------------------

1 The change
============

Alert reason bit 3, reserved up to release 1.3, is set in the alert of
an add that is a refill by a same-size add and clear in every other
alert. Bit 0 stays set for every refill of either kind, and an error
alert keeps bits 3 to 0 clear. Nothing else at the ports changes.

The change is made in the form the requirements give for a change asked
for as an ECO. The frozen RTL, bench and flow stay as they are, so that
``make`` rebuilds release 1.3's database. The RTL, model, bench and
interface manual change as one patch (``eco/alert_refill_add.patch``),
which ``eco/apply.sh`` applies to a copy in ``build/eco1/src``. In the
RTL the update unit registers a second flag, ``result_refill_add``
(``pass && is_add && refill_match``), beside ``result_refill``, the
infer unit carries it one stage as ``infer_refill_add`` and puts it in
reason bit 3. Latency stays at 8 cycles.

2 Bench on the frozen and the patched RTL
=========================================

The bench already has the twelve runs that sign-off allows, so bit 3 is
checked inside three of them: directed cases in ``refill`` (a refill by
a same-size add, by an execute, a same-size add outside the window, an
add of another size, an error alert), the same cases with
``alert_ready`` low for stretches in ``backpressure``, and bit 3 against
the model in ``random``, which also fails unless it compared an alert
with bit 3 set. The patched bench and model were run with Verilator on
the frozen RTL and on the patched copy, outside sign-off. On the frozen
RTL the three runs fail (first lines of each):

::

    refill:       MISMATCH cycle 323: refill by a same-size add, alert for the event accepted at 315: reason bit 3 is 0, expected 1
    backpressure: MISMATCH cycle 331: refill by a same-size add, alert for the event accepted at 315: reason bit 3 is 0, expected 1
    random:       MISMATCH cycle 801: alert for the event accepted at 793: expected 0000123415c8150b, seen 0000123415c81503

Eight other runs fail there too, since the bench compares whole alert
words with the model and bit 3 alone differs; ``ranking`` passes. On the
patched copy all twelve pass, and the original bench still passes on
the frozen RTL. Two deliberately wrong RTL copies (bit 3 on every
refill, and bit 3 without the refill window) failed the directed
``clear`` cases. Sign-off's bench, coverage and mutants on the patched
copy are in section 5.

3 The change order's stages
===========================

``make eco1 BUILD=...`` runs four stages on the release run's final
database, each saving its result in ``build/eco1``; no stage of the base
flow runs again. Run on release 1.3's build folder (run 18):

============== ========= =====================================================
Stage          Time      Content
============== ========= =====================================================
1_synth        60 s      patched copy, ORFS synthesis with the base settings
2_patch        40 s      cone comparison and copy into the database, scan,
                         clocks
3_physical     1,717 s   locked placement 8 s, incremental route 1,528 s,
                         filler and checks 70 s, timing 4 sessions 111 s
4_gds          9 s       stream-out
============== ========= =====================================================

The change order took 30.4 minutes to GDS on 4 threads, against 92
minutes for the whole run on 8.

**Netlist patch.** The registers of the patched synthesized netlist are
compared with the base netlist's by their fan-in cones, matched by
register name (gate and net names differ). 203 cones differ in
structure and were proved equal in function with Yosys; four registers
differ in function:

::

    register  changed  u_alert_queue/entry_data\[3\]$_DFFE_PP_
    register  new      u_infer/formed_data\[3\]$_SDFF_PP0_
    register  new      u_infer/infer_refill_add$_DFF_P_
    register  new      u_update/result_refill_add$_SDFF_PP0_
    ESTIMATE gates 8 nets 13 (logic 5, registers 3, new nets 8, existing nets 5)

The estimate was written before the physical stage ran, and the change
order's goals are set at twice it: at most 16 cells added and 26 nets
routed again. The stage copied 5 logic cells (two INVx1, AO21x1,
NOR2x1, AND2x2) and the three registers as ``SDFHx1_ASAP7_75t_L``, the
master of their neighbours, and removed three start cells left without
a load once the alert queue's bit 3 took the new cone: ``_3133_``
(AO21x1) of the alert queue, and ``_1387_`` (BUFx2) and its tie cell
``_1387__290`` (TIELOx1) of the infer unit, which held the old constant.
The new flops hang on the nearest ungated ``clk_regs`` leaves (1.5 to 2.7
um from the leaf buffer; their RTL is not gated), and are stitched into
chains 11 and 12 (438 and 439 flops). Own checks on the patched
database before placement: Yosys proved the written netlist equal to the
patched synthesized one in functional mode (8,337 endpoints), and the
scan flush passed through all 16 chains (7,001 flops).

**Placement and routing.** Every start cell stood LOCKED around
legalization, filler out; no start cell moved or changed master, and
the largest move of a new cell was 4.146 um. Only the 23 nets whose pins
changed were cleared and routed again (incremental global route, then
detailed route, 0 markers); DRT-1231 did not occur, so no further net
was cleared. The rule report's trunk count was 1,469 before and after
the routing, and ``scripts/trunk_wires`` found every trunk net's wires
unchanged against the start (section 5). Padding, reserved M7 tracks
and antennas passed in the stage. Timing after extraction met in both
modes at both corners, so no repair round ran:

::

    Worst slack (ps)
      mode   corner      setup       hold
      func   slow         11.6       18.3
      func   fast        187.7        8.0
      shift  slow         11.2       18.3
      shift  fast        187.0        8.0

4 Own checks of the change order
================================

``make eco1-signoff`` ran the own checks on the change order's database
after its sign-off:

::

    scan_flush: PASS: 16 chains, 7001 flops, 985 shift cycles
    FAIL  clock_trunk    1469 pieces of trunk off M5 to M7, first clk M4 0.141 um at 5.856 55.728, 4101 pin via pieces admitted, longest 0.105 um
    trunk_wires: PASS (280 trunk nets, none changed)
    case trunk_wires_moved: trunk_wires failed the shifted copy as expected
    grid_pads: PASS
    vt_mix: PASS: SLVT 20.0% of cells, limit 35%
    utilization: PASS: worst bin density 0.696, limit 0.80
    port_skew: PASS: slow corner, 766 port registers
    ir_map: PASS

The scan flush runs through every chain of the change order's netlist
(chain 11 now 439 flops, chain 12 438). The trunk count equals release
1.3's (1,469, the open rule), and ``scripts/trunk_wires`` compared the
19,347 shapes of the 280 trunk nets with the start and found none
changed. Its failure case shifts net ``clk`` by one M5 track (0.048 um)
in a copy of the start and the check fails it
(``clk: 14 shapes against 14, start only: via VIA12 5.985 55.665``).

5 Sign-off of the change order
==============================

``signoff/huanuco_irt_eco1.toml`` includes the locked limits and the
feed points, not the block's configuration, and names its own design
file (``eco/design.json``, the patched copy's RTL, bench, model and
manual in ``build/eco1/src``) and its own files in ``build/eco1``. The
bench logs of its sign-off name the patched copy's files (RV-33). Its
``[frozen]`` table starts from release 1.3's final database and keeps
the ports, pins, pin order, outline, placement and clock tree, with the
three new registers and the three removed cells excepted.

Its first run (``make eco1-signoff``, before the views were committed)
read:

::

    PASS  frozen       7 of 7 items passed, 150 s
    PASS  rtl          6 of 6 items passed, 153 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 34 (at most 26)
    SIGNOFF FAIL huanuco_irt_eco1 (not signed off): 27 passed; failed: rebuilt, goals, record; not applicable: lock, antenna, levels, faults

``rebuilt`` and ``record`` failed because the views and the record of
the change order were not yet committed (section 6). Against release
1.3, from the two sign-off reports:

============================================= ============== ==============
Figure                                        Release 1.3    Change order
============================================= ============== ==============
setup, func SS                                +11.41 ps      +11.61 ps
setup, shift SS                               +11.22 ps      +11.22 ps
hold, func and shift FF                       +8.02 ps       +8.02 ps
port register skew, clk_core func SS          25.94 ps       25.94 ps
port register skew, clk_ctrl func SS          32.64 ps       32.64 ps
clock pin slew at TT (limit 60 ps)            21.6 ps        21.6 ps
IR drop VDD / VSS (estimate)                  1.68 / 1.10 %  1.68 / 1.10 %
power on the workload at TT (estimate)        63.20 mW       63.20 mW
cell area                                     7,015.4 um2    7,016.7 um2
wire                                          428,112 um     428,187 um
coverage, lines and branches                  455, 196       458, 196
mutants caught                                30 of 30,      30 of 30,
                                              20 of 20       20 of 20
cells added, removed, resized, moved          (start)        8, 3, 0, 0
nets routed again                             (start)        34
============================================= ============== ==============

Equivalence with the patched copy's synthesized netlist and the ``rtl``
check against the patched RTL both pass (7,001 of 7,001 registers),
bench, coverage and mutants pass on the patched copy, and every bar of
timing, slew, skew and drop holds at every corner with no margin given
away. The goals ``cells_moved`` (0, at most 0) and ``cells_added`` (8,
at most 16) pass. ``nets_rerouted`` reads 34 against 26: the 23 nets
whose pins changed (15 existing, 8 new), the 3 nets of the removed
cells, and 8 neighbouring nets whose wires the detailed router moved
although the change order did not clear them (``net70``,
``count_alert``, ``u_infer/_0051_``, ``u_update/_0980_``,
``u_update/_0981_``, ``scan_enable_1_267_net``, ``scan_enable_2_22_net``,
``clknet_leaf_103_clk_regs``; own comparison of every net's wires
between the two databases). It stays in ``signoff/pending``. Holding
the neighbours as special wiring in the change order's route was not
tried.

6 Release 1.4
=============

Release 1.4 is commit ``a8a7834``. It commits the abstract and the three
timing models that the change order built, under ``views/eco1/`` (the
abstract equals release 1.3's; the models differ from release 1.3's in
area, pin capacitances and arc values by small amounts), and changes no input of any stage. The netlist, GDS
and SPEF stay outputs of ``make views``.

``make eco1-run SIGNOFF_FLAGS=--record BUILD=$PWD/build/run18`` on that
commit rebuilt no stage, found the committed views equal to the rebuilt
ones, and read:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 184 s
    OPEN  goals        8 of 9 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN huanuco_irt_eco1 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record

``signoff run signoff/huanuco_irt_eco1.toml --release -D build=run18
--out build/signoff/run18_eco1_release`` on it read:

::

    FAIL  goals        8 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL huanuco_irt_eco1 (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, faults

A release allows no open item, so the open goal fails there. The block's
own configuration was not run again on this commit: its inputs and its
views are those of release 1.3's record. Release 1.4 was made on run
18's build folder; one ``make signoff`` of a clean checkout, which
builds release 1.3's database and then the change order and judges both
configurations, was not run.
