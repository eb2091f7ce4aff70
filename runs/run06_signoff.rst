======================================
Run 06: first sign-off of the routed block
======================================

.. ----------------------------------------------------------------------
.. run06_signoff.rst : first full sign-off run and its fixes
.. ----------------------------------------------------------------------

1 Starting point
================

Run 06 built the RTL of commit ``cd79efa`` from an empty build folder
with ``make backend`` on 8 threads, through the tree, global and detailed
routing, filler and GDS. The detailed router ended with no marker after
2,251 s. ``signoff run signoff/huanuco_irt.toml`` (signoff 1.6d) then
ran every check on the result. The stage times are listed below.

=========== ======== =========== ========
Stage       Time     Stage       Time
=========== ======== =========== ========
synth       71 s     cts         204 s
floorplan   15 s     cts fast    53 s
pdn         148 s    cts slow    168 s
scan        13 s     grt         142 s
gplace      37 s     route       2,251 s
place       156 s
=========== ======== =========== ========

2 Verdict
=========

The run ended in ``SIGNOFF FAIL``, with 21 checks passed and five not
applicable (frozen, rebuilt, antenna, levels, faults). The failing items
are listed below as the tool gave them.

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 4 constant outputs not listed under [[allow]] ...: s_axi_bresp[0], ...
            fail unread_input: 52 unread inputs not listed under [[allow]] ...: event_data[100], ...
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_alert_queue/_5340_/Y 0.3246 ns (at most 0.32)
            fail port_buffers: 61 ports meet logic with no buffer or pad between: ctrl_rst_n, ...
    FAIL  slack        32 of 36 items passed
            fail hold/func/FF: -0.010802 ns (at least 0), scan_in[15] to u_rank/new_entry[6]$_DFF_P_/SI
            fail hold/shift/FF: -0.010662 ns (at least 0), u_rank/snapshot_entry[2][319]$_DFF_P_/QN to ...
    FAIL  clocks       10 of 13 items passed
            fail port_skew/func/SS/clk_core: 0.056331 ns (at most 0.05), u_rank/new_entry[6]$_DFF_P_/CLK ...
            fail slew/func/TT: 100.48 ps (at most 60), u_rank/new_entry[0]$_DFF_P_/CLK; 97 of 6998 pins over
    FAIL  drc          3 of 4 items passed
            fail rule/V8.S.1-2: 1462 of 'Min. spacing between V8 : 57.nm' at (87.72, 38.07) ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 21.944 % (at most 2.5), 154 mV at u_level_store/u_bank3/u_macro (160.51, 92.4)
            fail drop/VSS: 27.039 % (at most 2.5), 189 mV at u_order_store/u_bank2/u_macro (184.13, 66.96)
    FAIL  rtl          5 of 6 items passed
            fail registers: 260 of 7008 registers' next states differ from the RTL: u_alert_queue.data[1][0], ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for huanuco_irt

Power on the workload was 63.5 mW at the typical corner. Setup met at
every corner (+8.6 ps in func at SS), and the bench, gate-level
simulation, equivalence, crossings, routing and LVS passed.

3 Causes and fixes
==================

The unread inputs are the reserved event bits and the AXI byte offsets,
and the constant outputs are the AXI responses, which are always OKAY.
They are now listed under ``[[allow]]`` with the specification's reason.

The 61 ports without a buffer were those that synthesis had not buffered
for fanout. The placement stage now runs ``buffer_ports`` on every signal
port. The one slew miss came from detailed routing lengthening a net that
the repair after global route had left at its limit, so that repair now
keeps a 10% margin.

Synthesis folded the alert queue's register array into two 256-bit words
(``data[0][0..255]`` and ``data[1][0..255]``), and the comparison of the
final netlist with the RTL matched their flops to the wrong bits. Each
queue entry now sits in its own generate scope, which keeps the RTL's
names through synthesis (commit ``0f594c9``). Run 07 then showed the same
fault on the rank's snapshot copies, folded into three 816-bit words, and
commit ``47a561e`` treats them alike. The RTL is frozen at that commit.

The clock-pin slew misses lay on leaf nets behind the rank's clock gates
and on leaves that also carried a memory's clock pin, each spanning up to
33 um. The tree stage now builds leaf clusters of at most 12 sinks within
20 um, limits clock wires to 20 um, and gives a memory more than 10 um
from a leaf buffer a buffer of its own. The port skew miss was a scan
chain head on one of those leaves.

The V8 spacing markers were tie cuts 50 nm beside the cut of a rail's own
stack. Tie cuts now keep 120 nm from every stack cut on their row.

The drop was almost all at the memories. Each memory's current ran up its
stacks into the M9 straps above it, which the grid joined to the rest of
the grid only beyond the memory's ends. The drop analysis also linked the
memory's stacks, which pdngen centres on the strap, to the rail stacks of
the same strap, which lie 0.51 um off centre, only at the strap's far end
(a single 35 um resistor in ``ir/VSS.current.csv``). The grid now has an
M8 tie over every M4 supply stripe of each memory, with cuts to the
straps above, and 1.8 um straps at a 5.632 um pitch in place of 1.6 um at
7.68 um. The drop of the memories' budgeted power alone, on the grid
without logic, is listed below (mV at 0.63 V).

================================== ========== ==========
Grid                               Worst VDD  Worst VSS
================================== ========== ==========
1.6 / 7.68 um, ties without cuts   47.7       42.9
1.6 / 7.68 um, ties with cuts      17.8       18.8
1.8 / 5.632 um, ties with cuts     12.7       14.1
================================== ========== ==========

In each case the worst drop stands at a level file, which is 8.36 um wide
and has one strap of each net over it. The floorplan estimate of the
final grid, with the quick placement's logic, reads 7.1% on VDD and 8.1%
on VSS, again at the level files.

4 Hold change order
===================

The new stage ``10_eco`` extracts the routed database in a session of its
own, repairs hold at the fast corner with the flow's constraints and an
8 ps margin, and reroutes the nets of every new, resized or moved cell.
On run 06 it added 170 hold buffers, and its detailed route took 24
minutes on 6 threads. The single-corner figures before and after are
given below (ps).

========== ====== ============ ============
Mode       Corner Before       After
========== ====== ============ ============
func       SS     setup +8.6   setup +8.5
func       FF     hold -10.7   hold +8.0
shift      SS     setup +46.2  setup +46.2
shift      FF     hold -5.3    hold +8.1
========== ====== ============ ============

A sign-off run on the repaired database was stopped after its timing
checks to free the machine for run 08. It passed structure with the new
allowances and left one hold item, -3.6 ps in shift at FF from
``s_axi_araddr[7]``, a port path that the port buffers of later runs
lengthen.
