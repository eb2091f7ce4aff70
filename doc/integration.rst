=====================================
Huanuco-IRT integration datasheet
=====================================

.. ----------------------------------------------------------------------
.. integration.rst : outline, pins, supply, clocks and views of the macro
.. ----------------------------------------------------------------------

1 Block
=======

Huanuco-IRT is the iceberg-order replenishment tracker of the
market-surveillance accelerator, a hard macro in the ASAP7 kit that the
accelerator places four times. It runs at 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C), takes events from the feed decoder on its south edge
and is controlled over an AXI4-Lite port on its west edge. Its behaviour
at the ports is given in the interface manual. This datasheet describes
release 1.9, whose views come from run 25 on the RTL of ``7f42a28``, and
every figure here comes from run 25. Sign-off of release 1.9 is given in
the README. The clock trunk rule of the own rule report stays open
(README, open items).

The views handed over for each run are listed below. The abstract and the
three timing models are also kept in the repository's ``views/`` folder,
and sign-off checks that they equal the ones rebuilt from the run.

============================ ====================================================
View                         Content
============================ ====================================================
``huanuco_irt.gds``          Layout, with the memories as empty cells
``huanuco_irt.lef``          Abstract: outline, pins, supply straps, obstructions
``huanuco_irt.v``            Final netlist without supply pins
``huanuco_irt_supply.v``     Final netlist with ``VDD`` and ``VSS``
``huanuco_irt_rc0.spef``     Parasitics of the kit's one extraction model
``huanuco_irt_ss.lib``       Timing model at SS, 0.63 V, 100 C
``huanuco_irt_tt.lib``       Timing model at TT, 0.70 V, 25 C
``huanuco_irt_ff.lib``       Timing model at FF, 0.77 V, 0 C
``huanuco_irt_func.sdc``     Functional mode as sign-off reads it
``huanuco_irt_shift.sdc``    Scan shift mode as sign-off reads it
``rule_report.txt``          Manufacturability rules measured on the database
============================ ====================================================

The SDC views are the project's constraints with every search resolved.
Their port delays refer to the clock pin of the register nearest the mean
clock arrival at both corners, so they apply to this layout only. The rule
report of run 25 passes the padding and reserved-track rules and fails the
clock trunk rule, which stays an open item. It reads the rule as the
requirements word it, admits below M5 only the via stack of a pin, and
merges each trunk net's touching lower metal on a layer into one piece
before comparing it with the pad. It finds 18 pieces of trunk wire below
M5.

The alert reason change order defines alert reason bit 3
(``alert_data[3]``). The bit is set in the alert of an add that is a
refill by a same-size add, and clear in every other alert. Bit 0 still
marks a refill of either kind, so a refill by an execute reads bit 0 set
and bit 3 clear, and an error alert keeps bits 3 to 0 clear. Without the
change order the bit reads 0. The outline, pins, ports, latency and
throughput are unchanged, and its abstract and timing models are kept in
``views/eco1/``. Release 1.9 carries it on run 25's layout, with 25 nets
rerouted. Two of its new registers are moved from the placer's sites to
sites clear of held wires, ``u_infer/infer_refill_add`` by 6.426 um and
``u_update/result_refill_add`` by 15.444 um (record of run 25,
section 8). Its slack is +7.2 ps for
setup in functional mode at SS and +5.5 ps for hold in functional mode
at FF.

2 Outline and orientation
=========================

The block is a rectangle of 222.48 x 111.24 um with its origin at the
lower-left corner. Its signal pins lie on the south and west edges, and
the north and east edges carry none. The south edge must face the feed
decoder, so a copy north of the decoder is placed in R0 and a copy south
of it in MX.

The chip's router keeps M4, M5 and M7 wires on the kit's tracks (M4 and
M5 at 0.012 um plus a multiple of 0.048 um, M7 at 0.016 um plus a multiple
of 0.064 um, counted from the chip's origin). The pins and the reserved
M7 tracks of a copy land on those tracks only in the orientations and at
the places listed below, and the abstract allows MX as its only symmetry.

=============== ============ ======= ============================================
Orientation     Pin edges    Allowed Lower-left corner of the copy
=============== ============ ======= ============================================
R0              south, west  yes     x a multiple of 0.192 um, y of 0.048 um
MX              north, west  yes     x a multiple of 0.192 um, y of 0.048 um
MY              south, east  no      reserved tracks need x = 0.016 um mod 0.064,
                                     south pins x = 0.024 um mod 0.048, which
                                     no place meets
R180            north, east  no      as MY
R90, R270       rotated      no      the reserved tracks would lie across the
                                     M7 direction
=============== ============ ======= ============================================

A copy in MX mirrors the south pins to the north edge and reverses the
order of the west edge, and its bump map is mirrored with it (section 5).

3 Pins
======

The ports and their functions are listed in the interface manual,
section 2. Every signal pin is a rectangle of 0.024 x 0.240 um on M5 (south
edge) or 0.240 x 0.024 um on M4 (west edge), touching the die edge and
centred on a track of its layer. The south edge carries the event and
alert lanes in the decoder's order, with the handshakes between event
lanes 7 and 8. The west edge carries, from north to south, the control
port, ``ctrl_phase``, the clock at mid-height, the resets and the scan
pins.

The pin groups of run 25 are listed below,
with the centre of the first and last pin of each group along its edge (x
from the west die edge on the south edge, y from the south die edge on the
west edge). The table is generated from the database by the abstract step
of the views flow (``flow/views.tcl``, report ``pins.rst``).

======================= ========= ===== ===== ========== ========= =====
Pins                    Direction Edge  Layer First (um) Last (um) Count
======================= ========= ===== ===== ========== ========= =====
``event_data[0:7]``     input     south M5    2.556      10.380    8
``alert_data[0:7]``     output    south M5    11.484     19.260    8
``event_data[8:23]``    input     south M5    20.412     37.116    16
``alert_data[8:15]``    output    south M5    38.220     46.044    8
``event_data[24:39]``   input     south M5    47.148     63.852    16
``alert_data[16:23]``   output    south M5    64.956     72.780    8
``event_data[40:55]``   input     south M5    73.884     90.636    16
``alert_data[24:31]``   output    south M5    91.740     99.516    8
``event_data[56:63]``   input     south M5    100.668    108.444   8
``event_valid``         input     south M5    109.548    109.548   1
``event_ready``         output    south M5    110.700    110.700   1
``alert_valid``         output    south M5    111.804    111.804   1
``alert_ready``         input     south M5    112.908    112.908   1
``event_data[64:71]``   input     south M5    114.012    121.836   8
``alert_data[32:39]``   output    south M5    122.940    130.764   8
``event_data[72:87]``   input     south M5    131.868    148.572   16
``alert_data[40:47]``   output    south M5    149.676    157.500   8
``event_data[88:103]``  input     south M5    158.604    175.356   16
``alert_data[48:55]``   output    south M5    176.460    184.236   8
``event_data[104:119]`` input     south M5    185.388    202.092   16
``alert_data[56:63]``   output    south M5    203.196    211.020   8
``event_data[120:127]`` input     south M5    212.124    219.900   8
``s_axi_awvalid``       input     west  M4    108.972    108.972   1
``s_axi_awready``       output    west  M4    108.492    108.492   1
``s_axi_awaddr[0:11]``  input     west  M4    108.012    102.492   12
``s_axi_wvalid``        input     west  M4    101.964    101.964   1
``s_axi_wready``        output    west  M4    101.484    101.484   1
``s_axi_wdata[0:31]``   input     west  M4    101.004    85.500    32
``s_axi_wstrb[0:3]``    input     west  M4    84.972     83.484    4
``s_axi_bvalid``        output    west  M4    82.956     82.956    1
``s_axi_bready``        input     west  M4    82.476     82.476    1
``s_axi_bresp[0:1]``    output    west  M4    81.996     81.468    2
``s_axi_arvalid``       input     west  M4    80.988     80.988    1
``s_axi_arready``       output    west  M4    80.460     80.460    1
``s_axi_araddr[0:11]``  input     west  M4    79.980     74.460    12
``s_axi_rvalid``        output    west  M4    73.980     73.980    1
``s_axi_rready``        input     west  M4    73.452     73.452    1
``s_axi_rdata[0:31]``   output    west  M4    72.972     57.468    32
``s_axi_rresp[0:1]``    output    west  M4    56.988     56.460    2
``ctrl_phase``          output    west  M4    55.980     55.980    1
``clk``                 input     west  M4    55.596     55.596    1
``rst_n``               input     west  M4    54.780     54.780    1
``ctrl_rst_n``          input     west  M4    53.292     53.292    1
``scan_en``             input     west  M4    51.804     51.804    1
``test_mode``           input     west  M4    50.316     50.316    1
``scan_in[15:0]``       input     west  M4    48.828     26.508    16
``scan_out[15:0]``      output    west  M4    25.068     2.748     16
======================= ========= ===== ===== ========== ========= =====

Sign-off drove every input through a ``BUFx4_ASAP7_75t_R`` and loaded
every output with 10 fF. Event bits 127 to 86 and 84 to 79 and the two
low address bits of each AXI address are not read, and ``s_axi_bresp``
and ``s_axi_rresp`` are constant 00.

4 Reserved M7 tracks
====================

One M7 track in four, counted from the west die edge, is kept free of
block metal over the whole height of the block. These are the 869 tracks
at x = 0.016 + 0.256 k um (k = 0 to 868) from the copy's own west edge.
The abstract leaves exactly these tracks open and no other track on any
layer, so a router at the chip can use them and nothing else inside the
outline.

A chip wire on a reserved track must be of minimum width (0.032 um) and
run straight through the block from the south edge to the north edge,
because M6 and M8 are obstructed and give it no via inside the outline.
The block's own M7 wires and vias beside the reserved tracks are of
minimum width at minimum spacing, which the abstract states with a design
rule width of 0.032 um on its M7 obstructions. Chip signals may use the
tracks. Their coupling to the block's wires on the neighbouring tracks
was not part of the block's extraction, so clock, reset and other nets
that cannot take a few picoseconds of crosstalk should be kept off them.

5 Supply
========

``VDD`` and ``VSS`` are pins on the block's M9 straps, 39 for each net,
1.8 um wide and 5.632 um apart within a net, running from y = 2.12 um to
y = 109.12 um. The first ``VDD`` strap lies at x = 2.316 to 4.116 um and
the first ``VSS`` strap 2.816 um east of it. The rails, the M8 ties and the
stacks to the memories are inside the block, and there is no supply pin
on any other layer. The chip connects its bumps to the straps from above,
and M9 between the straps is obstructed.

The block was analysed with the bump map below, in the block's own
coordinates. Each bump feeds the straps of its net under its 16 um pad at
2 um steps, modelled as ideal sources on M9. A copy in MX must see the
same map mirrored, with the same bumps over the same straps.

======= ==================== ============== ======= ============
Net     Bump centres x (um)  Bump centres y Bumps   Feed points
======= ==================== ============== ======= ============
VDD     25, 75, 125, 175     25, 75         8       176
VSS     50, 100, 150, 200    50, 100        8       160
======= ==================== ============== ======= ============

The block's share of the chip's static drop limit and the drop measured
on run 25 are given below. Drop and power are measured at TT (0.70 V) on
the workload, with each order bank at its budgeted 3 mW and each level
file at 2 mW, so both are estimates. The drop is sign-off's analysis with
ideal sources at the feed points above, read per pin by the own drop map
(``scripts/ir_map``); the chip's own grid and bumps come on top.

=================================== ============ ==========================================
Figure                              Limit        Run 25
=================================== ============ ==========================================
Static drop on VDD                  2.5%         1.59% (11.1 mV), memory clock buffer 3
Static drop on VSS                  2.5%         1.13% (7.9 mV), a level store wire buffer
Power on the workload at TT         none         63.4 mW
=================================== ============ ==========================================

Sign-off's ``ir`` check passes on run 25, so the block takes about 1.6
points of the chip's 2.5% and leaves about 0.9 points to the chip's grid.

6 Clocks
========

6.1 Clock entry
---------------

``clk`` enters on M4 at the middle of the west edge (y = 55.596 um), with
an input capacitance of 11.7 fF at SS (SS timing model), because the pin
drives a ``BUFx3`` and a ``BUFx12`` delay buffer of the clock tree. The
clock tree starts at the pin, and the port budgets of the implementation
plan, section 8, count from the mean clock arrival at the port registers.
The budgets hold when the chip clocks the decoder's registers and the AXI
master's registers at the time of the block's port registers, that is,
later than the ``clk`` pin by the insertion delays below.

The insertion delay at the port registers of run 25, midway between the
early and late arrival with the sign-off derates, is given below (own
port skew report). The scan registers are each chain's first flop and
its last.

====== ============ ========= ========== ======= ======= ======= =======
Corner Registers    Clock     Count      Min ps  Mean ps Max ps  Spread
====== ============ ========= ========== ======= ======= ======= =======
SS     event input  clk_core  102        315.5   320.5   328.1   12.6
SS     alert output clk_core  573        317.3   330.5   353.8   36.5
SS     AXI          clk_ctrl  96         350.2   381.1   384.7   34.5
SS     scan         clk_core  32         324.4   343.1   377.7   53.3
FF     event input  clk_core  102        201.4   205.0   210.6   9.2
FF     alert output clk_core  573        203.2   211.7   225.6   22.4
FF     AXI          clk_ctrl  96         212.3   231.3   233.7   21.4
FF     scan         clk_core  32         196.9   209.6   239.3   42.4
====== ============ ========= ========== ======= ======= ======= =======

Sign-off measures each port register against the mean arrival over all
registers of its clock (336.7 ps for ``clk_core`` at SS) and bounds the
difference at 50 ps. On run 25 the worst of its 703 ``clk_core`` port
registers lies 40.95 ps after that mean (``u_rank/entry_left[2251]``,
the first flop of scan chain 15), and the worst of the 96 ``clk_ctrl``
port registers 30.04 ps before its own mean. The tree stage balances the
free clock branch, on which every port register sits, against the gated
ones (implementation plan, section 2), and the eco stage moves a port
register clocked late onto a leaf nearer the mean.

6.2 Control clock and ctrl_phase
--------------------------------

The control clock ``clk_ctrl`` is made inside the block by a clock gate
beside the clock pin, whose enable is a toggle register on ``clk``. It
rises on every other rising edge of ``clk`` and is high for half a
``clk`` cycle. The toggle register drives ``ctrl_phase``, which is high in
each ``clk`` cycle that ends with a rising edge of ``clk_ctrl``
(interface manual, section 7.1). ``ctrl_phase`` is timed on ``clk`` with
450 ps outside the block.

The AXI4-Lite master runs on ``clk`` and samples and changes the port
only at edges that end a cycle with ``ctrl_phase`` high. At the chip the
AXI port is therefore timed on ``clk`` as a two-cycle path, with
``set_multicycle_path 2 -setup`` and ``set_multicycle_path 1 -hold``
between the master's registers and the AXI pins in both directions. The
timing models refer the AXI arcs to ``clk`` and include the latency of
the gate (section 9).

7 Resets
========

Both resets are active low, asynchronous to assert and synchronized to
``clk`` inside the block by two stages. Each must be held for at least
16 cycles of ``clk``, and ``clk`` must run throughout. Their behaviour is
summarized below from the interface manual, section 8, with cycles
counted in rising edges of ``clk``.

============ ==================================== ===============================================
Reset        Takes effect                         After release
============ ==================================== ===============================================
rst_n        3rd edge after it falls. Stops       Ends at the 3rd edge after it rises. The block
             ``clk_ctrl``, holds ``ctrl_phase``,  then clears every record in 256 cycles, with
             ``event_ready`` and ``alert_valid``  ``event_ready`` low. ``ctrl_phase`` toggles
             low                                  from the end of the reset
ctrl_rst_n   At the first ``clk_ctrl`` edge after Held inside until two ``clk_ctrl`` edges have
             the 3rd ``clk`` edge after it falls  passed after the synchronized release. The
             (the 4th or 5th). Holds the AXI      first access is taken at the next edge
             ready and valid outputs low, and
             drops a transfer whose address or
             data handshake completes at that
             edge
============ ==================================== ===============================================

The resets may be released in either order. At power-up with both
asserted, the control clock stands until the core reset ends, and the
AXI outputs are unknown until the first ``clk_ctrl`` edge after that, so
the master must start no transfer before the control reset has ended.
Each reset pin is timed to the first synchronizer stage within 500 ps of
the pin, without clock latency and without hold.

8 Scan
======

The block has 16 scan chains of 437 or 438 flip-flops, stitched by
location, from ``scan_in[k]`` to ``scan_out[k]`` with both ends on the
west edge. The modes that sign-off timed are listed below.

========== ============= =========== =================================================
Mode       ``test_mode`` ``scan_en`` ``clk``
========== ============= =========== =================================================
func       0             0           1.0 GHz
shift      1             1           scan clock, 10 ns, 2.0 ns outside on every port
========== ============= =========== =================================================

The kit's scan flip-flops have only an inverted output, so each stage
inverts. The chains of run 25 are listed below.

=========== ======= ================================
Chains      Length  Data at ``scan_out``
=========== ======= ================================
0 to 5      438     as shifted in
6 to 15     437     inverted
=========== ======= ================================

In shift mode the control clock runs at the full scan rate. The flush
through every chain of the final netlist of run 25 passed (6,998
flip-flops, 984 shift cycles).

9 Timing models
===============

The timing models describe the functional mode of the routed block as a
single cell ``huanuco_irt`` with arcs at its ports. Each was written by
``write_timing_model`` in a session of its own, with one corner loaded
and the parasitics of the SPEF view. The corners and the insertion delay
from ``clk`` to the registers of run 25 are given below (rising edge, as
the models state it).

====== ====================== ============ ==================== ====================
Corner File                   Conditions   Min clock tree path  Max clock tree path
====== ====================== ============ ==================== ====================
SS     ``huanuco_irt_ss.lib`` 0.63 V 100 C 243.6 ps             434.9 ps
TT     ``huanuco_irt_tt.lib`` 0.70 V 25 C  187.2 ps             338.8 ps
FF     ``huanuco_irt_ff.lib`` 0.77 V 0 C   155.6 ps             285.5 ps
====== ====================== ============ ==================== ====================

Every input has setup and hold arcs to the rising edge of ``clk``, and
every output a clock-to-output table over its load. The arcs are nominal.
They carry no on-chip variation, no clock uncertainty and no driver or
load at the ports, which the chip adds in its own analysis, while the
block's own sign-off applied 5% on cells and nets and 30 ps (setup) and
10 ps (hold) of uncertainty. The AXI arcs refer to ``clk`` through the
divider gate, and the models have no arc to ``clk_ctrl``. Scan shift mode
has no model.

A few arcs of run 25 are given below, outputs at 10 fF. They agree with
the block's own timing under the same conditions within 0.7 ps at every
corner (views flow's arc reports of run 25, model conditions).

================================= ======== ======== ========
Arc                               SS ps    TT ps    FF ps
================================= ======== ======== ========
``event_valid`` setup             134.7    72.4     40.3
``event_valid`` hold              182.0    143.9    128.7
``alert_valid`` clock to output   618.3    462.1    378.6
``s_axi_wvalid`` setup            31.7     8.8      -0.1
``s_axi_wvalid`` hold             102.5    87.6     83.5
``s_axi_awready`` clock to output 653.6    482.7    389.6
``ctrl_phase`` clock to output    517.6    394.5    326.8
================================= ======== ======== ========

A model holds one clock-to-output table for each edge, the latest, which
the chip also uses for the earliest change. The earliest change of an
output comes sooner than the model's earliest arc by the amounts below
(the same arc reports: the block's earliest change against the model's),
which the chip must keep as hold margin at the registers that capture
the block's outputs. The other outputs were not measured.

================= ======== ======== ========
Output            SS ps    TT ps    FF ps
================= ======== ======== ========
``alert_valid``   26.7     18.1     13.5
``s_axi_awready`` 24.7     17.6     12.6
``ctrl_phase``    15.1     10.3     7.7
================= ======== ======== ========

No path from an input or to an output passes through a memory at any
corner, so no figure of the timing models rests on the memories'
typical-only views. The block's internal timing does, and its sign-off
slack on run 25 of +7.2 ps for setup (functional mode at SS, +5.7 ps in
shift mode) and +5.6 ps for hold (functional mode at FF) is an estimate.
The kit's extraction rules hold a single model, so the three corners
share one SPEF and the split into maximum and minimum RC of the
implementation plan, section 8, does not exist in the views.

10 Not analysed
===============

The block was analysed alone, in R0. The following were not analysed:

- the four copies together, with their shared bump map, simultaneous
  drop, clock distribution and skew between copies
- the chip's own grid, which the block's drop analysis replaces with
  ideal sources under the bumps
- copies in MX, whose bump map and track phase were checked only on
  paper
- chip wires on the reserved M7 tracks and their coupling to the block
- the scan capture mode (``test_mode`` 1, ``scan_en`` 0)
- the earliest clock-to-output of the outputs not listed in section 9
