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
edge at which the synchronized ``clk`` reset is inactive. In release 1.1 it
follows the exchange that ends the ``clk`` reset (Danderyd-NPML Specification,
section 7.2), and samples before it are ignored. In release 1.0, which
stretched the reset, it was the 68th or the 69th.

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
decision group that meets a gap in the sample stream is an alignment error. A
stream that stops and restarts keeps its pairing, because pairing follows the
slot position alone.


3  Update Bus
=============

The update bus has four slots and a target field. A slot that is valid carries
a condition index and that row's three taps, bias and MAE, each rounded and
saturated to 10 bits with 8 fraction bits. An invalid slot carries all zeros.
``upd_target`` shows g1 to g3 in the same format and is loaded at each edge
with the target as of the previous edge, so a tap written at edge X shows after
edge X + 1.

The sources of a valid slot are listed below. A is the edge at which an APB
access or a command is accepted (section 4).

=======================  ========================  ========================  =====================================
Source                   Row written at            Slot valid after          Slot
=======================  ========================  ========================  =====================================
LMS update               E8                        E9                        lowest lane on the condition
APB row field write      A                         A + 1                     0
LOAD, row r              A + r + 2                 A + r + 3                 0
REFRESH, step n          no write                  A + n + 2                 0 to 3 for rows 4n to 4n+3
=======================  ========================  ========================  =====================================

The LMS update sends one slot for each distinct condition of the group, even
if the row's value did not change. A refresh step marks the rows at or past
``CONDITIONS`` invalid. A receiver samples an LMS slot at E10, 10 cycles after
the edge that took the decisions. LMS slots and maintenance slots do not appear
together, because the LMS update is suppressed at each edge at which an APB
row or target write takes place and in each cycle in which a command runs.


4  APB
======

The APB slave follows APB3 with 32-bit data.
``apb_pready`` stays low until the transfer ends, and ``apb_prdata`` and
``apb_pslverr`` are valid in the cycle with ``apb_pready`` high. The slave
starts a transfer at the ``pclk`` edge that samples its setup phase (P0), and
``apb_penable`` is not decoded. Only one transfer is in flight at a time.

The ID register is served in the ``pclk`` domain. Each other access crosses to
the ``clk`` domain through the request and acknowledge handshake. At P0 the
slave captures the address, write flag and data and raises its request. The
``clk`` side performs the access at edge A, the first ``clk`` edge at which
it is out of reset, the synchronized request is high, its acknowledge is low
and the request has been seen low since the ``clk`` reset ended. All effects
of the access take place at A, and a read returns the value held before A.
The timing of a transfer in release 1.1 is given below.

===============================  ==========================================================================
Step                             Edge
===============================  ==========================================================================
ID access, or any access while   ``apb_pready`` high after P0, transfer ends at P1 (no wait state),
the watch shows ``rst_n``        except after ``presetn`` and while an abandoned request stands (section 8)
request raised                   P0, or the first later P edge at which the previous acknowledge and the
                                 ``clk`` side's down request are seen low and its ready flag high, but
                                 not before the sixth P edge after ``presetn`` rises nor while an
                                 abandoned request stands (section 8)
access performed (A)             fourth ``clk`` edge after the request rises, fifth with a late synchronizer
acknowledge raised               A, or A + 1 for a STATUS write
``apb_pready`` raised            fourth P edge after the acknowledge rises, request dropped at the same edge
transfer ends                    the next P edge
acknowledge dropped              fourth ``clk`` edge after the request falls
next request allowed             fourth P edge after the acknowledge falls
===============================  ==========================================================================

A transfer to any register but ID thus ends after four wait states when the
handshake is idle and the clocks run at their specified periods. A transfer
that follows another at once waits for the previous acknowledge to be seen
low, which adds two or three wait states. At any ratio of the clocks every
transfer ends within 48 edges of the slower clock after P0, or after
``rst_n`` is released if it is asserted during the transfer (Danderyd-NPML
Specification, sections 7.2 and 11.8). Release 1.0 raised ``apb_pready`` two
P edges later, at the sixth P edge after the acknowledge, so that its watch of
``rst_n`` could report a ``clk`` reset first.

A transfer ends with ``apb_pslverr`` and changes nothing in the cases below. A
read that ends in error returns 0.

* The address is not mapped, or is field 5 to 7 of a row, or a row at or past
  ``CONDITIONS``.
* A write value is out of range (DELAY, STEP, MAP, MAE field).
* The register refuses the access in the present state (section 5).
* The write goes to ID.
* The watch shows ``rst_n`` asserted, or a ``clk`` reset met the request
  before the access was performed (section 8).


5  Registers
============

The registers are listed below. Addresses are byte addresses with
``paddr[1:0]`` ignored. Unused bits read as 0 and are ignored on writes.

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
0x02C            CMD              WO      0x00000000       context commands
0x030            ALIGN_COUNT      RC      0x00000000       alignment errors
0x034            ADAPT_COUNT      RC      0x00000000       adapted samples
0x100 + 0x20c    ROW c field f    RW      0x00000000       coefficient row c, field f at offset 4f
===============  ===============  ======  ===============  ===================================================

The access types are RO (read only, a write is refused), RW (read and write),
W1C (read, and writing 1 clears the bit), WO (write only, reads 0) and RC (read
only, a write of any value clears the register).

5.1  ID (0x000)
---------------

The ID register is served in the ``pclk`` domain, also while the ``clk``
domain is in reset. It is served with no wait state, except after ``presetn``
and while an abandoned request stands (section 8).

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
group, and with ``ADAPT_EN`` clear the LMS update writes no row and no target.
A CTRL write at A acts on the groups whose E8 comes after A. The register holds
the fields below.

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
write while ``ADAPT_EN`` is set, is refused. A delay written at A applies to
the decision groups taken at A + 3 and later.

STEP holds the four exponents below. A write with any field out of range is
refused whole. STEP can be written at any time, and all four fields change at
A. A group uses the value in force after its edge E5.

=======  ==========  =====  =======  =====
Bits     Field       Range  Reset    Hex
=======  ==========  =====  =======  =====
4:0      mu_tap      0-21   12       0x0C
12:8     mu_bias     0-18   14       0x0E
20:16    mu_mae      5-12   10       0x0A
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
bits. A write takes ``pwdata[19:0]`` and is refused while ``ADAPT_EN`` or
``BUSY`` is set. A tap written at A shows on ``upd_target`` after A + 1.

5.6  STATUS (0x024) and IRQ_EN (0x028)
--------------------------------------

STATUS holds the sticky events and the command state below. Writing 1 to a
sticky bit clears it at A. IRQ_EN holds one enable for each sticky bit in the
same position and takes effect at A.

=====  ==========  ======  =====================================================  =======================
Bit    Field       Access  Set when                                               Set at
=====  ==========  ======  =====================================================  =======================
0      ALIGN_ERR   W1C     a decision group taken at edge t is dropped as an      t + 1
                           alignment error
1      SAT         W1C     an LMS update saturated a row field or a target tap    E10
2      CMD_DONE    W1C     a LOAD, SAVE or REFRESH ended                          the edge ``BUSY`` falls
8      BUSY        RO      a command runs                                         A of the CMD write
=====  ==========  ======  =====================================================  =======================

5.7  CMD (0x02C)
----------------

A CMD write starts the command below on the context in bits [12:8] (0 to 31).
It is refused while ``ADAPT_EN`` or ``BUSY`` is set. The op is in bits [1:0].
Op 0 is accepted otherwise and does nothing, and sets no ``CMD_DONE``.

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

ALIGN_COUNT counts alignment errors in bits [15:0] and stops at 0xFFFF. It
counts at the same edge as ``ALIGN_ERR`` is set. ADAPT_COUNT counts adapted
samples in bits [31:0]. It adds 4 at E10 of each group whose LMS update wrote
rows or the target at E8, so bits [1:0] always read 0. It wraps modulo 2^32,
and the value after 0xFFFFFFFC is 0x00000000. No status bit records the wrap.
A read leaves either counter unchanged, and a write of any value clears it
at A.

5.9  Coefficient rows (0x100 to 0x2FC)
--------------------------------------

Field f of row c is at 0x100 + 0x20c + 4f. The fields are p1 (f = 0), p2 (1),
p3 (2), bias (3) and MAE (4), each in bits [19:0]. Taps and bias read
sign-extended and the MAE zero-extended. A write takes ``pwdata[19:0]`` into
that field alone at A and sends the whole row on slot 0 after A + 1. A row
write is refused while ``ADAPT_EN`` or ``BUSY`` is set, and an MAE write also
when ``pwdata[19]`` is 1. A row read is refused while ``BUSY`` is set, because
SAVE uses the same read port.


6  Interrupt
============

``irq`` is a level in the ``pclk`` domain. The ``clk`` side computes its level
from the next state of STATUS and IRQ_EN, so the level rises at the edge that
sets an enabled sticky bit and falls at the edge A of the write that clears it.
``irq`` follows the level two or three P edges later. The acknowledge of a
STATUS write rises at A + 1 and passes one more synchronizer flop than
``irq``, so ``irq`` is already low when the clearing transfer ends, unless
another enabled bit is still set or has been set again.


7  Commands
===========

LOAD, SAVE and REFRESH run in the ``clk`` domain after the CMD write is
accepted at A. ``BUSY`` rises after A and falls at the end edge, where
``CMD_DONE`` is set. While ``BUSY`` is set the LMS update is suppressed, even
if ``ADAPT_EN`` is set during the command, and groups that reach E8 in that
time neither write nor count. The steps are given below for R =
``CONDITIONS``, W = ceil(R/2) and G = ceil(R/4).

=========  ============================================================  ==============================
Command    Steps                                                         End edge (R = 16)
=========  ============================================================  ==============================
LOAD       word w read at A + 2w + 1, row r written at A + r + 2, g1,    A + R + 1 (A + 17)
           g2 and g3 written at A + 2, A + 3 and A + 4
SAVE       rows read in ascending order from the cycle after A, word w   A + 2W (A + 16)
           written by A + 2w + 2
REFRESH    step n shows rows 4n to 4n+3 after A + n + 2                  A + G (A + 4)
=========  ============================================================  ==============================

A LOAD takes the stored words as they are. A context that has not been saved
since power-up, or whose SAVE a ``clk`` reset interrupted, holds undefined
data, and loading it leaves the rows and the target undefined. The block keeps
no record of which contexts were saved, so such a LOAD is accepted and runs
like any other. It takes the same steps, sends every row on slot 0, sets
``CMD_DONE`` at its end edge and ends without error. Each field then holds
the 20 bits that the store held, and keeps them until it is written, so two
LOADs of the same context give the same rows and target. An MAE field loaded
with bit 19 set reads as 0x80000 or more and shows as negative on the update
bus. The first LMS write of such a row with ``MAE_EN`` set saturates its MAE
to 0 and sets ``SAT``, unless the update brings it back into range. Firmware
must therefore save a context before it loads it.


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
     - independent writes on separate ports, order free
   * - the four lanes' target deltas
     - added at full width, one saturating target write
   * - LMS write and a later group's read of the row
     - a group reading in Sn sees the writes up to E(n-1), with no forwarding
   * - APB row or target write, MAP or DELAY write, CMD
     - refused while ``ADAPT_EN`` is set, so no maintenance write meets an LMS
       write
   * - CTRL write clearing ``ADAPT_EN``
     - groups that reach E8 after A do not write, and still advance the lane
       history
   * - CTRL write setting ``ADAPT_EN`` during a command
     - accepted, LMS writes stay suppressed until ``BUSY`` falls
   * - row write, row read, target write or CMD while ``BUSY``
     - refused
   * - target read while ``BUSY``
     - served, and shows a LOAD's taps as they are written
   * - STEP write while groups are in flight
     - accepted, each group uses the value after its E5
   * - MAP0 and MAP1 written in turn
     - only with adaptation disabled, so no write uses half a map
   * - DELAY write
     - only with adaptation disabled, new pairing from A + 3
   * - sticky status set and its W1C clear at one edge
     - the set wins and the bit stays 1
   * - counter event and a clearing write at one edge
     - the clear wins and the event is lost
   * - STATUS clear and ``irq``
     - ``irq`` low when the clearing transfer ends, unless another enabled
       bit is set
   * - sample write and the history read
     - different words, kept apart by ``DECISION_DELAY`` >= 4
   * - ID access during any other activity
     - served in ``pclk`` with no wait state, except after ``presetn`` and
       while an abandoned request stands (next table)

The effect of the resets on APB transfers in release 1.1 is given below. It
holds for a ``pclk`` period from 1/8 of the ``clk`` period up to 64 ``clk``
periods (Danderyd-NPML Specification, section 7.2). An access that ends
without error was performed exactly once at A. An access that ends in error
because of a ``clk`` reset was performed once or not at all, and never after
its transfer ended. If it was performed, then before the reset, which clears
all registers that it could have written. Only the context store keeps such
an effect, as a SAVE that the reset cut short (section 7).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - access while the watch shows ``rst_n`` asserted
     - ID served, any other access ends at P1 with ``apb_pslverr``, except
       after ``presetn`` (below). The watch shows the reset from the second or
       third P edge after ``rst_n`` falls to the fourth or fifth after it
       rises.
   * - access other than ID that waits to be raised (for the previous
       acknowledge, an abandoned request or the ready flag) when the watch
       starts to show ``rst_n`` asserted
     - ends with ``apb_pslverr``, without effect, two P edges after the watch
       rises (the fourth or fifth P edge after ``rst_n`` falls)
   * - request raised, and a ``clk`` reset before A
     - ends with ``apb_pslverr``, read data 0, at the P edge at which the
       ``clk`` side's down request is seen, after ``rst_n`` is released
   * - request performed at A, then a ``clk`` reset
     - ends normally with the response of A if the acknowledge is seen first,
       else with ``apb_pslverr`` when the down request is seen
   * - access whose setup comes after the watch falls while the slave still
       sees the ready flag from before the reset
     - raised, never performed, and ends with ``apb_pslverr`` when the down
       request is seen
   * - first access after the ``clk`` reset is released
     - waits with ``apb_pready`` low until the down request is seen low and
       the ready flag high, then proceeds normally
   * - access while ``presetn`` is asserted
     - no transfer completes
   * - request open when ``presetn`` is asserted
     - abandoned without a response, and performed once or not at all. The
       slave holds the request, its address and its data until it sees the
       acknowledge or the down request.
   * - access after ``presetn`` is released
     - The slave is still in reset at the fourth P edge after ``presetn``
       rises, the earliest P0. At the fifth its only response is
       ``apb_pslverr`` to an access other than ID that the watch shows in a
       ``clk`` reset. From the sixth, once no abandoned request stands, it
       serves ID and raises requests as at any other time. With P0 at the
       fourth edge, an ID access ends at P0 + 3 (P0 + 2 with P0 at the
       fifth, P1 from the sixth), and an access that the watch shows in a
       ``clk`` reset at the fifth edge ends with ``apb_pslverr`` at P0 + 2,
       without effect. While an abandoned request stands, an ID access waits
       until the slave has dropped it, and so does every access that the
       watch lets through.
   * - first access after power-up, with P0 at the fourth P edge after
       ``presetn`` rises
     - completes normally if ``rst_n`` is released with ``presetn`` or
       before it. If ``rst_n`` is released three or more P periods after
       ``presetn``, it ends with ``apb_pslverr`` at P0 + 2 and has no
       effect. A release in between gives one of these outcomes. The
       outcome does not depend on the power-up state of the registers. The
       transfer ends within 22 ``clk`` periods and 17 ``pclk`` periods
       after the later of P0 and the release of ``rst_n`` (Danderyd-NPML
       Specification, section 7.2).

The ``clk`` reset lasts from the second or third ``clk`` edge after ``rst_n``
falls until the slave has acknowledged it and the synchronizer has released
(Danderyd-NPML Specification, section 7.2).
Release 1.0 needed a ``pclk`` period of 3 to 14 ``clk`` periods. In it an
access in flight ended with ``apb_pslverr`` when the watch rose, and the
``clk`` reset was held 63 cycles beyond a short pulse so that such an access
was never performed after the reset.


9  Test Ports
=============

In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0. In ``shift``
mode both are 1, both clocks run at 10 ns and the 16 chains shift from
``scan_in`` to ``scan_out``, chain 15 on ``pclk`` and the others on ``clk``.
``test_mode`` bypasses all three reset synchronizers (``rst_n`` into ``clk``,
``presetn`` into ``pclk``, and the ``pclk`` side's watch of ``rst_n``), so both
resets act directly. The tester must hold each reset for at least one period of
each clock, and in release 1.1 must start no APB transfer within eight periods
of the slower clock after either reset ends (Danderyd-NPML Specification,
section 7.2).
