==========================================
Huanuco-IRT interface and register manual
==========================================

.. ----------------------------------------------------------------------
.. interface.rst : ports, formats, registers and reset behaviour
.. ----------------------------------------------------------------------

1 Overview
==========

Huanuco-IRT tracks iceberg-order replenishment on one market-data feed
partition. It accepts add, execute, cancel and replace events from the feed
decoder, keeps one record for each of 1,024 order slots and one for each of
256 price levels on each side, detects refills, infers the hidden quantity
of each order and keeps the largest inferred reserves in a sorted ranking.
Alerts go back to the decoder. Thresholds, the refill window, counters and
the ranking are reached over an AXI4-Lite control port.

Everything in this manual is seen at the ports. Cycle numbers count rising
edges of ``clk`` in functional mode. Edge E is the rising edge of ``clk``
that completes an event handshake (``event_valid`` and ``event_ready`` both
high), and E+n is the n-th rising edge after it.

2 Ports
=======

The ports are listed below by interface. All are synchronous to ``clk``
except ``rst_n`` and ``ctrl_rst_n``, which are asynchronous, and the
AXI4-Lite port, which is timed against the control clock (section 7).

============== ===== ====== ===============================================
Port           Dir   Width  Function
============== ===== ====== ===============================================
clk            in    1      Core clock, 1.0 GHz; scan clock in shift mode
rst_n          in    1      Core reset, active low, asynchronous
ctrl_rst_n     in    1      Control reset, active low, asynchronous
event_valid    in    1      Event offered
event_ready    out   1      Event accepted when high with event_valid
event_data     in    128    Event (section 3.1)
alert_valid    out   1      Alert offered
alert_ready    in    1      Alert taken when high with alert_valid
alert_data     out   64     Alert (section 3.4)
s_axi_awvalid  in    1      Write address valid
s_axi_awready  out   1      Write address ready
s_axi_awaddr   in    12     Write byte address
s_axi_wvalid   in    1      Write data valid
s_axi_wready   out   1      Write data ready
s_axi_wdata    in    32     Write data
s_axi_wstrb    in    4      Write byte strobes
s_axi_bvalid   out   1      Write response valid
s_axi_bready   in    1      Write response ready
s_axi_bresp    out   2      Write response, always OKAY (00)
s_axi_arvalid  in    1      Read address valid
s_axi_arready  out   1      Read address ready
s_axi_araddr   in    12     Read byte address
s_axi_rvalid   out   1      Read data valid
s_axi_rready   in    1      Read data ready
s_axi_rdata    out   32     Read data
s_axi_rresp    out   2      Read response, always OKAY (00)
ctrl_phase     out   1      High in each cycle that ends with a clk_ctrl rising edge
scan_en        in    1      Scan shift enable, 0 in functional mode
test_mode      in    1      Test mode, 0 in functional mode
scan_in        in    16     Scan chain inputs
scan_out       out   16     Scan chain outputs
============== ===== ====== ===============================================

The event and alert ports follow the usual valid/ready rules. A source
keeps valid and data stable until the handshake, and ``event_ready`` and
``alert_valid`` may fall only as stated here. ``event_ready`` does not
depend on ``event_valid``.

3 Formats
=========

3.1 Event
---------

An event has the fields below. Bits 127 to 86 are reserved and ignored.

========= ======== ======================================================
Bits      Field    Meaning
========= ======== ======================================================
1:0       type     0 add, 1 execute, 2 cancel, 3 replace
2         side     0 buy, 1 sell
12:3      slot     Order slot, 0 to 1023
20:13     level    Price level index, 0 to 255
52:21     quantity Shares
84:53     time     Timestamp in nanoseconds, wrapping at 2^32
85        reset    Execute only: the exchange shows a new slice once this
                   fill exhausts the displayed one
========= ======== ======================================================

The coarse time of an event is ``time[25:10]``, in units of 1.024 us. A
price change arrives from the decoder as a cancel followed by an add, and a
completely filled order is removed by its last execute, with no cancel.

3.2 Order record
----------------

Each slot holds one 128-bit record. A slot is live when its peak is not
zero, and free otherwise. After reset every slot is free.

========= ================ ==============================================
Bits      Field            Meaning
========= ================ ==============================================
31:0      peak             Largest displayed slice of the order
63:32     remaining        Displayed quantity still open
95:64     executed         Cumulative executed quantity, saturating
102:96    refills          Refill count, saturating at 127
103       side             Side of the order
119:104   sequence         Queue sequence at the level
127:120   level            Level of the order
========= ================ ==============================================

3.3 Level record
----------------

Each side has 256 level records of 64 bits. After reset every field is 0.

========= ================ ==============================================
Bits      Field            Meaning
========= ================ ==============================================
15:0      tail             Next queue sequence, wrapping
26:16     live             Live orders at the level
31:27     carried          Refill count of the last exhausted order,
                           saturating at 31
47:32     slice            Peak of the last exhausted order, 0xFFFF when
                           it was 0xFFFF or more, or when aged
63:48     stamp            Coarse time of that exhaustion
========= ================ ==============================================

A slice of 0xFFFF never matches an add. A slice of 0 never matches either,
because an add of quantity 0 is refused.

3.4 Alert
---------

An alert has the fields below.

========= ================ ==============================================
Bits      Field            Meaning
========= ================ ==============================================
7:0       reason           Reason mask (table below)
8         side             Side of the event
18:9      slot             Slot of the event
26:19     level            Level of the event
33:27     refills          Refill count of the order after the event
63:34     hidden           Hidden quantity after the event, saturating at
                           2^30 - 1
========= ================ ==============================================

The reason bits are listed below. An error alert has bit 4 set, its code in
bits 7 to 5, bits 3 to 0 clear, and zero refills and hidden quantity.

===== ================================================================
Bit   Meaning
===== ================================================================
0     The event was a refill
1     Hidden quantity at or above HIDDEN_THRESHOLD
2     Refill count at or above COUNT_THRESHOLD
3     Reserved, 0
4     The event failed a field check
7:5   Error code (section 4.6), 0 when bit 4 is clear
===== ================================================================

4 Event processing
==================

4.1 Acceptance
--------------

Events are accepted at most once every two cycles. After the
initialization sweep (section 8) an acceptance phase flips at every edge,
and ``event_ready`` can be high only in alternate cycles. In such a cycle
``event_ready`` is high when the alert queue's free entries exceed the
events accepted and not yet queued (section 5). With ``alert_ready`` high
the design therefore accepts exactly one event every two cycles, 500
events per 1,000 cycles.

4.2 Checks and outcome
----------------------

An event is checked in the order of the error codes in section 4.6, and
the first failing check decides its code. An event that fails a check
changes no record and no ranking entry. Every other event is applied as
below, where ``R`` is the order record of its slot and ``L`` the level
record of its side and level, both as left by every earlier event.

**Add.** ``R`` becomes peak and remaining = quantity, executed 0,
refills 0, the event's side and level, and sequence = ``L.tail``.
``L.tail`` and ``L.live`` grow by one. If the add is a refill (section 4.3)
the new order continues the exhausted order's chain instead.

**Execute.** ``R.executed`` grows by the quantity (saturating at
2^32 - 1) and ``R.remaining`` falls by it. When remaining reaches zero the
slice is exhausted:

- With the event's reset bit set, the execute is a refill. Remaining
  becomes peak, refills grows by one (saturating), sequence becomes
  ``L.tail`` and ``L.tail`` grows by one.
- Without it the order is finished. ``R`` becomes all zero and
  ``L.live`` falls by one. ``L.slice`` becomes the order's peak (0xFFFF
  when the peak is 0xFFFF or more), ``L.stamp`` the event's coarse time
  and ``L.carried`` the order's refill count, saturated at 31.

The reset bit of an execute that leaves remaining above zero is ignored.

**Cancel.** ``R`` becomes all zero and ``L.live`` falls by one. The
quantity is ignored.

**Replace.** Remaining becomes the quantity and peak becomes the larger of
peak and quantity. When the quantity is above the old remaining, sequence
becomes ``L.tail`` and ``L.tail`` grows by one. Otherwise the sequence is
kept. Executed and refills are unchanged.

4.3 Refill by a same-size add
-----------------------------

An add is a refill when the quantity is below 0xFFFF, equals ``L.slice``,
and its age is within the window, that is
``(coarse time - L.stamp) mod 2^16 <= WINDOW``. The new order then starts
with refills = ``L.carried`` + 1 and executed = ``L.slice`` x
(``L.carried`` + 1), the volume of the chain's exhausted slices, and the
add writes ``L.carried`` = 0. A later same-size add inside the window is a
refill too, but inherits only one slice and no hidden quantity.

4.4 Hidden quantity, alerts and counters
----------------------------------------

The hidden quantity of an order is executed less peak, and zero when that
is negative. An event that leaves its order live raises an alert when
CONTROL bit 0 is set and the hidden quantity is at or above
HIDDEN_THRESHOLD or the refill count at or above COUNT_THRESHOLD. An
event that fails a check raises an error alert when CONTROL bit 1 is set.
No other event raises an alert, and no event raises more than one.

The counters count at edge E+4 of each event: EVENTS every accepted event,
ERRORS each that failed a check, REFILLS each refill of either kind.
ALERTS counts at each edge that completes an alert handshake. Each is 48
bits wide and wraps.

4.5 Ranking
-----------

The ranking holds up to ``RANK_DEPTH`` entries, each a valid bit, hidden
quantity (32 bits), slot, side and level. Valid entries come first, in
order of falling hidden quantity, and among equal values the older entry
comes first. Each event that passes its checks makes one ranking operation,
which takes effect at edge E+6:

- If the event leaves its order live with a hidden quantity above zero, the
  valid entry of its slot, if any, is removed and the new value is inserted
  at its sorted place, behind every remaining entry of equal or larger
  value. An insert behind ``RANK_DEPTH`` valid entries is dropped, and an
  entry pushed off the end is lost.
- Otherwise (a cancel, a finishing execute, or a hidden quantity of zero)
  the valid entry of its slot, if any, is removed and the entries behind it
  move up.

The ranking is therefore the largest of the values last offered to it. An
order pushed off the end returns only with its next update, and an entry
can remain for an order whose later events happened to be dropped.

4.6 Error codes
---------------

The field checks are listed below in the order in which they apply.

==== ===================== ==============================================
Code Name                  Condition
==== ===================== ==============================================
1    zero quantity         Add, execute or replace with quantity 0
2    slot busy             Add to a live slot
3    slot free             Execute, cancel or replace of a free slot
4    wrong side or level   Execute, cancel or replace whose side or level
                           differs from the order's
5    overfill              Execute above the order's remaining quantity
==== ===================== ==============================================

4.7 Events that meet on one slot or level
-----------------------------------------

Events take effect in acceptance order. An event sees the records exactly
as left by every earlier event, whatever the spacing, including the one
accepted two cycles before it on the same slot or the same level and side.
Alerts leave in acceptance order.

5 Alert queue and latency
=========================

Alerts enter an eight-entry queue, and the queue's head is presented on
the alert port. Without contention (queue empty, ``alert_ready`` high) an
alert for the event accepted at edge E is presented with ``alert_valid``
high from edge E+7, so it can be taken at edge E+8. The latency is 8
cycles. ``event_ready`` stays low while the free entries do not exceed the
events in flight, so no alert is ever dropped.

6 Ageing of exhaustions
=======================

The local time is loaded at the edge that accepts an event, with that
event's timestamp, and advances by one at each edge that accepts none. An
ageing scrub reads the level records in turn, one row of all four level
files every two cycles, and saturates the slice of a record whose age by
the local time is 32,768 coarse units or more. A full pass takes 256
cycles. The scrub writes the slice field alone, and an event's level
write changes the slice only when the event finishes an order or
saturates the slice as described below. The scrub's write to a record is
dropped only when such an event writes that same record at the scrub's
read edge. The drop applies to that record alone, and the other three
records of the row are still written. An event that writes only the tail,
live and carried fields at the read edge, reads the record at the write
edge or fails its checks leaves the scrub write in place. An event that
read the record before the scrub saturated it and writes it afterwards
therefore keeps the saturation unless it finishes an order.

An event that passes its checks and writes its level record writes the
slice as 0xFFFF when it read that record at an age of 32,768 or more by
its own coarse time, unless it finishes an order. The events that write
their level record are every add and cancel, an execute that exhausts the
order, and a replace whose quantity is above the old remaining. A
finishing execute writes the new slice and stamp of section 4.2 instead.
WINDOW is below 32,768, so an exhaustion cannot match again once the time
field wraps, whatever the traffic on its record, provided the timestamps
follow the clock. A bench that moves the timestamp past half the field's
range waits 256 cycles before relying on the scrub's saturation.

The scrub starts at row 0 when the initialization sweep ends, and a core
reset returns it there. Row r holds levels 2r and 2r + 1 of both sides,
and the scrub reads it at edge S + 2r + 256k, where S is the first edge
after the sweep at which an event can be accepted and k counts the
passes. The age test uses the local time as it stands after that edge,
and a saturated slice is written at the next edge. An event accepted at
edge E reads its level record at edge E+1 and writes it at edge E+4.

7 Control port
==============

7.1 Clocking
------------

The control clock ``clk_ctrl`` is ``clk`` divided by two at the root. It
rises on every other rising edge of ``clk``, in the cycles marked by
``ctrl_phase``. The AXI4-Lite master outside runs on ``clk`` and samples
and changes the port only at edges that end a cycle with ``ctrl_phase``
high. In the rest of this section a cycle is a ``clk_ctrl`` cycle.

7.2 Transfers
-------------

No ready output depends on a valid input in the same cycle.
``s_axi_awready`` is high while no write address is held and no write
response is pending, and ``s_axi_wready`` likewise for write data. Address
and data may arrive in either order. The write takes place at the edge
that follows the cycle in which both are held, and ``s_axi_bvalid`` rises
at that same edge and holds until ``s_axi_bready``. ``s_axi_wstrb`` selects
the bytes written.

``s_axi_arready`` is high while no read is in progress. A read accepted at
edge A samples its register at edge A+1, where ``s_axi_rvalid`` rises with
the data, held until ``s_axi_rready``. ``s_axi_arready`` returns at the
edge of the read data handshake. Address bits 1 and 0 are ignored.
Unmapped addresses read as 0 and ignore writes, with an OKAY response.

A read returns a register as it stood just before its sampling edge, so a
write that takes place at that same edge is not seen, and a counter read
includes every count made at a ``clk`` edge before the sampling edge.

7.3 Registers
-------------

The registers are listed below. Unlisted bits read as 0.

======= ================= ==== ============ ==================================
Offset  Name              Type Reset        Function
======= ================= ==== ============ ==================================
0x000   ID                RO   0x4952_5401  Block identifier
0x004   CONTROL           RW   0x0000_0003  Bit 0 threshold alerts, bit 1
                                            error alerts
0x008   HIDDEN_THRESHOLD  RW   0x0000_03E8  Hidden quantity alert threshold,
                                            bits 31:0
0x00C   COUNT_THRESHOLD   RW   0x0000_0004  Refill count alert threshold,
                                            bits 6:0
0x010   WINDOW            RW   0x0000_0040  Refill window in coarse units,
                                            bits 14:0
0x014   DEPTH             RO   RANK_DEPTH   Ranking depth
0x018   SNAPSHOT          RW   0            Write, whatever the data and
                                            strobes: copy the ranking. Read:
                                            copies taken since the core
                                            reset, bits 15:0
0x020   EVENTS_LO         RO   0            Events, bits 31:0
0x024   EVENTS_HI         RO   0            Events, bits 47:32
0x028   REFILLS_LO        RO   0            Refills, bits 31:0
0x02C   REFILLS_HI        RO   0            Refills, bits 47:32
0x030   ALERTS_LO         RO   0            Alerts, bits 31:0
0x034   ALERTS_HI         RO   0            Alerts, bits 47:32
0x038   ERRORS_LO         RO   0            Errors, bits 31:0
0x03C   ERRORS_HI         RO   0            Errors, bits 47:32
0x400   RANK_VALUE(i)     RO   0            Entry i: hidden quantity, at
                                            0x400 + 8i
0x404   RANK_ORDER(i)     RO   0            Entry i: bit 0 valid, bit 1
                                            side, bits 11:2 slot, bits
                                            19:12 level, at 0x404 + 8i
======= ================= ==== ============ ==================================

A read of a counter's low word captures all 48 bits, and a later read of
its high word returns the captured bits 47 to 32, so a counter read as low
then high never tears. The high word of a counter whose low word has not
been read since the control reset reads 0.

A write to SNAPSHOT that takes place at edge W copies the whole ranking at
the next rising edge of ``clk``. The copy holds every ranking operation that took
effect at W or before, which is every event accepted at W - 6 or before.
The RANK registers read the copy, so a full readout is one consistent
ranking. An entry that is not valid reads 0 in both words, and entries at
and beyond DEPTH read 0.

A WINDOW written at edge W, or returned to its reset value by a control
reset taking effect at W, is used by adds accepted at ``clk`` edge W - 2 or
later, and earlier adds use the old value. An event whose alert is being
formed when CONTROL or a threshold changes may use either value.

8 Resets
========

Both resets are asserted low and may be asserted and released at any
time, alone or together. Each must be held for at least 16 cycles of
``clk``. ``clk`` must run throughout.

8.1 Core reset
--------------

``rst_n`` passes a two-stage synchronizer. The core reset takes effect
from the third rising edge after ``rst_n`` falls and ends at the third
rising edge after it rises. Meanwhile it clears the event pipeline, the
ranking and its copy, the alert queue, the counters, the local time and
the clock divider. The control clock stops, and ``ctrl_phase``,
``event_ready`` and ``alert_valid`` are low. ``event_ready`` can still be
high in the cycle that ends with the third edge. An event accepted at that
edge is lost without an alert, as is every alert not taken at or before
it.

When the core reset ends, the design writes zero records to every order
row and level row, which takes 256 cycles. ``event_ready`` stays low
until that sweep ends. The first event can be accepted at the 257th edge
after the core reset ends (edge S of section 6). ``ctrl_phase`` is high in
the first cycle after the core reset ends, so ``clk_ctrl`` first rises at
the next edge, and a control access can start at that edge, while the
sweep runs. The control registers keep their values through a core reset.

8.2 Control reset
-----------------

``ctrl_rst_n`` passes a two-stage synchronizer and then stays asserted
inside the block until two ``clk_ctrl`` rising edges have passed after the
synchronized reset is released. A control reset that overlaps a core
reset is therefore not lost. It returns the AXI slave, the configuration
registers and the counter holding registers to their reset values. While
it holds, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and a transfer in progress
is dropped without a response. Event processing goes on, with the reset
values of the configuration. A control access can be accepted at the first
``clk_ctrl`` edge after the internal control reset ends.

The AXI ready and valid outputs, the configuration registers and the
counter holding registers are registers on ``clk_ctrl``. They take their
reset values at the first ``clk_ctrl`` edge after the third ``clk`` edge
after ``ctrl_rst_n`` falls (the fourth or fifth while the control clock
runs), and a transfer whose address or data handshake completes at that
edge is dropped as well. At power-up with both resets asserted, the
control clock is stopped, and the AXI outputs are unknown until that
edge, which comes after the core reset ends. The master starts no
transfer before the control reset has ended.

8.3 Test mode
-------------

In shift mode (``test_mode`` and ``scan_en`` high) every flip-flop is on
one of the 16 chains from ``scan_in[k]`` to ``scan_out[k]``, clocked by
``clk``, and the control clock runs at the full shift rate. In functional
mode ``scan_out`` is driven by the chains' last flip-flops and carries no
meaning.
