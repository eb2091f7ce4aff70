====================================================
Runs 17 and 18: clean runs of the head and release 1.3
====================================================

.. ----------------------------------------------------------------------
.. run18_release.rst : record of runs 17 and 18 and of release 1.3
.. ----------------------------------------------------------------------

1 The runs
==========

Release 1.2 (run 15, flow ``157021c``) stayed the signed-off release
while the flow changed for the clock trunk (runs 16 and 17 in
``runs/run16_trunk.rst``), and no clean run of the changed flow had
reached sign-off (RV-30). The RTL stays at ``47a561e``; the outline,
macros, pin order and locked limits are unchanged.

Run 17 was built by ``make signoff BUILD=$PWD/build/run17`` from a clean
clone of ``566a28a`` on 8 threads with an empty build folder. It ran to
the end and read SIGNOFF FAIL with 28 checks passed, its one failure the
committed views of release 1.2 (``rebuilt``), and reproduced the trial
build ``w16`` figure for figure (setup +6.42 ps at func SS, hold +8.07
ps at FF, 1,424 trunk pieces). The own checks passed but for the rule
report (the trunk rule).

Run 18 was built the same way from a clean clone of ``d17ca23``, which
adds RV-31's fix to the tree stage (section 2). Its stages up to the
placement equal run 17's. It ran from synthesis to GDS in 92 minutes
(``logs/runtimes.txt``; run 17: 110 minutes beside another run), and the
change order needed one round:

============== ========= =====================================================
Stage          Time      Content
============== ========= =====================================================
synth          58 s      ORFS Yosys
floorplan      12 s      outline, macros, pins
pdn            234 s     grid and its checks; IR 51 s
scan, gplace   49 s      scan flop swap, placement, chain stitching
place          98 s      port buffers, repair at both corners
cts            438 s     tree 219 s, balance 150 s, hold and setup one
                         corner each
grt            133 s     global route and repair
trunk          485 s     280 trunk nets alone, 0 markers, 1,435 pieces
route          2,663 s   the other nets in a new session, 0 markers
eco            1,256 s   four scenarios (55 hold buffers), route 922 s
final, gds     114 s     filler, extraction, four scenarios, stream-out
============== ========= =====================================================

Sign-off of run 18 (``make signoff``, output ``build/signoff/run18``)
read:

::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    SIGNOFF FAIL huanuco_irt (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

The abstract LEF equalled the committed one and the three timing models
did not, so they were committed as release 1.3 (section 6).

2 Setup at func SS (RV-31)
==========================

Setup at func SS fell from +14.29 ps on run 15 to +6.42 ps on the trial
build and on run 17. The table gives the 20 worst setup endpoints of run
17 at func SS, each beside the same endpoint on runs 15 and 18, timed
from sign-off's own parasitics (``parasitics/SS.spef``), layout and
constraints with OpenSTA. Launch is the clock arrival at the start
register or memory (for a port, at the reference register of its
budget), capture the arrival at the end register, and data the delay
from launch to the end (for a port, from the port with its budget taken
off), all in ps.

== ========================================== ================== ===================== ===================== =====================
#  Path (start -> end)                        Slack 15/17/18     Launch 15/17/18       Capture 15/17/18      Data 15/17/18
== ========================================== ================== ===================== ===================== =====================
1  u_bank0/rdata_out[48] -> u_update/age[15]  28.3 / 6.4 / 11.4  383.9 / 404.1 / 384.6 354.3 / 354.0 / 353.3 872.1 / 873.6 / 887.6
2  ctrl_rst_n -> u_ctrl_sync/stage1           24.6 / 10.6 / 17.3 358.5 / 359.9 / 355.2 361.7 / 362.2 / 363.2 76.8 / 86.6 / 85.0
3  alert_ready -> u_counters/alerts_count[24] 45.4 / 12.0 / 22.7 358.5 / 359.9 / 355.2 329.1 / 330.1 / 331.2 432.9 / 465.6 / 460.7
4  alert_ready -> u_counters/alerts_count[30] 53.8 / 12.5 / 29.9 358.5 / 359.9 / 355.2 330.6 / 331.6 / 332.6 431.6 / 472.3 / 460.3
5  alert_ready -> u_counters/alerts_count[13] 46.7 / 13.6 / 23.3 358.5 / 359.9 / 355.2 330.8 / 331.9 / 332.9 433.3 / 466.0 / 461.7
6  u_bank0/rd_out[0] -> u_update/above_peak   45.3 / 15.9 / 42.4 406.6 / 416.0 / 408.9 338.1 / 338.0 / 338.2 818.4 / 838.1 / 818.8
7  alert_ready -> u_counters/alerts_count[40] 57.6 / 16.6 / 34.4 358.5 / 359.9 / 355.2 340.9 / 341.2 / 341.7 437.1 / 476.8 / 464.3
8  alert_ready -> u_counters/alerts_count[14] 50.7 / 17.5 / 27.4 358.5 / 359.9 / 355.2 340.2 / 341.0 / 341.2 437.0 / 469.4 / 464.5
9  alert_ready -> u_counters/alerts_count[17] 51.2 / 18.0 / 28.1 358.5 / 359.9 / 355.2 340.1 / 341.1 / 341.3 436.5 / 469.0 / 463.9
10 alert_ready -> u_counters/alerts_count[16] 51.9 / 18.8 / 28.4 358.5 / 359.9 / 355.2 330.9 / 331.9 / 332.9 428.2 / 460.8 / 456.6
11 alert_ready -> u_counters/alerts_count[20] 52.1 / 18.9 / 29.3 358.5 / 359.9 / 355.2 331.1 / 332.3 / 333.2 425.6 / 458.3 / 453.4
12 rst_n -> u_core_sync/stage1                33.4 / 18.9 / 12.7 358.5 / 359.9 / 355.2 361.8 / 362.3 / 363.1 69.4 / 79.6 / 88.6
13 alert_ready -> u_counters/alerts_count[42] 60.9 / 19.4 / 37.1 358.5 / 359.9 / 355.2 338.6 / 338.3 / 339.0 431.6 / 471.4 / 458.9
14 alert_ready -> u_counters/alerts_count[43] 60.8 / 19.4 / 37.2 358.5 / 359.9 / 355.2 338.5 / 338.3 / 338.9 431.6 / 471.3 / 458.8
15 alert_ready -> u_counters/alerts_count[31] 60.3 / 19.6 / 35.9 358.5 / 359.9 / 355.2 330.6 / 331.6 / 332.6 425.0 / 465.1 / 454.3
16 alert_ready -> u_counters/alerts_count[36] 59.6 / 19.9 / 35.4 358.5 / 359.9 / 355.2 340.8 / 341.8 / 341.7 425.8 / 465.3 / 454.3
17 alert_ready -> u_counters/alerts_count[27] 52.8 / 20.1 / 29.8 358.5 / 359.9 / 355.2 330.6 / 331.6 / 332.6 427.1 / 459.3 / 455.1
18 alert_ready -> u_counters/alerts_count[29] 61.0 / 20.3 / 37.2 358.5 / 359.9 / 355.2 330.6 / 331.7 / 332.7 424.3 / 464.4 / 453.1
19 alert_ready -> u_counters/alerts_count[25] 54.3 / 21.2 / 31.7 358.5 / 359.9 / 355.2 329.0 / 330.1 / 331.2 423.3 / 455.8 / 451.1
20 alert_ready -> u_counters/alerts_count[41] 62.9 / 22.0 / 39.3 358.5 / 359.9 / 355.2 340.8 / 341.1 / 341.6 431.3 / 471.1 / 458.9
== ========================================== ================== ===================== ===================== =====================

The worst path, level file 0's read into the update unit's age, lost
20.2 ps of launch between runs 15 and 17, with data and capture within
1.5 ps. Its clock path in sign-off's report shows why: run 17's tree
stage hung both clock pins of the register file on one BUFx12 (50.3 fF,
44.7 ps), fed through a BUFx4f in LVT that the clock net repair had put
in (32.6 ps). Run 15 had a buffer for each pin and a BUFx6f in SLVT
there, and run 18 has the same again: 25.3 fF and 34.5 ps on the pin's
buffer, 24.8 ps on the repair buffer. Order file 0 hangs on the same repair buffer and lost 9.4
ps of launch. The cause is in the tree stage, and ``d17ca23`` mends it
there: every memory clock pin gets a buffer of its own again, and the
clock net repair's buffers between a memory's buffer and the first tree
buffer of BUFx8 or more take BUFx6f in SLVT (on run 18 one buffer,
``wire6851``, which feeds order files 2 and 3). On run 18 level file 0
launches at 384.6 ps and order file 0 at 408.9 ps.

The port paths did not move with the clock (the reference register
arrives within 4.7 ps on all three runs). Their data delay from
``alert_ready`` into the alert counter is 20 to 40 ps longer on runs 17
and 18 than on run 15 (placement and routing of that fan-out, not the
tree), and the reset inputs' max-delay paths rose by 10 to 19 ps in the
same way. They stay above +10 ps and are not changed here. The worst
path of run 18 is still level file 0's read, whose data delay is 15.5
ps longer than run 15's (the 65 um read net from the memory to the bank
select is routed longer).

The fix keeps the bars that the review set for it:

============================================= ============== ============== ==============
Figure                                        Run 15         Run 17         Run 18
============================================= ============== ============== ==============
setup, func SS                                +14.29 ps      +6.42 ps       +11.41 ps
setup, shift SS                               +23.28 ps      +10.03 ps      +11.22 ps
hold, func and shift FF                       +3.43 ps       +8.07 ps       +8.02 ps
port register skew, clk_core func SS          27.87 ps       27.23 ps       25.94 ps
port register skew, clk_ctrl func SS          32.41 ps       32.37 ps       32.64 ps
clock pin slew at TT (limit 60 ps)            30.9 ps        21.2 ps        21.6 ps
============================================= ============== ============== ==============

3 Clock trunk rule (RV-32)
==========================

The own rule report reads the trunk rule as the requirements word it:
below M5 only a pin's via stack, that is the vias and lower metal on a
via no longer than the layer's minimum-area pad (0.041 um on M1, 0.047
um on M2 and M3, 0.105 um on M4), with the router's patches read. On
run 18's final database it finds 1,469 pieces and admits 4,101 pin via
pieces (longest 0.105 um):

::

    FAIL  clock_trunk    1469 pieces of trunk off M5 to M7, ...

By place, layer and length (own script on the final database; a piece
is at a pin when it lies within 0.3 um of a trunk pin's shape, and a
link is a piece no longer than the pad and one track pitch, 0.036 um on
M2 and M3 and 0.048 um on M4):

========= ====== ============ ============ ============ =======
Place     Layer  Pad, off a   Link         Longer       All
                 via
========= ====== ============ ============ ============ =======
At a pin  M2     0            76           332          408
At a pin  M3     6            148          503          657
At a pin  M4     8            228          150          386
Away      M2     0            0            2            2
Away      M3     2            1            4            7
Away      M4     0            1            8            9
Total                                                   1,469
========= ====== ============ ============ ============ =======

The trunk stage leaves 1,435 pieces, every one at a pin: the links
between the vias of a pin's stack where the tracks of M2 to M5 do not
line up, and the stack's landings on M2 to M4 where the router steps
along the pin. The full route adds 34: 16 at the pins and the 18 away,
which are wires of seven trunk nets that it ripped up and routed again
below M5 (``clknet_3_7_0_u_rank/snapshot_clk`` 5,
``clknet_3_4_0_u_rank/snapshot_clk`` 4,
``clknet_0_u_rank/cell_clk[44]`` 4, ``clknet_0_u_rank/cell_clk[20]``
2, three nets with one each). The change order routed no trunk net
again (1,469 before and after its routing). Run 17 read 1,424 (1,415 at
the pins, 9 away), so the tree change of RV-31 moved 45 pieces, within
the spread that a change of the route brings.

The attempts on record and the best figure of each (pieces on the
final database unless said; the reading up to run 15 admitted lower
metal up to 0.5 um at a pin):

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
================================================== ================== ==========================================

The rule is not met, and it stays in ``signoff/pending`` with run 18's
figure. Sign-off itself does not judge it.

4 Figures against run 15
========================

From sign-off's report of run 18 (``build/signoff/run18``) and of run 15
(``build/signoff/run15``):

============================================= ============== ==============
Figure                                        Run 15         Run 18
============================================= ============== ==============
setup, func SS                                +14.29 ps      +11.41 ps
setup, shift SS                               +23.28 ps      +11.22 ps
hold, func and shift FF                       +3.43 ps       +8.02 ps
port register skew, clk_core func SS          27.87 ps       25.94 ps
port register skew, clk_ctrl func SS          32.41 ps       32.64 ps
clock pin slew at TT (limit 60 ps)            30.9 ps        21.6 ps
mean clock arrival, clk_core func SS          337.8 ps       333.9 ps
IR drop VDD / VSS (estimate)                  1.57 / 1.21 %  1.68 / 1.10 %
power on the workload at TT (estimate)        63.14 mW       63.20 mW
cell area                                     6,999.9 um2    7,015.4 um2
wire                                          427,924 um     428,112 um
vias                                          585,319        586,533
placed cells (sign-off)                       54,481         54,682
hold buffers of the change order              68             55
clock trunk pieces below M5, as worded        1,546          1,469
============================================= ============== ==============

Every figure stays inside its limit in both modes at every corner. The
worst VDD drop moved to the new clock buffer of level file 1
(``clkbuf_memory_3``, 11.8 mV).

5 DRC draws
===========

Sign-off's ``drc`` checks 56 of the die's 276 windows a draw. On run 18's
GDS, sign-off's own draw and five further draws (``--seed`` 501 to 505,
each with its own ``--out``, side by side with ``-j 2``) were run. Each
draw passed (``PASS  drc          3 of 3 items passed``). Counted with
``scripts/drc_windows.py 23 12`` over the draws' window lists:

============================================== ==================== =========
Draws                                          Windows checked      Share
============================================== ==================== =========
Run 18: sign-off's draw                        56                   20.3%
Run 18: with seeds 501 to 505                  135                  48.9%
Run 18 and the 26 draws on run 15's GDS        199                  72.1%
============================================== ==================== =========

No rule was broken in any window. The last row counts die windows that
any draw has checked, on either layout; the two layouts share the grid,
the macros and most of the placement but differ in routed wires. The
further draws again favour windows with standard cells (seed 505 added
5 windows), so the 90% aimed at is not reached and the item stays open.

6 Release 1.3
=============

Release 1.3 is commit ``e7acaab``. It commits the three timing models
that run 18 built (the abstract is unchanged from 1.1) and changes no
input of any stage. ``make signoff SIGNOFF_FLAGS=--record
BUILD=$PWD/build/run18`` on that commit rebuilt no stage, found the
committed views equal to the rebuilt ones, and read:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS huanuco_irt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The own checks that followed passed but for the rule report (the trunk
rule, section 3). The renewed ``runs/signoff.csv`` is committed with this
record.

``signoff run signoff/huanuco_irt.toml --release -D build=run18 --out
build/signoff/run18_release`` on it read (its first start was ended by
the kernel's out-of-memory killer while the record run, five drc draws and the
change order's router ran beside it, and it was started again):

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS huanuco_irt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Of the three manufacturability rules two are met and the clock trunk
rule is not (section 3), so by the requirements' measure the job is not
done, although sign-off passes.

7 Continuous integration
========================

``.ci/run`` on a clean clone of the release commit ``e7acaab``, with an
empty HOME and an empty build folder, passed in 781 s (``rc=0``), beside
a routing job on 4 threads.
