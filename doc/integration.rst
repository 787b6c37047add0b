..
   ===========================================================================
   integration.rst : placing, powering and timing npml in the chip
   ===========================================================================

================================
Danderyd-NPML Integration Notes
================================

1  Design
=========

The macro ``npml`` is the noise-predictor and target adaptation engine of one
read channel (Danderyd-NPML Specification, section 1). It is a flat ASAP7 hard
macro with five SRAM macros inside. The chip carries two read channels and
places the same macro twice, unchanged, between the equalizer on the west and
the detector on the east. Samples and decisions enter on the west edge, the
update bus leaves on the east edge, and APB, interrupt, clocks, resets and scan
use the south edge. The function, the ports and the registers are given in the
specification and in the Danderyd-NPML Interface, and are not repeated here.

The layout of the current main is that of run S6, the reference build of
commit f0fe42d (``make layout``, ``make handoff`` and the whole sign-off run
``signoff run signoff/npml.toml --record``). Its final DEF is byte-identical to
the S6 one (sha256 ``50774897b58befb2...``), and the post-route repair stage
that has been added since found nothing to repair in it (C2: post-route timing
repair stage, section 2). The layout figures of S6 therefore hold for the
current main. The figures of these notes come from the runs below.

==========  ===============================================  ==========================================
Run         Inputs                                           Figures taken from it
==========  ===============================================  ==========================================
S6          commit f0fe42d                                   outline, pins, supply straps, scan chains,
                                                             power and IR drop of the sign-off
C1-S        S6 layout, record script and constraints of      clock insertion delay and skew
            d75b8b2, hand-off SPEF
C4          S6 layout, hand-off step of 7065b30              hand-off views, reference registers,
                                                             hand-off IR and Vt reports
==========  ===============================================  ==========================================

C1-S is described in the record C1: timing exceptions, worst paths and
clock latency (``runs/c1_timing_closure.rst``), and C4 in the record C4:
hand-off views read as a top reads them (``runs/c4_views.rst``). Since
commit 7065b30 the hand-off step has changed only in its IR report, which
now sources the kit's RC rules itself and names them and the SRAM current
model in its basis, with the same drops (run I1, ``runs/i1_ir_trace.rst``).
The C4 views are therefore those that ``make handoff`` of the current main
writes from the S6 layout. Figures that
rest on the SRAMs' typical-only views are estimates (Danderyd-NPML
Specification, section 11.7).

The chip takes release 1.1.2, whose views ``make eco3-handoff`` writes into
``handoff/`` of ``build/npml_eco3``. It keeps the outline, the pins, their
order and the place of every standing cell of 1.0 and 1.1.1, so sections 2
and 3 hold for it unchanged. Its sign-off run E4-S gives 30.46 mW at the
workload (1.1.1: 30.43 mW) and static IR drops of 1.27% on VDD and 1.23% on
VSS, those of section 4.2 (``runs/e4_eco3.rst``, section 5).


2  Placement
============

2.1  Outline
------------

The outline is fixed in ``flow/settings.tcl`` and derived in the
Danderyd-NPML Specification, section 8. The abstract (``npml.lef``) and the
floorplan give the items below.

===========================  =============================================
Item                         Value
===========================  =============================================
size                         162.108 x 115.830 um (18,777 um²)
class                        ``BLOCK``
origin                       lower left corner (``FOREIGN npml 0 0``)
core margin                  1.08 um on every side
routing and supply layers    M1 to M7, nothing on M8 or M9
===========================  =============================================

2.2  Orientation
----------------

Only a mirror about the x axis keeps the west pins on the west edge, so the two
copies are placed in R0 and MX (Danderyd-NPML Specification, section 1). The
table below gives where each group of pins ends up in each orientation.

===========  ===============  ===============  ===============  ==========
Orientation  Samples and      Update bus       APB, clocks,     Allowed
             decisions                         scan
===========  ===============  ===============  ===============  ==========
R0           west             east             south            yes
MX           west             east             north            yes
MY           east             west             south            no
R180         east             west             north            no
===========  ===============  ===============  ===============  ==========

In MX every pin keeps its x and moves to y' = 115.830 um - y, so the pin order
on the west and east edges runs the other way. The M7 supply straps keep their
x, and their span from 1.071 to 114.759 um is the same after the mirror.

The abstract states ``SYMMETRY X``, so a tool that checks orientations
against it accepts the MX copy, and a comment at its head names R0 and MX.
``make check-views`` places the second copy in MX (section 8.3).

Every pin centre lies on the kit's M4 or M5 tracks, at 0.012 um plus a whole
number of 0.048 um pitches from the origin. With the chip's tracks on the same
grid, an R0 copy is placed with its origin on a multiple of 0.048 um in x and
y. An MX copy needs an x origin on a multiple of 0.048 um and a y origin of
0.018 um plus a multiple of 0.048 um, because the height of 115.830 um is
0.006 um more than a whole number of pitches.

2.3  Obstruction and halo
-------------------------

The abstract obstructs the whole outline on M1 to M7 and on the six Vt implant
layers (``LVTN`` to ``SLVTP``), because the hand-off step closes every layer
that the block uses. The chip can route over the macro on M8 and M9 only, and
it reaches the signal pins from outside the outline on their own layer. Inside
the outline the block's rows start 1.08 um from the edge and its straps about
1 um from it, and only the pins, 0.084 um deep, reach the edge.

The block keeps 2.0 um clear around each of its own SRAMs (``macro_halo``),
whose abstracts are also closed and whose pins sit on one edge on M4. The
floorplan places no row or tap in that band, and the grid no rail. Every
layout of the block since run L2 has routed with it without a router
violation, and with no DRC violation in the windows that the sign-off deck
checks. The chip must keep the same 2.0 um on every side of each copy, free
of rows, taps and rails, so that its cells stand at least 3.08 um from the
block's own cells. The chip's straps below M8 stop at the outline.

When the two copies are stacked, the MX copy above the R0 copy puts their
pinless edges back to back, 4.0 um apart. In the other order both south edges
face one channel, and the pins of the two copies stand at the same x on M5.


3  Pins
=======

3.1  Edges
----------

The pins are placed by the pin placer within the spans that
``flow/settings.tcl`` gives each group, at a least pitch of two tracks. Their
order follows wire length inside the block, not the bit index, so every
position must be taken from the abstract. Each pin is a rectangle of 0.024 by
0.084 um. The edges of run S6 are summarized below.

=======  =====  ====  ===================  ======================================
Edge     Layer  Pins  Span (um)            Groups, in order of position
=======  =====  ====  ===================  ======================================
west     M4     38    y 29.532 to 60.924   ``smp_data`` (29.532 to 40.284),
                                           ``smp_valid`` and ``dec_valid``
                                           (48.252, 48.348), ``dec_bits``
                                           (58.716 to 60.924)
east     M4     250   y 40.092 to 92.892   ``upd_tap`` (40.092 to 59.292),
                                           ``upd_target`` (59.196 to 67.164),
                                           ``upd_valid``, ``upd_cond``,
                                           ``upd_bias`` and ``upd_mae``
                                           interleaved (68.604 to 92.892)
south    M5     120   x 16.284 to 143.580  APB and ``irq`` (16.284 to 72.924),
                                           ``pclk``, ``presetn``, ``rst_n``,
                                           ``clk`` (76.284 to 79.068),
                                           ``scan_out`` and ``test_mode``
                                           (89.244 to 90.780), ``scan_en`` and
                                           ``scan_in`` (140.508 to 143.580)
north                 0
=======  =====  ====  ===================  ======================================

The least pitch is 0.096 um on both layers. Note that the east pins are packed
into 52.8 um of the edge, not spread along it as the Danderyd-NPML
Specification, section 11.5, estimated.

3.2  Input loads
----------------

Every signal input meets a single port buffer or inverter, and each clock
meets the first buffer of its tree. ``apb_penable`` and
``apb_paddr[1:0]`` are read nowhere, meet no cell and have no extracted wire.
The table below was generated by ``make port-loads``
(``scripts/integration.mk``) from the final DEF of run S6 and the hand-off
SPEF of the current ``make handoff``, which is the sign-off's extraction
(section 8.1). The pin load is the input capacitance of the cell pin in the SS
Liberty, and the wire is the extracted net from the port to that pin.

=================  ====  =====================  ======  ==============
Port               Bits  Cell and pin           Pin fF  Wire fF
=================  ====  =====================  ======  ==============
``apb_paddr[*]``   2     none                   0.000   0.000
``apb_paddr[*]``   10    BUFx2_ASAP7_75t_R/A    0.506   0.140 to 0.348
``apb_penable``    1     none                   0.000   0.000
``apb_psel``       1     BUFx2_ASAP7_75t_R/A    0.506   0.221
``apb_pwdata[*]``  30    BUFx2_ASAP7_75t_R/A    0.506   0.215 to 4.857
``apb_pwdata[*]``  2     BUFx4_ASAP7_75t_R/A    0.511   0.357 to 2.972
``apb_pwrite``     1     BUFx2_ASAP7_75t_R/A    0.506   0.170
``clk``            1     BUFx16f_ASAP7_75t_L/A  2.255   0.196
``dec_bits[*]``    4     BUFx2_ASAP7_75t_R/A    0.506   0.294 to 0.556
``dec_valid``      1     BUFx2_ASAP7_75t_R/A    0.506   1.316
``pclk``           1     BUFx16f_ASAP7_75t_L/A  2.255   3.994
``presetn``        1     BUFx3_ASAP7_75t_SL/A   0.628   0.236
``rst_n``          1     BUFx3_ASAP7_75t_SL/A   0.628   0.150
``scan_en``        1     INVx4_ASAP7_75t_SL/A   2.331   0.103
``scan_in[*]``     15    BUFx2_ASAP7_75t_R/A    0.506   0.106 to 2.592
``scan_in[*]``     1     BUFx4_ASAP7_75t_R/A    0.511   0.090
``smp_data[*]``    32    BUFx2_ASAP7_75t_R/A    0.506   1.203 to 2.165
``smp_valid``      1     BUFx2_ASAP7_75t_R/A    0.506   1.440
``test_mode``      1     BUFx6f_ASAP7_75t_SL/A  1.200   0.315
=================  ====  =====================  ======  ==============

The Liberty models of section 8 give each input its pin load plus the same
wire, and the chip can take its input loads from either.


4  Power
========

4.1  Supply pins
----------------

The supply pins are the block's M7 straps, which run north to south over the
whole core. ``flow/grid.tcl`` draws them 0.544 um wide at a pitch of 10.8 um,
with 0.4 um between each VSS strap and the VDD strap east of it. The positions
in the abstract of run S6 are listed below, for k = 0 to 14.

=====  =====  ======  ==========  ===========  ======================  =====================
Net    Layer  Straps  Width (um)  Pitch (um)   Left edge (um)          Span in y (um)
=====  =====  ======  ==========  ===========  ======================  =====================
VSS    M7     15      0.544       10.8         2.808 + 10.8 k          1.071 to 114.759
VDD    M7     15      0.544       10.8         3.752 + 10.8 k          1.071 to 114.759
=====  =====  ======  ==========  ===========  ======================  =====================

The chip's M8 straps run west to east and must cross the M7 straps within the
span above, where they join them with V7 cuts. The block has no shapes on M8 or
M9. Because both orientations keep the straps at the same x, one M8 pattern
serves both copies.

4.2  Power and IR drop
----------------------

The sign-off run and the hand-off report ``npml_ir.rpt`` both measure the
power and the static IR drop inside the block at TT, with the activity of the
testbench's sustained workload run on the final netlist (func mode, ``clk`` at
1.0 ns). Their figures are listed below.

=================================  ===============================  ===============================
Figure                             Sign-off, run S6                 ``npml_ir.rpt``, C4
=================================  ===============================  ===============================
power at the sustained workload    29.5 mW                          29.50 mW
SRAMs in that figure               13.1 mW                          13.07 mW
clock network in that figure       2.8 mW                           not reported
leakage in that figure             0.76 mW                          not reported
static IR drop on VDD              1.27% (8.88 mV at 0.70 V)        1.37% (9.62 mV)
static IR drop on VSS              1.23% (8.63 mV)                  1.36% (9.54 mV)
worst cell on both rails           history SRAM, west edge,         history SRAM, west edge,
                                   near y = 37 um                   near y = 37 um
=================================  ===============================  ===============================

The analyses hold every M7 strap at the supply along its full length, so
these are the drops from the block's pins to its cells. At the same power and
the same SRAM pin, the hand-off report reads 8% more drop than the sign-off on
VDD and 11% more on VSS.

The record I1 (``runs/i1_ir_trace.rst``) traced the difference by running
the hand-off analysis again on the S6 layout with one input changed at a
time. Both analyses assign the same power to every instance, hold the same M7
shapes at the supply and take the kit's resistances from ``setRC.tcl``, and
the difference lies in how an SRAM's current is put on its supply pin. The
hand-off gives each pin shape of an SRAM an even share of its current. The
sign-off joins all shapes of the pin in one node, so the grid sets the
shares, and the shapes next to the M5 to M6 vias take the most. The shares
on the 44 VDD shapes of the history SRAM are listed below, from the current
files of both analyses.

=================================  ===============================  ===============================
Figure                             Sign-off, run S11                Hand-off analysis, I1
=================================  ===============================  ===============================
current of the history SRAM        12.16 mA                         12.16 mA
current of one VDD pin shape       0.188 to 0.431 mA                0.276 mA
=================================  ===============================  ===============================

The worst drops of the re-runs are listed below. Each row changes one input
of the hand-off analysis, and the worst pin stays at the history SRAM. The
analysis of OpenROAD, which the sign-off runs, joins the pin shapes as the
sign-off does.

==================================================  ==========  ==========
Hand-off analysis, run I1                           VDD (mV)    VSS (mV)
==================================================  ==========  ==========
as in ``npml_ir.rpt``                               9.62        9.54
instance powers of the sign-off's power report      9.62        9.54
resistances sourced from the kit's ``setRC.tcl``    9.62        9.54
grid read from the DEF instead of the database      9.62        9.54
SRAM currents alone                                 9.47        9.41
analysis of OpenROAD                                8.87        8.63
analysis of OpenROAD, SRAM currents alone           8.76        8.53
sign-off, runs S6 and S11                           8.88        8.63
==================================================  ==========  ==========

The SRAMs' own currents make 0.71 mV of the 0.75 mV between the two analyses
on VDD and 0.88 mV of the 0.91 mV on VSS. The rest comes from the cells,
whose rails the two analyses divide into different nodes. Away from the
history SRAM the hand-off reads a median 2% more drop at a cell.

Neither analysis is wrong, and both feed the block alike. The chip must
budget with the hand-off figures, 1.37% on VDD and 1.36% on VSS. The one
node of the sign-off acts as an ideal grid inside the SRAM that moves its
current to the best-fed pin shapes. The kit's SRAMs are abstracts without a
layout, so no such grid is known, and the array draws its current over its
whole area, as the even shares assume. The sign-off figures remain those
signed off against the 2% limit, and both sets meet it. The hand-off report
of the 1.1 layout gives the same worst drops, 9.62 mV and 9.54 mV at
30.40 mW (I1), where the 1.1 sign-off of run S11 reads 8.88 mV and 8.63 mV.

The drop in the chip's grid down to the M7 straps adds to these figures at
every cell, and so does the drop along the straps between two M8 crossings,
which neither analysis models. The specification gives the block 2% of each
rail and the chip's grid a share of its own (section 9). Where the chip
budgets the total drop at the cells against the same 2% of each rail, its
grid may drop at most 0.63% (4.4 mV) on VDD and 0.64% (4.5 mV) on VSS. The
sign-off figures would leave 0.73% (5.1 mV) and 0.77% (5.4 mV).


4.3  Power by operating mode
----------------------------

The modes are defined in the Danderyd-NPML Specification, section 13.1. The
figures below are those of ``make power-modes`` on the 1.1.1 layout (run P2,
``runs/p2_power_modes.rst``), at TT (0.70 V, 25 C) with the sign-off's TT
parasitics and the func constraints, each over its mode's window. The
measured figure leaves out the 7 mW of macro power that the limits assume
for the IR-drop analysis, and the last column adds it back.

==============  ==========  ========  ==========  ====================
Mode            Measured    Cells     SRAM views  With assumed macros
==============  ==========  ========  ==========  ====================
adapting        28.607 mW   22.577    6.030       35.607 mW
tracking        23.839 mW   17.809    6.030       30.839 mW
idle            8.046 mW    2.021     6.025       15.046 mW
clocks stopped  0.785 mW    0.140     0.645       7.785 mW
==============  ==========  ========  ==========  ====================

The sign-off's power check, taken over the adapting window of the same
layout, gives 35.603 mW, and over the whole workload run 30.43 mW, of which
about 9 us has no samples. The groups of each mode are listed below, as
dynamic power with the leakage of all cells apart, in mW. The clock network
runs from the clock pins to the register and SRAM clock pins, gates
included.

==============  =============  =========  =============  ==========  =======
Mode            Clock network  Registers  Combinational  SRAM views  Leakage
==============  =============  =========  =============  ==========  =======
adapting        3.559          6.951      11.953         5.385       0.760
tracking        3.088          5.468      9.132          5.385       0.766
idle            1.113          0.659      0.108          5.380       0.785
clocks stopped  0              0          0              0           0.785
==============  =============  =========  =============  ==========  =======

The units are listed below in mW, each with all its groups and its leakage.
The clock tree is the part from the pins to the gates and to the ungated
clock pins, and a buffer behind a gate counts in that gate's unit.

===================  ========  ========  ======  =======
Unit                 Adapting  Tracking  Idle    Stopped
===================  ========  ========  ======  =======
lane 0               3.097     2.596     0.019   0.007
lane 1               3.246     2.706     0.019   0.009
lane 2               3.314     2.724     0.023   0.009
lane 3               3.248     2.678     0.022   0.009
merge                2.639     2.519     0.017   0.015
coefficient file     3.490     2.488     0.150   0.065
target               0.177     0.070     0.004   0.002
update bus           1.334     0.072     0.060   0.009
history buffer       6.288     6.288     6.049   0.130
context store        0.572     0.522     0.522   0.521
APB and registers    0.161     0.140     0.133   0.008
reset synchronizers  0.012     0.011     0.011   0.000
clock tree           1.017     1.017     1.017   0
layout cells         0.012     0.008     0       0
===================  ========  ========  ======  =======

The history SRAM's typical view charges about 1.35 pJ for every edge of each
of its two clock pins, enabled or not, so it takes 5.51 mW in idle with both
enables low. The context SRAMs sit behind the context store's gate and take
only their leakage, 0.129 mW each. The share of register clock pins that
toggle is 97.1% in adapting, 60.3% in tracking, 12.2% (625 of 5,140 flops)
in idle and none with the clocks stopped. In adapting 70.7% of the register
clock edges load an unchanged value, and in idle 99.1%.

The cells' leakage at every corner of the kit's Liberty is listed below. The
SRAM views exist at the typical corner only, where they leak 0.645 mW, so
their leakage at SS and FF is not known.

======  ======================  ===========  =======  =============
Corner  Conditions              Temperature  Voltage  Cells, stopped
======  ======================  ===========  =======  =============
TT      ``PVT_0P7V_25C``        25 C         0.70 V   0.140 mW
SS      ``PVT_0P63V_100C``      100 C        0.63 V   0.956 mW
FF      ``PVT_0P77V_0C``        0 C          0.77 V   0.089 mW
======  ======================  ===========  =======  =============

The 1.2 layout (run E3, ``runs/e3_eco2.rst``) gives the figures below by the
same method, with the sign-off's TT parasitics of that layout. Its gates
stop the history SRAM's clocks in idle and the merge write ports and what
only they feed in tracking.

==============  ==========  ========  ==========  ==============  ========================
Mode            Measured    Cells     SRAM views  1.1.1 measured  Target (specification)
==============  ==========  ========  ==========  ==============  ========================
adapting        28.575 mW   22.546    6.030       28.607 mW       28.473 mW, missed
tracking        19.756 mW   13.726    6.030       23.839 mW       20.645 mW, met
idle            2.438 mW    1.793     0.645       8.046 mW        2.437 mW, missed
clocks stopped  0.785 mW    0.141     0.645       0.785 mW        0.786 mW, met
==============  ==========  ========  ==========  ==============  ========================

The idle floor of the 1.2 layout is 2.438 mW at TT: leakage 0.785 mW, the
clock network 1.068 mW (the tree from the pins to the gates 0.962 mW),
registers 0.481 mW and logic 0.103 mW. In idle 481 of 5,140 flops are
clocked, the 361 that the specification keeps clocked and 120 without a
reason (section 13.2 of the specification), and no SRAM clock toggles. With
the clocks stopped the cells leak 0.141 mW at TT, 0.960 mW at SS and
0.089 mW at FF. The share of clocked flops is 96.0% in adapting and 47.3% in
tracking.

Every SRAM figure rests on the typical-only views and is an estimate, and the
7 mW of macro power is an assumption (Danderyd-NPML Specification,
section 11.7). The activity comes from runs without cell delays, so glitch
power is left out, as in the sign-off.


5  Clocks and Resets
====================

5.1  Clocks
-----------

Each clock pin drives one buffer, which feeds a tree inside the block
(Danderyd-NPML Specification, section 9). The insertion delay is the arrival
of the rising edge at a clock pin, midway between its early and late arrival.
Registers are the edge-triggered flip-flops, and port registers are those
whose data input is reached from an input port with a budget or whose output
reaches such an output port. The insertion delays of run C1-S on the S6
layout, read by the sign-off's timer on the hand-off SPEF in ``func``, are
given below in ps (``runs/c1_timing_closure.rst``, section 4).

========  ================  =====  =======  ======  ======  =======  ======  ======
Clock     Sinks             Count  SS mean  SS min  SS max  FF mean  FF min  FF max
========  ================  =====  =======  ======  ======  =======  ======  ======
``clk``   registers         5,042  210.2    198.2   244.3   126.2    116.1   145.1
``clk``   SRAM clock pins   6      256.5    231.9   271.8   154.0    139.3   164.0
``clk``   port registers    319    213.9    201.5   219.1   130.4    118.6   133.6
``pclk``  registers         97     73.4     72.6    74.1    42.4     41.7    42.8
``pclk``  port registers    80     73.4     72.6    74.1    42.4     41.7    42.8
========  ================  =====  =======  ======  ======  =======  ======  ======

The skew at the port registers in the same runs is given below in ps, as the
spread between the earliest and the latest and as the largest distance from
the mean arrival of all registers of the clock.

========  =========  ===========  =========  ===========
Clock     SS spread  SS off mean  FF spread  FF off mean
========  =========  ===========  =========  ===========
``clk``   17.6       9.0          15.0       7.5
``pclk``  1.4        0.8          1.1        0.7
========  =========  ===========  =========  ===========

The SRAM clock pins hang on the ``clk`` register tree and arrive 46.3 ps (SS)
and 27.8 ps (FF) after the registers on average. No SRAM is clocked by
``pclk``. The insertion delay is the same in ``shift``, where the sign-off's
clocks check gives the same mean arrivals. The clocks check of sign-off run S6 holds the ``clk`` port
registers within 5% of the period of the mean (50 ps) and gave 9.0 ps at SS,
and the flow aims at 30 ps. The same run gave a clock skew of 46.0 ps and a
clock slew of at most 33.1 ps at the register pins at TT.

5.2  Drivers and loads
----------------------

The block was timed with the drivers and loads below, which the chip must
match or better.

==================================  ==========================  ===========
Ports                               Driver                      Load
==================================  ==========================  ===========
``clk``, ``pclk``                   ``BUFx4_ASAP7_75t_R``
every other input                   ``BUFx2_ASAP7_75t_R``
every output                                                    5 fF
==================================  ==========================  ===========

A weaker driver or a larger load is not covered by the sign-off run and must
be timed in the chip with the Liberty models of section 8.

5.3  Clock ratio
----------------

The two clocks are asynchronous and need no phase relation. Release 1.1 holds
for a ``pclk`` period from 1/8 of the ``clk`` period up to 64 ``clk`` periods,
with either reset pulsed for any width (Danderyd-NPML Specification, section
7.2), and the specified clocks give 10. A chip that slows ``clk`` alone in a
power mode, or runs ``pclk`` from a slower bus, can do so within this range.
Every APB transfer then ends within 48 edges of the slower clock after its
setup phase, or after ``rst_n`` is released if it is asserted during the
transfer.

Release 1.0 needed a ``pclk`` period of 3 to 14 ``clk`` periods, because its
``clk`` reset stretch and its wait for the core to be ready were timed.
Outside that range a short ``rst_n`` pulse could leave an APB transfer waiting
for good. A chip that keeps 1.0 must stay within that range.

5.4  Resets
-----------

The reset scheme is specified in the Danderyd-NPML Specification, section
7.2, and its effect on the ports in the Danderyd-NPML Interface, sections 2
and 8. The chip must do the following.

* Keep ``clk`` and ``pclk`` running while either reset is asserted, because
  the registers take their reset on clock edges. In release 1.1 the ``clk``
  reset also ends only after the APB slave has acknowledged it, which needs
  ``pclk`` running.
* Assert both resets together at power-up and hold them for at least twelve
  periods of each clock added together. The reset handshake then settles
  from any power-up state, and the first release takes one full exchange. A
  shorter power-up reset is safe, but the first transfers can then end a few
  edges earlier or later than in the block's model. Simulations of the
  block's netlist must start its registers from random two-state values,
  because in four states the handshake's loop keeps its power-up value.
* Reset the APB master with ``presetn`` too. It must abandon a transfer in
  flight when ``presetn`` falls and start none before the fourth ``pclk``
  edge after ``presetn`` rises, because the slave gives an abandoned transfer
  no response and performs it once or not at all.
* Drive ``rst_n`` and ``presetn`` straight from the chip's reset sources. Each
  can be asserted asynchronously and for any width, and the block synchronizes
  its release, so no synchronizer is needed in front of it.
* Hold ``scan_en`` and ``test_mode`` at 0 in functional operation, because
  ``test_mode`` bypasses the reset synchronizers. In test, start no APB
  transfer within eight periods of the slower clock after either reset ends.
* Let firmware wait for the core after a ``clk`` reset, as the Danderyd-NPML
  Interface, section 8, describes, and load a context before it enables
  adaptation.

Either reset can be asserted alone. The equalizer and the detector need no
reset alignment with the block, because samples and decisions pair by
position (Danderyd-NPML Specification, section 4).


6  Timing Budgets
=================

The port budgets that the chip must meet are those of the Danderyd-NPML
Interface, section 1. The constraints (``constraints/npml.sdc``) also time
the scan ports in func mode, as listed below.

=====================  ======  ================  ================  =========
Ports                  Mode    Direction         Clock             Max
=====================  ======  ================  ================  =========
``scan_in[14:0]``      func    input             ``clk``           400 ps
``scan_out[14:0]``     func    output            ``clk``           400 ps
``scan_in[15]``        all     input             ``pclk``          4 ns
``scan_out[15]``       all     output            ``pclk``          4 ns
=====================  ======  ================  ================  =========

Every budget counts from the clock arrival at a reference register, not
from the clock pin. The reference register is the one whose arrival lies
nearest the mean arrival at the block's registers. Each maximum delay counts
from its late arrival and each minimum delay from its early arrival, on inputs
and outputs alike, with no credit for a clock path shared with it. This is how
the sign-off times the budgets, and the hand-off SDC names the register with
``-reference_pin``. The reference registers and their arrivals after the edge
at the clock pin are listed below, from flat timing of the S6 layout on the
hand-off SPEF (C4, section 1).

======  ========  ==============================================  ========  ========
Corner  Clock     Reference register                              Early ps  Late ps
======  ========  ==============================================  ========  ========
SS      ``clk``   ``u_coef_file.row[7].mae_value[8]``             192.80    227.69
SS      ``pclk``  ``u_apb.u_irq_sync.stage[0]``                   67.27     79.52
FF      ``clk``   ``u_coef_file.row[10].field[3].value[10]``      115.68    136.73
FF      ``pclk``  ``u_apb.apb_prdata[23]``                        39.06     45.72
======  ========  ==============================================  ========  ========

The hand-off SDC is written at SS and names the two SS registers. The
sign-off's timer picks a neighbouring register on ``clk``, because its
mean differs by less than 0.1 ps, and this moves the slack of the ``clk`` port
groups by up to 1.44 ps (C4, section 4).

For an input with a maximum delay D, the data must reach the pin by the late
arrival plus D after the edge at the clock pin (627.69 ps for the samples at
SS). With the minimum delay of 0, an input must not change before the early
arrival. For an output with a maximum delay D, the chip's path from the pin
to its capturing register, setup included, may take D when that register's
clock arrives at the late arrival. With the minimum delay of 0, an output can
change from the early arrival on. A chip register whose clock arrives later
than the late arrival gains the difference for setup, and one whose clock
arrives earlier loses it. A chip register whose clock arrives later than the
early arrival needs that difference, plus its hold time, as delay on the
path.

The reset inputs have a maximum delay of 1.0 ns from the port, with the clock
latency ignored, and no hold check. In func the bound ends at the clear pins
of the six synchronizer flip-flops and covers the assertion as well as the
release (C1, section 2). The paths between ``clk`` and ``pclk`` are bounded
inside the block and concern the chip only through the clock ratio of section
5.3.


7  Test
=======

7.1  Scan chains
----------------

The block has 16 scan chains, stitched by location after the first global
placement, and the flow writes them to ``scan_chains.txt`` in the build
folder. The chains of run S6 are listed below.

=======  ========  ==========  ===================  ====================  =======
Chains   Clock     Scan flops  Input                Output                Inverts
=======  ========  ==========  ===================  ====================  =======
0 to 14  ``clk``   336 each    ``scan_in[14:0]``    ``scan_out[14:0]``    no
15       ``pclk``  93          ``scan_in[15]``      ``scan_out[15]``      yes
=======  ========  ==========  ===================  ====================  =======

Every scan flop drives its chain from QN, so a chain of odd length inverts its
data. ``make check-scan`` was run on the final netlist and the chain file of
run S6, and all 16 chains shifted as recorded (5,133 scan flops, 0 wrong
bits).

7.2  Shift
----------

The shift protocol is given in the Danderyd-NPML Interface, section 9.
The scan check shifts with ``rst_n`` and ``presetn`` held high and changes
the inputs on the falling clock edge, half a period from the capturing edge.
Shift with a reset asserted has not been simulated, and ``test_mode`` passes
both resets straight to the registers.

Capture is not a timing mode of its own (Danderyd-NPML Specification, section
7.3), so capture with ``test_mode`` high has not been timed. No test patterns
have been generated, and no fault coverage is known.

7.3  What the chains leave out
------------------------------

The chains cover every flip-flop of the block but those in the table below.

==================================================  =====  ===============================================
Item                                                Count  Reason
==================================================  =====  ===============================================
first two stages of the three reset synchronizers   6      asynchronous clear and no scan twin in the kit,
                                                           bypassed in ``test_mode``
latches of the clock gates (``ICG``)                121    held open by ``scan_en``
SRAM contents (four context, one history)           5      macros without test access
==================================================  =====  ===============================================

The three reset synchronizers are those of ``rst_n``, of ``presetn`` and of
the watch of ``rst_n``. The two flops behind each synchronizer are scanned.
None of them, and no first stage of a crossing, ends a chain.


8  Hand-off Views
=================

8.1  Files
----------

``make handoff`` writes the views below into ``handoff/`` of the build folder,
from the final layout.

=================  ========  ===================================================  ===================================
File               Corner    Models                                               Does not model
=================  ========  ===================================================  ===================================
``npml.lef``                 outline, pins, M7 supply straps, obstruction of      antenna areas
                             M1 to M7, ``SYMMETRY X``
``npml.gds``                 full layout of cells and wiring                      the SRAMs, which are empty cells
``npml.v``                   final netlist without taps, fill and decaps
``npml.spef``      one RC    extracted wiring of every net that meets a cell      a separate slow or fast RC corner
``npml_ss.lib``    SS        port timing in func mode, clock insertion delay,     shift mode, the SRAMs at SS
                   0.63 V,   input loads with their wire
                   100 C
``npml_ff.lib``    FF        as above                                             shift mode, the SRAMs at FF
                   0.77 V,
                   0 C
``npml.sdc``       SS        func constraints with the budgets resolved           shift mode
``npml_vt.rpt``              Vt mix of the final cells by count and by area
``npml_ir.rpt``    TT        static IR drop at the sustained workload
=================  ========  ===================================================  ===================================

The SPEF is extracted from the final DEF in OpenROAD with the kit's extraction
rules and via resistances, as the sign-off extracts it. In C4 it equals the
sign-off's SS and FF parasitics of the same layout line for line after the
header (C4, section 2). The three inputs that meet no cell have no net in it.

The pins carry no antenna areas, and a comment at the head of the abstract
gives the reason. The kit's cell LEFs give no ``ANTENNAGATEAREA`` or
``ANTENNADIFFAREA`` to sum, and ASAP7 has no antenna rules, so the sign-off
reports its antenna check as not applicable (C4, section 5).

The IR report reads the activity of the testbench's workload run on the final
netlist, and its figures are compared with the sign-off in section 4.2. The
Vt report gives each flavour by cell count, which the specification's limits
use, and by cell area, and names the DEF and the start of its sha256. For the
S6 layout it gives the mix below, without taps, fill and decaps (C4, section
7).

=======  ======  =====  ========  =====
Flavour  Cells   Share  Area um²  Share
=======  ======  =====  ========  =====
SLVT     7,026   13.4%  792.3     10.7%
LVT      9,648   18.4%  1,277.0   17.3%
RVT      35,726  68.2%  5,315.5   72.0%
total    52,400         7,384.8
=======  ======  =====  ========  =====

The GDS holds the two SRAM types as empty cells, because the kit has no
layout for them.

8.2  Timing models
------------------

Each Liberty model is written in a session of its own corner, so the fast
model holds the fast clock-to-output. The models leave out the input drivers
of the constraints, and the chip brings its own. The SRAMs have typical views
only, which every corner uses with 10% derates, so every path into or out of
an SRAM and every power and IR figure is an estimate.

The pins ``rst_n`` and ``presetn`` are taken from a second model written with
ideal clocks, whose transition is the slew at the synchronizer clock pins
(29.6 ps on ``clk`` and 21.1 ps on ``pclk`` at SS). A model written with
propagated clocks subtracts the clock latency of the synchronizer from the
reset's setup arc, which made the reset arcs 56.7 ps (SS) and 34.5 ps (FF) too
optimistic (C4, section 2).

A chip that reads the models must do the following.

* Derate the model's cell delays like those of any other cell, and leave the
  derate of its cell checks at 1.0. The clock-to-output arcs carry no derate,
  while the setup and hold arcs already include the block's 5%. Read without
  a derate, the output groups came out up to 24.7 ps optimistic (update bus
  at SS).
* Time the resets with the 1.0 ns bound and ``-ignore_clock_latency``, as
  ``constraints/npml.sdc`` does, because the reset arcs hold for that bound.
* Count the port budgets from the reference registers of section 6.

8.3  Check in a two-channel top
-------------------------------

``make check-views`` (``flow/views.mk``) builds the chip's arrangement from
the views alone and times it at SS and at FF, each corner in a session of its
own. Two copies stand one above the other with their west edges in line,
``u_channel0`` in R0 and ``u_channel1`` in MX, each with its own ports. Top
wires are ideal, and every port has the driver or load of section 5.2. The
worst slack of each port group in each copy is compared with flat timing of
the final layout on the hand-off SPEF, with the budgets counted as in section
6. The check fails when a copy differs by more than 3 ps or a group is timed
on one side only. The results of C4 are listed below.

==============================================  ==========================================
Comparison                                      Result in C4
==============================================  ==========================================
verdict of ``make check-views``                 PASS, both copies give the same figures
port groups, model against flat timing          within 0.86 ps
resets, model against flat timing               +0.76 ps at SS, +0.34 ps at FF
model against the sign-off's slack check        within 1.51 ps, except APB input hold
APB input hold at SS, model against sign-off    5.74 ps pessimistic
==============================================  ==========================================

The model keeps an allowance of the layout tool's timer for a gate whose
inputs switch together, which makes its APB input hold pessimistic at SS
(C4, section 4). No top router has routed to the abstract, and no top has
merged the GDS (C4, section 9).
