==============================
Danderyd-NPML Specification
==============================

1  Design
=========

Danderyd-NPML is the noise-predictor and target adaptation engine of the disk
read channel. It keeps the detector's data-dependent noise model and its
partial-response target matched to the head and the media. The block is one
flat hard macro in ASAP7, top module ``npml``, clocked at 1.0 GHz. The SoC
carries two read channels, so the macro is placed twice with the same GDS, in
orientation R0 or MX so that its west edge stays west.

Equalized samples arrive on the west edge, four per cycle, and the detector's
decisions for the same samples follow a fixed number of cycles later. The
samples wait in the history buffer until their decisions arrive. Four error
lanes rebuild the ideal samples from a monic four-tap target, form the errors,
whiten them with the three-tap noise predictor of each sample's condition and
derive sign-error LMS updates. A merge stage adds the updates of lanes that hit
the same condition, and the coefficient register file applies them with
saturation. Each row that is written is sent to the detector's branch-metric
units on the east update bus. A context store of four SRAMs saves and restores
whole coefficient sets for 32 head and zone contexts. Firmware controls the
block over APB3.

Every sample adapts the model, which makes 4 samples per cycle, or 4 GS/s.
The RTL is bit-exact against the cycle-based reference model
(``model/npml_model.sv``), which reproduces the loop delays of section 3 cycle
for cycle.

The number of conditions is the parameter ``CONDITIONS`` of ``npml``, legal
from 8 to 16 and 16 by default. It is set once, after the first synthesis, to
the value that comes nearest 50,000 placed cells.


2  Arithmetic
=============

2.1  Formats
------------

All stored quantities are two's complement. The table below gives the width and the
number of fraction bits of each.

=====================  ==========  ==============  ==========================================
Quantity               Bits        Fraction bits   Notes
=====================  ==========  ==============  ==========================================
sample ``y``           8           5               lane j of ``smp_data`` is sample 4t + j
decided bit ``b``      1                           symbol ``a = 2b - 1``
target ``g0``                                      1.0, not stored
target ``g1..g3``      20          18              reset 0
ideal sample ``x``     wide        18
error ``e``            12          8               rounded half up, saturated
taps ``p1..p3``        20          18              reset 0
bias                   20          18              reset 0
MAE                    20          18              range 0 to 2^19 - 1, reset 0
whitened error ``w``   10          6               rounded half up, saturated
update bus fields      10          8               rounded half up, saturated
=====================  ==========  ==============  ==========================================

In the formulas below ``>>>`` is an arithmetic right shift (a floor),
``satN`` clips to the N-bit two's complement range, and ``sgn(v)`` is +1 for
v >= 0 and -1 otherwise. Products and sums are exact until the stated rounding.

2.2  Conditions
---------------

The condition of sample k is ``map[idx]``, where
``idx = {b_k, b_(k-1), b_(k-2), b_(k-3)}`` with ``b_k`` as the most significant
bit. The map has 16 entries of 4 bits, written over APB. Its reset value is
``map[i] = i`` when ``CONDITIONS`` is 16 and ``map[i] = i >> 1`` (the three most
recent bits) otherwise, so no reset entry points past the last row.

2.3  Error and whitened error
-----------------------------

The ideal sample and the error of sample k are::

    x    = a_k * 2^18 + g1 * a_(k-1) + g2 * a_(k-2) + g3 * a_(k-3)
    diff = y_k * 2^13 - x
    e_k  = sat12((diff + 2^9) >>> 10)

The whitened error uses the row of the sample's condition as the lane read it::

    acc = e_k * 2^18 - (p1 * e_(k-1) + p2 * e_(k-2) + p3 * e_(k-3)) - bias * 2^8
    w_k = sat10((acc + 2^19) >>> 20)

The signs ``sgn(e_k)`` and ``sgn(w_k)`` are taken of the rounded, saturated
values.

2.4  Updates
------------

The updates follow the sign-error weight update of the adaptive predictor
described in SHyLoC 2.0: A Versatile Hardware Solution for On-Board Data and
Hyperspectral Image Compression on Future Space Missions, section II-B
(Predictor), with the step set by a scaling exponent and the weights held to a
fixed resolution as in OpenCompact User Guide, section 2.2. Here the step is
rounded and then given its sign. Rising and falling steps are then equal, and
a row at its optimum does not drift. For a magnitude m >= 0 and an
exponent mu::

    R(m, mu) = (m + 2^(mu-1)) >> mu     for mu >= 1
    R(m, 0)  = m

Each lane derives the deltas below from sample k, its condition's row as read
and the exponents in force::

    dp_i   = sgn(w_k) * sgn(e_(k-i)) * R(|e_(k-i)| * 2^10, mu_tap)      i = 1..3
    dbias  = sgn(w_k) * R(2^18, mu_bias)
    d      = |w_k| * 2^12 - mae_read
    dmae   = sgn(d) * R(|d|, mu_mae)
    dg_i   = sgn(e_k) * a_(k-i) * R(2^18, mu_target)                    i = 1..3

Here ``mae_read`` is the MAE value that the lane read with the row (section 3).
The exponents are limited to the ranges below. A write outside them is refused
and changes nothing.

============  =======  =============================================================
Exponent      Range    Reason for the bound
============  =======  =============================================================
mu_tap        0..21    ``|e| * 2^10`` is at most 2^21, so larger values give no step
mu_bias       0..18    the step ``2^(18 - mu)`` stops halving beyond 18
mu_target     0..18    as for the bias
mu_mae        5..12    loop stability below, rounding dead band above (section 11.4)
============  =======  =============================================================

2.5  Merge and saturation
-------------------------

For each distinct condition among the four lanes of a group, the merge adds the
deltas of all lanes with that condition at full width. The row then takes
``sat(old + sum)`` once, where ``old`` is the row's value at the write edge.
Taps and bias saturate to [-2^19, 2^19 - 1] and the MAE to [0, 2^19 - 1]. The
target takes ``g_i = sat20(g_i + dg_i of lane 0 + ... + dg_i of lane 3)``.

A field whose enable is off gets no change and is not written. A row is written
when at least one of its three field enables (taps, bias, MAE) is on, and the
target when ``TARGET_EN`` is on. The master enable ``ADAPT_EN`` suppresses all
of these writes.

2.6  Update bus rounding
------------------------

Each 20-bit field v shown on the update bus, taps, bias, MAE and target alike,
is ``sat10((v + 2^9) >>> 10)``.


3  Pipeline
===========

A decision group registered from the ports at edge E0 passes the stages below,
where stage Sn lies between edges E(n-1) and En.

=======  ========================================================================
Stage    Work
=======  ========================================================================
S1       condition map, sample group from the history buffer, ideal samples
S2       errors ``e_k`` and their signs, four lane reads of the register file
S3, S4   twelve products ``p_i * e_(k-i)`` (20 by 12 bits) in carry-save form, then summed
S5       whitened error, rounded and saturated
S6       tap, bias, MAE and target deltas
S7       merge of lanes that share a condition
S8       saturating update of each addressed row and of the target
S9       east reads of the written rows, rounding, update bus registers
=======  ========================================================================

A stored quantity read in stage Sn sees the writes made up to edge E(n-1). The
read and write stages are named constants, with the same names and values in
this specification, the reference model and the RTL. They are listed below with
the loop delays that follow from them.

=====================  =====  =====================================================
Constant               Value  Meaning
=====================  =====  =====================================================
``READ_TARGET_STAGE``  1      target read in S1, sees writes up to E0
``READ_ROW_STAGE``     2      rows read in S2, see writes up to E1
``WRITE_STAGE``        8      rows and target written at E8
``EAST_STAGE``         9      update bus registers load at E9 with the rows as of E8
=====================  =====  =====================================================

A row written by the group of edge G is seen by the groups registered at
G + 7 and later (``WRITE_STAGE - READ_ROW_STAGE + 1``). A target write is seen
by the groups registered at G + 8 and later
(``WRITE_STAGE - READ_TARGET_STAGE + 1``). No other forwarding exists. The
write itself adds the merged deltas to the row's value at E8, which already
holds the writes of the six groups that were in flight. A spare cycle spent
before RTL freeze moves these constants together, and the same testbench is run
again at the new values.

The enables are applied at the write edge. A row or the target is written at E8
only if ``ADAPT_EN`` and the field's enable are set at that edge. The step
exponents are applied in S6, so a group uses the STEP register as it stands
after its edge E5. The condition map is applied in S1, after edge E0.

Lane j handles sample k = 4t + j of the group. Its history, ``b_(k-1..k-3)``
and ``e_(k-1..k-3)``, comes from lanes j-1 to j-3 of the same group and, for
indices below lane 0, from the last processed group. The history is kept across
cycles without ``dec_valid`` and across dropped groups, and is advanced by
each processed group whether or not its writes are enabled. A ``clk`` reset
clears it to zero.


4  History Buffer and Pairing
=============================

The history buffer is a ``fakeregfile_128x64`` (1R1W) holding two sample
groups per word, 256 cycles in all. Samples and decisions are paired by
position, not by order, so pairing needs no state shared with the equalizer or
the detector.

A free-running slot counter counts ``clk`` edges from reset release modulo 256.
Edge 0 is the first edge at which the synchronized reset is inactive. The
sample group registered at edge n is stored in slot n mod 256, and the slot's
valid bit, one of a line of 256 flip-flops beside the macro, takes ``smp_valid``
at that edge, 1 or 0.

The decision group registered at edge t pairs with slot (t - D) mod 256, where
D is ``DECISION_DELAY``, the fixed latency of the detector, programmable from 4
to 250. The read is issued one cycle ahead, so the samples are ready in S1. If
the slot's valid bit is set, the group is processed and enters S1. Otherwise it
is dropped and changes nothing. A drop at t >= D is an alignment error, which
sets ``ALIGN_ERR`` and increments ``ALIGN_COUNT``. A drop in the first D edges
after reset release is silent, because those slots predate the reset.

A reset of this block, or of the equalizer or detector alone, therefore costs
at most D cycles of adaptation and does not shift the pairing.


5  Coefficient File and Update Bus
==================================

The coefficient register file is built from standard cells and holds
``CONDITIONS`` rows of 100 bits (three taps, bias and MAE). It has four lane
read ports, four write ports with one saturating adder per field, four east
read ports for the update bus and one maintenance port for reads and writes
from APB and the context store.

Write port s belongs to lane s and to update bus slot s. A merged row is written
through the port of the lowest-numbered lane that carries its condition, and
that slot alone is valid for it. For lanes on conditions 5, 5, 7 and 5, slot 0
carries row 5 with the sum of lanes 0, 1 and 3, slot 2 carries row 7, and slots
1 and 3 are invalid. A row written by the LMS update at E8 is sent even when its
value did not change.

The update bus registers load at E9 with the written rows as of E8, rounded as
in section 2.6. A slot is valid in the cycle after E9 and carries the
condition index, the three taps, the bias and the MAE. An invalid slot carries
all zeros. ``upd_target`` is loaded at each edge with the target as of the
previous edge. Maintenance writes, context loads and the refresh command also
send rows on the bus (Danderyd-NPML Interface, section 3).


6  Context Store
================

The context store consists of four ``fakeram_256x64`` single-port SRAMs, used
side by side as one 256-bit word, SRAM m holding bits [64m+63:64m]. Context c
takes W = ceil(CONDITIONS/2) words from address 8c. Each word holds two rows,
and the first two words also hold the target, as laid out below.

=========  ===========  ===========================================
Word       Bits         Contents
=========  ===========  ===========================================
w          [99:0]       row 2w
w          [199:100]    row 2w + 1
0          [219:200]    g1
0          [239:220]    g2
1          [219:200]    g3
any        other bits   0 when saved, ignored when loaded
=========  ===========  ===========================================

Within a row, ``p1`` is in [19:0], ``p2`` in [39:20], ``p3`` in [59:40], the
bias in [79:60] and the MAE in [99:80]. A row that does not exist (the upper
half of the last word when ``CONDITIONS`` is odd) is saved as 0.

Three commands use the store and the maintenance port. They are accepted only
while adaptation is disabled and no other command runs. The LMS update is also
suppressed for as long as a command runs, in case adaptation is enabled during
it, so a command cannot meet an LMS write.

* LOAD reads the W words of a context and writes the rows through the
  maintenance port, one row per edge in ascending order, and the target from
  words 0 and 1. Each row appears on update bus slot 0 one edge after it is
  written.
* SAVE reads all rows and the target and writes the W words of a context.
* REFRESH sends all rows on the update bus, four per cycle, rows 4n to 4n+3
  on slots 0 to 3.

``BUSY`` is set from the edge that accepts the command to its last step, and
``CMD_DONE`` is set when it ends. The SRAMs are not reset, and the saved
contexts survive a ``clk`` reset. A context whose SAVE a ``clk`` reset
interrupts is undefined afterwards, as is a context not saved since power-up.
A LOAD takes the stored words as they are, also from an undefined context
(Danderyd-NPML Interface, section 7).


7  Clocks, Resets and Modes
===========================

7.1  Clocks
-----------

The block has the two clocks below, asynchronous to each other.

=========  =================  ===============  ===========================================
Clock      Functional period  Shift period     Drives
=========  =================  ===============  ===========================================
``clk``    1.0 ns             10 ns            everything except the APB slave
``pclk``   10 ns              10 ns            APB slave and the request side of its handshake
=========  =================  ===============  ===========================================

All APB accesses except the ID register reach the ``clk`` domain through one
four-phase request and acknowledge handshake. The address, write flag and data
are captured in ``pclk`` flip-flops and held stable while the request is up.
The request passes a three-flop synchronizer into ``clk``, the acknowledge a
three-flop synchronizer into ``pclk``. The interrupt is a level from the
``clk`` domain that passes a two-flop synchronizer into ``pclk``. The
acknowledge of a write that clears a status bit is raised only after the
``clk``-side interrupt level has been recomputed from the cleared status, and
its synchronizer is one flop longer than that of ``irq``. When no other enabled
bit is set, ``irq`` has therefore fallen by the time the access completes.

7.2  Resets
-----------

Each clock has its own active-low reset, ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. Each clears a two-flop reset synchronizer of its
domain asynchronously, so a pulse of any width is caught, and the synchronizer
releases on its own clock. Two flip-flops without reset follow each
synchronizer, and only their output is used as the synchronized reset. It
therefore asserts and releases on a clock edge, two edges after the
synchronizer output changes. The synchronizer output itself changes whenever
the port falls, and if it fed the logic directly, a reset falling inside a
setup window could be taken by some registers one cycle before the others (the
state of an APB transfer without its ready flag, or a context SRAM address
without its write enable), and a clock gate enable could change at the clock
edge. All other flip-flops take the synchronized reset synchronously, because
the kit's scan flip-flops have no asynchronous reset. Every clock gate is
forced open while its domain's synchronized reset is asserted, so that each
register with a reset value takes it. Both clocks must therefore run during
reset. The ``presetn`` reset holds until the fourth ``pclk`` edge after the
port rises.

Release 1.1 orders the two domains by handshake, so the scheme holds for a
``pclk`` period from 1/8 of the ``clk`` period up to 64 ``clk`` periods, with
either reset pulsed for any width and at any phase. The ``clk`` reset does not
end when its synchronizer releases. It is held until the APB slave has
acknowledged it, through a four-phase exchange of two levels, each of which
passes a three-flop synchronizer. Once the synchronizer has released, the
``clk`` side raises its down request if it sees the acknowledge low. The
acknowledge is high while the slave sees the down request high and the ready
flag (below) low. The ``clk`` side drops the down request at the edge at which
it sees the acknowledge high, and releases its reset at that edge unless its
synchronizer shows ``rst_n`` asserted again. At the earliest the down request
rises at the fifth ``clk`` edge after ``rst_n`` rises, through the two
synchronizer stages and the two flip-flops that follow them. The acknowledge
then rises at the fourth ``pclk`` edge after the down request, through three
synchronizer flops and its own flip-flop, and the reset is released at the
fourth ``clk`` edge after the acknowledge, so that edge 0 is the fifth
``clk`` edge after the acknowledge rises. The acknowledge falls when the slave
sees the down request low. The down request is never withdrawn before its
acknowledge, and no reset drops the acknowledge, so every acknowledge answers
a down request that the slave has seen. A second ``rst_n`` pulse that
comes while a down request is up lets that exchange finish in reset, and its
own release takes a new exchange.

The request synchronizer in ``clk`` resets to 1. The ``clk`` side sets a ready
flag once it has seen the request low after its reset, and performs an access
at edge A only out of reset and with the ready flag set. The slave raises a
request only when it sees the acknowledge of the last access and the down
request low and the ready flag high. A raised request ends when the slave sees
the acknowledge, with the response of the access, or when it sees the down
request high, with ``apb_pslverr``. In the second case the ``clk`` side is held
in its reset until after the request has fallen, and the tail of the request
joins the ones that the reset left in the synchronizer. The request is
therefore never performed after its transfer ended, and no part of it is left
when the ready flag rises. A request that ``rst_n`` meets before A ends only
after ``rst_n`` is released, when the down request is seen. The ``clk``
response (read data and error flag) is loaded at A and has no reset, because
the slave can still see an acknowledge that a reset has just cleared, and must
then take the response of the access that was performed.

The ``pclk`` side also watches ``rst_n`` through a third reset synchronizer of
the same form. While the watch shows ``rst_n`` asserted, the slave ends every
access but ID with an error in its first access cycle and raises no request.
The watch does not end a raised request, because with a fast ``pclk`` the
``clk`` side could still perform it before its reset is taken. A request
raised while the slave still sees the ready flag from before a ``clk`` reset
is held by that reset in the synchronizer, never performed, and ends in error
when the down request is seen.

The request, its address, write flag and data, and the acknowledge, down and
ready synchronizers in ``pclk`` have no ``pclk`` reset, because a request
dropped at once by ``presetn`` could still be travelling through the ``clk``
synchronizer when the next one rises. A request open at a ``pclk`` reset is
abandoned instead. The slave drops it without a response once it sees the
acknowledge or the down request high, and serves no access before, except
that an access other than ID that the watch shows in a ``clk`` reset ends
with ``apb_pslverr`` (Danderyd-NPML Interface, section 8). The APB
master must be reset by ``presetn`` too. It abandons a transfer in progress
when ``presetn`` falls and starts none before the fourth ``pclk`` edge after
``presetn`` rises, because the slave takes its reset only at the second or
third edge after the fall and holds it until the fourth after the rise. A
``presetn`` held low does not hold the ``clk`` reset, because the acknowledge
of a ``clk`` reset does not depend on it. At power-up both resets must be
asserted together and held for at least twelve periods of each clock added
together (12 Tc + 12 Tp, with Tc and Tp the ``clk`` and ``pclk`` periods).
From any state of the registers a down request left
high then finishes its exchange in reset, and the down request, the
acknowledge and their synchronizers are low within 10 Tc + 8 Tp, so every
power-up releases the ``clk`` reset through one full exchange. A
shorter power-up reset is safe too, but its release can come one exchange
earlier. A four-state simulation of the netlist keeps the unknown value of
power-up in the loop of the down request and the acknowledge, so simulations
of the netlist start the registers from random two-state values.

The request register has no reset, and the power-up reset drops it only if
the acknowledge or the down request is seen high, so it can leave the reset
high and stand as an abandoned request. The first transfer after power-up,
with its P0 at the fourth ``pclk`` edge after ``presetn`` rises, ends as given
below whatever the register's value, because an abandoned request holds back
only the accesses that the watch lets through. The transfer ends within
22 Tc + 17 Tp after the later of P0 and the release of ``rst_n``, the path of
the first transfer after ``rst_n`` in section 11.8 (25, 39 and 18 edges of the
slower clock at Tp = Tc/8, Tc and 64 Tc).

==============================  ====================================================================
Release of ``rst_n``            First transfer after power-up
==============================  ====================================================================
with or before ``presetn``      waits for the exchange that releases the ``clk`` reset, then
                                completes without error, and the access takes effect
3 Tp or more after ``presetn``  the watch still shows ``rst_n``, and the transfer ends with
                                ``apb_pslverr`` two edges after P0 without effect
under 3 Tp after ``presetn``    as the first row if the watch has fallen when the slave serves
                                it, else as the second
==============================  ====================================================================

Release 1.1 as first built kept the abandoned request in front of every
access, so with ``rst_n`` released last the outcome followed the register's
power-up value (Danderyd-NPML Design Review, R32).

An access therefore never takes effect while the ``clk`` domain is in reset,
never twice and never after its transfer ended. An access that ends without
error was performed exactly once at A, with its own address and data, although
a later ``clk`` reset can clear its effect. One that ends in error because of a
``clk`` reset was performed once or not at all, and if it was performed, then
before that reset, which clears all registers it could have written. Every
transfer ends within 48 edges of the slower clock after P0, the ``pclk`` edge
that samples its setup phase, or after ``rst_n`` is released if it is asserted
during the transfer (section 11.8).

In ``test_mode`` the three reset synchronizers are bypassed, and the ``clk``
reset and the watch are taken from the ports. The held reset then still
resets the request synchronizer, the ready flag and the acknowledge, so the
handshake works as in ``func``. The tester must hold each reset for at least
one period of each clock, and must start no APB transfer within eight periods
of the slower clock after either reset ends. The formal check of the
handshake proves the properties above with ``test_mode`` held high for a
whole run as well as low, for every interleaving of the two clocks. In test
mode it assumes only that ``presetn`` is held until a ``pclk`` edge has
sampled it, which the first of these conditions implies, because a shorter
pulse can end the master's transfer while the slave goes on to serve it. The
48-edge bound and scan shift are outside the check.

Release 1.0 ordered the domains by time. It held the ``clk`` reset 63 more
``clk`` cycles after its synchronizer released, so that the watch saw a short
pulse before the ``clk`` side left its reset, ended a raised request when the
watch rose, ended a transfer two ``pclk`` edges after it saw the acknowledge,
and raised a request only one edge after the watch fell. This needed a
``pclk`` period of 3 to 14 ``clk`` periods. Outside that range a ``rst_n``
pulse of a few nanoseconds could leave a transfer waiting for good, as was
seen with ``clk`` at 25 ns. Edge 0 was the 68th ``clk`` edge after ``rst_n``
rose. In 1.1 it is the ``clk`` edge after the handshake releases the reset,
at the earliest as given above.

The effect of each reset asserted alone is given below.

==========================  =============================================  ==============================================
Item                        ``rst_n`` alone                                ``presetn`` alone
==========================  =============================================  ==============================================
Registers reset             configuration, map, rows, target, status,      ``prdata``, ``pready``, ``pslverr``, the
                            counters, pipeline, lane history, history      acknowledge, ready and ``irq`` synchronizers
                            valid line, slot counter
Kept                        SRAM contents (context store and history       all of the ``clk`` domain, which goes on
                            buffer data), ``clk`` read data and error      adapting, and an open request until its echo
                            flag                                           is seen
Samples and decisions       ignored while in reset, silent drops for the   unaffected
                            first D edges after release
Update bus                  all zero while in reset                        unaffected
APB                         ID served, any other access ends in its first  no transfer completes while in reset
                            access cycle with ``apb_pslverr``
Access in flight            ends with ``apb_pslverr`` if the ``clk`` side  abandoned without a response, and has taken
                            had not performed it, else normally or with    effect once or not at all in the ``clk``
                            ``apb_pslverr``                                domain
``irq``                     falls, as the status is cleared                low while in reset, then follows the
                                                                           ``clk``-side level again
==========================  =============================================  ==============================================

After a ``clk`` reset the rows and the target are zero, so firmware reloads a
context or writes the coefficients before it enables adaptation. The accesses
that can have taken effect when an access ends in error are listed in the
Danderyd-NPML Interface, section 8.

7.3  Modes
----------

Two modes are timed and signed off. In ``func`` the scan controls are held at 0
by case analysis and ``clk`` runs at 1.0 ns. In ``shift`` ``scan_en`` and
``test_mode`` are held at 1 and both clocks run at 10 ns. Capture is not a
separate timing mode. In ``test_mode`` the reset synchronizers are bypassed,
so the resets are taken from the ports.


8  Floorplan
============

The outline is a rectangle of aspect 1.4 with its long side west to east, along
the data flow. The first estimate of the core is 150 by 107 um (section 11.1).
The outline is derived at RTL freeze from the frozen netlist with scan, and
fixed then, because the equalizer abuts on the west and the detector on the
east. When it is fixed, the density of each region is checked as well as the
block total.

The frozen netlist at ``CONDITIONS`` = 16 holds 6,754 um² of standard cells,
counted with the area of the scan flip-flops that replace its flip-flops, and
3,090 um² of macros. At 54% this asks for a core of 18,230 um². With a margin
of 1.08 um on every side and the aspect 1.4 taken over the die, the core rounds
down to 421 rows of 0.27 um and 2,962 sites of 0.054 um. The outline is fixed
as follows.

=========================  ==========================
Quantity                   Value
=========================  ==========================
die width                  162.108 um
die height                 115.830 um
die area (die_area_um2)    18,777 um²
core                       159.948 x 113.670 um
starting utilization       54.1%
=========================  ==========================

The regions follow the data flow, as listed below.

=============================  ===============================  ====================================================
Region                         Place                            Contents
=============================  ===============================  ====================================================
history                        west edge, below the context     ``fakeregfile_128x64`` in MY with its pins facing
                               row                              east, sample and decision input registers beside it
context row                    north edge, from the west core   four ``fakeram_256x64`` in back-to-back pairs
                               edge to the east half            (MY beside R0) sharing a 4 um pin channel
lanes                          band below the context row,      lanes 0 to 3 from north to south
                               between history and east half
east half                      x from 75 um to the east edge,   merge, register file with its nine read ports,
                               full height                      update bus registers along the east edge
control                        south edge, between the APB      APB slave, handshake, register bank
                               pins
=============================  ===============================  ====================================================

The macro pins are on each macro's west edge, on M4. Load and save run only
with adaptation disabled, so the longer wires from the context row to the
register file cost nothing in the update loop. The pins follow the edges given
in the Danderyd-NPML Interface, section 1.


9  Power Grid and Clock Tree
============================

The grid has M1 and M2 rails along the rows, M5 and M6 straps, and M7 straps
that form the block's supply pins, where the chip's M8 grid lands. M8 and M9
carry no shapes of the block, and no signal is routed above M7. The M5 straps
run on over the SRAMs, whose obstructions stop at M4, and join their M4 supply
pins through vias. Static IR drop stays within 2% of each
rail at the sign-off workload, with 3 mW for the history macro and 1 mW for
each context macro. This 2% is the block's share, and the chip's grid above M7
has a separate one.

The ``clk`` tree is driven from its south pin to a root near the centre of the
core. The SRAM clock pins are on the register tree, not on a separate macro
tree. Clock gates are placed for each register file row, each pipeline stage
of each lane, the context store, the update bus registers and the
configuration registers, each with its test enable on ``scan_en``.


10  Test
========

The block has 16 scan chains, 15 on ``clk`` and one on ``pclk``, so no chain
crosses a clock domain. Every flip-flop is scanned except the first two stages
of each reset synchronizer, which are bypassed in ``test_mode``. No chain ends
on the first stage of a synchronizer or on a flip-flop behind a reset
synchronizer. The chains are stitched by
placement after a first global placement, and a scan shift simulation runs
through each chain. The scan outputs are tied low in the RTL until the chains
are stitched.


11  Sizes and Margins
=====================

11.1  Cells and core size
-------------------------

The planned size at 16 conditions is given below in synthesized cells.

==================================================================  ==========
Part                                                                Cells
==================================================================  ==========
register file rows, field adders, delta steering                    13,500
lane read ports                                                     5,000
east read ports and rounding                                        3,500
maintenance port                                                    2,500
four lanes with their pipeline registers                            10,000
merge                                                               2,500
history with its valid line, context, target, registers, APB, bus   4,700
total                                                               41,700
==================================================================  ==========

Placement buffers, the clock tree and hold buffers bring this to about 48,000
placed cells, about 5,200 of them flip-flops. With scan flip-flops of
0.365 um² (``SDFHx1``) and 0.086 um² on average for the other cells, between a
NAND2 and a full adder, the standard cells take about 5,580 um². The five
macros take 3,090 um² (one 8.36 by 33.60 um and four 16.72 by 42.00 um). At 54%
utilization, counted as standard cells and macros over the core, the core area
is::

    A = (5,580 + 3,090) / 0.54 = 16,050 um²

At aspect 1.4 its height is sqrt(A / 1.4) = 107 um and its width 150 um.
These figures rest on the cell estimate and are replaced by the first
synthesized netlist with scan. The trial figures of each run are kept in
``runs/``.

11.2  Regions
-------------

The east half, 75 by 107 um, holds about 65% of the cells (the register file,
its ports and the merge), about 3,610 um², which is 45% local utilization. The
context row is 4 x 16.72 + 2 x 4 = 74.9 um long and 42 um tall, so it fits the
north edge of the west half, 75 um wide, with the register file wholly east of
it. The lanes and the rest of the west-half logic, about 1,970 um², take the
band of 75 by 65 um below the row less the history macro, about 43% local
utilization.

11.3  Update latency
--------------------

A decision group registered at E0 writes its rows at E8 (``WRITE_STAGE``), the
update bus registers load at E9 (``EAST_STAGE``) and the receiver samples the
valid slot at E10. The latency from the edge that samples ``dec_valid`` at the
port to the edge at which the receiver samples the updated row is therefore 10
cycles, against the limit of 12. The two spare cycles are held for the
multipliers and the merge and are spent only on evidence from placed timing. At
4 samples per cycle the sustained rate is 4.0 GS/s, which equals the bound, so
the steady part of the throughput workload presents a sample group and a
decision group in each cycle.

11.4  MAE loop gain
-------------------

The MAE delta uses the value read after E1 and is added at E8, and up to four
lanes add theirs to one row. For the MAE error ``x = mae - |w| * 2^12`` this
gives the loop::

    x_j = x_(j-1) - K * x_(j-7),    K = L / 2^mu_mae,  L <= 4

This loop is stable for 0 < K < 2 cos(6 pi / 13) = 0.241. At the lower bound
``mu_mae = 5`` and four lanes, K = 0.125, a margin of 1.9. At ``mu_mae = 4``,
K = 0.25 and the MAE oscillates with growing amplitude.

The rounding of the step sets the upper bound. The step is 0 while ``|d|`` is
below 2^(mu_mae - 1), so the MAE can stop anywhere within 2^(mu_mae - 1) - 1
LSBs of ``|w| * 2^12`` and never move again. At ``mu_mae = 18`` this dead band
is 0.5, so with ``|w|`` = 0.25 on every sample an MAE of 0 or 0.70 stays where
it is. At ``mu_mae = 12`` it is 2^-7, half an LSB of ``w``, which is the finest
figure that the whitened error can give, so 12 is the largest exponent
accepted. The MAE has no further fraction bits to spare, because its row
field is 20 bits wide. With ``|w|`` held at 0.25, four lanes on one row and
``mu_mae = 5``, the loop above overshoots by 31%, stays within 3 LSBs of the
update bus (2^-8) after 37 writes and reaches the dead band after about 120.
The saturation of the MAE to [0, 2^19 - 1] keeps a negative value from
reaching the detector.

11.5  Pins and edge budgets
---------------------------

The block has 408 signal pins. The west edge carries 38 (samples and
decisions), the east edge 250 (update bus) and the south edge 120 (APB,
interrupt, clocks, resets and scan). The east pins are 0.43 um apart on the
107 um edge, about nine tracks of 48 nm for each pin on a single layer. The
south edge, 150 um long, has about 26 such tracks for each pin.

The setup budgets at the ports follow from the 1.0 ns period, the port delays
and the 30 ps setup uncertainty, as listed below. L is the clock insertion
delay at the port register.

==============  ===============  ====================================================
Interface       Port delay       Budget inside the block
==============  ===============  ====================================================
samples         400 ps input     570 ps + L, less the register's setup time
decisions       550 ps input     420 ps + L, less the register's setup time
update bus      500 ps output    470 ps for L, clock-to-output and the wire to the pin
APB, ``irq``    4 ns each way    5.97 ns on the 10 ns ``pclk``
scan (shift)    4 ns each way    5.97 ns on the 10 ns shift clocks
==============  ===============  ====================================================

All outputs are driven directly from flip-flops, and the input registers sit
next to the west pins. The minimum input delay is 0, so each input path needs
L plus the hold time plus the 8 ps hold uncertainty of data delay, which hold
buffers at the west inputs provide.

11.6  Memory depths
-------------------

The history buffer holds 256 slots. A ``DECISION_DELAY`` of at most 250 keeps
a slot from being overwritten before its decision group has read it, because
the valid bit and the samples are looked up two edges and one edge ahead of
that group. A delay of at least 4 keeps these reads behind the write of the
same slot, which follows the sample group by one edge. The context store
holds 256 words, 8 for each of the 32 contexts, which is the full depth of
``fakeram_256x64``. Of the 256 bits of a word, two rows take 200 and the
target takes 60 of the 112 spare bits of the first two words.

11.7  Estimates
---------------

The Liberty views of the five macros are typical only (0.7 V, 25 C). Every
figure that rests on them is an estimate. This covers the read access time of
218 ps and the setup time of 50 ps used for the paths into and out of the
macros, and the macro power behind the IR-drop analysis.

11.8  APB wait bound
--------------------

The bound of section 7.2 is derived with Tc and Tp the ``clk`` and ``pclk``
periods. Every crossing is counted at its late edge, since the first flop of a
synchronizer can resolve one edge late, and the transfer is a STATUS write,
whose acknowledge comes one edge after A. The paths that set it are listed
below, in edges of the slower clock.

=====================================================  ==================  =========  =======  ==========
Path                                                   From P0 or rst_n    Tp = Tc/8  Tp = Tc  Tp = 64 Tc
=====================================================  ==================  =========  =======  ==========
transfer that follows another at once                  11 Tc + 9 Tp        13         20       10
first transfer after ``rst_n`` is released             22 Tc + 17 Tp       25         39       18
first transfer after a ``presetn`` that abandoned one  17 Tc + 14 Tp       19         31       15
=====================================================  ==================  =========  =======  ==========

For the second path ``rst_n`` rises at u. The synchronizer releases by
u + 5 Tc, the down request rises by u + 6 Tc and is seen by u + 6 Tc + 5 Tp,
and the acknowledge follows one ``pclk`` edge later. It is seen in ``clk``
five edges later, at the release, and the ready flag is set by u + 16 Tc + 6 Tp,
once the request synchronizer has shown the request low. The slave sees it
five edges later and raises the request, A follows within five ``clk`` edges
and the STATUS acknowledge one edge later, and the transfer ends one ``pclk``
edge after ``apb_pready``, which rises five ``pclk`` edges after the
acknowledge. At equal periods this is 39 edges, and the bound of 48 keeps a
margin for the paths in which the two resets meet. The first transfer after
power-up takes the second path, counted from the later of P0 and the release
of ``rst_n`` (section 7.2). The bench prints the longest wait of each run as
``FIGURE max_wait_edges``, that of the first transfer after a power-up as
``FIGURE powerup_wait_edges``, and the formal check of
the handshake proves the bound at half-period ratios 1:1, 1:3 and 3:1
(Danderyd-NPML Design Review, section 3). At 1:3 the proof needs about 85
minutes of one core since fix R32, and its limit is 10,800 s. Bounded runs at
1:3 find no transfer longer than 23 edges within 400 global steps, against
the 24.3 edges of the second path (``runs/h1_wait_bound.rst``).


11.9  R5 acceptance criterion
-----------------------------

The review case of finding R5 holds row 0 with white errors. Every condition
maps to row 0, the target is fixed at g = 2800, -1390, 810 (2^-18), CTRL is
0x0F and STEP holds its reset value, so mu_tap = 12 and mu_bias = 14. Each
sample is 1024 a_k plus the sum of four integers drawn uniformly from -64 to 64
(standard deviation 74.5), in 1/1024 of the symbol, rounded half up to the 5
fraction bits of ``y``. The testbench clears the row, lets four lanes adapt it
in every group and takes the three taps from the update bus over N hits, four
per group. In this section LSB is the bus LSB of 2^-8.

With these samples the error in 2^-8 is::

    e_k = 8 n_k + c_k,    c_k = (512 - g1 a_(k-1) - g2 a_(k-2) - g3 a_(k-3)) >>> 10

where n_k is the rounded noise in sample LSBs, of variance 5.50, and c_k takes
the values +-1, +-2, +-3 and +-5. The error has a standard deviation of 19.0
and is never 0. Neighbouring errors share symbols through c_k, which gives
them correlations of -0.0121 at lag 1 and +0.0057 at lag 2. A tap of one LSB
moves the whitened error by about 0.07 of the error LSB, far below the LSB of
``w`` (4 error LSBs), so the taps change ``sgn(w)`` only for the errors next
to the threshold. The bias holds the threshold in the gap between e = -1 and
e = +1, and each of these two values has a probability of 2.1%.

The rounded step of section 2.4 rises and falls by the same amount, so a tap
settles at the fixed point of the sign-error update, where its mean step is
zero. This is not the least-squares predictor of the errors. The table below
gives the fixed point of the case and the models that show where it comes
from, each the mean tap on the bus over 4.8 x 10^9 hits (fixed point) or
4.8 x 10^8 hits (the others) of the model runs in ``runs/r5_criterion.rst``.
The least-squares predictor is computed from the error correlations.

===============================================  ======  ======  ======
Model of the case                                p1      p2      p3
===============================================  ======  ======  ======
as designed, fixed point of the criterion        -0.94   +0.56   0.00
stored taps instead of the bus fields            -0.94   +0.56   0.00
row seen by the next group instead of the 7th    -0.99   +0.48   -0.11
samples with 8 fraction bits                     -3.04   +1.42   +0.03
samples not rounded                              -3.39   +1.39   +0.05
least-squares predictor of the errors            -3.08   +1.42   +0.03
target 0                                         0       0       0
===============================================  ======  ======  ======

The correlation of the errors through the target alone would place the taps
near the least-squares predictor. The 5 fraction bits of the sample remove the
error values near the threshold, which weakens the pull of the errors on the
taps, and bring the fixed point to -0.94, +0.56 and 0.00 LSB. The read of the
row seven groups after its write and the merge of four lanes move it by
0.11 LSB at most, and the rounding of the bus fields by less than 0.002 LSB.
With a zero target the errors are multiples of 8, the threshold sits on
e = 0, and the taps stay within one LSB of 0 with means below 0.001 LSB.
The bias settles near 2372 (2^-18), inside the gap, where it takes up the
rounding half of ``w`` and the slight excess of positive sample noise that
the rounding half up leaves.

About the fixed point each tap moves as a first-order process with a standard
deviation of 1.14 to 1.19 LSB and a correlation time of 114,000 to 124,000
hits. The mean over a run therefore spreads by 0.63 LSB at 10^5 hits and by
0.53 LSB at 10^6 hits. A run starts from a cleared row, so its expected mean
mu_i(N) lies between 0 and the fixed point m_i, a third of the way at 10^5
hits and most of it at 10^6 hits.

Tap i of a run meets the criterion when both of the following hold, where
v_i is the tap on the bus::

    |mean of v_i - mu_i(N)|     <= B_mean(N)
    max over the run |v_i - m_i| <= B_peak(N)

B_mean is the smallest multiple of 0.05 LSB for which exponential lines fitted
to the tails of the run means give at most 2.5 x 10^-4 false failures per run
over the three taps. B_peak is the smallest multiple of 0.5 LSB for which
Gumbel lines fitted to the extreme bus value of each tap and side give at most
5 x 10^-4. Both fits overstate tails that fall faster than exponentially,
and the model runs below fail less often than the fits predict. A correct
design thus fails at most 7.5 x 10^-4 of its runs.
The values are listed below with the model's checks of them, from 60,000 and
30,000 model runs of the case and 1,200 and 300 runs with the floor shifts of
finding R5.

===============================================  ======================  ======================
Figure (LSB)                                     10^5 hits               10^6 hits
===============================================  ======================  ======================
expected run mean mu of p1, p2, p3               -0.30, +0.20, +0.01     -0.82, +0.50, +0.01
spread of the run mean                           0.63                    0.53
mean bound B_mean                                2.75                    2.25
peak bound B_peak about m                        5.0                     7.0
bus values within B_peak, p1 / p2 / p3           -5..4 / -4..5 / -5..5   -7..6 / -6..7 / -7..7
false failures per run, fitted                   4.2 x 10^-4             4.3 x 10^-4
false failures of the model runs                 10 of 60,000            4 of 30,000
floor shifts: mean of p1, p2, p3                 -17.9, -16.5, -16.9     -36.2, -32.6, -33.4
floor shifts: smallest mean offset               14.7                    32.1
floor shifts: smallest peak offset               24.6                    35.6
===============================================  ======================  ======================

The error is never a multiple of 4, so the floor shifts step each tap by
-0.5 (2^-18) per hit on average, and every run with them exceeds both bounds
by a factor of 4.9 or more. The criterion replaces a bound of 3 LSB on the
peak of ``|v_i|``, which had not been derived and which a correct design
exceeds in 1.7% of its runs at 10^5 hits and in 62% at 10^6 hits. The
testbench still reports that bound, and fails nothing on it.

The 10^6-hit case runs on the 1.0 and the 1.1 sources at the seeds 4, 5, 6, 7
and 8 (``make check-r5-long``). They were named before any run of them. A
seed that fails the criterion stays a listed failure.


12  Sign-off Targets
====================

The level is ``npml``, configured in ``signoff/npml.toml`` with the limits in
``signoff/npml.limits.toml``. The targets are listed below.

===============================  =========================================================
Target                           Value
===============================  =========================================================
setup corner                     SS, 0.63 V, 100 C, 5% OCV
hold corners                     SS and FF
``clk``                          1.0 ns in ``func``, 10 ns in ``shift``
``pclk``                         10 ns
uncertainty                      30 ps setup, 8 ps hold
reset inputs                     1.0 ns maximum delay
port budgets                     Danderyd-NPML Interface, section 1
routing                          signals on M1 to M7, supply pins on M7
static IR drop                   2% of each rail
Vt mix                           SLVT at most 28%, RVT at least 35%, LVT the rest
update latency                   at most 12 cycles
adaptation rate                  at least 4.0 GS/s
===============================  =========================================================

The Vt mix is brought into line after timing closes, with no loss of setup or
hold. The sustained workload of the testbench prints the two figures below,
which the sign-off goals read.

==================================  ===================================  ======
Testbench line                      Figure                               Bound
==================================  ===================================  ======
``FIGURE adapt_gsps X``             ``bench_adapt_gsps``                 >= 4.0
``FIGURE update_latency_cycles N``  ``bench_max_update_latency_cycles``  <= 12
==================================  ===================================  ======

``adapt_gsps`` is the number of samples whose update reached the register file
per nanosecond of simulated time, over the steady part of the workload.
``update_latency_cycles`` is the largest number of ``clk`` cycles from the edge
that samples ``dec_valid`` at the port to the edge at which the receiver first
samples the updated row's slot as valid.


13  Power
=========

13.1  Operating modes
---------------------

A chip budgets the block's power in the four operating modes below. Each mode
is measured over a window of its own run on the final netlist, and no figure
includes the reset, configuration or drain of that run.

==============  ==========================================================  =============================================
Mode            State                                                       Run and window
==============  ==========================================================  =============================================
adapting        sustained workload at 4 GS/s, every lane adapting           testbench workload run, from its
                                                                            ``FIGURE workload_start_ns`` to its
                                                                            ``FIGURE workload_end_ns``
tracking        samples and decisions at the full rate, ``ADAPT_EN`` clear  ``tests/power_modes_tb.sv``, 3000.25 ns on,
                (the state after reset)                                     as long as the adapting window
idle            both clocks at their periods, resets released,              ``tests/power_modes_tb.sv``, 4000.25 to
                configuration written, no sample or decision valid,         9000.25 ns
                APB idle, pipeline drained
clocks stopped  ``clk`` and ``pclk`` held, leakage only                     ``tests/power_modes_tb.sv``, 4000.25 to
                                                                            9000.25 ns
==============  ==========================================================  =============================================

Power is computed at the sign-off's power corner (TT, 0.70 V, 25 C) with the
sign-off's TT parasitics of the same layout, the func constraints and their
port loads (``make power-modes``). The SRAMs are taken from their Liberty
views with the activity of their own pins. The macro power that the
specification's limits assume for the IR-drop analysis (3 mW for the history
SRAM and 1 mW for each context SRAM, 7 mW in all) is an assumption, not a
measurement, and is stated apart from every measured figure. The sign-off's
``power_mw`` is the measured figure plus these 7 mW.

13.2  Registers kept clocked
----------------------------

In idle no SRAM is enabled and no SRAM clock pin toggles. Only the registers
below are clocked, each for the reason given. All others sit behind a clock
gate that is closed in idle.

==================================================  =====  =======================================================
Registers                                           Flops  Reason
==================================================  =====  =======================================================
history slot counter                                8      counts every ``clk`` edge from reset release (section 4)
history valid line and sample valid                 249    takes ``smp_valid`` at every edge, 1 or 0 (section 4)
history read and pairing valids, alignment event    6      looked up and compared at every edge (section 4)
lane stage valids, delta valid, merge write valid   22     a valid must fall at the edge after its last group,
                                                           and it enables the next stage's gate
coefficient file write flag and events              3      one-edge pulses that clear themselves
update bus slot valids and ``upd_valid``            8      an invalid slot shows zero at the next edge (section 5)
``upd_target``                                      30     loaded at each edge with the target as of the
                                                           previous edge (section 5)
reset synchronizers and their hold flip-flops       17     a reset is taken on a free clock (section 7.2)
request, acknowledge, ready, down and irq           14     a synchronizer samples at every edge (section 7.1)
synchronizers
handshake levels (``apb_ack``, ``ack_pending``,     4      follow a synchronized level at every edge
``request_low_seen``, ``core_down_ack``)                   (section 7.2)
==================================================  =====  =======================================================

Release 1.1.1 also clocks the registers below in idle. Release 1.2 gates the
first group from enables that the function already has. The second group has
no reason in this section and stays clocked in release 1.2, so it is a miss of
the idle target (section 13.3).

==================================================  =====  =======================================================
Registers                                           Flops  Enable in release 1.2
==================================================  =====  =======================================================
history SRAM ``rclk`` and ``wclk``                  SRAM   read enable, write enable (sample valid)
context SRAM ``clk``                                SRAM   the context store's SRAM enable
history age counter                                 8      age below 255
history sample registers                            32     ``smp_valid``
history read slot                                   8      the read enable of the next edge
coefficient file saturation flags                   17     a row or target update, or the edge after it
``ALIGN_COUNT`` and ``ADAPT_COUNT``                 46     their event or an APB access
APB read data and error flag (``clk`` side)         33     the access
history pairing outputs (``group_bits``,            37     none, kept clocked
``group_samples``, ``read_half``)
APB slave registers in ``pclk``                     79     none, kept clocked
``STATUS`` and the interrupt level                  4      none, kept clocked
==================================================  =====  =======================================================

The merge write ports, which feed only the E8 writes, are gated with the
delta valid and ``ADAPT_EN``. Their gate also opens at every APB access, which
can set ``ADAPT_EN``, so that a group in flight when ``ADAPT_EN`` is set still
writes its deltas at E8 and the gate's enable comes from ``clk`` registers
alone. With ``ADAPT_EN`` clear the stages S1 to S7, the lane reads of the
coefficient file and the merge still run, because the error history advances
with every processed group and CTRL can be written at any time (section 3),
and the maintenance port, the context store and the update bus work as
before. The gates of the APB response and of the two counters open at every
APB access, so no new gate takes an enable from a ``pclk`` register. A gated
register may hold a stale value between the edges that its gate lets
through, and no such value is read.

The SRAM gates and the APB response gate do not open for a reset, because
nothing behind them has a reset value (section 7.2).

13.3  Targets
-------------

The targets below were derived from the breakdown of release 1.1.1 before
release 1.2 was made (Danderyd-NPML Integration Notes, section 4.3). Figures
are measured power at TT, without the 7 mW of assumed macro power.

==============  ==============  ===================================================================
Mode            Target          Derivation from release 1.1.1
==============  ==============  ===================================================================
adapting        28.473 mW       the 1.1.1 figure on the window, 28.607 mW, less 0.134 mW that
                                the recovery of section 13.4 is estimated to save; as the
                                sign-off's ``power_mw`` on the same window, 35.603 mW for 1.1.1,
                                at most 35.469 mW
tracking        20.645 mW       the 1.1.1 figure, 23.839 mW, less 3.194 mW, the dynamic power in
                                tracking of the 563 merge write-port registers, their gate and
                                clock buffers and the 4,799 cells fed by them alone
idle            2.437 mW        leakage 0.785 mW, the clock network of 1.1.1 1.113 mW with
                                0.012 mW for the clock pins of 14 new gates, the combinational
                                logic 0.108 mW and the kept registers of section 13.2 0.419 mW
clocks stopped  0.786 mW        the 1.1.1 leakage, 0.785 mW, with 0.001 mW for the cells that
                                release 1.2 adds; at SS, 100 C the cells' leakage stays at most
                                that of 1.1.1, 0.956 mW
==============  ==============  ===================================================================

The adapting target is a goal on ``power_mw`` in ``signoff/npml_eco2.toml``,
whose power is taken over the adapting window. All four are checked by
``make check-power-targets`` on the figures of ``make power-modes``, and a
miss stands in ``signoff/pending`` with its figure.

13.4  Recovery and clock arrival bounds
---------------------------------------

At TT the cells leak about 0.14 mW, so a change of Vt saves almost nothing
in the adapting mode. Power is recovered there by downsizing cells with
slack on the routed layout. A trial of the recovery on the 1.1.1 layout,
with the adapting window's activity, resized 5,918 cells with no loss of
slack and saved 0.134 mW at TT, which is the estimate of section 13.3. A
change of Vt towards RVT is kept only where it lowers the cells' leakage at
SS, 100 C, which sets the drive's idle budget. No setup or hold slack is lost: the worst ``func``
setup slack at SS stays at least +41.8 ps, the hold slack at FF at least
+9.3 ps and the ``shift`` setup slack at least +143.3 ps, and slew,
capacitance, fanout and the Vt mix of section 12 stay met.

A new gate delays the clock of its sinks. Each is sized, or buffered, so that
every moved clock pin and every other clock pin below a changed tap arrives
within 15 ps of its release 1.1.1 arrival at SS and at FF, with a transition
of at most 60 ps.
