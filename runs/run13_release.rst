==========================================
Run 13: closure run and release 1.0
==========================================

.. ----------------------------------------------------------------------
.. run13_release.rst : record of run 13 and of release 1.0
.. ----------------------------------------------------------------------

1 The run
=========

Run 13 was built from a clean clone on 8 threads, with an empty build
folder, RTL ``47a561e`` and the flow of ``9e64f23`` up to the route stage
(``make route``). Its first change order (flow of ``3e0763c``) routed with
no marker and met setup and hold in all four scenarios, but sign-off
found two nets open after a pin swap of the setup repair and a clock pin
slew of 82.4 ps at TT (section 7). The change order was corrected in
``0fa4126`` and ``make signoff`` was run again on the same build folder:
it redid the change order and everything after it, and no earlier stage,
since no input of theirs had changed. The figures below are from that
second change order unless a table names the first.

============== ========= =====================================================
Stage          Time      Content
============== ========= =====================================================
synth          79 s      ORFS Yosys
floorplan      18 s      outline, macros on the M6 track rule, pins
pdn            234 s     grid, pad and patch check; IR estimate 54 s
scan, gplace   80 s      scan flop swap, placement, chain stitching
place          104 s     port buffers, repair at both corners
cts            314 s     tree, then hold and setup one corner each
grt            175 s     global route and repair
route          3,319 s   detailed route, 0 markers (run 12: 4,449 s, 17)
eco            1,507 s   extraction, flow, clock, ports, four scenarios,
                         route of 159 nets (1,129 s), extraction and timing
final, gds     150 s     filler, extraction, four scenarios, stream-out
views          about 8 min   abstract, netlists, SPEF, Liberty, SDC, arcs
============== ========= =====================================================

Sign-off of run 13 (``make signoff``, sign-off output ``build/signoff/run13``)
read SIGNOFF FAIL with 22 checks passed. Its failures were the views
(``rebuilt``, since the committed views were still run 11's), three
pending rows under which nothing failed any more (hold, slew, the M6
short), ``clocks`` (port skew 50.34 ps against 50), ``drc`` (one
M8.S.5), and ``record`` (the figure die_aspect not yet in
``runs/signoff.csv``). Sign-off's own lines:

::

    FAIL  clocks       12 of 13 items passed, 409 s
            fail port_skew/func/SS/clk_core: 0.050337 ns (at most 0.05), u_alert_queue/g_entry[4].word[31]$_DFFE_PP_/CLK at 0.2687, mean 0.3191; 9 of 702 port registers over
    FAIL  drc          3 of 4 items passed, 525 s
            fail rule/M8.S.5: 1 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' at (144.07, 74.12) in huanuco_irt; stock blocks have none
    figures: ... cell_area_um2=7014.7 wire_length_um=4.3085e+05 power_mw=63.237 period_ns=1 setup_slack_ns=0.005728 hold_slack_ns=0.000693 timed_endpoints=30588 ...

2 Trial on run 12's routed database (RV-14, RV-16)
==================================================

The new change order was first run on a copy of run 12's route database
(``9_route``), by its steps in order (extraction, flow step, the four
scenario sessions, route, extraction and timing of the four scenarios),
then the finish stage, and ``signoff run --only timing`` on the result
with its own ``--out``. Its route step stopped on the marker gate, since
run 12's route already held 17 markers over level file 2; the figures
below were taken on the database that it kept. That trial also found two
new nets of the slew repair left without guides by the incremental global
route (``u_rank/net10072`` and ``net10073``, sign-off ``parasitics``),
which the route step now makes again inside the incremental step.

========================== =========================== ===========================
Sign-off item              Run 12 (old change order)   Trial (new change order)
========================== =========================== ===========================
slack, hold                -10.3 ps (func, SS)         +5.58 ps
slack, setup               +20.3 ps (func, SS)         +18.43 ps
electrical, slew           0.3429 ns at _1505_/A       pass
flow's own hold, 4 scen.   not timed so                +14.8 / +5.6 / +16.0 / +5.6
========================== =========================== ===========================

The flow's last figures of the trial (func SS, func FF, shift SS, shift FF
hold: +14.8, +5.6, +16.0, +5.6 ps; func SS setup +18.4 ps) agree with
sign-off's (+5.58 ps hold, +18.43 ps setup) within 0.03 ps.

The trial's ``clocks`` check read the same figures as run 12's sign-off:
port register skew 52.8 ps at SS and clock pin slew 75.5 ps at TT on seven
flops of leaf 38. Run 12's record had left that failure out (RV-17); the
clock and ports steps of the change order answer it (RV-18, section 7).

3 Hold and setup in every scenario (RV-14)
==========================================

The change order now repairs in one session a scenario, each with the
mode's own constraint file from ``signoff/huanuco_irt.toml``, the SPEF
read before the constraints, and the clock gate views without the SE
condition on the CLK to GCLK arc (``flow/setup.tcl``, ``timing_seq_view``,
a copy written into the build folder at run time). Hold is repaired to
+6 ps and setup at SS is kept at +5 ps. The flow's figures after each
session of run 13 (``reports/backend/10_eco_round1.txt``):

::

    func  fast before: setup   203.1 ps, hold    -3.0 ps
    func  fast after:  setup   203.1 ps, hold     6.0 ps
    shift fast before: setup   202.1 ps, hold     6.0 ps
    shift fast after:  setup   202.1 ps, hold     6.0 ps
    func  slow before: setup     4.4 ps, hold    25.6 ps
    func  slow after:  setup     6.0 ps, hold    25.6 ps
    shift slow before: setup    33.3 ps, hold    25.6 ps
    shift slow after:  setup    33.3 ps, hold    25.6 ps

The 42 hold buffers went in at func FF. After routing, the flow's
extraction and timing of the four scenarios and sign-off's on the final
database read as below (ps). They agree to 0.1 ps on every worst path.
The 6 ps hold target fell to +0.7 ps once the new buffers' wires were
routed, so the routed wire cost about 5 ps at FF; the target stays.

========= ====== ============ ============== =========== =============
Mode      Corner Flow setup   Sign-off setup Flow hold   Sign-off hold
========= ====== ============ ============== =========== =============
func      SS     +5.7         +5.73          +19.2       +19.2
func      FF     +203.1       +203.1         +0.7        +0.69
shift     SS     +33.1        +33.1          +19.2       +19.2
shift     FF     +202.0       +202.0         +0.7        +0.69
========= ====== ============ ============== =========== =============

Before the change, run 12's change order repaired on the flow
constraints only and sign-off read -10.3 ps of hold (func, SS). Run 13's
sign-off ``slack`` passes, and its pending row is removed. The setup at
SS is +5.7 ps, below run 11's +8.3 ps: the ports step (section 7) delays
30 clock leaves by a buffer each, and the func SS session read +4.4 ps
before its setup repair. The flow constraints with the test pins freed
now serve only the placement and tree stages and the scan enable driver
step (plan, section 8).

4 Router markers over level file 2 (RV-15)
==========================================

Run 12's route stage left 17 markers, listed below from its router
report (``9_route_drc.rpt``). All lie on M6 (one on M7) over level file 2,
between a supply stack's pad and a signal wire on the next track; the row
column gives the marker's centre in memory stripe rows (0.384 um) from
the file's first stripe.

============== ===== ====== ============================= ========================== =======
Rule           Layer Supply Signal net                    Box (um)                   Row
============== ===== ====== ============================= ========================== =======
Short          M6    VSS    u_level_store/net1432         126.838 93.951 126.914 93.953  48.04
Short          M6    VSS    u_level_store/net1432         127.318 93.951 127.394 93.953  48.04
Short          M6    VDD    u_alert_queue/_1701_          127.093 90.496 127.147 90.507  39.06
Short          M6    VDD    u_level_store/net1414         129.910 91.263 129.986 91.265  41.04
Short          M6    VSS    u_alert_queue/_1735_          127.318 90.847 127.394 90.849  39.96
Short          M6    VSS    u_level_store/net1462         125.782 91.615 125.858 91.617  41.96
Short          M6    VDD    u_level_store/net1462         129.910 92.799 129.986 92.801  45.04
Short          M6    none   _2408_ and net1468            127.189 94.912 127.331 94.944  50.58
Metal Spacing  M6    VDD    u_level_store/net1379         127.093 90.507 127.147 90.560  39.14
Metal Spacing  M6    VDD    u_level_store/net1462         127.093 91.275 127.147 91.328  41.14
Metal Spacing  M6    VSS    u_level_store/net1408         129.909 91.659 129.971 91.712  42.14
Metal Spacing  M7    VSS    u_level_store/net1414         127.328 91.594 127.340 91.670  42.00
Metal Spacing  M6    VDD    u_level_store/net1414         127.093 91.936 127.147 91.989  42.86
Metal Spacing  M6    VDD    u_level_store/net1391         127.093 92.811 127.147 92.864  45.14
Metal Spacing  M6    VDD    u_alert_queue/_2409_          127.093 95.883 127.147 95.936  53.14
Metal Spacing  M6    VSS    u_level_store/net1631         129.909 94.624 129.971 94.677  49.86
Metal Spacing  M6    VSS    u_level_store/net1634         129.909 94.731 129.971 94.784  50.14
============== ===== ====== ============================= ========================== =======

The signal nets are the level store's buses from buffers east of level
file 2 (x = 133 to 134 um) to its pins and to level file 1, on the west,
so they cross the file on M6, the only horizontal layer above its
obstructions. The grid puts a stack on every memory supply stripe (0.384
um apart, six M6 tracks) with an M6 patch: a 54 x 54 nm square on VDD
rows and a 76 x 32 nm pad on VSS rows. With the level files' origin at
75.456 um every patch stood half-way between two tracks. By the M6
spacing table (72 nm beside a shape wider than 32 nm), a square then
closed four tracks and a pad two, where on a track they close three and
one. Over level file 2, 174 of its 525 M6 tracks passed clear of every
patch in run 12's grid and 262 in run 13's. The halo, the cell placement
and the clock and scan nets play no part: no marker names a clock or scan
net.

The floorplan now snaps each macro's y to the M4 grid and puts its stripes
on M6 tracks (level files 75.456 to 75.360 um; banks unchanged). The
pdn stage's figures are unchanged but for one rail stack (647 copied,
one without an M8 bar and so removed), and the floorplan drop estimate
reads 1.48% and 1.07% (run 12: 1.46% and 1.06%). The stack removal round
of the change order is gone (run 12: 8 markers, then 16), and the route
and change order stages stop on any marker, keeping the database under
another name.

=================== ============ ============
Stage               Run 12       Run 13
=================== ============ ============
route, markers      17           0
change order        16 left      0
sign-off ``lvs``    1 short      pass
=================== ============ ============

The move cost one finding: the level files' halos now reach the M8 rail
row at y = 74.138 um, which the grid then draws as a memory tie between
level files 2 and 3, and sign-off's deck reads one M8.S.5 spacing there
(section 8).

5 Slew (RV-16)
==============

``u_level_store/_1504_`` (AO32x1 at 138.7, 97.7 um) drives level file 0's
read enable buffer ``_1505_`` (BUFx2 at 67.3, 106.4 um) over about 80 um,
and both stood so from placement on. The placement and global route
repairs (20% and 10% margins) saw the net on estimates below their
margins, and the change order repaired slew at FF only, where it is
smaller. Routed, it read 337.95 ps at ``_1504_/Y`` and 342.88 ps at
``_1505_/A`` at SS against 320. The change order now runs
``repair_design`` with 10% margins at SS on the routed extraction, before
hold repair. On the run 12 trial it buffered two nets; on run 13 the route
stage had left none over the margin. Sign-off's ``electrical`` passes at
every corner on run 13; its nearest pin is ``u_ingress/_661_/B`` at
284.7 ps (SS), 11% inside the limit, so no pin lies inside the 10%
margin.

6 Own checks (RV-17)
====================

``make signoff`` ran every own check on run 13's final database. Their
own lines:

::

    scan_flush: PASS: 16 chains, 6998 flops, 984 shift cycles
    XCHECK PASS
      FAIL  clock_trunk    588 pieces of trunk off M5 to M7, first net6830 M4 0.507 um at 6.333 55.680
    rule_report: FAIL (1 rules)
    grid_pads: PASS
    vt_mix: PASS: SLVT 20.0% of cells, limit 35%
    utilization: PASS: worst bin density 0.700, limit 0.80
    port_skew: PASS: slow corner, 766 port registers
    port_skew: PASS: fast corner, 766 port registers
    ir_map: PASS
    case blocked_track: check_abstract failed as expected
    case pin_removed: check_abstract failed as expected
    layout_picture: 8 macros, 54435 cells, 78 M9 straps

The rule report's other two rules pass (12,593 listed cells with a free
site each side; the 869 reserved M7 tracks free). The abstract check of
the views passes (340 pins, 39 VDD and 39 VSS straps, 869 open M7
tracks). The drop map reads 11.0 mV (1.57%) on VDD and 8.7 mV (1.25%) on
VSS at 0.70 V, at fillers on the north edge between the level files.
The own port skew check groups the registers by interface and passes;
sign-off measures them against the mean over all registers of the clock,
which is the failing figure of section 7. The clock trunk rule is listed
in ``signoff/pending`` as a row of the project's own (``rule_clock_trunk``),
and sign-off reads it as such.

7 Clock pins and port registers (RV-18)
=======================================

Run 12's clock pin slew and port skew came from routing: leaf 38 (BUFx12,
level file 2's two 25 fF clock pins and 13 flops 48 um apart) ran on M3
and M4 in run 12 where run 11's ran on M5 and M6. The change order has
two new steps before its scenario sessions. The clock step times the
leaves at TT on the routed extraction; a BUFx4 or BUFx8 leaf over 54 ps
takes the next size, and a BUFx12 leaf over 54 ps, or any leaf that clocks
a memory and flops, gives the memory pins (or else the farther half of its
pins) to a twin beside them. The ports step puts a BUFx4 in front of each
leaf whose port registers lie more than 45 ps before the clock's mean at
SS, arrivals taken midway between early and late.

================================ ================ ================ ================
Item                             Run 12           Run 13, first    Run 13
                                                  change order
================================ ================ ================ ================
Clock pin slew at TT             75.5 ps, 7 pins  82.4 ps, 5 pins  pass
Port register skew, func SS      52.8 ps          pass             50.34 ps, 9 pins
Leaves given a twin              none             none             4
Leaves delayed                   none             30               30
Nets open                        none             2                none
================================ ================ ================ ================

In the first change order, the clock step read every leaf under 54 ps on
the route stage's wiring, but leaf 62 (level file 3 and 13 flops), which
the flow step had upsized from BUFx8 to BUFx12, was routed again and read
82.4 ps; the twins now go in whatever the estimate. The same change order
left ``u_counters/_0502_`` and ``_0503_`` open: the setup repair swapped
two inputs of ``_1536_`` (OR5x2), and the route step, which compared
master and place only, did not route them again. A cell's state now holds
the net on each pin. Port skew now misses by 0.34 ps; it stays listed.

8 Sign-off and what stays open
==============================

``signoff/pending`` after run 13 holds the rows below; the hold, slew and
short rows are removed.

- ``huanuco_irt:clocks:port_skew/func/SS/clk_core``: 50.34 ps against 50.
- ``huanuco_irt:drc:rule/M8.S.5``: one spacing of 46 nm along 22 um at
  (144.07, 74.12) between a VSS rail tie and the VDD tie that the grid now
  draws as a memory tie below level files 2 and 3. The cause in the grid
  script was not traced further in this run.
- ``rule_clock_trunk``: 588 pieces (run 12: 614, run 11: 557). The causes
  are those of run 12's record, section 4 (the trunk's double spacing on
  M6 against single-cut rail stack pads, pieces in pins' gcells); its
  attempts are run 11's record and run 12's trunk-first trial (558 to 60
  pieces in a scratch session). Routing the trunk first in the route
  stage is the next job.

9 Release 1.0
=============

Release 1.0 is commit ``0871315``. It commits the abstract LEF (equal to
the one committed before) and the Liberty models at SS, TT and FF that
run 13's ``make signoff`` built, and changes no input of any stage. On
that commit, in the same clone and with run 13's build folder, ``make
BUILD=.../run13 SIGNOFF_FLAGS=--record signoff`` rebuilt no stage (its
log has no stage line) and renewed ``runs/signoff.csv``; sign-off's
``rebuilt`` check then found the committed views equal to the rebuilt
ones. Its last line:

::

    SIGNOFF OPEN huanuco_irt (not signed off): 26 passed; open: drc, clocks; not applicable: lock, frozen, antenna, levels, faults, record

The own checks of that run read as in section 6 (only the rule report
fails, on the clock trunk). ``signoff run signoff/huanuco_irt.toml -D
build=run13 --release`` on the same commit, with its own ``--out``:

::

    SIGNOFF FAIL huanuco_irt (not signed off): 27 passed; failed: drc, clocks; not applicable: lock, frozen, antenna, levels, faults

The block is therefore released but not signed off. The items still open
are the port register skew (50.34 ps), the M8.S.5 spacing below level
files 2 and 3, and the own clock trunk rule (588 pieces).

10 Not run
==========

- A second round of the change order was not needed (every scenario met
  after the first) and so was not exercised on run 13; its trigger was
  seen to pass on a met table only.
- CI (``.ci/run``) passed on a clean clone of the release commit in
  1,063 s with an empty HOME (including the new failure case of the timing
  view copy and the marker count).
- The four copies at the top, the scan capture mode and copies in MX were
  not analysed (integration datasheet, section 10).
