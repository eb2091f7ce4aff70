==============================
Hand-off views of run 09
==============================

.. ----------------------------------------------------------------------
.. views.rst : hand-off views of run 09, their checks and models
.. ----------------------------------------------------------------------

1 Views
=======

The hand-off views were written from the final database, parasitics and
GDS of run 09, copied into a build folder of their own, with
``make views`` on 4 threads. Every view that needs the database has an
openroad session of its own, and the whole target took 9.6 minutes, of
which the timing models took 107 s and the arc comparisons 256 s. The
views are listed in the integration datasheet, section 1.

Three builds of the views gave byte-equal abstract, timing models and
SDC views. The extracted SPEF equals the run's own ``final.spef`` apart
from its blanked date, and the functional SDC view, read back with it at
SS, gives the sign-off's setup slack of +13.8 ps. The rule report of the
same database gave its known result::

    pass  padding        12593 listed cells with 1 free site each side
    pass  reserved_track tracks 0 + 4n, marked by obstructions, are free (40392 M7 shapes over 3476 tracks)
    FAIL  clock_trunk    464 pieces of trunk off M5 to M7, first net6962 M4 0.507 um at 6.333 55.680

2 Abstract
==========

``write_abstract_lef`` cannot give the abstract that the chip needs. By
default it merges the block's shapes into obstructions and writes the
floorplan's 869 track obstructions with them, so M7 is covered over the
whole die. With ``-bloat_occupied_layers`` it writes one rectangle of
222.24 x 111.24 um on every layer, which also covers the M9 straps. The
abstract is therefore written by the views flow itself. It covers M1 to
M9 apart from an opening around each pin, each M9 strap and each
reserved M7 track, and each opening is wider than its pin, strap or
track by the minimum spacing on every side.

M4, M5 and M7 have spacing tables that ask 72 nm beside metal wider than
the minimum, and a large obstruction counts as wide metal. Without a
design rule width the check found all 869 reserved tracks closed. The
obstructions on these layers now carry the minimum width as their design
rule width, which is true of the block, because the check finds no block
metal wider than the minimum within its wider spacing of an opening.

The check of the abstract against the database passed::

    pass  outline   class BLOCK, 222.480 x 111.240 um, symmetry X
    pass  pins      340 signal pins, each on the layer and at the place of its port
    pass  order     196 pins on the south edge in the decoder's order, 144 on the west edge north to south, clk at 55.596 um
    pass  supplies  39 VDD straps, 39 VSS straps on M9, equal to the database's
    pass  tracks    869 open M7 tracks of 3476, equal to the 869 reserved ones, no open track on other layers
    pass  covered   419569 block shapes on M4, M5, M7, M9 clear of the openings

It failed, as it must, on a copy with an obstruction over the reserved
track at 25.360 um, on a copy without the pin ``scan_out[3]``, on a copy
with a line the LEF reader cannot parse, on a copy without the design
rule widths, and on a copy with every M7 opening moved by one track,
where it found 1,383 block shapes in the openings.

3 Timing models
===============

The first models had two faults. They read the SDC as sign-off does,
which runs a timing update to find the mean clock arrival. The port
loads that ``write_timing_model`` sets aside after that update stayed in
the net delays, and every clock-to-output arc came out about 29 ps late
at SS against the block's own timing. In the same session a later
``set_load 0`` still showed 10.19 fF on the output buffer of
``ctrl_phase``. The models now read the SDC with ideal clocks and
propagate them afterwards, with no update in between.

``write_timing_model`` also gives arcs only to clocks defined on ports,
so the AXI port had no arc at all against ``clk_ctrl``. The models now
delete the generated clock, so that ``clk`` reaches the control registers
through the divider gate and the AXI arcs refer to ``clk``. With the
generated clock kept and its reconvergence credit counted, the setup of
``s_axi_wvalid`` at SS is the same 23.5 ps. The SDC copy of the models
has no ``set_driving_cell`` from the first build. The first and the
final build are compared below.

=========================================== =========== ===========
Figure                                      First build Final build
=========================================== =========== ===========
Timing groups in the SS model               283         442
AXI pins with arcs in the SS model          0           98 of 106
``ctrl_phase`` clock to output, SS, 1.44 fF 512.9 ps    483.8 ps
Open M7 tracks in the abstract              0           869
=========================================== =========== ===========

4 Models against the block
==========================

Each model was compared with the block's own timing on the routed
database and the run's SPEF, one corner a session. Setup and hold of an
input are counted from the start of the path at the port, the output
figures are at 10 fF, and "early" is the earliest change of an output,
for which the model has no table of its own. Under the model's own
conditions (no derate, no uncertainty, no driver at the inputs, the
control registers on ``clk`` through the gate) the block gives the
figures below, as the difference from the model.

================================= ======== ====== ======== ====== ======== ======
Arc                               SS model diff   TT model diff   FF model diff
================================= ======== ====== ======== ====== ======== ======
``event_valid`` setup             129.9    0.0    77.5     0.0    50.5     0.0
``event_valid`` hold              171.0    0.0    128.5    0.0    110.4    0.0
``alert_valid`` output            623.6    +0.6   460.0    +0.5   373.2    +0.6
``alert_valid`` early             610.7    -27.9  458.9    -19.2  367.2    -14.1
``s_axi_wvalid`` setup            23.5     0.0    2.2      0.0    -5.8     0.0
``s_axi_wvalid`` hold             115.1    0.0    99.0     0.0    92.5     0.0
``s_axi_awready`` output          670.2    +0.5   500.0    +0.5   405.4    +0.5
``s_axi_awready`` early           659.7    -24.7  498.3    -17.6  399.9    -12.9
``ctrl_phase`` output             508.2    +0.5   394.3    +0.5   329.2    +0.5
``ctrl_phase`` early              505.5    -15.5  388.0    -10.7  320.2    -7.9
================================= ======== ====== ======== ====== ======== ======

Every arc agrees within 0.6 ps, which is the linear interpolation of the
output tables at 10 fF. The fast model has the fast delays, and no
driving cell sits in the arcs. The early rows show the hold margin that
the single clock-to-output table hides, up to 27.9 ps at SS and 14.1 ps
at FF.

Under the sign-off conditions of the run (the functional SDC with its
5% derates, 30 ps and 10 ps of uncertainty, a ``BUFx4_ASAP7_75t_R``
ahead of each input and the port delays against the mean arrival) the
block gives the figures below. Input figures here count from the
driver's input, as the budgets do.

================================= ======== ====== ======== ====== ======== ======
Arc                               SS block diff   TT block diff   FF block diff
================================= ======== ====== ======== ====== ======== ======
``event_valid`` setup             213.2    +83.3  143.1    +65.7  107.6    +57.1
``event_valid`` hold              186.2    +15.2  145.6    +17.1  128.2    +17.7
``alert_valid`` output            662.7    +39.0  488.0    +28.0  395.5    +22.3
``alert_valid`` early             559.7    -51.1  421.3    -37.5  338.1    -29.2
``s_axi_wvalid`` setup            51.9     +28.4  31.1     +28.9  23.4     +29.3
``s_axi_wvalid`` hold             120.8    +5.7   106.2    +7.2   100.5    +8.0
``s_axi_awready`` output          711.4    +41.3  529.8    +29.9  429.3    +23.9
``s_axi_awready`` early           609.2    -50.6  460.4    -37.9  370.2    -29.7
``ctrl_phase`` output             541.4    +33.2  418.9    +24.6  349.3    +20.1
``ctrl_phase`` early              471.4    -34.1  362.2    -25.9  299.3    -21.0
================================= ======== ====== ======== ====== ======== ======

The differences are the margins that sign-off carries and the models
leave to the chip: the uncertainty, the derates and, for inputs, the
driver's delay. ``event_valid`` loads its port with 15.2 fF, so its
difference is the largest (83.3 ps at SS). No port path passes through a
memory at any corner::

    port paths through a memory: 0

5 Not checked
=============

Only ten arcs of each model were compared with the block, and the
earliest clock-to-output of the other outputs was not measured. The
models were not read into a chip, and no chip router was run on the
abstract, so its openings were judged by the check's own reading of the
spacing rules. The DESIGNRULEWIDTH on the pin openings of M4 and M5 was
checked against the block's shapes but not tried in a router. The models
do not cover scan shift mode, and the SPEF view is the kit's single
extraction model for every corner.
