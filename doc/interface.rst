=========================
Danderyd-NPML Interface
=========================

1  Ports
========

The macro ``npml`` has the ports below. Bit 0 of each lane-ordered bus belongs
to the earliest sample. All outputs are driven directly from flip-flops, and
the scan outputs are tied low until the chains are stitched.

=================  ====  =====  ========  =====  =========================================================
Port               Dir   Width  Clock     Edge   Function
=================  ====  =====  ========  =====  =========================================================
``clk``            in    1                south  core clock, 1.0 GHz
``rst_n``          in    1                south  core reset, active low, asserted asynchronously
``pclk``           in    1                south  APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in    1                south  APB reset, active low, asserted asynchronously
``smp_valid``      in    1      ``clk``   west   sample group valid
``smp_data``       in    32     ``clk``   west   four samples, sample j in [8j+7:8j]
``dec_valid``      in    1      ``clk``   west   decision group valid
``dec_bits``       in    4      ``clk``   west   decided bit of sample j in bit j
``upd_valid``      out   4      ``clk``   east   slot s valid in bit s
``upd_cond``       out   16     ``clk``   east   condition of slot s in [4s+3:4s]
``upd_tap``        out   120    ``clk``   east   tap i of slot s in [30s+10(i-1)+9 : 30s+10(i-1)]
``upd_bias``       out   40     ``clk``   east   bias of slot s in [10s+9:10s]
``upd_mae``        out   40     ``clk``   east   MAE of slot s in [10s+9:10s]
``upd_target``     out   30     ``clk``   east   target tap i in [10(i-1)+9 : 10(i-1)]
``apb_psel``       in    1      ``pclk``  south  APB select
``apb_penable``    in    1      ``pclk``  south  APB enable
``apb_pwrite``     in    1      ``pclk``  south  APB write
``apb_paddr``      in    12     ``pclk``  south  byte address, bits [1:0] ignored
``apb_pwdata``     in    32     ``pclk``  south  write data
``apb_prdata``     out   32     ``pclk``  south  read data
``apb_pready``     out   1      ``pclk``  south  transfer done
``apb_pslverr``    out   1      ``pclk``  south  transfer refused
``irq``            out   1      ``pclk``  south  interrupt, active high level
``scan_en``        in    1                south  scan shift enable, also the clock gates' test enable
``test_mode``      in    1                south  bypasses the reset synchronizers
``scan_in``        in    16               south  scan chain inputs, chain 15 on ``pclk``
``scan_out``       out   16               south  scan chain outputs
=================  ====  =====  ========  =====  =========================================================

The timing budgets at the ports are given below. Each signal input is driven
as by ``BUFx2_ASAP7_75t_R`` and the clocks as by ``BUFx4_ASAP7_75t_R``. Each
output drives 5 fF.

=========================  ==========  ========================================
Ports                      Mode        Budget against the clock
=========================  ==========  ========================================
``smp_*``                  func        input delay 0 to 400 ps, ``clk``
``dec_*``                  func        input delay 0 to 550 ps, ``clk``
``upd_*``                  func        output delay 0 to 500 ps, ``clk``
``apb_*``                  all         input and output delay 0 to 4 ns, ``pclk``
``irq``                    all         output delay 0 to 4 ns, ``pclk``
``rst_n``, ``presetn``     all         1.0 ns maximum delay
all ports                  shift       input and output delay 0 to 4 ns
=========================  ==========  ========================================


2  Samples and Decisions
========================

A sample group is taken at each ``clk`` edge at which ``smp_valid`` is high,
and a decision group at each edge at which ``dec_valid`` is high. There is no
backpressure. The decision group taken at edge t belongs to the sample group
taken at edge t - ``DECISION_DELAY``. Edges are counted from edge 0, the first
edge at which the synchronized ``clk`` reset is inactive. It is the third
``clk`` edge after ``rst_n`` rises, or the fourth when ``rst_n`` rises close to
an edge.

==============================================  ========================================================
Case                                            Outcome
==============================================  ========================================================
sample slot valid                               the group is processed and, with adaptation enabled,
                                                updates the rows and the target at E8
sample slot not valid, t >= ``DECISION_DELAY``  group dropped, ``STATUS.ALIGN_ERR`` set,
                                                ``ALIGN_COUNT`` incremented
sample slot not valid, t < ``DECISION_DELAY``   group dropped silently
``rst_n`` asserted                              samples and decisions ignored, valid line cleared
gap in either stream                            nothing changes, the lane history is kept
==============================================  ========================================================

At an edge without ``smp_valid`` the slot of that edge is marked empty, so a
decision group that meets a gap in the sample stream is an alignment error. A stream that
stops and restarts keeps its pairing, because pairing follows the slot
position alone.


3  Update Bus
=============

The update bus has four slots and a target field. A slot that is valid carries
a condition index and that row's three taps, bias and MAE, each rounded and
saturated to 10 bits with 8 fraction bits. An invalid slot carries all zeros.
``upd_target`` shows g1 to g3 in the same format and is loaded at each edge
with the target as of the previous edge.

The sources of a valid slot are listed below. A row that changes at edge X
appears after edge X + 1 in each case.

=======================  ========================  ======================================================
Source                   Slot                      Rule
=======================  ========================  ======================================================
LMS update at E8         s, for the lowest lane s  one slot per distinct condition of the group, sent even
                         on that condition         if the value did not change, registered at E9
APB row field write      0                         the whole row after the write
context load             0                         one row per edge, in ascending row order
refresh                  0 to 3                    rows 4n to 4n+3 in step n, rows at or past
                                                   ``CONDITIONS`` invalid
=======================  ========================  ======================================================

A receiver samples a valid slot at E10 of the group that wrote it, 10 cycles
after the edge that took the decisions. An LMS slot and a maintenance slot
never appear together, because the LMS update is suppressed at any edge at which
a maintenance write or a command step takes place.


4  APB
======

The APB slave follows APB3 with 32-bit data. The setup phase is
``psel & !penable`` and the access phase ``psel & penable``. ``apb_pready``
stays low until the transfer ends, and ``apb_prdata`` and ``apb_pslverr`` are
valid in the cycle with ``apb_pready`` high. Only one transfer is in flight at
a time.

The ID register is served in the ``pclk`` domain and completes in the first
access cycle. Each other access crosses to the ``clk`` domain through the
request and acknowledge handshake. The slave captures the address, write flag
and data, raises its request and holds them until the acknowledge returns. The
``clk`` side performs the access at the first ``clk`` edge at which the
synchronized request is high, its acknowledge is low and the request has been
seen low since the ``clk`` reset ended. At that edge it registers the
acknowledge, the read data and the error. The acknowledge stays high until the
synchronized request falls. When the slave sees the acknowledge high it ends
the transfer and drops the request, and it raises no new request until it has
seen the acknowledge low.

A transfer ends with ``apb_pslverr`` and changes nothing when it meets one of
the conditions below. A read that ends in error returns 0.

* The address is not mapped, or is a row field of a row at or past
  ``CONDITIONS`` or of field 5 to 7.
* A write value is out of range (DELAY, STEP, MAP, MAE field).
* The register refuses the write in the present state (section 5).
* The ``clk`` domain is in reset (section 8).


5  Registers
============

The registers are listed below. Addresses are byte addresses, and unused bits
read as 0 and ignore writes.

===============  ===============  ======  ===============  ===================================================
Address          Name             Access  Reset            Function
===============  ===============  ======  ===============  ===================================================
0x000            ID               RO      0x4E5001nn       identity, nn = ``CONDITIONS``
0x004            CTRL             RW      0x0000001E       adaptation enables
0x008            DELAY            RW      0x00000010       ``DECISION_DELAY``
0x00C            STEP             RW      0x100A0E0C       step exponents
0x010            MAP0             RW      see 5.4          condition map entries 0 to 7
0x014            MAP1             RW      see 5.4          condition map entries 8 to 15
0x018            TARGET1          RW      0x00000000       g1
0x01C            TARGET2          RW      0x00000000       g2
0x020            TARGET3          RW      0x00000000       g3
0x024            STATUS           W1C     0x00000000       events and command state
0x028            IRQ_EN           RW      0x00000000       interrupt enables
0x02C            CMD              WO      0x00000000       context commands, reads 0
0x030            ALIGN_COUNT      RC      0x00000000       dropped decision groups
0x034            ADAPT_COUNT      RC      0x00000000       adapted samples
0x100 + 0x20c    ROW c field f    RW      0x00000000       coefficient row c, field f at offset 4f
===============  ===============  ======  ===============  ===================================================

The access types are RO (read only), RW (read and write), W1C (read, and
writing 1 clears the bit), WO (write only, reads 0) and RC (read only, any
write clears the register). A write to a RO register ends with
``apb_pslverr``.

5.1  ID (0x000)
---------------

The ID register is served in the ``pclk`` domain, also while the ``clk``
domain is in reset.

=======  ===========  =========================================
Bits     Field        Value
=======  ===========  =========================================
31:16    DESIGN       0x4E50
15:8     VERSION      0x01, the register map version
7:0      CONDITIONS   the ``CONDITIONS`` parameter
=======  ===========  =========================================

5.2  CTRL (0x004)
-----------------

CTRL can be written at any time. The enables act at the write edge E8 of each
group, and ``ADAPT_EN`` clear blocks all row and target writes of the LMS
update. The register maps the fields below.

=====  ==========  =====  ============================================
Bit    Field       Reset  Function
=====  ==========  =====  ============================================
0      ADAPT_EN    0      master enable of the LMS update
1      TAP_EN      1      taps p1 to p3 are updated
2      BIAS_EN     1      bias is updated
3      MAE_EN      1      MAE is updated
4      TARGET_EN   1      target g1 to g3 is updated
=====  ==========  =====  ============================================

5.3  DELAY (0x008) and STEP (0x00C)
-----------------------------------

DELAY holds ``DECISION_DELAY`` in bits [7:0]. A value outside 4 to 250, or any
write while ``ADAPT_EN`` is set, is refused. A new delay applies to the
decision groups taken after the write edge.

STEP holds the four exponents below. A write with any field out of range is
refused whole. STEP can be written at any time, and a group uses the value
in force after its edge E5. All four fields change at one edge.

=======  ==========  =====  =======  =====
Bits     Field       Range  Reset    Hex
=======  ==========  =====  =======  =====
4:0      mu_tap      0-21   12       0x0C
12:8     mu_bias     0-18   14       0x0E
20:16    mu_mae      5-18   10       0x0A
28:24    mu_target   0-18   16       0x10
=======  ==========  =====  =======  =====

5.4  MAP0 (0x010) and MAP1 (0x014)
----------------------------------

Entry i of the condition map is in bits [4i+3:4i] of MAP0 for i = 0 to 7 and in
bits [4(i-8)+3:4(i-8)] of MAP1 for i = 8 to 15. A map write is refused while
``ADAPT_EN`` is set or when any entry is ``CONDITIONS`` or more. The reset
values are listed below.

================  ==========  ==========
``CONDITIONS``    MAP0        MAP1
================  ==========  ==========
16                0x76543210  0xFEDCBA98
8 to 15           0x33221100  0x77665544
================  ==========  ==========

5.5  TARGET1 to TARGET3 (0x018 to 0x020)
----------------------------------------

Each register holds one target tap in bits [19:0], read sign-extended to 32
bits. A write takes ``pwdata[19:0]`` and is refused while ``ADAPT_EN`` is set.
A written tap shows on ``upd_target`` after the next edge.

5.6  STATUS (0x024) and IRQ_EN (0x028)
--------------------------------------

STATUS holds the sticky events and the command state below. Writing 1 to a
sticky bit clears it. IRQ_EN holds one enable for each sticky bit in the same
position, and ``irq`` is the OR of the enabled sticky bits, passed through a
two-flop synchronizer into ``pclk``.

=====  ==========  ======  =================================================================
Bit    Field       Access  Set when
=====  ==========  ======  =================================================================
0      ALIGN_ERR   W1C     a decision group is dropped as an alignment error
1      SAT         W1C     an LMS update saturated a row field or a target tap
2      CMD_DONE    W1C     a LOAD, SAVE or REFRESH ended
8      BUSY        RO      a command runs
=====  ==========  ======  =================================================================

5.7  CMD (0x02C)
----------------

A CMD write starts the command below on the context in bits [12:8] (0 to 31).
It is refused while ``ADAPT_EN`` or ``BUSY`` is set. Op 0 is accepted and
does nothing.

=======  ==========  ===========================================================
Op       Command     Action
=======  ==========  ===========================================================
0        none        no action
1        LOAD        rows and target from the context
2        SAVE        rows and target into the context
3        REFRESH     all rows on the update bus, the context field is ignored
=======  ==========  ===========================================================

5.8  ALIGN_COUNT (0x030) and ADAPT_COUNT (0x034)
------------------------------------------------

ALIGN_COUNT counts alignment errors in bits [15:0] and stops at 0xFFFF.
ADAPT_COUNT counts adapted samples in bits [31:0] and wraps. It adds 4 for
each edge at which the LMS update writes rows or the target. A write of any
value clears either counter.

5.9  Coefficient rows (0x100 to 0x2FC)
--------------------------------------

Field f of row c is at 0x100 + 0x20c + 4f. The fields are p1 (f = 0), p2 (1),
p3 (2), bias (3) and MAE (4), each in bits [19:0]. Taps and bias read
sign-extended and the MAE zero-extended. A write takes ``pwdata[19:0]`` into
that field alone and sends the whole row on slot 0 after the next edge. A row
write is refused while ``ADAPT_EN`` or ``BUSY`` is set, and an MAE write also
when ``pwdata[19]`` is 1.


6  Interrupt
============

``irq`` is a level in the ``pclk`` domain. It rises two or three ``pclk``
edges after an enabled sticky bit is set. A write to STATUS that clears the
set bits completes only after the cleared level has left the ``clk`` side, and
the acknowledge passes one more synchronizer flop than ``irq``, so ``irq`` is
already low in the cycle after such a write completes, unless another enabled
bit is still set.


7  Commands
===========

LOAD, SAVE and REFRESH run in the ``clk`` domain after the CMD write is
accepted. ``BUSY`` is set from the accepting edge to the last step, and
``CMD_DONE`` is set at the edge at which ``BUSY`` falls. While a command runs,
the LMS update is suppressed, so the command never meets an LMS write even if
``ADAPT_EN`` is set during it. Groups that reach E8 in that time do not write
and are not counted.

LOAD writes the rows in ascending order, one row per edge, each shown on slot 0
one edge later, and writes the target from words 0 and 1. SAVE reads the rows
and the target and writes W = ceil(``CONDITIONS``/2) words from address
8 x context. REFRESH sends ceil(``CONDITIONS``/4) steps of four rows on slots 0
to 3 and changes no row.


8  Requests That Meet
=====================

The outcome of each case in which requests meet on one address or resource is
given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two or more lanes of a group on one row
     - deltas added at full width, one saturating write through the port and
       slot of the lowest lane
   * - lanes of a group on different rows
     - independent writes on their own ports, order free
   * - the four lanes' target deltas
     - added at full width, one saturating target write
   * - LMS write and a later group's read of the row
     - a group reading in Sn sees the writes up to E(n-1), with no forwarding
   * - APB row or target write, MAP or DELAY write, CMD
     - refused while ``ADAPT_EN`` is set, so no maintenance write meets an LMS
       write
   * - CTRL write clearing ``ADAPT_EN``
     - groups that reach E8 after the write edge do not write, and still
       advance the lane history
   * - CTRL write setting ``ADAPT_EN`` during a command
     - accepted, LMS writes stay suppressed until the command ends
   * - row write or CMD while ``BUSY``
     - refused
   * - STEP write while groups are in flight
     - accepted, each group uses the value after its E5
   * - MAP0 and MAP1 written in turn
     - only with adaptation disabled, so no write uses half a map
   * - DELAY write
     - only with adaptation disabled, new pairing from the next edge
   * - sticky status set and W1C clear at one edge
     - the set wins and the bit stays 1
   * - counter event and a clearing write at one edge
     - the clear wins and the event is lost
   * - STATUS clear and ``irq``
     - ``irq`` low in the cycle after the access completes
   * - sample write and the history read
     - different words, kept apart by ``DECISION_DELAY`` >= 4
   * - ID read during any other activity
     - served in ``pclk`` with no wait state

The effect of the resets on APB transfers is given below. An access that ends
in error during a ``clk`` reset can have taken effect only on the context
store, because the reset clears every other register it could have written. A
SAVE that a ``clk`` reset interrupts, after or during its CMD access, leaves
that context undefined.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - access while ``rst_n`` is asserted
     - ID served, any other access ends in the first access cycle with
       ``apb_pslverr``
   * - access in flight when ``rst_n`` is asserted
     - ends at once with ``apb_pslverr``, done once or not at all
   * - first access after ``rst_n`` is released
     - accepted once the ``pclk`` side sees the release, two ``pclk`` edges
       after ``rst_n`` rises
   * - access while ``presetn`` is asserted
     - no transfer completes
   * - access in flight when ``presetn`` is asserted
     - abandoned, done once or not at all in the ``clk`` domain
   * - first access after ``presetn`` is released
     - accepted normally


9  Test Ports
=============

In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0. In ``shift``
mode both are 1, both clocks run at 10 ns and the 16 chains shift from
``scan_in`` to ``scan_out``, chain 15 on ``pclk`` and the others on ``clk``.
``test_mode`` bypasses both reset synchronizers, so ``rst_n`` and ``presetn``
act directly.
