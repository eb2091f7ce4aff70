=====================================
Huanuco-IRT implementation plan
=====================================

.. ----------------------------------------------------------------------
.. plan.rst : specification, floorplan and clocking of the block
.. ----------------------------------------------------------------------

1 Design
========

Huanuco-IRT is the iceberg-order replenishment tracker of a
market-surveillance accelerator. One instance watches one market-data feed
partition, and the accelerator places the block four times as a hard
macro. The block is closed flat in the ASAP7 kit at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C). The behaviour at the ports and registers is
given in the interface manual, which the testbench is written from. This
document gives the implementation: clocking, pipeline, memories, sizes,
floorplan, power grid, timing budgets and test.

The block takes one event every two cycles from the feed decoder (500 M
events/s), keeps 1,024 order records of 128 bits in four single-port
256x128 banks and 512 level records of 64 bits in four 1R1W 128x64 files,
and returns at most one 64-bit alert for each event. The ranking of the
largest inferred reserves is the insertion sorting unit described in
"Hardware Solution to Sorting Algorithms: A Review", section 2 a)
(Examples of sorting networks): a row of compare-and-insert cells fed by
one broadcast value.

2 Clocks, resets and modes
==========================

The clocks are listed below. There is no asynchronous clock.

=========== ======== ========= =============================================
Clock       Mode     Period    Source
=========== ======== ========= =============================================
clk_core    func     1.000 ns  Port ``clk``
clk_ctrl    func     2.000 ns  Clock gate at the root, enable toggling every
                               cycle (edges 1, 2 and 5 of clk_core)
clk_scan    shift    10.0 ns   Port ``clk``
=========== ======== ========= =============================================

The divider is a toggle register that drives the enable of a clock gate
placed beside the clock pin, so ``clk_ctrl`` rises on every other rising
edge of ``clk`` with a 25% duty cycle. The toggle register is also
``ctrl_phase``, which the AXI4-Lite master uses as its enable. Paths
between the two clocks are synchronous and are timed at one core period.
The gate's test enable is ``test_mode``, so the control domain shifts at
the full scan clock. Functional clock gates take ``scan_en`` on their test
enable.

Both resets enter through two-stage synchronizers on ``clk``, and every
flip-flop has a synchronous reset or none, because the kit's scan
flip-flops have no asynchronous reset. The core reset holds the divider,
so the control clock stops while it is asserted. For that reason
everything the core reset clears is on ``clk``, the counters included, and
the control reset is stretched on ``clk`` until two ``clk_ctrl`` edges
have passed after its release. The minimum length of 16 core cycles
covers the synchronizer (2 cycles), the stretch (4 cycles) and the
deepest pipeline that must be flushed (8 cycles).

In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0,
and in ``shift`` at 1.

The tree builder puts a chain of delay buffers ahead of ``clk_regs``, the
root of the free branch, to balance it against the branches behind the
rank's 52 clock gates. It balances on the placement estimate, which
prices every clock wire at M5 (runs 14 and 15: free registers 307.1 ps
against 312.7 ps behind gates at SS). Routed, the gated leaves run on M2 to M4
and come out later: on run 13 the 1,773 free registers, all port
registers among them, were clocked 45 ps before the 5,008 gated ones,
and the mean over all registers then lay 50 ps after the earliest port
registers, at sign-off's bound. The tree stage therefore routes the
design globally in a session of its own (``flow/balance.tcl``) and adds
BUFx12 stages to the chain while the free registers' mean at SS lies 12
ps or more before the mean over all registers. On run 15 two stages took
that gap from 33.9 ps to 4.7 ps (run 14: 33.2 to 4.5 ps). The change
order then measures each port register against the mean on its routed
extraction and starts a second round on any over 47 ps (section 8).

Each memory clock pin hangs on a clock buffer of its own beside the
memory, a copy of the nearest ungated leaf buffer fed from that buffer's
input, so that the memory keeps the leaf latency without a long leaf
wire. A register file's two clock pins take one buffer each: on one
buffer (50 fF) level file 0 launched 20 ps late at SS, on the block's
worst setup path (run 17). The clock net repair's buffers between a
memory's buffer and the tree take at least BUFx6f in SLVT, as the
tree's own buffers do. Clock buffers whose sinks span more than 20 um
take the next size at the end of the tree stage, and the divider's delay
chain is trimmed again after the clock net repair, which can put a
buffer ahead of it (run 18: one buffer removed, ``clk_ctrl`` 2.3 ps
after ``clk_core`` at SS on the placement estimate). On run 18 the worst
port register lay 25.94 ps from the mean at SS, and the clock pin slew
at TT was 21.6 ps.

3 Pipeline and latency
======================

Events are accepted only in alternate cycles, so every event has the same
schedule, given below. Cycle 0 ends with the accepting edge.

===== ========= ============================================================
Cycle Stage     Work
===== ========= ============================================================
0     accept    ``event_data`` into the ingress register
1     decode    Field decode, bank and row, read addresses; read at the edge
2     read      Memory read data selected by bank and registered
3     update    Forwarding, record checks and arithmetic, refill test, tail
4     write     Record write-back; hidden quantity and threshold compare
5     rank 1    Broadcast compare and slot match across the ranking
6     rank 2    Insert and shift; alert into the queue
7     out       Alert register, ``alert_valid`` high
===== ========= ============================================================

Reads fall on odd edges and writes on even edges after acceptance, so a
single-port order bank never sees both in one cycle. The next event reads
before this one writes, so the update stage forwards the previous event's
records when the slot, or the side and level, match. The level files'
idle port edges carry the ageing scrub. The latency from acceptance to the
first edge at which the alert can be taken is 8 cycles against the limit
of 11, which leaves three stages for timing fixes after cycle 4.

The alert queue has eight entries. With the alert port stalled, at most
three events are between acceptance and the queue, and ingress stops when
the free entries no longer exceed them, so no alert is dropped and a
stalled port is taken up again at full rate.

4 Memories
==========

The memories are the kit's abstract views, listed below. Both have only a
typical timing view, so the slow and fast corners carry a 10% derate on
them, and every figure that rests on their timing is an estimate.

====================== ===== ================ ======= ================================
Macro                  Count Size (um)        Clock   Use
====================== ===== ================ ======= ================================
fakeram_256x128        4     16.72 x 84.00    clk     Order records, bank = slot[1:0]
fakeregfile_128x64     4     8.36 x 33.60     clk     Level records, bank = {side,
                                                      level[0]}
====================== ===== ================ ======= ================================

The read data arrives 218 ps after the edge (240 ps with the derate),
which leaves about 700 ps for the bank multiplexer and the capture
register. The shipped fakeram model ORs each write into the stored word
and the shipped fakeregfile model has other pins than its LEF, so the
project simulates both with its own models.

5 Size
======

The ranking sets the size of the block. Its depth is the parameter
``RANK_DEPTH``, accepted between 16 and 48, and throughput does not depend
on it. The first synthesis at the slow corner gave the counts below, which
include the eight macros and exclude tap and filler cells.

============ ============ ==================== =====================
RANK_DEPTH   Cells        Standard-cell area   Run
============ ============ ==================== =====================
32           30,570       3,980 um2            first synthesis
48           43,371       5,383 um2            synthesis of the frozen RTL
============ ============ ==================== =====================

Each ranking entry costs about 740 cells (a 32-bit compare, the 51-bit
entry register with its four-way select, the snapshot copy and its share
of the readout). Placement adds repair buffers, and the clock tree and
hold repair add more, so the placed design at depth 48 comes nearest to
the planned 50,000 instances. The count is of placed standard-cell
instances and macros, without tap and filler cells. Depth 48 is therefore
the value of the design, and the ranking holds 48 entries.

6 Floorplan
===========

The outline is a 2:1 rectangle sized for 52% starting utilization,
counting the synthesized standard cells and the macros over the core. The
core sits 2.16 um inside the die on every side, and its height is rounded
up to whole rows. The derivation from the netlist of the frozen RTL
(section 11) is given below.

===================================== ==================
Quantity                              Value
===================================== ==================
Standard cells at synthesis           5,382.7 um2
Macros (4 x 1,404.5 + 4 x 280.9)      6,741.5 um2
Core area at 52%                      23,316 um2
Core (396 rows)                       218.16 x 106.92 um
Core area                             23,325.7 um2
Starting utilization                  52.0%
Die (2:1)                             222.48 x 111.24 um
Die area                              24,748.7 um2
===================================== ==================

The order banks stand flush with the north edge of the core in two
back-to-back pairs (R0 beside MY), so that every bank's pin edge faces the
logic. The channel at every bank's pin edge is at least 10 um wide. The
four level files stand along the north edge between the pairs, pins
facing the datapath, spaced 24.5 um apart so that no bump feeds two of
them. Soft blockages keep logic out of gaps too narrow to route.

Each macro's origin is snapped down to the nearest y that keeps its pins
on the M4 grid and puts the centres of its supply stripes, and so the M6
pads of the grid's stacks on them, on M6 tracks. The order banks already
stood so; the level files moved from y = 75.456 um (runs 10 to 12) to
75.360 um from run 13 on. Over level file 2, 262 of the 525 M6 tracks
then pass clear of every pad at the M6 spacing of the stack patches,
against 174 before, and the grid and its drop are unchanged (1.48% and
1.07% on VDD and VSS in the floorplan estimate, 1.46% and 1.06% before).
Runs 10 to 12 had left router markers on M6 over level file 2; run 13's
route and change order left none.

The logic is placed by the timing-driven global placer with no regions.
Region constraints with groups for control, ingress, egress and the alert
queue made global placement diverge on run 03 (GPL-0302 and GPL-0305), so
the flow sets none. The placer gathers those units in one mass at the
center, between the level files and the south edge, and leaves the strip
south of the order banks nearly empty, although the south edge carries
the event and alert pins there too. The port paths still meet their
budgets with margin. The figures below were measured on the routed blocks
(wire length by sign-off, port-path slack at SS in the functional mode
from the flow's extraction, the densest 20 um bin by the own utilization
script).

============================== ============ ============ ============
Figure                         Run 09       Run 11       Run 12
============================== ============ ============ ============
Signal wire length             425,278 um   430,809 um   431,163 um
Event input paths, slack       +39.4 ps     +71.2 ps     +73.9 ps
Alert ready input, slack       +10.9 ps     +44.9 ps     +59.7 ps
Event outputs, slack           +174.0 ps    +133.6 ps    +152.2 ps
Alert outputs, slack           +204.7 ps    +186.8 ps    +177.0 ps
AXI inputs, slack              +553.3 ps    +533.6 ps    +548.4 ps
AXI outputs, slack             +653.4 ps    +648.5 ps    +647.5 ps
``ctrl_phase``, slack          +326.0 ps    +321.9 ps    +310.8 ps
Densest 20 um bin              0.685        0.700        0.700
============================== ============ ============ ============

Between runs 09 and 11 the mean clock arrival at the registers, from which
the port delays count, came 25.9 ps earlier at SS (321.5 ps against
347.4 ps), which moves about 26 ps of slack from the outputs to the
inputs. The event input path also became 13.3 ps shorter, and the
clock-to-port path of ``event_ready`` 23.1 ps longer. Run 11 carries the
planned scan enable tree (327 buffers, 6 levels) in place of run 09's
chain (286 buffers, 32 levels) and 1,214 clock nets at global route
against 797, which together add 689 cells and 5.7 um2 of cell area in
the densest bin.
Run 12 kept run 11's placement flow, and its port figures moved by up
to 19 ps with the new grid's fill patches and the routing around them.

The south edge carries 196 pins (128 event bits, 64 alert bits and four
handshakes) at about 1.1 um on average, in the decoder's order: event lane
0, alert lane 0, event lane 1, then event lane 2, alert lane 1, event lane
3, and so on to event lane 15, with the handshakes between event lanes 7
and 8. The west edge carries the control port, ``ctrl_phase``, the clock
at mid-height, both resets and the scan pins. No pin is placed on a
reserved M7 track.

7 Power grid
============

7.1 Structure
-------------

The cell rails run on M1 and M2, and the supply metal above them on M8
(horizontal) and M9 (vertical) only. Each rail is fed by a single-cut via
stack at every crossing with an M9 strap of its own net, and the stacks
keep off the reserved M7 tracks. An M8 tie lies on every rail, so that
the ties of the two nets alternate 0.27 um apart, each rail's stacks land
on the tie of their own net and the other net's stacks pass beside it.
Over each memory an M8 tie follows every M4 supply stripe and is joined to
the stripe by short stacks every 0.512 um. These ties run on across the
halo to the nearest strap of their own net on each side, wherever the
path is clear of the other net's stacks, so that a memory's current
reaches more straps than those above it. Level file 3, for example,
reaches two more VDD straps with all 44 of its VDD ties, and two more VSS
straps with 7 of its 44 VSS ties, because the VDD rail stacks beside it
block the rest. Where a rail ends inside
a strap beside a memory halo, pdngen leaves out that crossing's stack, and
the flow adds a copy of a regular rail stack there, together with the
fill patches that pdngen draws to square off its pads on M4 and M6 to M8.

Where a memory's ties cross a strap, the logic ties stop at the reach
keepout, and a rail stack there would keep only its own M8 pad, below the
layer's area and within spacing of a tie. Each such pad is joined to the
nearest tie of its net above or below by a bar as wide as the pad (222
bars on the floorplan of run 12). The pdn stage then checks every group
of touching pads and patches that no strap, tie or pin of its net
contains. It must be one rectangle, at least the layer's width and area,
the layer's spacing away from every other supply shape and clear of the
other net, and the stage fails otherwise. The floorplan of run 11 fails
this check on 648 groups on each of M4, M6 and M7 and on 887 on M8 (the
sign-off DRC faults of that run), and that of run 12 on none. The shapes
are listed below.

============================ ==============================================
Layer                        Shapes
============================ ==============================================
M1, M2                       Rails, 18 nm, every row
M2 to M9                     One single-cut stack at each rail crossing,
                             with fill patches on M4 and M6 to M8
M8                           0.224 um ties on every rail
M8 at memory tie crossings   Bars from rail stack pads to the nearest tie
M4 to M8 over memories       Single-cut stacks every 0.512 um on each stripe
M8 over memories             0.34 um ties on every M4 supply stripe, to the
                             nearest own strap beyond the halo
M9                           1.8 um straps, 5.632 um pitch for each net
============================ ==============================================

M9 straps of 1.0 um and wider need 1.0 um to a long neighbour, so 1.8 um
straps at 5.632 um for each net are the densest that keep that spacing.
Below 0.5 um, M8 needs only 0.04 um to its neighbours. The VDD bumps stand
at (25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i, 50 + 50j) um
from the die's origin, and each bump feeds the straps of its net under its
16 um pad at 2 um steps. The feed points in ``signoff/bumps.toml`` are
written from the grid by ``scripts/bump_sources``, and CI checks them
against it.

7.2 Currents
------------

The drop is judged at the typical corner (0.70 V) on the workload's
power. The memories draw their views' workload power plus the
specification's allowance of 3 mW for each order bank and 2 mW for each
level file. The figures of run 09 are given below, and the memory figures
are estimates, because they rest on the memories' abstract views.

=================== ========== ================== ============ ============
Load                Count      Power each (mW)    Total (mW)   Current (mA)
=================== ========== ================== ============ ============
Standard cells      54,000                        9.5          13.6 in all
Order bank          4          2.85 + 3.0         23.4         8.4 each
Level file          4          5.55 + 2.0         30.2         10.8 each
Block                                             63.0         90.0
=================== ========== ================== ============ ============

Each net has eight bumps, so a bump carries 11 mA on average. A level
file's 10.8 mA comes out of an 8.36 x 33.6 um outline at the north edge,
between 20 and 35 um from the nearest bump of each net, and it sets the
grid. The limit of 2.5% is 17.5 mV on each rail.

7.3 Resistances
---------------

The kit's sheet and cut resistances used by the drop analysis are listed
below, with the resistance of the shapes that they give.

============ ============== ==============================================
Layer        Kit value      Shape
============ ============== ==============================================
M1, M2       1.268, 0.832   18 nm rail, 28 ohm/um with both in parallel
V1 to V3     17.2 a cut     Rail stack M2 to M9, 80 ohms
V4, V5       11.8 a cut     Memory stack M4 to M8, 40 ohms
V6, V7       8.2 a cut
V8           6.3 a cut
M8           0.401          0.224 um tie 1.79 ohm/um, 0.34 um tie 1.18 ohm/um
M9           0.401          1.8 um strap 0.223 ohm/um
============ ============== ==============================================

7.4 Drop budget
---------------

The budget below shares the 17.5 mV between the segments of the path from
a bump to the worst pin. A segment's share is measured by scaling that
layer's resistance by 10%, because the drop is a homogeneous function of
the resistances of degree one, so that the products of each layer's
resistance and the drop's sensitivity to it add up to the drop itself.
Both grids were analysed on the placement, power and feed points of run
09, with the same solver and resistances as sign-off. On run 09's grid
this analysis read 6.29% and 6.37%, where sign-off read 6.30% and 6.38%.

====================== ======= =================== =================== ===================
Segment                Budget  Run 09 grid, VDD    New grid, VDD       New grid, VSS
                       (mV)    level file 3        worst pin           worst pin
====================== ======= =================== =================== ===================
M9 straps              6.0     20.9                3.8                 0.3
M8 ties                3.0     7.2                 1.7                 0.9
V8 cuts                1.0     2.1                 0.5                 0.1
Stacks, V2 to V7       3.0     11.8                2.6                 4.1
Rails, M1, M2 and V1   3.0     0.5                 2.3                 5.0
Stack metal, M3 to M7  1.5     0.6                 (with the rest)     (with the rest)
Sum of shares          17.5    43.2                10.8                10.3
Drop at the pin        17.5    44.0                11.5                10.5
====================== ======= =================== =================== ===================

On run 09's grid each level file lay under one strap of each net, whose
stacks stood single at each of the file's 44 stripes (46 ohms each, about
1 ohm together), and its current ran 20 to 35 um along that one strap
(0.223 ohm/um) before the M8 ties could spread it. The new grid carries
the current over the halo into the neighbouring straps, joins each stripe
to its tie by a stack every 0.512 um away from the straps of its own net
(19,638 stacks over the eight memories), and doubles the M8 across the
logic. The worst
pins are then clock leaf buffers at the north edge beside level files 3
(VDD) and 2 (VSS), where rails end at a halo, and the drop reads 1.65% on
VDD and 1.50% on VSS. The rails' share on VSS (5.0 mV) is over its
budget, because those rails end 4.65 um past their last stack (design
review, PG-4), and the total stays within the limit.

7.5 Floorplan estimate
----------------------

The pdn stage estimates the drop before placement, with the same solver,
resistances and feed points. The standard cells' 9.5 mW is spread evenly
over the tap and end cells, and the memories draw their power of section
7.2. On run 09's grid the estimate read 6.18% on VDD and 8.92% on VSS,
against sign-off's 6.30% and 6.38%. On the new grid it reads 1.46% and
1.06%, against 1.65% and 1.50% from the placed analysis of section 7.4.
Because an even spread misses the clusters of clock buffers at rail ends
(design review, PG-5), the estimate is taken as good to half a point, and
a grid goes into a full run only when the estimate passes 2.0%.

8 Timing budget
===============

Paths are timed at SS with maximum RC and at FF with minimum RC, with 5%
OCV on cells and nets, 30 ps setup and 10 ps hold uncertainty, and a 10%
derate on the memories. Port delays count from the mean clock arrival at
the registers. The budgets left inside the block are given below.

==================== ============ ============ =====================
Interface            Clock        Outside      Inside (less 30 ps)
==================== ============ ============ =====================
Event inputs         clk_core     400 ps       570 ps to the ingress
Alert outputs        clk_core     450 ps       520 ps from the egress
AXI4-Lite            clk_ctrl     1,000 ps     970 ps
``ctrl_phase``       clk_core     450 ps       520 ps
Scan (shift)         clk_scan     2,000 ps     7,970 ps
==================== ============ ============ =====================

The memory read (218 ps, 240 ps derated) leaves about 700 ps for the bank
select and forwarding before the read register. The longest logic is the
ranking compare (32 bits against 48 entries, one cycle) and the update
stage with its refill multiply.

Both modes hold ``scan_en`` constant by case analysis, so no mode times
its own transition. Timed alone on run 11's extraction, as a path from
the port launched by ``clk_scan`` with the 500 ps input delay that the
flow gives the free test pins, the planned tree reaches the 7,049 SE
pins (6,998 scan flops and 51 clock gates) in the times below.

========== ==================== ============ ============
Corner     Arrival at SE pins   Setup        Hold
========== ==================== ============ ============
SS         266.4 to 417.4 ps    +9,103.3 ps  +368.4 ps
FF         145.7 to 245.5 ps    +9,278.9 ps  +397.5 ps
========== ==================== ============ ============

The enable is therefore safe when the tester changes it at least 103 ps
after a scan clock edge at the port (the hold at FF less the 500 ps) and
no later than 9.5 ns before the next one.

In shift mode the kit's views of the clock gates, in which a scan enable
held at 1 switches off the clock arcs of all 52 gates, leave 1,773 of the
6,998 registers clocked in OpenSTA, and the mean arrival from which
``constraints/shift.sdc`` (``set scan_clock [at_mean_arrival clk_scan]``)
times ``scan_in`` is then taken over them alone (run 12's record, section
6). The flow's timing sessions therefore read a copy of each SEQ view,
written into the build folder at run time, in which the arc from CLK to
GCLK of each clock gate has no condition, and they read the parasitics
before the constraints. With both, the flow clocks every register in
shift mode and matches sign-off on the same database.

The change order (stage ``10_eco``) works in one session a scenario, as
sign-off does: ``func`` and ``shift``, each with its own constraint file,
at FF and at SS, on the routed extraction. At SS it first repairs slew and
capacitance to 10% inside Liberty's limits. In each scenario it repairs
hold to +8 ps and keeps setup at +5 ps or more at SS. The new and changed
nets are timed on placement estimates until they are routed; on run 13
the routing of the new buffers took 5.3 ps of a 6 ps target (+0.69 ps
at FF after it), so the target is that cost and 2.7 ps more. After
routing, the stage extracts the block, times all four scenarios again
and measures each port register's clock arrival at SS against the mean
over all registers of its clock, the quantity that sign-off bounds at 50
ps; a second round starts if any scenario misses setup or hold or any
port register lies more than 47 ps before the mean.

The flow constraints (``func.sdc`` with ``scan_en`` and ``test_mode``
freed and given a mid-cycle input delay) serve the placement and tree
stages, which repair both modes at once on them before the routed
extraction exists, and the scan enable driver step of the change order.
They stand for the scan enable's own switching between shift and capture,
which neither of sign-off's modes times, since both hold ``scan_en``
constant; its timing is derived above. The change order repairs no hold
on them.

9 Test
======

Every flip-flop is replaced by a scan flip-flop after the power grid, and
the chains are stitched after global placement by location into 16 chains
of equal length, each below 500 flip-flops. The kit's scan flip-flops have
only an inverted output, so every chain inverts at each stage. Both
chain ends lie on the west edge beside the scan pins. No chain ends on the
first stage of a reset synchronizer. Clock gates take ``scan_en`` on their
test enable, and the divider's gate takes ``test_mode``.

10 Manufacturability rules
==========================

The flow applies three rules of the product to the installed kit. Clock
nets above the leaf buffers route on M5 to M7 apart from via stacks to
cell pins. Every cell with five or more signal pins, every scan flip-flop
and every clock gate gets one site of padding on each side. One M7 track
in four, over the whole block, is blocked by routing obstructions, so it
carries no block wire, via or pin and stays free for the chip's routing.
An own rule report checks all three on the routed database.

The trunk is every clock net that drives a clock buffer or inverter (280
nets on run 16), and it drives nothing else: the tree stage moves any
register, clock gate or memory pin on a trunk net to a twin of the net's
driving buffer and fails on any left, because the global router takes a
net that clocks a register for a leaf net and keeps it below M5. Trunk
nets carry a rule of wider spacing (48 nm on M5, 32 nm on M6, which is
the layer's own, and 64 nm on M7), and the global router keeps them on
M5 to M7. The detailed router has no layer range of its own for a net,
and a bottom routing layer of M5 leaves the cells' M1 pins without a
path. The route stage therefore routes the trunk first and alone (stage
``8_trunk``, ``flow/trunk.tcl``), with M2 to M4 obstructed but for
windows of 0.2 um round the trunk's pins (windows round the access
points alone left router markers that stopped the full route on run
16).

The router's connection from a pin up to M5 steps along M2 to M4 where
the tracks of M2 to M5 do not line up, and those steps are the rule's
pieces. After the trunk route, the trunk stage therefore replaces the
router's wiring below M5 at each trunk pin by a scripted via stack
(``flow/stacks.py``): V1 on one of the pin's access points as the pin
access step stored them, one pad a layer on M2 to M4, landing on the
net's own M5 wire or via, or on an M6 bridge to it. Up to three passes
move each cell with a blocked pin to the nearest legal free site where
its stacks clear from the access points it has there, write every other
pin's stack, and route the moved cells' trunk nets again around the
trunk held FIXED with its stacks; a cell is never moved back nor twice
for one pin. A new wire is written only where the net has none on its
layer and centre line, and the stage fails on a V1 off the access
points, on an open pin, and on a trunk net that the extractor's order of
its wiring leaves in more than one piece (a stack joined through an area
patch alone, or a bridge over the net's own M6, had left 11 trunk nets
without full parasitics on the twelfth trial). On run 21's global route
the stage leaves 87 pieces, against 1,516 with the router's wiring
(``runs/trunk12_signoff.rst``).

The other nets are routed around the trunk in a session of its own,
since in the same session the router runs on the design that it read
for the trunk and the route slowed over tenfold. Between the two, a
hold step writes the trunk nets' wiring again as
FIXED (``flow/hold_wires.py``), which the detailed router neither rips
up nor routes again, and the full route fails on a trunk net that is
not held. The trunk stays FIXED to the end: the hold repair's route fails if
a trunk wire changes, the change order does the same, and the own checks
compare every trunk net's wires on the final database with the trunk
stage's. Both incremental routes stop on DRT-1231 where a kept wire ends
on a pin's shape inside a worker that holds none of the pin's access
points, which the router's own M2 wires to the M2 bars of SDFHx1 pins
do where a worker's edge fell on the bar (47 on run 21's final
database). ``flow/pin_joints.py`` joins each such pair of collinear
pieces before either route, and a stop that is left fails the stage
with the pin named.

The rule report admits below M5 only a pin's via stack: the vias, and
lower metal on a via no longer than the layer's minimum-area pad (0.041
to 0.105 um). It measures each trunk net's touching wires, patches and
via landings on a layer as one merged piece, so a stack whose V3 and V4
stand apart is read with its whole M4. Run 20's final database, the
same file as run 19's and run 21's, holds 1,516 pieces on that reading
(1,435 on the earlier one), 1,505 of them within 0.5 um of a pin of
their net, and the rule is not met.

11 RTL freeze
=============

The RTL is frozen at commit ``47a561e``. The outline of section 6 comes
from its synthesized netlist (43,371 cells) and is fixed at a die of
222.48 x 111.24 um (24,748.7 um2) around a core of 218.16 x 106.92 um
(23,325.7 um2). From here on an RTL change needs a reason from a report,
a review or a failing test, and the change and its reason are recorded in
the commit that makes it.
