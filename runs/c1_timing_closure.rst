..
   ===========================================================================
   c1_timing_closure.rst : timing exceptions, worst paths and clock latency
   ===========================================================================

====================================================
C1: timing exceptions, worst paths and clock latency
====================================================

1 Layout and runs
=================

The figures of sections 3 and 4 were read on the final layout of run S6, the
whole sign-off run of commit f0fe42d, which passed. The later builds used here
give a final DEF identical to that of S6 byte for byte. The timer is OpenSTA in
OpenROAD 26Q2, the timer of the sign-off command. The parasitics are the
hand-off SPEF (``make handoff``), which is extracted as the sign-off extracts
and matches, after its header, the ``SS.spef`` of sign-off run S7 on the same
layout line for line. The kit's rules hold one RC model, so the same SPEF
serves both corners. Each session reads the SS or the FF Liberty of every cell
and macro, the DEF and the SPEF, then the constraints of one mode with
propagated clocks, and then the SPEF again. Recovery, removal and clock gating
checks are on. ``make timing-record BUILD=...`` runs the sessions and prints
the results.

The runs of this record are listed below.

.. table:: Runs of this record

   ====== =============================== =============================== ==========================
   Run    Timer and parasitics            Constraints                     Layout
   ====== =============================== =============================== ==========================
   C1     layout tool, own extraction     ``npml.sdc`` of f0fe42d (S6)    S6, ``final/npml.def``
   C1-N   layout tool, own extraction     ``npml.sdc`` of a92eb7a         S6, ``final/npml.def``
   C1-S   OpenSTA, hand-off SPEF          ``npml.sdc`` of d75b8b2         identical to S6
   ====== =============================== =============================== ==========================

C1 and C1-N used the script of commit f4b4138. C1-S is the record of commit
d75b8b2, run with ``TIMING_SESSIONS="func_SS func_FF"`` (section 6). The
constraints have not changed since a92eb7a. The narrowed constraints leave the
layout as it was, because the layout mode reads them unchanged. ``make
layout`` at 2 threads from the constraints of 04e7e66, whose layout mode
equals that of a92eb7a, gave a final DEF identical to that of S6.

C1-S gives the figures of the sign-off command wherever both exist. They are
compared below in ps. The S6 figures are those of its sign-off report, and
the others are the slack and clock items of sign-off run S7 on the same
layout.

.. table:: Run C1-S against the sign-off command (ps)

   ============================================= ========== ========== ==========
   Figure                                        C1-N       C1-S       Sign-off
   ============================================= ========== ========== ==========
   Setup, ``func`` SS                            +28.9      +42.3      +42.3 (S6)
   Hold, ``func`` FF                             +9.9       +9.3            +9.3 (S6)
   Hold, ``func`` SS                             +24.8      +25.1      +25.1 (S7)
   Output setup, ``func`` SS (``upd_target``)    +161.4     +196.1     +196.1 (S7)
   Output hold, ``func`` SS (``scan_out[6]``)    --         +120.4     +120.4 (S7)
   Reset release at the clear pins, SS           +993.8     +993.2     +993.2 (S7)
   ``pclk`` to ``clk`` bound, ``func`` SS        +145.8     +161.6     +161.6 (S7)
   ``clk`` mean latency, SS                      209.2      210.2      210.2 (S7)
   ``clk`` mean latency, FF                      124.9      126.2           126.2 (S7)
   ``clk`` port registers off the mean, SS       9.0        9.0        9.0 (S6)
   ============================================= ========== ========== ==========

The earlier runs read 13.4 ps less setup slack on the worst path, because the
layout tool's extraction finds 8.8% more capacitance than the sign-off's and
its timer counts output budgets and early delays differently
(``tools/README.rst``, section 4).

2 Timing exceptions
===================

The constraints hold the eight exceptions below in each mode. The sign-off
command counts each case analysis once for each mode, since the two modes
set different values, and so reports 10 exceptions.

.. table:: Exceptions and their reasons

   ==== ============================================= ===============================================================
   No.  Exception                                     Reason
   ==== ============================================= ===============================================================
   1    ``set_case_analysis`` on ``scan_en``          0 in ``func`` and 1 in ``shift``, the mode definitions
   2    ``set_case_analysis`` on ``test_mode``        0 in ``func`` and 1 in ``shift``, the mode definitions
   3    ``set_max_delay 1000`` pclk to clk            request, address, data and direction into ``clk``
   4    ``set_false_path -hold`` pclk to clk          the same crossing, whose hold has no meaning
   5    ``set_max_delay 1000`` clk to pclk            acknowledge, ready, ``irq``, read data and error into ``pclk``
   6    ``set_false_path -hold`` clk to pclk          the same crossing, whose hold has no meaning
   7    ``set_max_delay 1000`` from the resets        asynchronous resets, bounded to one ``clk`` period
   8    ``set_false_path -hold`` from the resets      asynchronous resets, whose removal is not timed
   ==== ============================================= ===============================================================

The endpoints that each exception covers are counted in the table below.
For a case analysis they are the endpoints behind the held port, counted with
the case analysis lifted for a moment. For a bound they are the setup
endpoints that take it, and for a false path the hold endpoints whose check
it removes, counted with the false path lifted. The sign-off command gave the
same counts for exceptions 3, 5 and 7 in C1 and C1-N.

.. table:: Endpoints covered, before (C1) and after (C1-N) the narrowing

   ==== ============ ============ ============ ============
   No.  func C1      func C1-N    shift C1     shift C1-N
   ==== ============ ============ ============ ============
   1    5,254        5,254        5,254        5,254
   2    2,923        2,923        2,923        2,923
   3    2,154        2,154        2,154        2,154
   4    2,154        2,154        2,154        2,154
   5    36           36           36           36
   6    36           36           36           36
   7    9            6            2,929        2,929
   8    0            0            0            0
   ==== ============ ============ ============ ============

Taken together, 8,350 of the 11,144 timed endpoints of ``func`` lay under an
exception in C1, and 8,347 of 11,140 in C1-N. In ``shift`` the figures are
8,347 of 11,144 in both runs. Run C1-S counted the same endpoints as C1-N for
every exception in ``func``, and 8,347 under an exception of 11,141 timed.
OpenSTA thus counts one timed endpoint more than the layout tool's timer, and
which one was not traced. The ``shift`` counts were not read again in C1-S
(section 6).

The crossing bounds (3 to 6) cover only crossing paths in both modes. Every
one of the 2,154 endpoints in ``clk`` is reached from the held request,
address, data or direction flip-flops of the APB slave (``u_apb.apb_request``,
``apb_address``, ``apb_wdata``, ``apb_write``), and every one of the 36 in
``pclk`` from ``u_regs.apb_ack``, ``request_low_seen``, ``irq_level``,
``apb_rdata`` or ``apb_slverr``. No input port reaches the registers of the
other clock in either mode. In the layout mode, which is not signed off, the
``clk`` to ``pclk`` bound covers 182 endpoints, because the free scan controls
reach the ``pclk`` registers through it, as the constraints state.

The reset bound (7) covered three endpoints in ``func`` that need no bound.
With ``test_mode`` held at 0, the inputs ``A2`` of the three bypass cells
(``u_reset_sync.u_bypass``, ``u_apb.u_preset_sync.u_bypass`` and
``u_apb.u_core_reset_watch.u_bypass``) pass nothing, and the layout tool's
timer ended the reset paths there because the bound named no end. The worst
``func`` path of the bound in C1 was one of them (+933.9 ps to
``u_reset_sync.u_bypass/A2``). In C1-N the ``func`` bound names the clear pins
of the six synchronizer flip-flops. The layout tool's timer then applied it
to the falling edge at these pins as well (+964.3 ps at SS). OpenSTA reports
no falling-edge path at these pins, and adds the recovery time of the clear
pin to the bound, so in C1-S, as in the sign-off, the worst reset path is the release at
``u_apb.u_core_reset_watch.stage[0]`` (+993.2 ps at SS). With no bound left
that names no end, the unread inputs ``apb_paddr[1:0]`` and ``apb_penable``
and the pin ``u_history.u_ram.u_macro/wclk`` were no longer counted as
endpoints in C1-N.

In ``shift`` and in the layout mode the reset bound keeps its full extent.
With the bypass open, ``rst_n`` reaches 2,802 synchronous resets, 121 clock
gate enables and the six clear pins, and ``presetn`` the APB slave. The
Danderyd-NPML Interface, section 1, sets the 1.0 ns maximum delay for the
resets in all modes. Timing them in ``shift`` as inputs with the shift budget
against their clock was tried on the S6 layout and rejected for two reasons.
An input delay of 4 ns counts into the arrival of a bounded path, so the bound
and the budget cannot both stand, and dropping the bound would relax the
interface. The removal checks that the input delay brings also fail at the
bypassed synchronizer flip-flops (-52.9 ps at SS on
``u_reset_sync.stage[1]``, layout tool's timer), which guard nothing in test
mode.

The hold false path of the resets (8) removes no timed check in either mode,
because the resets have no clock and so no hold or removal path starts at
them. It stays beside the bound, which is the form that the sign-off command
asks of an asynchronous input, and it keeps its full extent. Narrowed to the
clear pins like the bound (commit 04e7e66), it gave the hand-off timing models
hold arcs on ``rst_n`` against ``clk`` and ``pclk`` and on ``presetn`` against
``pclk`` (about 16 ps at SS), so a92eb7a restored it. With it restored, the SS
and FF models that ``flow/handoff.tcl`` writes from the S6 layout hold the
same arcs and values under both constraints. They differ only in the last
clock slew breakpoint of the ``rst_n`` to ``clk`` table (319.4 ps in C1 and
320 ps in C1-N). The sign-off command counts the false path with the endpoints
that the bound reaches (9 and 2,929 in C1, 6 and 2,929 in C1-N).

3 Worst paths
=============

The worst slack of each group in ``func`` is given below in ps, from run
C1-S. Setup is timed at SS and hold at SS and FF.

.. table:: Worst slack of each group in ``func``, run C1-S (ps)

   ===================== ========== ========= =========
   Group                 Setup SS   Hold SS   Hold FF
   ===================== ========== ========= =========
   reg to reg, clk       +42.3      +25.1     +9.3
   reg to reg, pclk      +9,516.1   +49.4     +19.6
   samples, decisions    +186.9     +59.0     +16.3
   APB inputs            +5,515.4   +36.6     +10.9
   scan inputs           +322.3     +41.9     +12.7
   update bus            +196.1     +123.8    +56.1
   APB outputs, irq      +5,756.2   +127.6    +57.0
   scan outputs          +308.9     +120.4    +52.6
   into SRAMs            +157.3     +98.5     +18.7
   out of SRAMs          +207.4     +206.0    +196.5
   pclk to clk bound     +161.6     no path   no path
   clk to pclk bound     +697.2     no path   no path
   reset bound           +993.2     no path   no path
   ===================== ========== ========= =========

The group of recovery and removal checks outside the bounds is empty in
OpenSTA. The only clear pins are those of the six synchronizers, and their
recovery check is timed within the reset bound, whose paths OpenSTA places
in the ``path delay`` group.

The start and end point of each worst setup path at SS are given below, with
the number of cells between them.

.. table:: Worst ``func`` setup paths at SS, run C1-S

   ===================== ===== ================================================ ======================================================
   Group                 Cells Start                                            End
   ===================== ===== ================================================ ======================================================
   reg to reg, clk       16    ``lane[1].u_lane.s3_row[54]$_DFF_P_``            ``lane[1].u_lane.s4_sum[16]$_DFF_P_/D``
   reg to reg, pclk      9     ``u_apb.apb_request$_SDFFE_PP0P_``               ``u_apb.apb_write$_SDFFE_PP0P_/D``
   samples, decisions    4     ``dec_valid``                                    ``u_history.event_align$_SDFF_PP0_/D``
   APB inputs            10    ``apb_paddr[7]``                                 ``u_apb.apb_write$_SDFFE_PP0P_/D``
   scan inputs           3     ``scan_in[13]``                                  ``lane[2].u_lane.s4_sum[19]$_DFF_P_/SI``
   update bus            3     ``u_east.upd_target[22]$_SDFF_PP0_``             ``upd_target[22]``
   APB outputs, irq      3     ``u_apb.u_irq_sync.stage[1]$_SDFF_PP0_``         ``irq``
   scan outputs          4     ``u_east.slot[1].taps[25]$_SDFF_PP0_``           ``scan_out[2]``
   into SRAMs            17    ``u_context.op[0]$_SDFFE_PP0P_``                 ``u_context.g_ram[1].u_ram.u_macro/wd_in[47]``
   out of SRAMs          6     ``u_context.g_ram[2].u_ram.u_macro/rd_out[3]``   ``u_coef_file.row[8].field[1].value[11]$_SDFF_PP0_/D``
   pclk to clk bound     15    ``u_apb.apb_address[4]$_SDFFE_PP0P_``            ``u_context.g_ram[2].u_ram.u_macro/wd_in[47]``
   clk to pclk bound     4     ``u_regs.apb_slverr$_SDFFE_PP0P_``               ``u_apb.apb_pslverr$_SDFFE_PP0P_/D``
   reset bound           1     ``rst_n``                                        ``u_apb.u_core_reset_watch.stage[0]$_DFF_PN0_/RESETN``
   ===================== ===== ================================================ ======================================================

Register paths inside ``clk`` are limited by logic depth. The worst one runs
16 cells through the carry-save sum of the whitening products of lane 1
(``s3_row`` to ``s4_sum``), and its launch clock, behind the stage 3 clock
gate, arrives 40 ps after the capture clock behind the stage 4 gate. The
paths into the SRAMs are also limited by depth, 17 cells from the context
operation register through the write data selection to ``wd_in``, plus the
50 ps setup of the typical view. The paths out of the SRAMs are limited by the
clock-to-output of the context SRAM, 240 ps of the 939 ps arrival with the
10% derate of the typical view. The sample and decision inputs are limited by
their port budget. ``dec_valid`` arrives 550 ps after the clock at its
reference register, and two hold buffers (69 ps) sit between its port buffer
and ``u_history.event_align``. The update bus is limited by its 500 ps output
budget, with 99 ps of clock-to-output and 168 ps for the inverter, the output
buffer and the pin load. The ``pclk`` to ``clk`` bound is limited by the
address decode, 15 cells from ``u_apb.apb_address[4]`` through the write data
selection to the context SRAM, and its 50 ps setup, within the 1,000 ps
bound. The APB, ``irq`` and ``clk`` to ``pclk`` paths have more than 0.6 ns to
spare, and the reset paths more than 0.9 ns.

The start and end point of each worst hold path at FF are given below.

.. table:: Worst ``func`` hold paths at FF, run C1-S

   ===================== ===== ================================================ ======================================================
   Group                 Cells Start                                            End
   ===================== ===== ================================================ ======================================================
   reg to reg, clk       0     ``lane[0].u_lane.s2_ideal[3]$_DFF_P_``           ``u_history.valid_line[198]$_SDFF_PP0_/SI``
   reg to reg, pclk      0     ``u_apb.apb_prdata[25]$_SDFFE_PP0P_``            ``u_apb.apb_prdata[2]$_SDFFE_PP0P_/SI``
   samples, decisions    4     ``smp_data[3]``                                  ``u_history.sample_data[3]$_SDFF_PP0_/D``
   APB inputs            2     ``apb_pwdata[7]``                                ``u_apb.apb_wdata[7]$_SDFFE_PP0P_/D``
   scan inputs           2     ``scan_in[12]``                                  ``lane[1].u_lane.s4_carry[5]$_DFF_P_/SI``
   update bus            3     ``u_east.slot[0].taps[24]$_SDFF_PP0_``           ``upd_tap[24]``
   APB outputs, irq      3     ``u_apb.apb_prdata[30]$_SDFFE_PP0P_``            ``apb_prdata[30]``
   scan outputs          2     ``lane[0].u_lane.s4_carry[9]$_DFF_P_``           ``scan_out[6]``
   into SRAMs            3     ``u_history.sample_valid$_SDFF_PP0_``            ``u_history.u_ram.u_macro/wen_in``
   out of SRAMs          1     ``u_history.u_ram.u_macro/rdata_out[35]``        ``u_history.group_samples[3]$_SDFF_PP0_/D``
   ===================== ===== ================================================ ======================================================

Hold is limited by the 10 ps hold margin of the layout's repair, which the
layout tool's timer judged. OpenSTA reads 0.6 ps less on the worst path
(+9.3 ps against +9.9 ps in C1-N). That path is a scan connection with no
cell between the flip-flops, whose capture clock arrives 26 ps after its
launch clock. The inputs have a minimum delay of 0 from the early clock
arrival at their reference register, so the port buffer and the logic ahead
of the first register set their slack (+10.9 ps on ``apb_pwdata[7]``, through
its port buffer and one ``AO32x1`` gate). The crossing bounds and the reset
bound have no hold path, as section 2 explains.

4 Clock latency
===============

Latency is the arrival of the rising clock edge at a clock pin, midway
between its early and late arrival. Registers are all edge-triggered
flip-flops without the SRAMs. Port registers are the flip-flops whose data
input is reached from an input port with a budget, or whose output reaches
such an output port (319 on ``clk`` and 80 on ``pclk``). The figures of run
C1-S in ``func`` are given below in ps.

.. table:: Clock latency in ``func``, run C1-S (ps)

   ====== ================= ===== ======= ======= ======= ======= ======= =======
   Clock  Sinks             Count SS mean SS min  SS max  FF mean FF min  FF max
   ====== ================= ===== ======= ======= ======= ======= ======= =======
   clk    registers         5,042 210.2   198.2   244.3   126.2   116.1   145.1
   clk    SRAM clock pins   6     256.5   231.9   271.8   154.0   139.3   164.0
   clk    port registers    319   213.9   201.5   219.1   130.4   118.6   133.6
   pclk   registers         97    73.4    72.6    74.1    42.4    41.7    42.8
   pclk   port registers    80    73.4    72.6    74.1    42.4    41.7    42.8
   ====== ================= ===== ======= ======= ======= ======= ======= =======

The skew at the port registers is given below, as the spread between the
earliest and the latest and as the largest distance from the mean arrival of
all registers of the clock.

.. table:: Skew at the port registers in ``func``, run C1-S (ps)

   ====== ========== =========== ========== ===========
   Clock  SS spread  SS off mean FF spread  FF off mean
   ====== ========== =========== ========== ===========
   clk    17.6       9.0         15.0       7.5
   pclk   1.4        0.8         1.1        0.7
   ====== ========== =========== ========== ===========

The SRAM clock pins hang on the register tree and arrive later than the
registers, by 46.3 ps at SS and 27.8 ps at FF on average. No SRAM is
clocked by ``pclk``. The sign-off command gave 9.0 ps for the ``clk`` port
registers at SS in S6, against its limit of 50 ps.

5 Sign-off checks of the narrowed constraints
=============================================

The sign-off checks below ran with ``--only`` on the S6 layout (``sdc``,
``constrained``, ``exceptions``) and on the layout run from the narrowed
constraints (``slack``, ``electrical``).

.. table:: Sign-off checks of the constraint change

   ============================ ============== ============== ==============
   Check                        f0fe42d (S6)   04e7e66        a92eb7a
   ============================ ============== ============== ==============
   sdc, constrained, exceptions PASS           PASS           PASS
   slack, electrical            PASS           PASS           PASS
   setup, ``func`` SS           +42.3 ps       +42.3 ps       +42.3 ps
   hold, FF                     +9.3 ps        +9.3 ps        +9.3 ps
   timed endpoints              22,245         22,242         22,242
   excepted endpoints           14,636         14,630         14,630
   exceptions                   10             10             10
   ============================ ============== ============== ==============

The narrowed constraints move two recorded figures, the timed endpoints by 3
and the excepted endpoints by 6, which is inside the 2% that the ``record``
check allows. The whole sign-off run S7 on them recorded 22,242 timed and
14,630 excepted endpoints.

6 Not checked
=============

* ``shift`` is not in run C1-S. In ``shift`` the scan enable of the clock
  gates is held at 1, and OpenSTA then passes no rising edge through them, so
  the registers behind the gates get no clock and their paths go untimed
  without a message. The record's ``shift`` session now stops on this, and on
  the C1-S layout it reported ``no rising clock edge reaches 4515 of 5139
  register clock pins in mode shift``. ``make timing-record`` with its
  default sessions therefore fails, and stays listed here as a miss. Before
  the stop was added, the ``shift`` session at SS read +179.7 ps on the
  ``pclk`` to ``clk`` bound and +46.4 ps of hold inside ``clk``, against
  +161.6 ps and +25.1 ps from the sign-off command, which times the gated
  registers (run S7). The ``shift`` figures of S7 stand in for the record's:
  setup +161.6 ps at SS on the same ``pclk`` to ``clk`` path as in ``func``,
  and hold +25.1 ps at SS and +9.3 ps at FF on the same paths as in
  ``func``.
* Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is no timing mode of
  its own. Its reset paths are timed in ``shift`` only, because the kit's scan
  flip-flops keep the data input timed when the scan enable is held.
* In ``shift`` the data inputs of ``u_apb.watch_delay`` and
  ``u_merge.write_slots[0]`` are reached from ``rst_n`` alone, so the reset
  bound is their only setup check and their hold is not timed. The sign-off
  command's constraint audit lists them as unclocked endpoints, in S6 as
  well, and its ``constrained`` check passes.
* The SPEF leaves 19 drivers without parasitics, because their nets have no
  wire: the unread inputs ``apb_paddr[1:0]`` and ``apb_penable`` and the
  unused read data ``rd_out[63:48]`` of ``u_context.g_ram[3]``.
* The SRAM views are typical only, so every SRAM path above is an estimate
  (the Danderyd-NPML Specification, section 11.7).
