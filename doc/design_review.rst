==============================
Huanuco-IRT design review
==============================

.. ----------------------------------------------------------------------
.. design_review.rst : review findings and their coverage
.. ----------------------------------------------------------------------

1 Findings against the plan
===========================

The architecture plan was read against the requirements by readers who had
no part in it, one for ordinary operation, one for limits, errors and mode
changes, and one for the budgets. Each finding below was shown with a
failing case, and the plan was changed before the RTL was written. The
table gives the finding, its severity, the fix and the testbench run
(``+test=NAME``) or flow run that covers it.

===== ======== ============================================ ============================================ ==================================
Item  Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==================================
DR-1  serious  A 64-word ranking readout spans about 128    An AXI write copies the whole ranking into   ``axi``: full readout during
               events, so inserts between words return one  a snapshot array at one core edge; readout   inserts and removals, checked
               entry twice and miss another                 reads only the copy                          against the model at the copy edge
DR-2  serious  Delete-and-add replenishment leaves every    The level record carries the exhausted       ``refill``: ten-step chain with
               record at hidden quantity 0, so no alert     order's refill count, and a same-size add    hidden quantity and refill count
                                                            continues the chain's count and volume       checked against the model
DR-3  serious  A replace that names another level changes   A price change is a cancel and an add; a     ``errors``: mismatched replace,
               two level records and leaves one live count  mismatched side or level is error code 4     execute and cancel, records
               wrong for good                               and changes nothing                          unchanged afterwards
DR-4  minor    Ranking entries after reset all match        A valid bit per entry gates the slot match   ``ranking``: slot 0 right after
               slot 0                                       and the tie order                            reset and after a drain
DR-5  serious  The core reset cannot clear counters on the  Counters and everything else that the core   ``reset_core``: core reset in
               stopped control clock                        reset clears are on ``clk``                  mid-traffic, counter read in the
                                                                                                         first access after it
DR-6  serious  The 16-bit level time wraps after 67.1 ms,   An ageing scrub saturates the slice of any   ``ageing``: timestamp moved past
               so an old exhaustion matches an unrelated    row older than half the field's range        half the range and past a wrap,
               add                                                                                       no refill
DR-7  serious  Without a side in the order record a         The order record holds the side, and side    ``errors``: wrong-side execute,
               wrong-side cancel corrupts the other side    and level are checked on every execute,      cancel and replace
                                                            cancel and replace
DR-8  minor    After the largest of 33 rising values is     The ranking is defined as the largest of     ``ranking``: 33 rising values,
               cancelled, the ranking holds 31 entries      the values last offered to it                cancel of the largest
DR-9  serious  Horizontal M8 straps cannot land stacks on   Rails are fed at every crossing with a       Floorplan run: grid check and IR
               every rail, leaving about 20% unfed          vertical M9 strap of their own net           estimate
DR-10 serious  Clustered level files make a local IR hot    Level files spread along the center          Floorplan run: IR map at the level
               spot near 3.4%                               region's north edge, 20 um apart             files
===== ======== ============================================ ============================================ ==================================

2 Findings from the second reading
==================================

A second reading of the plan found the cases below, all of which held for
the plan. Each was settled in the interface specification and in the
reference model before the RTL was written.

===== ======== ============================================ ============================================ ==================================
Item  Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ==================================
R2-1  serious  An execute that exhausts the displayed slice Event bit 85 marks a fill after which the    ``refill``: exhausting execute
               cannot say whether the slice was reset or    slice is reset; without it the order ends,   with and without the bit, slot
               the order is finished                        its record clears and the live count falls   reused afterwards
R2-2  serious  An event's level write at the scrub's read   The scrub write is dropped when an event     Assertion in the level store,
               edge is overwritten by the scrub's write of  writes the row at the scrub's read edge or   active in every run; ``ageing``
               the old record                               reads it at the scrub's write edge
R2-3  serious  Finished orders of a refill chain stay in    A finishing execute removes its slot's       ``refill``: one ranking entry for
               the ranking beside their successor           entry; the successor inserts the chain's     a ten-step chain
                                                            value
R2-4  serious  Several unrelated same-size adds all inherit The first matching add clears the carried    ``refill``: three same-size adds
               one chain's hidden volume                    count; later ones inherit one slice only     after one exhaustion
R2-5  serious  With a quiet feed the scrub's age stops, so  A local time, loaded from each accepted      ``ageing``: quiet feed across
               an exhaustion matches again after the        timestamp and advanced every cycle, drives   half the range
               timestamp wraps                              the scrub's age test
===== ======== ============================================ ============================================ ==================================

3 Findings on the power grid
============================

The power grid of section 7 of the plan was read against the
requirements, the grid script of the pdn stage, the M8, M9 and V8 rules of
the kit and the memory views. The cases below were worked by hand on the
memory placement of run 09 and the new strap grid, with VDD straps centred
at x = 3.216 + 5.632k um, VSS straps 2.816 um east of them, VSS rails at
y = 2.16 + 0.54m um and VDD rails between them. Coordinates are in um from
the die origin. The table gives each case, its verdict, the change it calls
for and the run that covers it.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
PG-1  fault    A memory tie that reaches a strap outside its halo touches a Extend each reach keepout in x by 0.08 um,   Sign-off DRC and LVS of the next
               logic tie of the other net. The first VDD tie of level file  as in y, for the logic ties of the other     full run
               3 (y 75.718 to 76.058) reaches the VDD strap at 155.28 and   net, so that they stop short of the memory
               ends at x = 154.38, 0.87 um outside the halo. The keepout    tie
               that splits the logic ties ends at exactly that x, so the
               VSS tie on the rail at y = 76.14 (76.028 to 76.252) stops at
               x = 154.38 and overlaps the VDD tie by 0.03 um in y, which
               is a short. The VSS tie at y = 75.60 stops 0.006 um from it,
               under the M8 spacing of 0.04 um. Rails of the other net are
               0.54 um apart and a touch needs less than 0.282 um in y, so
               nearly every reach that ends outside a halo does the same
               (level file 2 at x = 133.652 is another).
PG-2  fault    Section 7.4 gives each memory stripe about 16 stacks to its  Skip columns only near straps of the net of  Floorplan run: stack count per
               tie. The script skips every column within 0.3 um of a strap  the tie, where the stack of the strap        stripe and IR estimate
               of either net, and the straps cover 1.8 um of every 2.816    stands. Level file 3 then keeps 10 VDD and 8
               um, so level file 3 keeps 3 of its 15 columns (x = 156.816,  VSS columns and the VDD stacks drop 0.9 mV.
               159.376 and 162.448) and order banks 0 and 1 keep 5 of 32. A Otherwise correct the count in section 7.4
               VDD stripe of the file then has its 46 ohm stack under the
               strap in parallel with three 40 ohm stacks (10.3 ohms), and
               the 44 stripes together 0.235 ohm. The 10.8 mA of the file
               drops 2.5 mV in them (VSS 2.1 mV), against 0.6 mV with 16
               stacks and a stack share of 3.0 mV.
PG-3  weakness The 10.8 mA of level file 3 does not reach three or four     State the reach per net as drawn, and give   Floorplan run: IR map at the level
               straps of each net as section 7.1 says. All 44 VDD ties      the drop at the pins of the level files      files
               reach the VDD straps at 155.28 and 166.544, because no VSS   beside the worst pin in section 7.4
               strap lies between. The VSS ties must pass those two straps,
               where the rail stacks at the halo stand on every VDD rail,
               and only 7 of 44 (y = 79.344, 83.184, 88.56, 93.936, 97.776,
               103.152 and 108.528) find no pad within 0.04 um. The other
               37 feed only the VSS straps at 158.096 and 163.728, which no
               bump feeds. East of the file the gap from 165.77 to 174.69
               holds one strap of each net, so no logic tie is drawn there
               between y = 74.4 and 110.1, and the strap at 166.544 meets
               the fed strap at 172.176 of the bump at (175, 75) only south
               of the file. The budget of section 7.4 shows only the worst
               pin, so the drop at the pins of the file is not stated.
PG-4  fault    A rail that ends at a halo without a strap of its own net    Add an M2 to M8 stack on a free track at     IR map at the rail ends beside the
               over its end gets no copied stack. West of level file 1 the  each rail end beside a halo, onto the M8 tie memories on the next full run
               VSS rails end at x = 89.532 and the last VSS stack stands at of the rail (74 ohms and 1.79 ohm/um of tie
               84.88, 4.65 um away. A cluster of clock buffers drawing 50   in place of 28 ohm/um of rail). Rebalance
               uA at the rail end sees 130 ohms of rail at 28 ohm/um (6.5   the budget to the measured shares, since the
               mV) and 60 ohms at the stack node, where the 80 ohm stack is M9 share of 6.0 mV is used only to 3.1 mV on
               in parallel with the rail and stack beyond (3.0 mV). That is VDD and 0.3 mV on VSS
               9.5 mV before V8 and the straps, against shares of 3.0 mV
               each for rails and stacks. By the strap positions, 12 of the
               24 rail ends at the open sides of the memories are longer
               than the 2.1 um that keeps 50 uA within the rail share, and
               the VSS figures of section 7.4 (rails 5.0 mV, stacks 4.1 mV)
               already exceed their shares. The total of 17.5 mV still
               holds.
PG-5  weakness The floorplan estimate spreads the 13.6 mA of the standard   Load each rail end beside a halo with a      Floorplan run: IR estimate,
               cells over the 3,886 tap and end cells of run 09, about 3.5  leaf-buffer cluster of 50 uA in the          compared with the placed analysis
               uA each, so a rail end beside a halo carries 3.5 uA where a  estimate, or take the gate from the placed   of the next full run
               cluster of leaf buffers draws 50 uA or more. At the rail end analysis, and drop the claim that the
               of PG-4 this gives 0.7 mV in place of 9.5 mV. Section 7.5    estimate is conservative on VSS
               shows the effect: on the new grid the estimate reads 1.28%
               on VSS and the placed analysis 1.49%, so the estimate is no
               longer conservative on VSS, and a grid can pass the 2.5%
               gate before placement and fail after it.
PG-6  holds    M8 ties of 0.224 um on rails 0.27 um apart leave 0.046 um,   None                                         Sign-off DRC
               and memory ties of 0.34 um on stripes 0.384 um apart leave
               0.044 um. The M8 spacing table asks 0.04 um for widths up to
               0.49975 um at any parallel run, so both hold. V8 cuts of
               0.04 um at 0.114 um steps leave 0.074 um, and the cut map
               keeps centres 0.100 um apart in x or y, against the 0.097 um
               that the cut spacing of 0.057 um needs. The M9 statement is
               the rule of the table, 1.0 um beside wires wider than
               0.99975 um over a parallel run above 1.79975 um. The 1.8 um
               straps stand 1.016 um apart and stay under the 1.805 um
               width of the two-cut rule.
PG-7  holds    Each net has eight bumps for 90 mA, 11.25 mA on average. The None                                         Sign-off IR drop
               VDD bump at (175, 75) feeds two straps (172.176 and 177.808,
               16 points) and carries about 15 mA, from half of level file
               3 and of order banks 2 and 3 and the east logic, 1.35 times
               the average. The feed model holds the whole pad at the
               voltage of the bump, so no drop is modelled under the 16 um
               pad, and straps only partly under a pad (166.544 and 183.44
               here) are not fed, which errs on the safe side. This is the
               bump model of the specification.
PG-8  holds    The specification sets 3 mW for each 256x128 macro and 2 mW  None                                         Sign-off IR drop
               for each 128x64 macro for IR analysis, and the sign-off
               limits carry the same figures. Section 7.2 adds them to the
               workload power of the views (5.85 mW and 7.55 mW), so a
               level file draws 10.8 mA in place of 2.9 mA. With these
               loads the analysis of section 7.4 read within 0.01 points of
               sign-off on run 09, so sign-off applies the same loads, and
               the larger load errs on the safe side.
PG-9  weakness Section 7.1 and DR-9 feed each rail at every crossing with a Run the copy step after the removal, moving  Floorplan run: grid check
               strap of its own net. The script removes whole any stack     the stack along the strap by whole free
               whose M7 pad comes within spacing of a reserved track, which steps as the other copies do, and report
               the stacks that pdngen puts at rail ends can do, and copies  crossings left without a stack
               missing stacks only before that removal. Such a crossing is
               left without a stack, and its rail end is fed from the next
               strap of its net, 5.632 um away.
PG-10 holds    Supply metal above the rails lies on M8 and M9 only, and M3  None                                         Rule report and sign-off IR drop
               to M7 carry only the pads of the stacks. Rail stacks stand
               on the middle free M7 track between reserved ones, and
               memory columns at most 0.024 um off it, which leaves at
               least 0.072 um to a reserved track against an M7 spacing of
               0.032 um. The bumps form two arrays of 50 um pitch offset by
               25 um in x and y, with 16 um pads. At 0.63 V the same power
               gives 11.6 mV (1.83%) on VSS, so the verdict does not depend
               on judging at 0.70 V.
===== ======== ============================================================ ============================================ ==================================

PG-1 and PG-2 were changed in the grid script before run 10. Each reach
keepout now extends 0.08 um beyond the memory tie in x. A sweep of the
pdn stage's M5 to M8 shapes for pairs of the two nets closer than the
layer's spacing found 1,001 such pairs on M8 in the grid before the
change and none after it. Stack columns are now skipped only near straps
of their own net, which raised the memory stacks from 5,874 to 19,638.
PG-3, PG-4, PG-5 and PG-9 were not changed before run 10 and stand as
weaknesses, judged by sign-off's drop analysis of that run.

4 Findings from the review of run 12
====================================

Run 12 was read against its sign-off report, its router reports and its
change order. The cases below give each finding, its verdict, the change
made and the run that covers it. Run 13's record
(``runs/run13_release.rst``) holds the before-and-after tables.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-14 fault    The change order repaired hold at FF only, on the flow       One session a scenario (func and shift at FF Run 12 trial (restart from its
               constraints with the test pins freed, with the constraints   and SS), each with the mode's constraint     routed database) and run 13:
               read before the SPEF and the kit's clock gate views, which   file, the SPEF read first and clock gate     sign-off ``slack``
               clock 1,773 of 6,998 registers in shift mode. Sign-off times views without the SE condition; hold to
               each mode with its own file at SS and FF, so scan input      +6 ps, setup at SS kept at +5 ps; the stage
               paths missed hold by up to 10.3 ps (func, SS).               extracts and times all four again after
                                                                            routing and starts a second round on a miss
RV-15 fault    Runs 10 to 12 left router markers on M6 over level file 2:   Level files placed with their stripes on     Run 13: route and change order
               all 17 of run 12's route lie within 0.14 um of a memory      M6 tracks (origin 75.456 to 75.360 um).      stages, sign-off ``lvs``
               supply stripe row, against the M6 pads of the stacks that    The stack removal round is gone, and the
               the grid puts on each stripe. The level files' origin put    route and change order stages fail on any
               every one of their 3,652 pads half-way between two M6        marker left
               tracks, so each pad row closed two of every six tracks, and
               the level store's buses cross level file 2 on M6.
RV-16 fault    ``u_level_store/_1504_`` (AO32x1) drives 80 um to            Slew and capacitance repaired at SS on the   Run 12 trial and run 13:
               ``_1505_`` (BUFx2), level file 0's read enable. The          routed extraction, 10% inside Liberty's      sign-off ``electrical``
               placement and global route repairs saw it on estimates under limits, in the change order
               their margins, and the change order repaired at FF only.
               Routed, it read 343 ps at SS against 320.
RV-17 fault    Run 12 ran no own check but the rule report and the grid     ``make signoff`` (views, sign-off, every own Run 13
               pads, built no views and wrote no sign-off record. Its       check) on the closing run, and the record
               record also left out that its ``clocks`` check failed:       written from the full log
               clock pin slew 75.5 ps at TT (limit 60) on seven flops of
               leaf 38, which also clocks level file 2, and one port
               register 52.8 ps before the mean (limit 50).
RV-18 fault    The clock pin slew and the port register skew of run 12      A clock step mends leaves over 54 ps at TT,  Run 13: sign-off ``clocks``
               come from routing (leaf 38 ran on M3 and M4 where run 11's   and a ports step delays each leaf whose port
               ran on M5 and M6) and are seen only on the routed            registers lie more than 45 ps before the
               extraction.                                                  mean at SS, both in the change order
===== ======== ============================================================ ============================================ ==================================

On run 13, sign-off's ``slack`` (+5.7 ps setup, +0.7 ps hold), ``lvs``
and ``routing`` (no marker, short or open) and ``electrical`` pass, which
closes RV-14 to RV-16. RV-17 is done: run 13's record gives every own
check's lines. Under RV-18 the clock pin slew passes and the port register
skew stays open at 50.34 ps. The level files' move for RV-15 brought one
M8.S.5 spacing below level files 2 and 3, which stays open.

5 Findings from the review of run 13
====================================

Run 13 was read against its sign-off report, its tree and route reports
and the own rule report. The cases below give each finding, its verdict,
the change made and the run that covers it. Run 14's record
(``runs/run14_release.rst``) holds the before-and-after tables.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-19 fault    One M8.S.5 spacing below level files 2 and 3: the halo of    A logic tie end that falls inside a pad or   Trial on run 13's floorplan; run
               level file 3 cut the VDD tie at y 74.25 um at x 155.25 um,   fill patch of its own net is carried to the  14: pdn stage, sign-off ``drc``
               half-way across a rail stack's 0.188 um fill patch. Tie and  patch's far edge, clear of the other net by  and further draws
               patch merged into one polygon with 92 nm steps, and the      0.12 um or the stage fails; the grid stage
               deck's 80 nm spacing for edges of 80 to 120 nm then applied  fails on any tie end left inside a pad
               to the whole tie against its neighbours 46 nm away.          (``tests/cases/flow_guards.sh`` case 4)
RV-20 fault    The builder's delay chain ahead of ``clk_regs`` balances     The tree stage routes globally in a session  Trial on run 13's placement; run
               the free branch against the gated ones on the placement      of its own and adds BUFx12 stages ahead of   14: sign-off ``clocks``
               estimate (5.6 ps apart); routed, the 1,773 free registers,   ``clk_regs`` until the free mean is within
               the port registers among them, came 45 ps before the 5,008   12 ps of the mean; the change order measures
               behind the rank's gates at SS, and the earliest port         each port register against the mean on its
               registers 50.34 ps before the mean over all registers.       routed result and starts a second round
                                                                            over 47 ps
RV-21 fault    588 pieces of clock trunk below M5 on run 13. On run 13's    Not in the flow of run 14 (section 6 of the  Trials on run 13's global route;
               route 553: 217 in a pin's gcell, 169 within 0.15 um of a     run record): trunk-first routing was         run 14: rule report
               rail stack, 167 other.                                       stopped, a single-spaced M6 trunk rule was
                                                                            measured
RV-22 minor    The change order repaired hold to +6 ps and the routing of   Hold target 8 ps, from that cost and 2.7 ps  Run 14: sign-off ``slack``
               its buffers took 5.3 ps (+0.69 ps at FF after it).           more; setup kept at +5 ps at SS
RV-23 fault    Found on run 14 by a further drc draw (``--seed 2``): the    A copied rail stack whose pads would pass an Run 14: drc draw ``--seed 2``;
               M8 to M9 cut pads of the topmost VSS tie pass the top end of end of its strap is not drawn, and the grid  pdn stage from ``94717dc`` on
               their M9 strap by 31 nm, a feature under M9.L.1's 40 nm, at  stage fails on any via pad past a strap end  run 14's floorplan (3 to 0)
               three places (x 10.76, 55.56, 173.58 um; run 13 too).        (``94717dc``); no full run yet
===== ======== ============================================================ ============================================ ==================================

On run 14, sign-off's ``drc`` passes on its draw, which covers the place of
run 13's marker, and ``clocks`` passes with the worst port register 25.17
ps from the mean at SS (0 of 702 over), which closes RV-19 and RV-20.
RV-22 is closed: hold reads +3.0 ps at FF after the change order's
routing, setup +16.0 ps at SS. RV-21 stays open: the rule report finds
632 pieces on run 14, and the single-spaced M6 trunk rule (325 on run
13's route against 553) is not yet in the flow. RV-23 stays open until a
full run uses the changed grid; sign-off's own draw and three further
draws pass on run 14.

6 Findings from the review of release 1.1
=========================================

Release 1.1 (run 14) was read against its rule report and further draws
of sign-off's deck. Run 15's record (``runs/run15_release.rst``) holds
the trials and the before-and-after tables.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-24 serious  632 pieces of clock trunk below M5 on run 14: 235 in a pin's The trunk rule keeps the layer's own 32 nm   Trials on run 14's route and
               gcell, 203 beside a rail stack, 194 other; the change        on M6 and covers every net that drives a     global route; run 15: rule report
               order's routing added 45. Trunk-first routing had been       clock buffer (279 nets); the trunk is routed (159 pieces, 64 after the route)
               stopped twice because the route around the held trunk ran    first and alone with M2 to M4 obstructed but
               about 24 times slower.                                       for pin windows (stage ``8_trunk``), and the
                                                                            other nets route in a new session; the
                                                                            slowness came from the router's state within
                                                                            a session. A bottom routing layer of M5 and
                                                                            a reroute of the trunk among the kept wires
                                                                            failed (no pin path; lost patches)
RV-25 serious  M9 pads past a strap end (RV-23): three rail stacks of the   Grid of ``94717dc`` through a full run       Run 15: pdn stage (644 stacks, 3
               topmost VSS tie left 31 nm M9 stubs (M9.L.1), found by a                                                  short of strap ends, 0 pads past
               further drc draw; sign-off's draw covers 56 of the 276                                                    one); sign-off ``drc`` and further
               windows                                                                                                   draws on run 15's GDS
===== ======== ============================================================ ============================================ ==================================

On run 15, RV-24 stays open: the rule report finds 159 pieces (632 on
run 14), 64 of them left by the route, mostly pin access just over the
report's 0.5 um allowance inside the trunk pins' windows, and 95 added
by the change order's routing of its touched trunk nets, 49 of them on
``net6843``, which the global router keeps below M5 because it also
clocks a scan flop. The trunk change costs 1.7 ps of setup at SS, 2.7
ps of port register skew and 7 ps of clock pin slew at TT, all inside
their bars. RV-25 is closed at its cause: the grid has no pad past a
strap end and its stage fails on one, sign-off's ``drc`` passes and so
do 25 further draws, which checked 196 of the 276 windows
(71.0%); the 90% coverage aimed at was not reached, because the draws
favour windows with standard cells, and that stays open
(``drc_window_coverage`` in ``signoff/pending``).

7 Findings from the review of release 1.2
=========================================

Release 1.2 (run 15) was read against the requirements' wording of the
clock trunk rule, which excepts only pin vias, and against the causes of
run 15's remaining pieces. The record of runs 16 and 17
(``runs/run16_trunk.rst``) holds the trials and the before-and-after
tables.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-26 serious  The rule report admitted any wire of M1 to M4 up to 0.5 um   Below M5 only a pin's via stack is admitted: Run 15's databases under both
               within 0.5 um of a pin of the net, so a 0.45 um jog beside a the vias, and lower metal on a via no longer readings (final: 159 and 1,546
               pin passed, no run gave the admitted count, and the router's than the layer's minimum-area pad (0.041 to  pieces); failure case
               patches were not read.                                       0.105 um); patches are read; every run       ``rule_report_trunk_jog.sh``
                                                                            prints the admitted count and the longest
RV-27 serious  Stage ``8_trunk`` opened M2 to M4 0.2 um round the whole pin Windows round each pin's access point (0.10, Trials on run 15's global route;
               shape, and the trunk ran along the pins.                     0.10, 0.16 um): 1,399 to 469 pieces after    run 16 (stopped on DRT-0206);
                                                                            the trunk route, but markers left on ``clk`` back to whole-pin windows from
                                                                            that the full route could not mend           ``9b27d68``
RV-28 serious  Trunk nets that also clock a register or a gate; the global  The tree stage moves each such sink to a     Runs 16 and 17, tree stage (7
               router takes such a net for a leaf net (``net6843``, one     twin of the net's driving buffer, again      nets, 15 sinks moved, 0 left)
               scan flop, 49 pieces on run 15).                             after the clock net repair, and fails on any
                                                                            left
RV-29 serious  The change order routed 17 trunk nets again without the      Wide clock buffers are upsized and every     Change order log of the trial
               trunk's obstructions (95 pieces), and the full route ripped  memory gets a clock buffer of its own at the  build and of run 17
               up trunk wires (10 detours).                                 tree stage; holding the trunk as special
                                                                            wiring through the full route stopped the
                                                                            router (DRT-0218) and is not used
===== ======== ============================================================ ============================================ ==================================

RV-26 is closed: the report reads the rule as worded, and its failure
case fails the jog that the old reading passed. RV-28 is closed: the
tree stage of runs 16 and 17 moved 15 sinks off seven trunk nets and
left none, and the stage fails on any. RV-29 is closed for the change
order, which touched no trunk net on the trial build, and stays open
for the full route, which added about 20 pieces away from the pins;
holding the trunk through it stopped the router. RV-27 stays open:
windows round the access points cut the trunk stage's pieces from 1,399
to 469, but run 16's full route stopped on DRT-0206, and the flow is
back to whole-pin windows. The rule stays in ``signoff/pending`` with
the trial build's 1,424 pieces under the new reading.

8 Findings from the review of what landed through run 17
========================================================

The flow that ran runs 16 and 17 was read against the requirement that
the head signs off from a clean build, against the setup slack it lost
since run 15, and against the README's wording of the block's status.
The record of runs 17 and 18 (``runs/run18_release.rst``) holds the
runs, the path table and the trunk figures.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-30 serious  The head's flow had never run to sign-off from an empty      Runs 17 (``566a28a``) and 18 (``d17ca23``)    Runs 17 and 18, ``make signoff``
               build folder; its only evidence was a trial build that held  each built by ``make signoff`` from a clean  from clean clones, 8 threads
               another run's stages.                                        clone with an empty build folder
RV-31 serious  Setup at func SS fell from +14.29 ps (run 15) to +6.42 ps    Each memory clock pin gets its own buffer    Path table of runs 15, 17 and 18
               with no cause named.                                         again, and the clock net repair's buffers on (record, section 2); run 18's
                                                                            the memory clock paths take BUFx6f in SLVT   sign-off
RV-32 moderate The README called the block signed off while the             The README gives sign-off's verdict and says README status and open items;
               requirements count the job done only with all three rules    plainly that the job is not done while the   ``rule_clock_trunk`` row in
               met.                                                         trunk rule misses; the rule's row gives run  ``signoff/pending``
                                                                            18's pieces by place, layer and length
===== ======== ============================================================ ============================================ ==================================

RV-30 is closed: run 17 (``566a28a``) and run 18 (``d17ca23``) each ran
from a clean clone and an empty build folder through ``make signoff``,
and both read SIGNOFF FAIL only on the committed views, which release
1.3 then renewed from run 18. RV-31 is closed: the lost setup was level
file 0's clock, 20.2 ps late on a shared buffer behind an LVT repair
buffer; with a buffer for each pin and the repair buffers in SLVT, run
18 reads +11.41 ps at func SS, with clock pin slew at TT (21.6 ps) and
port register skew at SS (25.94 ps) better than run 15's. RV-32 is
closed: the README gives sign-off's verdict and says that the job is not
done while the trunk rule misses, and the rule's row gives run 18's
1,469 pieces by place, layer and length, with the attempts on record.

9 Findings from the review of the change order plan
===================================================

The plan for alert reason bit 3 as a change order on release 1.3's
routed database was read against the requirements' form for a change
asked for as an ECO. The record of the change order
(``runs/eco1_release.rst``) holds the runs.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-33 serious  The change order's configuration cannot include the block's: The change order's configuration includes    ECO sign-off: bench log names the
               ``design`` and ``[files]`` would be set twice, and left out, only the locked limits and the feed points,  files under ``build/eco1/src``;
               bench, coverage, mutants and ``rtl`` would read the frozen   with a design file of its own for the        ``rtl`` against the patched copy
               RTL, where bit 3 is 0.                                       patched copy and files in ``build/eco1``
RV-34 serious  A start cell resized by a repair round is left free and      Every start cell is locked around            ``3_physical`` log (start cells
               moves at legalization, failing ``placement`` and             legalization; a start cell may only change   moved 0); ECO sign-off
               ``cells_moved``.                                             Vt at the same width, and more drive comes   ``cells_moved``
                                                                            from new buffers on free sites
RV-35 moderate A trunk wire moved by the change order's router is not seen  ``scripts/trunk_wires`` compares every trunk ``trunk_wires`` on the change
               by a before-and-after count, and clearing every wire on      net's wires with the start; only the nets    order's database; failure case
               DRT-1231 reroutes the whole block.                           named by DRT-1231 are cleared                ``trunk_wires_moved.sh``
RV-36 moderate A new bench run would pass the bench's limit of twelve runs. Bit 3 is checked inside the refill,           Failing lines of the three runs on
                                                                            backpressure and random runs                 the frozen RTL; ECO sign-off bench
RV-37 moderate A committed netlist; the requirements keep netlists out of   Only the abstract and the three timing       ``[[rebuilt]]`` of the change
               the repository.                                              models of the change order are committed     order's configuration
===== ======== ============================================================ ============================================ ==================================

RV-33, RV-34, RV-36 and RV-37 are closed on the change order's run on
release 1.3's database (run 18): its sign-off read the patched copy
(bench logs under ``build/eco1/src``, ``rtl`` 7,001 of 7,001 registers),
no start cell moved (``cells_moved`` 0), the three runs fail on the
frozen RTL and pass on the patched copy, and only the abstract and the
models are committed. RV-35 is closed for the trunk (``trunk_wires``
passes, its failure case fails a shifted ``clk``; DRT-1231 did not
occur), while the router moved 8 neighbouring signal nets, so the
goal ``nets_rerouted`` reads 34 against 26 and stays open.

10 Findings from the review of what landed through release 1.4
==============================================================

What landed through ``45d49ca`` and the plan for release 1.5 were read
against the requirements and the installed tools. The record of run 19
(``runs/run19_release.rst``) holds the runs.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-38 serious  ``make signoff`` had never run end to end with the change    Run 19 is ``make signoff`` on a clean clone  Run 19's record, sections 1 and 4
               order: release 1.4's verdicts came from run 18's build       with an empty build folder, through the
               folder.                                                      block, its sign-off, the change order and
                                                                            its sign-off
RV-39 serious  The change order's detailed route moved eight nets that it   Every routed net that the change order does  Run 19's change order made again
               did not clear, among them a clock leaf and two scan enable   not clear is held as FIXED wiring through    with ``71eda73``: 0 markers, no
               nets (``nets_rerouted`` 34 against 26).                      its route; a held net named in a marker is   uncleared net moved
                                                                            cleared on the next attempt                  (``wire_changes``);
                                                                                                                         ``nets_rerouted`` 33 (open)
RV-40 moderate The change order's estimate counted only the copied cones'   The patch stage counts every net whose pins  ``2_patch.estimate.txt`` of run 19
               nets (13), while 23 nets had changed pins.                   it changes, by kind, and the physical stage  (26 nets by kind) and the physical
                                                                            prints the estimate beside what it routed    stage's table beside it (30
                                                                            and changed                                  routed, 33 changed)
RV-41 serious  The trunk pins' connections were left to the router: 1,451   A script replaces the router's wiring below  Trial on the trunk stage's
               of run 18's 1,469 pieces lie at the pins.                    M5 at each trunk pin by a stack of one pad a database of runs 18 and 19 (run
                                                                            layer (``flow/stacks.py``), tried on the     19's record, section 3): 151
                                                                            trunk stage's database                       pieces, withdrawn before the full
                                                                                                                         route
RV-42 moderate The full route changed trunk nets that the trunk stage had   The trunk nets are held as FIXED wiring from Run 19: 0 markers, ``trunk_wires``
               finished (12 of 280 on run 18, 34 pieces added).             the trunk stage on; the route stage fails on between the trunk stage and the
                                                                            an unheld trunk net                          final database PASS (0 of 280
                                                                                                                         changed; run 18: 12), 1,435 pieces
RV-43 serious  No site puts both pins of a tree buffer on M1 tracks, so a   V1 at the pin's centre, V2 on the nearest M3 ``stacks:`` lines of the trial:
               search for exact alignment finds no site.                    track, every shape within the report's pad   1,345 stacks, 1,315 of them one
                                                                                                                         pad a layer, longest M2 0.046 um
RV-44 serious  Cells placed for their stacks are moved again by later       The stacks are written after the trunk       Trial: stacks written after the
               legalization before the stacks are written.                  route, on the final placement of the tree;   trunk route on the final
                                                                            no cell moves                                placement, 0 cells moved, 0 open
                                                                                                                         pins
RV-45 moderate A 3 nm track criterion is stricter than the report and fails Criteria from the report's pads, and stacks  Trial: ``check_drc`` 0 markers
               by row; abutting buffers' stacks would short on shared       of different nets kept apart by the layers'  with the stacks; 92 pins left to
               tracks.                                                      spacing                                      the router
RV-46 moderate The clock port move rested on a misread piece: the report's  The clock port stays on M4 where it is       Run 19's rule report: first piece
               first piece is a root cell's pin connection, not the port.                                                ``clk M4 0.141 um at 5.856
                                                                                                                         55.728``, the root buffer's pin
                                                                                                                         connection; port unchanged
RV-47 moderate The change order's hold was to be tried first inside a long  The hold was tried with the change order's   Two trials on run 18 before run 19
               clean run with no margin against its goal.                   stages alone on run 18's build folder before (``runs/eco1_hold.rst``); their
                                                                            run 19                                       sign-off did not finish and missed
                                                                                                                         the shorts that run 19 found
RV-48 minor    Run 19 could be killed or redone by accident: a release run  The change order's folder follows ``BUILD``; Run 19's record: change order in
               was killed beside other runs, and the change order's folder  the draws ran after run 19's block, two at a ``build/run19/eco1``; draws after
               was fixed at ``build/eco1``.                                 time                                         the run, two at a time
===== ======== ============================================================ ============================================ ==================================


RV-40, RV-42, RV-46 and RV-48 are closed on run 19: the estimate names
26 nets by kind before the physical stage and the stage reports what it
routed and changed beside it, no trunk net changed between the trunk
stage and the final database, the clock port stayed where it was and
the report's first piece is the root buffer's pin connection, and the
change order wrote ``build/run19/eco1``. RV-43 to RV-45 are closed for
the trial, whose stacks fit one pad a layer at 1,315 of 1,437 pins
with no marker and no cell moved; RV-41 stays open, since the trial
left 151 pieces and the flow does not use it. RV-39 is closed at its
cause: no net that the change order does not clear moves, and the
nets that must move because a new cell lies under their wires are
cleared by name, while the goal ``nets_rerouted`` reads 33 against 26
and stays open. RV-47 is closed with a finding of its own: the trials
on run 18 passed the stage's own comparison but their sign-off did not
finish, so the shorts between held wires and the new registers were
first seen on run 19. RV-38 stays open: run 19's clean ``make signoff``
signed the block off after its views were renewed, but its change order
failed sign-off, and the change order of release 1.5 was made again on
run 19's build folder with the fix.

11 Findings from the review of release 1.5
==========================================

What landed through ``f3fbb49`` and the plan for release 1.6 were read
against the requirements and the installed tools (RV-49 to RV-61), and
the trials of this work added RV-62 and RV-63. The record of run 20
(``runs/run20_release.rst``) holds the runs.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-49 serious  The change order's new cells cover held wires: on run 19     Each new cell takes the nearest free site    Change order trials on run 19's
               ``covered_nets`` names 7 nets over the 8 placed cells, which where no held net's M1 or M2 metal, patches  final database (the same as run
               must be cleared, so ``nets_rerouted`` reads 33 against 26.   included, lies within spacing of its pins    20's): first, 2 cells moved, 0
                                                                            and obstructions (``eco/clear_sites.py``);   covered nets, 26 nets, 0 markers,
                                                                            the stage fails on a covered net             sign-off routing failed on one M2
                                                                                                                         corner spacing; second, with the
                                                                                                                         corner spacing, 0 covered nets, 26
                                                                                                                         nets rerouted, routing, lvs and
                                                                                                                         frozen pass; run 20's own change
                                                                                                                         order (7f43a9d, before the fix)
                                                                                                                         failed sign-off's routing on the
                                                                                                                         same corner spacing with 26 nets
                                                                                                                         rerouted (open)
RV-50 serious  A route change was judged without finishing its sign-off:    Each trial finishes the sign-off checks that The trunk trial's full route
               the hold trial on run 18 passed the stage's comparison, its  it can break before the clean run is judged, stopped on DRT-1231 before the
               sign-off did not finish, and run 19's change order then      and a release comes from one clean run of    clean run, so the stacks were
               failed on shorts.                                            both configurations                          withdrawn; the change order's
                                                                                                                         trial found the corner spacing in
                                                                                                                         its sign-off before run 20's
                                                                                                                         change order ran, but run 20 had
                                                                                                                         started; no release without a
                                                                                                                         clean pass (open)
RV-51 serious  92 trunk pins have no stack on run 19's trunk database, and  Up to three passes after the trunk route     Trunk trial: blocked pins 123, 86,
               no cell was moved for them.                                  move each cell with a blocked pin to the     79, then 76 after three passes and
                                                                            nearest free site where its stacks clear and 162 moves; not zero, and the
                                                                            route its trunk nets again (``flow/stacks.py stacks are out of the flow (open)
                                                                            free``, step ``move``)
RV-52 moderate Router groups below M5 away from any pin had no known cause: Cause: the router's M4 jogs between two M5   Trunk trial: the stacks replaced
               the stacks kept 12 such groups on run 19's trunk database.   tracks of a net inside the pin windows (one  10 of run 19's 12 jogs by M6
                                                                            was the clock port's access); the stacks     bridges (2 left where no bridge
                                                                            replace each by an M6 bridge                 clears; the clock port's access
                                                                                                                         stays)
RV-53 moderate The stacks add trunk wire whose effect was not measured: 591 Trunk wire by layer and SS arrivals with and Trunk trial: M5 +287 um, M6 +223
               M6 bridges and 87 M5 patches.                                without the stacks                           um, 999 more VIA56, mean arrival
                                                                            (``scripts/trunk_figures.tcl``), M6 and M7   +1.6 ps (clk_core) and +2.3 ps
                                                                            use after the full route                     (clk_ctrl), spread not wider; the
                                                                                                                         full route's M6 and M7 use was not
                                                                                                                         measured, since it stopped
RV-54 serious  A move step before the trunk route finds no blocked pin,     The moves are made on the trunk route's      Trunk trial: three passes on the
               since the join form needs the other nets' routed trunk and   result and the moved cells' trunk nets are   trunk route's result moved 81, 45
               the pin's own net's routed M5.                               routed again                                 and 36 cells
RV-55 serious  The rule report admits stacks whose merged metal passes a    The report merges each net's touching wires, ``rule_report_staggered_stack.sh``
               pad: each lower shape was measured alone, so 30 of the       patches and via landings a layer; the stacks fails the merged 0.124 um M4; run
               trial's stacks passed with a 0.124 um merged M4.             take a position only if its merged metal     19's final database reads 1,516
                                                                            fits the pad                                 (old reading 1,435); the stacks
                                                                                                                         take one pad a layer by the merged
                                                                                                                         reading (1,361 of them, longest M4
                                                                                                                         0.100 um)
RV-56 serious  The change order's trial would run on a database that run 20 The change order's trial runs on the final   The change order's trials ran on
               will not have (stacks, moved cells, every signal net routed  database of the trunk trial                  run 19's final database, which run
               again).                                                                                                   20's block repeats byte for byte
                                                                                                                         up to the trunk stage (``cmp``)
                                                                                                                         and in its verdict
RV-57 moderate The trunk stage's gate and the full route's bar disagree,    ``8_trunk`` is a make target of its own; it  ``make trunk`` and ``make trunk-
               and the trial cannot stop at the trunk stage.                fails on a marker or an open pin and names   stacks-trial``; the trial's log
                                                                            every pin left without a stack with its      names every pin left without a
                                                                            blocker                                      stack with its blocker (76)
RV-58 moderate The hold repair's fallback after DRT-1231 destroys the held  The fallback clears only ROUTED wiring; the  ``eco_trunk_changed.sh`` (fallback
               trunk and routes it again among the other nets.              step fails if a trunk wire changes or the    keeps the 280 FIXED trunk nets,
                                                                            pieces rise (failure case                    fails on a changed or added trunk
                                                                            ``eco_trunk_changed.sh``)                    wire); run 20's hold repair: 280
                                                                                                                         trunk nets compared (19,339
                                                                                                                         shapes), 0 changed, 1,516 pieces
                                                                                                                         before and after, 0 markers, no
                                                                                                                         fallback
RV-59 moderate Run 20's DRC draws would be pooled with run 19's, though     Run 20's draws are counted alone, with the   Run 20's draws counted alone: 145
               every window differs between the runs.                       share of stacked trunk pins in checked       of 276 windows (52.5%), all pass;
                                                                            windows                                      160 with run 19's draws on the
                                                                                                                         same layout; no stacks in run 20,
                                                                                                                         so no stacked pin to count
RV-60 minor    The trial's sign-off left out placement and the rule checks, The trial runs placement, routing, lvs, drc  The change order's trials ran
               though the stage moves cells.                                and timing with its own ``--out``, and the   placement, routing, lvs, drc and
                                                                            rule report and ``trunk_wires``              timing (and frozen and goals on
                                                                                                                         the second); the trunk trial's
                                                                                                                         sign-off did not run, since its
                                                                                                                         route stopped
RV-61 minor    The per-site cover test did not see the router's patches,    ``eco/covered_nets.py`` reads the patches as ``covered_nets_cell_on_wire.sh``
               since it walked wire paths only.                             the rule report does; failure case           fails a cell on a drawn patch; the
                                                                            ``covered_nets_cell_on_wire.sh`` draws one   trials read 55,543 patches on M1
                                                                            on a new cell's pin                          and M2
RV-62 serious  The trunk trial's stacks put V1 at the middle of the pin's   Stacks withdrawn from the flow. With V1 on   Trunk trial's full route log
               tallest M1 bar, which need not be one of the router's access the router's preferred access point alone,   (record of run 20, section 2)
               points: the full route stopped on DRT-1231 at                750 of 1,437 pins take a stack of one pad a  (open)
               ``clkbuf_leaf_1_clk/Y`` with the stack held.                 layer on run 19's trunk wiring, so a next
                                                                            attempt needs every access point of the pin
RV-63 serious  The change order's cover test took two shapes facing each    Corner-facing shapes keep the layer's corner First change order trial's sign-
               other across a corner as clear at the minimum spacing (0.018 spacing in the cover test                    off: ``Corner Spacing/M2`` at
               um), while M2's corner spacing is 0.020 um: a held via       (``eco/covered_nets.py``), and a cell with   153.532 66.591; with the fix the
               landing 0.018 um above and 0.011 um beside a moved           no clear site within 10 um stays at the      cover test names that net on the
               register's obstruction passed it and failed sign-off's       placer's site with its covered nets cleared  first trial's database, and the
               routing check.                                                                                            second trial 0 covered nets, 26
                                                                                                                         nets rerouted, routing, lvs and
                                                                                                                         frozen pass
===== ======== ============================================================ ============================================ ==================================

RV-52, RV-54, RV-55, RV-57, RV-58, RV-60 and RV-61 are closed: the
router's M4 jogs inside the pin windows were the cause of the groups
away from the pins, the moves run on the trunk route's result, the rule
report reads merged metal and a staggered stack fails it, the trunk
stage and its trial are make targets of their own, the hold repair's
fallback keeps the FIXED trunk and fails on a change, the change
order's trials ran the checks that a move can break, and the cover
test reads patches. RV-53 and RV-56 are closed for the trials: the
stacks' wire and arrival figures are measured on the trunk stage, and
the change order's trials ran on the database that run 20's block
repeats. RV-63 is closed on the second change order trial. RV-49 and
RV-50 stay open until a clean run's change order signs off with the
fix. RV-51 and RV-62 stay open with the trunk rule (RV-41), since the
stacks are out of the flow. RV-59 is answered by run 20's draws, which
are counted alone. RV-38 stays open: run 20 is one clean ``make
signoff`` of both configurations, but its change order failed sign-off
on the fault that RV-63 names.

12 Findings from the review of release 1.6 and of the twelfth trunk attempt
===========================================================================

The plans of release 1.6 and of the twelfth attempt at the trunk rule
were read against what landed through ``9e7e776`` (RV-64 to RV-68), and
run 21 and the trunk trial added RV-69 to RV-72. The records are
``runs/run21_release.rst`` and ``runs/trunk12_trial.rst``.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-64 serious  The change order cannot read SIGNOFF PASS in ``make          ``rebuilt`` is the one failure expected of   Run 21's change order: SIGNOFF
               signoff`` before its views are committed: they are compared  the change order in ``make signoff``; the    FAIL on ``rebuilt`` alone (29
               with release 1.5's, made with no cell moved, so run 21's     release commit holds run 21's views, and     passed); on the release commit
               change order fails ``rebuilt``, and a rule that any failure  ``--record`` and ``--release`` on it,        ``a998d21`` both configurations
               needs a further clean run would repeat run 21 to the same    rebuilding no stage, carry the verdict       read SIGNOFF PASS under
               end.                                                                                                      ``--record`` and ``--release``
                                                                                                                         (closed)
RV-65 serious  The confirming run tested only the preferred access point,   Two confirming routes: the stack at          Both routes passed that pin and
               while most stacks stand on other ones.                       ``clkbuf_leaf_1_clk/Y`` on a non-preferred   stopped at the next stacked pin
                                                                            access point, and on the preferred one       whose V1 is off its access points;
                                                                                                                         new stacks on the trunk route: 248
                                                                                                                         on the preferred access point, 712
                                                                                                                         on another (closed)
RV-66 serious  The trunk trial (about 3.5 hours) and run 22 (about 3 hours) Run 22 starts only on a trial that passes,   The trial stopped at the hold
               do not fit in one stretch of machine time beside each other. as the first job of a stretch of its own     repair, so run 22 was not started
                                                                                                                         (answered)
RV-67 serious  A flow change of other work could land between run 21 and    The trunk work stayed on a branch of its own ``git diff 9e7e776 a998d21``:
               its release commit, which would then hold stage inputs that  until the release commit was on main; the    three timing models of
               did not build its views.                                     release commit changes views only            ``views/eco1`` and nothing else
                                                                                                                         (closed)
RV-68 moderate The trial's full route would route the router's own trunk,   The stacks database is copied over the trial Trial's full route: 280 trunk nets
               since the moves and stacks wrote a database beside the trunk folder's trunk stage database before the     held FIXED, 93 pieces after the
               stage's.                                                     full route                                   route, the stage's count with the
                                                                                                                         stacks (closed)
RV-69 serious  The eleventh attempt's stacks took V1 from the pin's shape:  Stacks start only from the pin's access      Trial: 0 V1 off an access point,
               100 of its 1,361 V1 stood on none of the pin's access        points as the pin access step stored them    the full route took the 1,379
               points, and the router's own wiring had none.                (``flow/stacks.py``); join and check fail on stacks with 0 markers and no
                                                                            a V1 off them; failure case                  DRT-1231 (closed)
                                                                            ``stacks_v1_off_access_point.sh``
RV-70 serious  The hold repair's fallback, which routes every signal net    None in this work; the trial's record names  Trial's hold repair: the fallback
               again around the held trunk, had never been routed with the  the markers                                  left 144 markers after 20
               trunk held: ``eco_trunk_changed.sh`` clears and compares                                                  iterations, with the trunk
               without routing.                                                                                          unchanged (open)
RV-71 serious  The trial's hold repair stopped its incremental route on     None in this work                            Trial's hold repair log (open)
               DRT-1231 at a flop's scan enable pin, which is no trunk pin
               and did not move, and whose access points and wiring are the
               router's own.
RV-72 minor    Run 21's placement database differs from run 20's:           None needed: the tree stage puts both back   ``cmp`` of run 21's databases with
               ``optimize_mirroring`` mirrored a different one of two level in their rows' orientation                   run 20's: the same files from the
               store buffers.                                                                                            clock tree on; the GDS differs
                                                                                                                         only in 199 time stamps (answered)
===== ======== ============================================================ ============================================ ==================================

RV-38, RV-49 and RV-50 are closed on run 21: it is one clean ``make
signoff`` of both configurations (RV-38), its change order placed the
new cells clear of held wires and routed 26 nets, the goal, with
sign-off's routing passing (RV-49), and release 1.6 was made only after
that clean run and its fix's trial had passed their checks (RV-50).
RV-62 is closed by RV-65 and RV-69: the cause of DRT-1231 is confirmed,
and the trial's full route took every stack on an access point. RV-51
stays open with the trunk rule (RV-41): the moves now end on their own, but 58
pins keep the router's wiring. RV-64, RV-65, RV-67, RV-68 and RV-69 are
closed, RV-66 and RV-72 are answered, and RV-70 and RV-71, found by the
trial's hold repair, stay open with the trunk rule.

13 Findings from the review of the twelfth attempt's sign-off plan
==================================================================

The plan to carry the twelfth attempt's stacks through the hold repair
and sign-off was read against what landed through ``55419d3`` (RV-73 to
RV-78), and its trials added RV-79 to RV-82. The record is
``runs/trunk12_signoff.rst``.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-73 serious  An edit to ``flow/route.tcl`` in a trial's checkout makes    Each trial is built from a checkout of its   Trial A: stage hashes of
               make route the trunk again over stacks copied onto the trunk own at a fixed commit; trial B runs the      ``1_synth`` to ``9_route``
               stage database, and the later stages then run on the         stacks inside the trunk stage, so make       unchanged, ``8_trunk.odb`` the
               router's own trunk.                                          builds them itself                           twelfth trial's stacks database,
                                                                                                                         93 pieces in the full route's
                                                                                                                         report; trial B: the stage built
                                                                                                                         its stacks, 87 pieces in the full
                                                                                                                         route's report (closed)
RV-74 serious  The change order has no net to spare for a DRT-1231 answer:  Wire joints on pin shapes away from access   Trial A's change order: 26 nets, 0
               clearing the stopped pin's net makes 27, and at a trunk pin  points are joined before each route attempt; markers, no joint left to join;
               the cleared net's stacks go with it.                         at a trunk pin the change order stops and    trial B's: 26 nets, 0 markers,
                                                                            names the pin                                goals 9 of 9 (closed)
RV-75 serious  ``rebuilt`` fails by construction on a trial whose block     ``rebuilt`` is the one failure expected of   Trial B's change order: SIGNOFF
               differs from release 1.6's.                                  the trial's change order and of run 22       FAIL on ``rebuilt`` alone, 29
                                                                            before its views are committed               passed (answered)
RV-76 serious  Run 22 needs about four hours with the stacks, more than     Run 22 starts only with its stage times      Not started in this work: the
               a late start leaves.                                         plus half an hour left before the            trials took the stretch (open)
                                                                            eight-hour stop
RV-77 moderate Reproducing the stop through the route step runs the         The route step keeps ``10_eco_stop.odb`` at  The route alone on the stop's
               fallback each time, for about an hour.                       a DRT-1231 stop and fails; the fallback is   database stopped at the same pin
                                                                            removed                                      in 6 min 31 s; after the joins it
                                                                                                                         ran clean (closed)
RV-78 moderate Stack changes tried on the trunk stage alone could reach     Only files whose trial passed enter main     The trunk stage trial of the
               run 22 untried.                                                                                           record's section 5 (7 pieces)
                                                                                                                         and its merge stay on branches
                                                                                                                         ``trunk14`` and ``trunk15``; main
                                                                                                                         takes trial B's files (closed)
RV-79 serious  The hold repair's incremental route stops on DRT-1231 where  ``flow/pin_joints.py`` joins such pieces     Route alone on the stop's
               a kept wire ends on a pin's M2 bar inside a worker that      before the hold repair's and the change      database: DRT-1231 at the flop;
               holds none of the pin's access points; 43 such joints on     order's routes and fails on any other joint  the same after the joins: 0
               the twelfth trial's full route, 47 on run 21's final         on a pin shape away from the access points;  markers; trial A's hold repair: 0
               database, all on SDFHx1 D, SE and SI bars at gcell edges.    failure case ``pin_joints_split_on_pin.sh``  markers (closed)
RV-80 serious  The stacks' connectivity walk read 11 trunk nets as joined   Stacks land on wires and vias only, a new    Twelfth trial's stack database:
               that the extraction left in two parts: a stack met the       wire is written only where the net has none, the check names the 11; trial B's
               router's M5 through a patch alone, or an M6 bridge over the  and the stack check orders the wiring as the trunk stage: 0 (closed with
               net's own M6 closed a loop; sign-off's parasitics check      extractor does; failure case                 trial B's sign-off)
               failed trial A.                                              ``stacks_patch_joint.sh``
RV-81 minor    ``make -n`` lists every stage, since each stage's hash       The stage hashes are computed by their make  Trial A's hash targets (answered)
               target runs on every call, so it cannot show that a trial    targets and compared, which is what make
               starts at the stage wanted.                                  does before a build
RV-82 minor    Comments in ``flow/route.tcl`` are inputs of the global      None needed: the rebuilt stage gave the      ``cmp`` of trial B's
               route, so trial B built that stage again.                    same file                                    ``8_grt.odb`` with run 21's: the
                                                                                                                         same file (answered)
===== ======== ============================================================ ============================================ ==================================

RV-70 is closed: the fallback is removed, and the stop it answered is
fixed at its cause (RV-79). RV-71 is closed by RV-79. RV-41, RV-51 and
RV-76 stay open with the trunk rule until run 22, a clean run of the
head, signs off with the stacks.

14 Findings from the review of the plan for release 1.7
=======================================================

The plan for run 22, release 1.7 and the last trunk pieces was read
against what landed through ``7c12108`` (RV-83 to RV-88). The records
are ``runs/run22_release.rst`` and ``runs/trunk12_last_pieces.rst``.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-83 serious  Sign-off names its files ``build/$build/...`` and            Every run is built in ``build/<name>`` of    Run 22, built in ``build/run22``
               ``signoff.mk`` passes ``-D build=$(notdir $(BUILD))``, so a  its own checkout, with ``build`` a link to   of its clone: every check of both
               run built in a folder outside the checkout's ``build``       an empty cache folder                        configurations read its files
               fails every check that reads the netlist, database, GDS or                                                (closed)
               views, about 2 h 15 min in.
RV-84 serious  ``scripts/rule_report`` is an own check of both              The rule report and ``rebuilt``, before a    Run 22: ``rebuilt`` and the rule
               configurations and fails on any trunk piece, so a run held   run's views are committed, are the expected  report (87) the only misses of
               to ``rebuilt`` as its one miss fails, and no trial enters    misses of a run and of a trial; any other    both configurations; trial D's
               main.                                                        failure is fixed at its cause                block: ``rebuilt`` alone (answered)
RV-85 serious  Run 23, started as soon as any trial enters main, would      Run 23 waits until the trial in main reads   Run 23 not started in this work;
               spend a machine's first four hours on a known figure, and    0, or trial D is closed without reaching it  trial D reads 0 (open)
               a later trial at 0 would have no run to release it.
RV-86 moderate Fixed thread counts put the jobs over 15 cores: the four     Run 22 at 8 threads, trial D at 4 on the     Stated in each record; sign-off,
               2-thread timing sessions of ``flow/backend.mk`` and the      trunk stage and at 6 for its later stages,   which takes the machine's cores,
               change order's ``ECO_THREADS`` ignore ``THREADS``.           only while no other trial ran;               brought the load to about 20, and
                                                                            ``ECO_THREADS`` set on the command line      one ``--release`` run was killed
                                                                                                                         for memory and run again (open)
RV-87 moderate A stage whose recipe fails or is killed after writing its    A stage's hash is set aside while its        ``stage_interrupted.sh``: 2
               database counts as built: the tree, trunk, full route and    recipe runs and put back after its last      floorplan sessions with the
               hold repair stages write their databases before their own    check, so a stage without one is rebuilt;    guard, 1 without it; on branch
               checks, and the Makefile has no ``.DELETE_ON_ERROR``.        no stage hash changes                        ``trunk17`` with trial D (open)
RV-88 moderate ``CLOCK_TRUNK`` is made in ``flow/backend.tcl``, an input    Trial D changes only ``flow/stacks.py`` and  Trial D's ``8_grt.hash`` and
               of the tree stage, and only when absent, so a change to the  its cases, so it starts from run 21's        ``8_grt.odb`` the same as trial
               trunk's routing rule takes effect only from a new tree.      global route with trial C as its reference   C's (closed)
===== ======== ============================================================ ============================================ ==================================

RV-76 is closed: run 22 started first, at the start of a working
stretch, and ended within it. RV-41 and RV-51 stay open with the trunk
rule.


15 Findings on the ageing mend, runs 23 and 24
==============================================

The ageing scrub was read against the refill rule of the requirements,
the interface manual against the RTL, and runs 23 and 24 against
sign-off (RV-89 to RV-94). The records are ``runs/run23_signoff.rst`` and
``runs/run24_release.rst``.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-89 serious  An event on a level record at the scrub's read edge (a write The update stage writes the slice saturated  Ageing test, eight edge cases:
               of any field) or at its write edge (a read, a failing        into a record that it read at an age of      seven fail on the RTL before
               event's among them) dropped the scrub's write, and the scrub 32,768 or more, unless the event finishes an 7f42a28 and pass on it; run 23
               went on to the next row, so such events in every pass left   order, and the scrub drops its write only    (closed)
               an exhaustion unsaturated, and a same-size add matched it    when an event writes that record's slice at
               65,546 coarse units later, once the time field had wrapped.  its read edge (7f42a28); interface manual,
                                                                            section 6
RV-90 minor    The interface manual left open the edge at which a core      Stated in sections 6, 7.3, 8.1 and 8.2 of    Each statement read against the
               reset takes effect, the first acceptance edge, the first     the interface manual and in the integration  RTL and seen in a directed Icarus
               ctrl_phase cycle, the clk_ctrl edge of a control reset,      datasheet's reset table (2d5644d)            simulation that is not kept; the
               HIDDEN_THRESHOLD's width, a SNAPSHOT write with clear                                                     bench does not check the WINDOW
               strobes, the add from which a new WINDOW applies and the                                                  edge (answered)
               edge that loads the local time.
RV-91 moderate Trial D's flow (router jogs laid on one M5 track, a blocking None yet: runs 23 and 24 are built with the  Run 24's rule report: 123 pieces
               M5 run laid a track aside) and the stage guard of RV-87 were flow of main, which writes the stacks of run (open)
               kept on branch trunk17 only, and that branch is not in the   22
               repository.
RV-92 serious  The eco stage's clock step took every clock net over 54 ps   Trunk nets are held as routed, and one over  Run 23's eco stage: the net held,
               at TT for a leaf, so on run 23 it gave a trunk net (57.4 ps  sign-off's 60 ps stops the stage (ce9df16)   0 trunk nets routed again, 123
               at a clock buffer input) a twin, and the router laid three                                                pieces before and after (closed)
               trunk nets again without stacks: 155 pieces against 124, and
               the stage stopped.
RV-93 serious  The functional constraints give the scan ports a budget, so  The eco stage takes the scan ports in and    Run 24: 43.5 ps at SS, sign-off's
               sign-off counts each chain's first and last flops as port    moves a register clocked late onto a leaf of clocks passes; the own check's
               registers, but the eco stage's port register set left the    the same branch near the mean (6de6cce); the scan group reads the chain head
               scan ports out and mended only early registers, and the own  own port_skew check reports a scan group     (closed)
               port_skew check has no scan group. Run 23's chain 14 starts  (b9ca872)
               on a late leaf: 72.7 ps after the mean at SS.
RV-94 moderate On run 23's block two new registers of the change order      The clear-site search reaches 30 um, nearest Run 23's block: the two registers
               found no site clear of held M2 within the clear-site         first (ea1379b)                              move 11.2 and 12.5 um, 25 nets;
               search's 10 um, so five held nets were cleared and routed                                                 run 24's change order: 25 nets,
               again: 30 nets against the goal of 26.                                                                    goals pass (closed)
===== ======== ============================================================ ============================================ ==================================

RV-85 is answered by runs 23 and 24, which were made for the ageing mend
with the flow of main. RV-87 stays open without a fix in the repository.

16 Findings on the trunk rule after the ageing mend, run 25
===========================================================

Run 24's trunk stage, the README's status and the way run 24 was started
were read against the requirements (RV-95 to RV-97). The record is
``runs/run25_release.rst``.

===== ======== ============================================================ ============================================ ==================================
Item  Verdict  Case                                                         Change                                       Covered by
===== ======== ============================================================ ============================================ ==================================
RV-95 serious  On the mended RTL's tree the M6 tracks over many trunk pins  Where no stack or group bridge clears within Run 25: 12 pins blocked, 18 pieces
               carry a rail or another trunk net's M6, and the stacks'      64 nm, one is looked for up to 704 nm away,  on the final database against 123
               bridges were looked for within 64 nm only: 69 pins kept      to the 8 nearest M5 tracks of the net        on run 24's (open: the rule is not
               every position blocked and the rule read 123 pieces against  (461486d)                                    met)
               87 on release 1.7.
RV-96 moderate The README called release 1.8 signed off while the rule      The README says plainly that the design is   README status of 9008bba and of
               report, one of the own scripts that the requirements'        not signed off and names the listed misses   release 1.9 (closed)
               definition names, failed.                                    with their figures
RV-97 moderate Run 24 started at an earlier commit, and four later commits  Run 25 is one make signoff of the commit     Run 25 in its own clone at
               entered its clone while it ran.                              that it signs off, with the views committed  2bb8822, no commit entered
                                                                            before it started (trial 25p)                (closed)
===== ======== ============================================================ ============================================ ==================================

RV-91 stays open: trial D's two fixes are still not in the flow. Five
of the 12 pins left blocked on run 25 are blocked by another trunk
net's M5 run, the case of its second fix.
