==========================================
Run 14: closure run and release 1.1
==========================================

.. ----------------------------------------------------------------------
.. run14_release.rst : record of run 14 and of release 1.1
.. ----------------------------------------------------------------------

1 The run
=========

Run 14 was built by ``make signoff BUILD=build/run14`` from a clean
clone of commit ``8ec1cc5`` on 8 threads, with an empty build folder and
RTL ``47a561e``. It ran from synthesis to GDS in 104 minutes and through
views, sign-off and the own checks in 126. The change order needed one
round. Stage times (``logs/runtimes.txt``):

============== ========= =====================================================
Stage          Time      Content
============== ========= =====================================================
synth          66 s      ORFS Yosys
floorplan      13 s      outline, macros on the M6 track rule, pins
pdn            248 s     grid, pad and patch check, tie end check; IR 52 s
scan, gplace   52 s      scan flop swap, placement, chain stitching
place          97 s      port buffers, repair at both corners
cts            459 s     tree 223 s, free branch balance 164 s, hold and
                         setup one corner each
grt            144 s     global route and repair
route          3,283 s   detailed route, 0 markers
eco            1,615 s   extraction, flow, clock, ports, four scenarios,
                         route (1,223 s), extraction, timing, port skew
final, gds     129 s     filler, extraction, four scenarios, stream-out
============== ========= =====================================================

Sign-off of run 14 (``make signoff``, output ``build/signoff/run14``) read
SIGNOFF FAIL with 26 checks passed. Its failures were ``rebuilt``, since
the committed timing models were still run 13's, and two pending rows
under which nothing failed any more, so that sign-off asked for their
removal. Sign-off's own lines:

::

    FAIL  clocks       13 of 14 items passed, 429 s
            fail pending/port_skew/func/SS/clk_core: nothing fails under the pending row huanuco_irt:clocks:port_skew/func/SS/clk_core: remove the row
    FAIL  drc          3 of 4 items passed, 494 s
            fail pending/rule/M8.S.5: nothing fails under the pending row huanuco_irt:drc:rule/M8.S.5: remove the row
    figures: bench_events_per_kcycle=500 bench_latency_cycles=8 bench_cycles=28981 synth_cells=43363 die_area_um2=24749 core_area_um2=23326 cell_area_um2=7005.4 wire_length_um=4.3068e+05 power_mw=63.153 period_ns=1 setup_slack_ns=0.015964 hold_slack_ns=0.003026 timed_endpoints=30588 exceptions=12 excepted_endpoints=8 max_delays_ns=0.5 die_aspect=2
    SIGNOFF FAIL huanuco_irt (not signed off): 26 passed; failed: drc, clocks, rebuilt; not applicable: lock, frozen, antenna, levels, faults

The two rows were removed (``b77c6f5``) and the views committed as
release 1.1 (section 7).

2 M8 tie end in a fill patch (RV-19)
====================================

Sign-off's deck marked one M8.S.5 on run 13's GDS, as two markers along
the same span (``drc/window42.lyrdb`` of the release run):

::

    'M8.S.5' polygon: (132.884,74.092;132.884,74.138;155.25,74.138;155.25,74.092)
    'M8.S.5' polygon: (132.884,74.362;132.884,74.408;155.25,74.408;155.25,74.362)

The M8 shapes of run 13's grid stage between level files 2 and 3 (x 131
to 157 um, y 73.8 to 74.7 um) read as below. The logic ties alternate
VSS and VDD every 0.27 um, 0.224 um wide, and are cut at the halos of
the two level files (131.804 + 1.08 and 156.33 - 1.08 um). The VDD tie
at y 74.25 um ended at 155.25 um, inside the 0.188 um fill patch that
pdngen draws on the M8 pad of the rail stack under the VDD strap at
155.28 um.

::

    VSS wire 49.252 73.868 174.012 74.092
    VDD wire 132.884 74.138 155.250 74.362
    VDD wire 155.186 74.230 155.374 74.270      fill patch of the rail stack
    VSS wire 132.884 74.408 155.250 74.632

Tie and patch merge into one polygon whose end has two edges of 92 nm
(74.138 to 74.23 and 74.27 to 74.362 um). The deck's M8.S.5 takes every
gap under 80 nm that touches an edge of 80 to 120 nm, so the tie's whole
length stood 46 nm from its neighbours on both sides. The cause is the
halo edge falling inside a patch, not the halo as such: the other tie
ends at halos clear the patches, and the level files' move of run 13
put this end inside one.

``flow/grid.tcl`` now carries a logic tie end that falls inside a pad or
patch of its own net to that pad's far edge, after checking that the
extension stays 0.12 um clear of the other net's pads and memory ties
(the stage fails otherwise), and the grid stage fails on any tie end
left inside a pad (``tie_ends_in_pads`` in ``flow/grid_check.tcl``,
seen to fail in ``tests/cases/flow_guards.sh``, case 4). On run 13's
floorplan (trial) and in run 14 one tie end moves, 155.25 to 155.374 um:

::

    VDD wire 132.884 74.138 155.374 74.362

The grid's figures (``reports/pdn.txt``) and the floorplan drop estimate
(``reports/ir.txt``) are otherwise unchanged:

============================ ============== ==============
Figure                       Run 13         Run 14
============================ ============== ==============
M8 ties                      804            804
M8 tie ends over pads        (none)         1
M8 ties over memories        1,228          1,228
M8 to M9 cuts                179,831        179,831
memory stacks to M8          19,638         19,638
rail stacks added            647            647
rail stack M8 bars           230            230
rail stacks without a bar    1              1
pad and patch faults         0/0/0/0/0      0/0/0/0/0
drop estimate VDD / VSS      1.48% / 1.07%  1.48% / 1.07%
============================ ============== ==============

Sign-off's ``drc`` on run 14 passes (``build/signoff/run14``, then the
release commit's run). Its draw of 56 of the die's 276 windows includes
the two windows over run 13's marker (centres near 141, 70 and 150, 70
um, taken from the extent of the cell layers in each window's GDS). Four
further draws were run on run 14's GDS, side by side, each with its own
``--out`` (``signoff run --only drc --seed N -j 2``, N = 1 to 4):

======= ========= =======================================================
Draw    Verdict   Rules broken
======= ========= =======================================================
default pass      none
seed 1  pass      none
seed 2  FAIL      M9.L.1, one marker at (57.36, 109.10)
seed 3  pass      none
seed 4  pass      none
======= ========= =======================================================

Seed 2's line:

::

    FAIL  drc          3 of 4 items passed, 1504 s
            fail rule/M9.L.1: 1 of 'Minimum feature length of M9 : 40nm' at (57.36, 109.10) in huanuco_irt; stock blocks have none

By the centres of the cell layers' extents in the window files, the five
draws covered about 134 distinct windows of the 276; windows with no
cell layer are not counted so. Every draw also lists markers in the 19
or 20 rules that stock blocks break too, which sign-off does not judge.

The M9.L.1 marker lies where the M8 to M9 cuts of the topmost VSS tie
(y 109.08 um) land on the VSS strap at x 55.82 to 57.62 um. The cut's M9
pad, 1.8 x 0.08 um and drawn 0.256 um west of the strap, spans y 109.04
to 109.12 um, while the strap ends at 109.089 um, so 31 nm of pad stand
past the strap's end: a feature shorter than the rule's 40 nm. A search
of the final database for M8 to M9 pads that cross an end of their net's
strap finds three, all on that tie row (x 10.76, 55.56 and 173.58 um);
run 13's database holds the same three. The default draw and seeds 1, 3
and 4 cover none of them. The pads belong to rail stacks that the grid
copies from pdngen's own, moved along the rail where it ends short of
the strap's centre; the copy checked the rail's y against the strap but
not the pads' reach. From ``94717dc`` the grid stage does not draw a
copied stack whose M8 or M9 pads would pass an end of its strap, and it
fails on any via pad past a strap end (``pads_past_strap_ends``, seen to
fail in ``tests/cases/flow_guards.sh``, case 6). On run 14's floorplan
(pdn stage only):

============================ ============== ==============
Figure                       Run 14         From 94717dc
============================ ============== ==============
rail stacks added            647            644
stacks short of strap ends   (none)         3
M9 pads past a strap end     3              0
drop estimate VDD / VSS      1.48% / 1.07%  1.48% / 1.07%
============================ ============== ==============

No full run has used that grid yet, so the item stays open
(``signoff/pending``).

3 Free clock branch against the gated ones (RV-20)
===================================================

Clock arrivals of ``clk_core`` at SS on run 13's final extraction, by
group of registers, measured as sign-off does (midway between early and
late, mean over all 6,781 registers 319.1 ps):

=========================== ======= ======== ======== ======== ==========
Group                       Count   Mean     Earliest Latest   Mean less
                                                                all
=========================== ======= ======== ======== ======== ==========
Behind the rank's gates     5,008   329.9    302.0    365.6    +10.9
Rank, free                  150     307.4    267.8    341.4    -11.7
Alert queue                 590     291.5    268.7    300.4    -27.6
Update                      579     284.7    266.9    315.0    -34.3
Counters                    192     280.3    269.8    296.6    -38.8
Input port registers        604     291.1    268.7    315.0    -28.0
Output port registers       67      292.8    288.0    300.0    -26.3
=========================== ======= ======== ======== ======== ==========

Every port register is on the free branch. The builder had put five
BUFx12 delay buffers ahead of ``clk_regs`` to balance that branch against
the gated ones, but it balances on the placement estimate, which prices
every clock wire at M5: there run 14's tree reads free 307.1 ps against
gated 312.7 ps (``reports/backend/7_cts.txt``). The gated leaves are
split after the builder and route on M2 to M4, the trunk on M5 to M7, so
routed the gated registers come later and the free ones earlier. On the
global route of run 13's tree the gap already shows (mean 337.5 ps, free
303.2 ps, gated 349.7 ps). The mean over all registers follows the 5,008
gated ones, so the earliest port registers lay 50 ps before it.

The tree stage now routes the design globally in a session of its own
(``flow/balance.tcl``) and adds BUFx12 stages ahead of ``clk_regs`` while
the free mean at SS lies 12 ps or more before the mean over all. A first
version drew the stages in the route stage and stopped its repair with
EST-0104 (inconsistent parasitics state); the resizer's ``insert_buffer``
stopped in the legalizer (signal 8); in a session that repairs nothing
afterwards the odb edit serves. Run 14's lines
(``reports/backend/7_cts_balance.txt``, equal to the trial on run 13's
placement):

::

    stages 0: mean 337.6 ps, free 304.4 ps (1773), gated 349.4 ps (5008), free before mean 33.2 ps
    stage 0: clkbalance_0 (BUFx12_ASAP7_75t_SL) ahead of clk_regs
    stages 1: mean 342.8 ps, free 323.8 ps (1773), gated 349.5 ps (5008), free before mean 19.0 ps
    stage 1: clkbalance_1 (BUFx12_ASAP7_75t_SL) ahead of clk_regs
    stages 2: mean 347.9 ps, free 343.3 ps (1773), gated 349.5 ps (5008), free before mean 4.5 ps

At the global route of the trial (run 14's is the same), the port
registers lay from 24.6 ps before to 31.3 ps after the mean (345.7 ps);
on run 13's global route they lay from 54.3 ps before. The flow's timing
at the tree and at global route (``7_cts_timing.txt``,
``8_grt_timing.txt``, ps):

=============== ============== ============== ============== ==============
Scenario        Run 13 tree    Run 14 tree    Run 13 grt     Run 14 grt
=============== ============== ============== ============== ==============
func SS setup   +14.0          +8.3           +2.7           +17.1
func FF hold    +9.9           +9.9           -7.9           -8.4
shift SS setup  +12.2          +6.9           +34.7          +17.0
shift FF hold   +9.9           +9.9           -7.9           -8.4
=============== ============== ============== ============== ==============

The tree stage's hold repair put in 2,756 buffers (run 13: 2,942).

After routing, the change order's ports step found no leaf to delay
(``10_eco_round1.txt``), and its new skew step, on the routed
extraction, read (``10_eco_port_skew.txt``):

::

    port registers 767, clocked more than 45 ps before the mean at SS on 0 leaves, delayed; earliest before: 31.9 ps at u_control/s_axi_rdata\[27\]$_DFFE_PP_
    round limit_ps port_registers over_limit earliest_before_ps earliest late_after_ps latest skipped
    1 47.0 767 0 31.94 u_control/s_axi_rdata\[27\]$_DFFE_PP_ 25.17 u_ingress/ingress_slot\[7\]$_DFFE_PP_ 0

On run 13's final database the same step reads 50.34 ps at
``u_alert_queue/g_entry[4].word[31]``, as sign-off did, with 24 of its
767 port registers over 47 ps; it takes the flow's port registers (767),
a superset of sign-off's 702. Sign-off's ``clocks`` on run 14, against
run 13:

=============================== ========================== ==========================
Item                            Run 13                     Run 14
=============================== ========================== ==========================
port_skew/func/SS/clk_core      50.34 ps, 9 of 702 over    25.17 ps, 0 over
                                (u_alert_queue/g_entry[4]  (u_ingress/ingress_slot[7]
                                .word[31], mean 319.1)     at 354.2, mean 329.1)
port_skew/func/TT/clk_core      pass                       24.31 ps (mean 250.1)
port_skew/func/FF/clk_core      pass                       23.59 ps (mean 206.4)
port_skew/func/SS/clk_ctrl      pass                       31.94 ps of 100 (mean 372.0)
port_skew/shift/SS/clk_scan     pass                       49.04 ps of 500
slew/func/TT                    pass                       23.9 ps of 60
=============================== ========================== ==========================

The worst port register now lies after the mean, 25 ps inside the bound
at SS. The own ``port_skew`` check, which measures the spread within each
interface group, reads at SS: event inputs 311.1 to 354.2 ps (mean
327.3), alert outputs 305.8 to 335.3 ps (mean 319.6), AXI 340.1 to 379.4
ps (mean 373.1), against run 13's 289.4 and 291.6 ps means for the first
two.

Paths through the ports on the final extraction (func, ps; sessions of
one corner with sign-off's constraint file):

=============================================== ============ ============
Path                                            Run 13       Run 14
=============================================== ============ ============
``alert_ready`` to ``alerts_count[40]``, SS     +5.73        +26.19
worst from ``alert_ready``, SS                  +5.73        +16.68
worst to the alert outputs, SS                  +188.50      +176.14
worst from the event inputs, SS                 +33.47       +35.62
worst from ``alert_ready``, FF hold             +73.11       +58.54
worst to the alert outputs, FF hold             +75.09       +78.85
worst from the event inputs, FF hold            +31.55       +10.73
=============================================== ============ ============

The worst setup path of the block is now inside it, from the core reset
synchronizer to level file 1 (+15.96 ps); the block's worst hold is
+3.03 ps at FF (section 5).

4 Clock trunk below M5 (RV-21)
==============================

The rule report's trunk is every clock net that drives a clock buffer,
walked from ``clk``; a piece off M5 to M7 counts unless it is a pin via
within 0.5 um of a pin. Sorted by cause on run 13's route database
(``9_route``, 553 pieces; the final database has 588):

============================================= ========== =============
Cause of a piece                              Run 13     M6 trial
============================================= ========== =============
in a gcell that holds a pin of the net        217        204
within 0.15 um of a rail stack (M5 to M7)     169        56
other (M4 jogs between M5 tracks, detours)    167        65
total                                         553        325
============================================= ========== =============

**Entry.** The first offender, ``net6830`` (0.507 um of M4 at 6.333,
55.680 um), is the output of the port's input buffer ``wire6847``
(BUFx4f, 5.94 to 6.372 um, 55.62 to 55.89 um), whose Y pin spans 6.139
to 6.354 um: the piece is that pin's own access, 7 nm over the rule's
0.5 um. The ``clk`` net from the M4 pin (0 to 0.24 um at y 55.596 um) to
the buffer's input is not among the offenders. Moving the pin to M6
would change neither, so the pin stays on M4 and the west edge's order
stays as it is.

**Trunk first.** The scratch procedures of run 12's record were run on
run 13's global route on 8 threads: the 277 trunk nets alone, with M2 to
M4 obstructed (8,403 rectangles) but for windows of 0.2 um round their
pins, routed in 645 s to 61 pieces off M5 to M7. The other nets were
then routed around the trunk held as special wiring: pin access took
10 min 38 s and the first iteration reached 10% after 14 min 14 s,
where run 13's unheld route took 35 s. At that pace the route would take
hours, so it was stopped; trunk-first routing is not in the flow.

**Rail stacks.** The trunk rule asks for 64 nm on M6, twice the layer's
32 nm, and an M6 trunk beside a rail stack's pad then drops to M4 under
the stack. A trial set the rule's M6 spacing to the layer's own 32 nm on
a copy of run 13's global route and routed it in detail on 8 threads
(figures against run 13's route, extracted and timed at SS in func):

============================================= ============ ============
Figure                                        Run 13       M6 trial
============================================= ============ ============
detailed route                                3,319 s      3,368 s
router markers                                0            0
trunk pieces off M5 to M7                     553          325
setup at SS before the change order           +0.8 ps      -2.4 ps
mean clock arrival, clk_core, SS              318.1 ps     324.1 ps
register arrivals, clk_core, SS               266.7-365.5  270.4-373.3
============================================= ============ ============

It removes two thirds of the stack cause and of the other cause, at the
cost of single spacing (so more coupling) on the M6 trunk, 6 ps more
insertion and 3.2 ps of setup before the change order. Clock pin slew
was not measured on the trial. The change came after run 14 had
started, so it is not in run 14's flow, and the rule stays open. Run
14's route database holds 587 pieces and its final database 632 (in
pins' gcells 235, beside rail stacks 203, other 194; run 13's final
database 588): the change order's routing added 45, and the two balance
stages add two trunk nets. The rule report's own line:

::

    FAIL  clock_trunk    632 pieces of trunk off M5 to M7, first net6830 M4 0.507 um at 6.333 55.680

The attempts on record: the trunk kept to M5 to M7 in global routing
with double spacing (runs 09 to 11), the trunk alone routed first and
M2 to M4 obstructed (run 11's record, scratch sessions on run 09), the
trunk routed first and held while the rest route round it (run 12's
record on run 11, and section 4 here on run 13: stopped both times),
and the single-spaced M6 trunk rule (trial here). What limits the rule
is the detailed router, which has no layer range per net and leaves a
trunk below M5 wherever a stack pad or a pin's access makes that
cheaper. The next step is the single-spaced M6 rule in the flow, with
its clock slew and setup measured on a full run.

5 Hold target (RV-22)
=====================

Run 13's change order repaired hold to +6 ps and read +0.7 ps at FF in
both modes after its own routing: the routed wire of its 42 hold buffers
cost 5.3 ps. The target is now 8 ps, that cost and 2.7 ps more, and setup
at SS is still kept at +5 ps or more in the hold repair and after it.
Run 14's change order, one round (``reports/backend/10_eco_round1.txt``):

::

    func  fast before: setup   198.5 ps, hold    -4.6 ps
    func  fast after:  setup   198.5 ps, hold     8.0 ps
    shift fast before: setup   197.1 ps, hold     8.0 ps
    shift fast after:  setup   197.1 ps, hold     8.0 ps
    func  slow before: setup     4.9 ps, hold    18.5 ps
    func  slow after:  setup     9.2 ps, hold    18.5 ps
    shift slow before: setup    25.9 ps, hold    18.5 ps
    shift slow after:  setup    25.9 ps, hold    18.5 ps

The func FF session put in 132 hold buffers (run 13: 42). After their
routing the flow's extraction reads (``10_eco_timing.txt``):

::

    stage      mode   corner  setup_wns    setup_tns   hold_wns     hold_tns
    10_eco     func   slow        16.0          0.0       19.6          0.0
    10_eco     func   fast       198.6          0.0        3.0          0.0
    10_eco     shift  slow        28.4          0.0       19.6          0.0
    10_eco     shift  fast       197.9          0.0        3.0          0.0

The routing took 5.0 ps of the 8 ps, close to the 5.3 ps measured on run
13, and left +3.0 ps at FF (sign-off: +3.03 ps). Setup at SS reads +16.0
ps after routing (sign-off: +15.96 ps, run 13: +5.73 ps). The func SS
session read +4.9 ps before its setup repair and +9.2 ps after it, on
the source's extraction with the new buffers on estimates; run 14 does
not separate the share of the larger hold target in that from the tree's.

6 Own checks
============

``make signoff`` ran every own check on run 14's final database. Their
lines (make log):

::

    scan_flush: PASS: 16 chains, 6998 flops, 984 shift cycles
    XCHECK PASS
      FAIL  clock_trunk    632 pieces of trunk off M5 to M7, first net6830 M4 0.507 um at 6.333 55.680
    rule_report: FAIL (1 rules)
    grid_pads: PASS
    vt_mix: PASS: SLVT 20.0% of cells, limit 35%
    utilization: PASS: worst bin density 0.695, limit 0.80
    port_skew: PASS: slow corner, 766 port registers
    port_skew: PASS: fast corner, 766 port registers
    ir_map: PASS
    case blocked_track: check_abstract failed as expected
    case pin_removed: check_abstract failed as expected

The rule report passes padding (12,593 listed cells) and the reserved M7
tracks (869) and fails the clock trunk (section 4). The drop map at the
typical corner's 0.7 V reads 1.57% on VDD (11.0 mV at level file 3) and
1.22% on VSS (8.6 mV), against run 13's 1.57% and 1.25%. The layout
picture is ``runs/run14_layout.png``.

7 Release 1.1
=============

Release 1.1 is commit ``640ccaf``. It commits the SS, TT and FF timing
models that run 14 built (the abstract is unchanged) and changes no input
of any stage; the two pending rows that run 14 no longer needed were
removed just before it (``b77c6f5``).

``make signoff BUILD=build/run14 SIGNOFF_FLAGS=--record`` on that commit,
in run 14's clone with run 14's build folder, rebuilt no stage (no stage
reported changed inputs) and found the committed views equal to the
rebuilt ones. Sign-off's last lines:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  clocks       13 of 13 items passed, 456 s
    PASS  drc          3 of 3 items passed, 651 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS huanuco_irt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``runs/signoff.csv`` holds that run's figures. The make target then
failed on the own rule report's clock trunk rule (section 6), as it
does on any own check that fails.

``signoff run signoff/huanuco_irt.toml -D build=run14 --release --out
build/signoff/run14_release`` on the same commit and build folder:

::

    PASS  drc          3 of 3 items passed, 656 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS huanuco_irt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

=================== ======================================= =========================================
Release             ``signoff run``                         ``signoff run --release``
=================== ======================================= =========================================
1.0 (``0871315``)   SIGNOFF OPEN, 26 passed; drc, clocks    SIGNOFF FAIL, 27 passed; drc, clocks
1.1 (``640ccaf``)   SIGNOFF PASS, 28 passed                 SIGNOFF PASS, 29 passed
=================== ======================================= =========================================

By sign-off's verdict the block is signed off. Two items stay open
outside that verdict: the own rule report's clock trunk rule (632
pieces, section 4) and the M9.L.1 feature that a further drc draw
found (section 2), both listed in ``signoff/pending``.
