==========================
Huanuco-IRT flow runs
==========================

.. ----------------------------------------------------------------------
.. README.rst : run table of the physical-design flow
.. ----------------------------------------------------------------------

1 Runs
======

Runs 01 to 05 were built with ``make place`` (and run 05 on to detailed
routing) from the RTL of their time and judged on the flow's own reports.
Timing there is the functional mode at the slow corner (SS, 0.63 V,
100 C) with placement parasitics and ideal clocks, and hold is the worst
of both corners. From run 06 on, every run went to GDS with
``make backend`` from an empty build folder and was judged by
``signoff run``, with extracted parasitics, one corner a session. Area is
the standard-cell area, and utilization counts cells, taps and macros
over the core.

The runs that decided something are listed in the table below.

===== ========= ======== ======== ========== ========= =============== ========== =========================
Run   RTL       Stage    WNS ps   Hold ps    Overflow  DRC             Area um2   Record
===== ========= ======== ======== ========== ========= =============== ========== =========================
01    a         place    -114.3   18.9       0         not run         6,688.5    `run01_bank_select.rst`
02    a         place    +0.5     18.9       0         not run         6,638.2    `run02_buffer_trees.rst`
03    b         place    +4.8     19.0       0         not run         6,720.6    `run03_grid_and_regions.rst`
04    b         groute   -2.4     -15.8      0         not run         n/a        `route.rst`
05    b         route    +0.2     -5.5       0         0 markers       6,991      `route.rst`
06    b         final    +8.6     -10.8      0         1,462 V8        6,999.3    `run06_signoff.rst`
07    0f594c9   final    +7.6     +7.3       0         pass            6,997.9    `run09_signoff.rst`
09    47a561e   final    +13.8    +6.3       0         pass            6,955.7    `run09_signoff.rst`
10    47a561e   route    n/a      n/a        0         12 markers      n/a        `run11_signoff.rst`
11    47a561e   final    +8.3     +3.8       0         fails M6, M8    7,028.6    `run11_signoff.rst`
12    47a561e   final    pass     -10.3      0         pass            7,017.0    `run12_closure.rst`
13    47a561e   final    +5.7     +0.7       0         one M8.S.5      7,014.7    `run13_release.rst`
14    47a561e   final    +16.0    +3.0       0         pass            7,005.4    `run14_release.rst`
15    47a561e   final    +14.3    +3.4       0         pass            6,999.9    `run15_release.rst`
16    47a561e   route    n/a      n/a        0         DRT-0206 stop   n/a        `run16_trunk.rst`
16t   47a561e   final    +6.4     +8.1       0         pass            7,020.2    `run16_trunk.rst`
17    47a561e   final    +6.4     +8.1       0         pass            7,020.2    `run18_release.rst`
18    47a561e   final    +11.2    +8.0       0         pass            7,015.4    `run18_release.rst`
e1    patched   final    +11.2    +8.0       0         pass            7,016.7    `eco1_release.rst`
19    47a561e   final    +11.2    +7.6       0         pass            7,015.4    `run19_release.rst`
e2    patched   final    +11.7    +7.6       0         pass            7,016.7    `run19_release.rst`
20t   47a561e   route    n/a      n/a        0         DRT-1231 stop   n/a        `run20_release.rst`
20    47a561e   final    +11.2    +7.6       0         pass            7,015.4    `run20_release.rst`
e3    patched   final    +11.7    +7.6       0         pass            7,016.7    `run20_release.rst`
e4    patched   final    +11.7    +7.6       0         pass            7,016.7    `run20_release.rst`
21    47a561e   final    +11.2    +7.6       0         pass            7,015.4    `run21_release.rst`
e5    patched   final    +11.7    +7.6       0         pass            7,016.7    `run21_release.rst`
21t   47a561e   eco      n/a      n/a        0         144 markers     n/a        `trunk12_trial.rst`
21a   47a561e   final    +13.5    +8.0       0         pass            7,022.1    `trunk12_signoff.rst`
e6    patched   final    +13.6    +8.0       0         not run         n/a        `trunk12_signoff.rst`
21b   47a561e   final    +7.2     +7.6       0         pass            7,020.3    `trunk12_signoff.rst`
e7    patched   final    +7.9     +7.6       0         pass            7,021.5    `trunk12_signoff.rst`
22    47a561e   final    +7.2     +7.6       0         pass            7,020.3    `run22_release.rst`
e8    patched   final    +7.9     +7.6       0         pass            7,021.5    `run22_release.rst`
22d   47a561e   final    +7.4     +8.0       0         pass            7,016.0    `trunk12_last_pieces.rst`
e9    patched   final    +7.9     +8.0       0         4 M2 EOL        n/a        `trunk12_last_pieces.rst`
23    7f42a28   final    +13.8    +8.1       0         pass            7,064.8    `run23_signoff.rst`
e10   patched   final    +13.8    +8.1       0         pass            7,066.0    `run23_signoff.rst`
e11   patched   final    +13.8    +8.1       0         not run         n/a        `run24_release.rst`
24p   7f42a28   final    +13.8    +3.8       0         pass            7,064.7    `run24_release.rst`
e12   patched   final    +13.8    +3.8       0         pass            7,066.0    `run24_release.rst`
24    7f42a28   final    +13.8    +3.8       0         pass            7,064.7    `run24_release.rst`
e13   patched   final    +13.8    +3.8       0         pass            7,066.0    `run24_release.rst`
25p   7f42a28   final    +5.7     +5.6       0         pass            7,065.6    `run25_release.rst`
e14   patched   final    +5.7     +5.5       0         pass            7,066.8    `run25_release.rst`
25    7f42a28   final    +5.7     +5.6       0         pass            7,065.6    `run25_release.rst`
e15   patched   final    +5.7     +5.5       0         pass            7,066.8    `run25_release.rst`
===== ========= ======== ======== ========== ========= =============== ========== =========================

RTL "a" is the first complete RTL at ``RANK_DEPTH`` 48 (42,314 cells and
5,265 um2 at synthesis). RTL "b" makes the quantity compares of the update
unit on every bank output in parallel, ahead of the bank select of run 01
(43,231 cells and 5,360 um2), and set the outline of 222.48 x 111.24 um
used from run 03 on. Run 02 shows that keeping the synthesis buffer trees
alone met setup on RTL "a". Runs 06 to 09 give sign-off's figures for
setup at SS and hold at FF in the functional mode. Run 06 is before its
hold change order, which the stage ``10_eco`` has done since. Run 08,
which carried the final grid on RTL ``0f594c9``, stopped in its change
order and is described in the run 09 record. The DRC of runs 07 and 09
is the kit's deck on the windows that sign-off draws.
Run 16 stopped in its full route. Row 16t is the trial build of the
flow of ``f1fdae3`` on run 16's stages up to the global route, signed
off as a trial and not as a release run. Runs 17 (``566a28a``) and 18
(``d17ca23``) are clean runs of the head to sign-off; run 18 is release
1.3, and its worst setup is in the shift mode (func +11.4 ps). Row e1
is the alert reason change order on run 18's final database (release
1.4), with the patch ``eco/alert_refill_add.patch`` applied to a copy
of the RTL. Run 19 (``1e4bf41``) is the clean run of release 1.5, with the trunk
held through the full route; its worst setup is in the functional mode
(shift +13.5 ps). Row e2 is the change order on run 19's final database,
made again on run 19's folder after the clean run's own change order
failed sign-off on shorts (``71eda73``). Row 20t is the trial of the
trunk stacks with cell moves on run 19's folder (``267504e``), whose
full route stopped on DRT-1231. Run 20 (``7f43a9d``) is a clean run of
the head with the stacks withdrawn, and its block is run 19's, file for
file. Rows e3 and e4 are the change order on sites clear of held wires,
tried on run 19's final database: e3 failed sign-off's routing check on
one M2 corner spacing, which run 20's own change order repeated, and
e4, with the fix ``d53f54e``, passed it. Run 21 (``9e7e776``) is the
clean run of release 1.6, whose block is run 20's from the clock tree
on, file for file, and row e5 is its change order, with the fix. Row
21t is the twelfth trunk trial, restarted from run 20's global route
with stacks on the pins' access points: its full route ran clean, and
its hold repair stopped with 144 markers. Rows 21a and 21b continue
it (``runs/trunk12_signoff.rst``): 21a is the twelfth trial's folder
built on from its full route with the wire joints on pin bars joined
(``d8b4abb``), whose sign-off failed on 11 trunk nets that the
extraction left in pieces, and e6 its change order; 21b is the flow of
``a10cccf``, with the stacks in the trunk stage, built from run 21's
global route, and e7 its change order. Run 22 (``7c12108``) is the
clean run of release 1.7, the first with the via stacks in the trunk
stage, whose block is trial B's from the trunk stage on, file for file,
and row e8 is its change order.
Row 22d is trial D of the trunk rule (branch ``trunk17``, ``94b6d9a``),
built from run 21's global route, whose trunk stage and final database
read 0 trunk pieces, and e9 its change order, which failed sign-off's
routing check on four M2 end-of-line markers at a moved new register;
its branch is not in the repository. Run 23 is the run of the ageing
mend (RTL ``7f42a28``, flow ``ce9df16``), whose block failed sign-off on
the port register skew of one scan chain head, and e10 its change order.
Row e11 is the change order of ``ea1379b`` (clear sites within 30 um) on
run 23's block, judged on routing, frozen and goals only. Row 24p is
trial 24p, the eco stage of ``6de6cce`` and the later stages on a copy
of run 23's folder through the full route, and e12 its change order.
Run 24 is the clean run of release 1.8 (stage inputs of ``37a86e9``),
whose block is run 23's through the full route and trial 24p's from the
eco stage on, file for file, and e13 is its change order.
Row 25p is trial 25p, the trunk stage of ``461486d`` (wide M6 bridges
at the trunk pins) and the later stages on a copy of run 24's folder
through the global route, and e14 its change order. Run 25 is the clean
run of release 1.9 (``2bb8822``), whose block is trial 25p's, file for
file, and e15 is its change order. The worst setup of both is in the
shift mode (func SS +7.2 ps).

2 Stage times
=============

The stage times of run 18 on 8 threads are given below (run record,
section 1). Run 19's, with the trunk hold step, are in its record.

=========== ======== ============================================
Stage       Time     Content
=========== ======== ============================================
synth       58 s     ORFS Yosys and the ORFS synthesis database
floorplan   12 s     outline, macros on the M6 track rule, pins
pdn         234 s    grid, pad, patch, tie end and strap end checks,
                     IR estimate
scan        12 s     scan flop swap
gplace      37 s     timing-driven placement, chain stitching
place       98 s     port buffers, repair at both corners
cts         438 s    tree, free branch balance on a global route,
                     then hold and setup one corner each
grt         133 s    global route and repair
trunk       485 s    clock trunk routed alone, M2 to M4 obstructed
route       2,663 s  detailed route of the other nets in a new
                     session, stops on any marker
eco         1,256 s  clock and port leaves, four scenarios, routing,
                     port register skew
final       103 s    filler, checks, extraction, timing
gds         11 s     stream-out with the platform's KLayout layers
=========== ======== ============================================
