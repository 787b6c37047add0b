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

Unless a table states otherwise, every figure comes from run S6, the reference
build of commit f0fe42d: ``make layout``, ``make handoff`` and the whole
sign-off run (``signoff run signoff/npml.toml --record``). Figures that rest on
the SRAMs' typical-only views are estimates (Danderyd-NPML Specification,
section 11.7).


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

The abstract carries no ``SYMMETRY`` statement. LEF reads such a macro as
asymmetric, so a tool that checks orientations against the abstract can refuse
the MX copy. The MX copy needs ``SYMMETRY X`` in the abstract or in a copy of
it.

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
``apb_paddr[1:0]`` are read nowhere and meet no cell. The table below is
generated by ``make -f scripts/integration.mk port-loads`` from the final DEF
and the hand-off SPEF of run S6. The pin load is the input capacitance of the
cell pin in the SS Liberty, and the wire is the extracted net from the port to
that pin.

=================  ====  =====================  ======  ==============
Port               Bits  Cell and pin           Pin fF  Wire fF
=================  ====  =====================  ======  ==============
``apb_paddr[*]``   2     none                   0.000   0.007 to 0.014
``apb_paddr[*]``   10    BUFx2_ASAP7_75t_R/A    0.506   0.174 to 0.374
``apb_penable``    1     none                   0.000   0.014
``apb_psel``       1     BUFx2_ASAP7_75t_R/A    0.506   0.252
``apb_pwdata[*]``  30    BUFx2_ASAP7_75t_R/A    0.506   0.243 to 5.435
``apb_pwdata[*]``  2     BUFx4_ASAP7_75t_R/A    0.511   0.380 to 3.187
``apb_pwrite``     1     BUFx2_ASAP7_75t_R/A    0.506   0.189
``clk``            1     BUFx16f_ASAP7_75t_L/A  2.255   0.194
``dec_bits[*]``    4     BUFx2_ASAP7_75t_R/A    0.506   0.304 to 0.622
``dec_valid``      1     BUFx2_ASAP7_75t_R/A    0.506   1.273
``pclk``           1     BUFx16f_ASAP7_75t_L/A  2.255   3.712
``presetn``        1     BUFx3_ASAP7_75t_SL/A   0.628   0.251
``rst_n``          1     BUFx3_ASAP7_75t_SL/A   0.628   0.168
``scan_en``        1     INVx4_ASAP7_75t_SL/A   2.331   0.117
``scan_in[*]``     15    BUFx2_ASAP7_75t_R/A    0.506   0.122 to 2.609
``scan_in[*]``     1     BUFx4_ASAP7_75t_R/A    0.511   0.098
``smp_data[*]``    32    BUFx2_ASAP7_75t_R/A    0.506   1.210 to 2.108
``smp_valid``      1     BUFx2_ASAP7_75t_R/A    0.506   1.408
``test_mode``      1     BUFx6f_ASAP7_75t_SL/A  1.200   0.350
=================  ====  =====================  ======  ==============

The Liberty models of section 8 give each input the sum of both (for example
1.915 fF on ``smp_valid`` at SS).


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

The sign-off run measures the power at the sustained workload of the
testbench and the static IR drop inside the block, as listed below.

=================================  ===============================================
Figure                             Run S6
=================================  ===============================================
power at the sustained workload    29.5 mW (TT, func mode, ``clk`` at 1.0 ns)
SRAMs in that figure               13.1 mW
clock network in that figure       2.8 mW
leakage in that figure             0.76 mW
static IR drop on VDD              1.27% (8.88 mV at 0.70 V)
static IR drop on VSS              1.23% (8.63 mV)
worst cell on both rails           history SRAM, west edge, near y = 37 um
=================================  ===============================================

The analysis holds every M7 strap at the supply along its full length, so
these are the drops from the block's pins to its cells. The drop in the chip's
grid down to the M7 straps adds to them at every cell, and so does the drop
along the straps between two M8 crossings. The specification gives the block
2% of each rail and the chip's grid a share of its own (section 9). Where the
chip budgets the total drop at the cells against the same 2% of each rail, its
grid may drop at most 0.73% (5.1 mV) on VDD and 0.77% (5.4 mV) on VSS.

The hand-off report ``npml_ir.rpt`` gives 0.68% on VDD and 0.66% on VSS,
because it rests on a vectorless activity of 0.2 toggles a cycle. The chip
must budget with the sign-off figures above.


5  Clocks and Resets
====================

5.1  Clocks
-----------

Each clock pin drives one buffer, which feeds a tree inside the block
(Danderyd-NPML Specification, section 9). The table below gives the insertion
delay L, taken as the mean clock arrival at the registers from the clock pin,
and the spread of the port registers around it. Both come from the clocks
check of the sign-off run.

========  ======  ======  ==============  ==================
Clock     Corner  L (ps)  Port registers  Spread from L (ps)
========  ======  ======  ==============  ==================
``clk``   SS      210.2   319             9.0
``clk``   TT      156.2   319             8.0
``clk``   FF      126.2   319             7.5
``pclk``  SS      73.4    80              0.8
``pclk``  TT      53.2    80              0.5
``pclk``  FF      42.4    80              0.7
========  ======  ======  ==============  ==================

The sign-off run holds the port registers within 5% of the period of the mean
(50 ps on ``clk``), and the flow aims at 30 ps. The same run gives a clock
skew of 46.0 ps and a clock slew of at most 33.1 ps at the register pins at
TT.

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

The two clocks are asynchronous and need no phase relation. The core reset
stretch and the wait for the core to be ready need a ``pclk`` period of 3 to
14 ``clk`` periods (Danderyd-NPML Specification, section 7.2), and the
specified clocks give 10. A chip that slows ``clk`` alone, for example in a
power mode, must stay within this range, because outside it a short ``rst_n``
pulse can leave an APB transfer waiting for good.

5.4  Resets
-----------

The reset scheme is specified in the Danderyd-NPML Specification, section
7.2, and its effect on the ports in the Danderyd-NPML Interface, sections 2
and 8. The chip must do the following.

* Keep ``clk`` and ``pclk`` running while either reset is asserted, because
  the registers take their reset on clock edges.
* Drive ``rst_n`` and ``presetn`` straight from the chip's reset sources. Each
  can be asserted asynchronously and for any width, and the block synchronizes
  its release, so no synchronizer is needed in front of it.
* Hold ``scan_en`` and ``test_mode`` at 0 in functional operation, because
  ``test_mode`` bypasses the reset synchronizers.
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

Every budget counts from the mean arrival of the clock at the block's
registers, not from the clock pin. The hand-off SDC states this with a
reference pin on the register whose arrival lies nearest the mean
(``lane[3].u_lane.history.s3_error_last[8]`` on ``clk`` and
``u_apb.apb_prdata[3]`` on ``pclk`` in run S6). For an input with a maximum
delay D, the data must reach the pin within D of that mean arrival, which is
L + D after the edge at the clock pin (section 5.1). For an output with a
maximum delay D, the chip's path from the pin to its capturing register,
setup included, may take D counted against the same mean arrival. A chip
register whose clock arrives earlier or later than the block's mean arrival
gains or loses that difference.

The minimum delays are 0, so an input must not change before the mean
arrival, and an output can change from the mean arrival on. A chip register
that captures an output on a clock later than the block's mean arrival needs
that difference, plus its hold time, as delay on the path.

The reset inputs have a maximum delay of 1.0 ns from the port and no hold
check. The paths between ``clk`` and ``pclk`` are bounded inside the block
and concern the chip only through the clock ratio of section 5.3.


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

==============================================  =====  ===============================================
Item                                            Count  Reason
==============================================  =====  ===============================================
first two stages of each reset synchronizer     6      asynchronous clear and no scan twin in the kit,
(``rst_n``, ``presetn``, watch of ``rst_n``)           bypassed in ``test_mode``
latches of the clock gates (``ICG``)            121    held open by ``scan_en``
SRAM contents (four context, one history)       5      macros without test access
==============================================  =====  ===============================================

The two flops behind each synchronizer are scanned. None of them, and no
first stage of a crossing, ends a chain.


8  Hand-off Views
=================

``make handoff`` writes the views below into ``handoff/`` of the build folder,
from the final layout.

=================  ========  ===================================================  ===================================
File               Corner    Models                                               Does not model
=================  ========  ===================================================  ===================================
``npml.lef``                 outline, pins, M7 supply straps, obstruction of      antenna areas, ``SYMMETRY``
                             M1 to M7
``npml.gds``                 full layout of cells and wiring                      the SRAMs, which are empty cells
``npml.v``                   final netlist without taps, fill and decaps
``npml.spef``      one RC    extracted wiring of every net                        a separate slow or fast RC corner
``npml_ss.lib``    SS        port timing in func mode, clock insertion delay,     shift mode, the SRAMs at SS
                   0.63 V,   input loads with their wire
                   100 C
``npml_ff.lib``    FF        as above                                             shift mode, the SRAMs at FF
                   0.77 V,
                   0 C
``npml.sdc``       SS        func constraints with the budgets resolved           shift mode
``npml_vt.rpt``              Vt mix of the final cells
``npml_ir.rpt``    TT        static IR drop at a vectorless activity of 0.2       the sustained workload
=================  ========  ===================================================  ===================================

Each Liberty model is written in a session of its own corner, so the fast
model holds the fast clock-to-output. The models leave out the input drivers
of the constraints, and the chip brings its own. The SRAMs have typical views
only, which every corner uses with 10% derates, so every path into or out of
an SRAM and every power and IR figure is an estimate. The GDS holds the two
SRAM types as empty cells, because the kit has no layout for them.
