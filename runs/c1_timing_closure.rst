..
   ===========================================================================
   c1_timing_closure.rst : timing exceptions, worst paths and clock latency
   ===========================================================================

====================================================
C1: timing exceptions, worst paths and clock latency
====================================================

1 Layout and runs
=================

All figures below were read by the timer on the final layout of run S6, the
whole sign-off run of commit f0fe42d, which passed. The layout is read from
its DEF with the SS or the FF Liberty of every cell and macro, its wires are
extracted as ``flow/final.tcl`` extracts them, and the constraints are read
with propagated clocks, one mode and one corner in each session.
``make -f Makefile -f scripts/timing.mk timing-record`` runs the four sessions
(``func`` and ``shift`` at SS and at FF) and prints the results. The two runs
of this record used the script of commit f4b4138 and are listed below.

.. table:: Runs of this record

   ====== ============================================ ==========================
   Run    Constraints                                  Layout
   ====== ============================================ ==========================
   C1     ``constraints/npml.sdc`` of f0fe42d (S6)     S6, ``final/npml.def``
   C1-N   ``constraints/npml.sdc`` of a92eb7a          S6, ``final/npml.def``
   ====== ============================================ ==========================

The narrowed constraints leave the layout as it was, because the layout mode
reads them unchanged. ``make layout`` at 2 threads from the constraints of
04e7e66, whose layout mode equals that of a92eb7a, gave a final DEF identical
to that of S6, so S6 stands for C1-N as well.

The extraction of the flow gives less setup slack than that of the sign-off
command on the same layout. The worst ``func`` setup path at SS reads
+28.9 ps here and +42.3 ps in S6, along the same path, and the worst hold
path at FF reads +9.9 ps here and +9.3 ps in S6. The flow's own final report
of S6 gives the same +28.9 ps and +9.9 ps as C1.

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
same counts for exceptions 3, 5 and 7 in both runs.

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
8,347 of 11,144 in both runs.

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
``u_apb.u_core_reset_watch.u_bypass``) pass nothing, and the timer ended the
reset paths there because the bound named no end. The worst ``func`` path
of the bound in C1 was one of them (+933.9 ps to
``u_reset_sync.u_bypass/A2``). In C1-N the ``func`` bound names the clear pins
of the six synchronizer flip-flops. It then also applies to the falling edge
at these pins, so the assertion of each reset is bounded as well as its
release (+964.3 ps at SS, against +993.8 ps for the release). With no bound
left that names no end, the timer no longer counts the unread inputs
``apb_paddr[1:0]`` and ``apb_penable`` and the pin
``u_history.u_ram.u_macro/wclk`` as endpoints, which explains the 11,140.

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
``u_reset_sync.stage[1]``), which guard nothing in test mode.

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

The worst slack of each group in run C1-N is given below in ps. Setup is timed
at SS and hold at SS and FF. Hold in ``shift`` equals hold in ``func`` in
every group, because the hold checks do not depend on the period. Run C1
differs only in the ``func`` reset bound (+933.9 ps, section 2).

.. table:: Worst slack of each group, run C1-N (ps)

   ===================== ========== ========== ========= =========
   Group                 Setup SS   Setup SS   Hold SS   Hold FF
                         ``func``   ``shift``  both      both
   ===================== ========== ========== ========= =========
   reg to reg, clk       +28.9      +9,028.9   +24.8     +9.9
   reg to reg, pclk      +9,509.6   +9,509.9   +50.7     +20.0
   samples, decisions    +186.7     +5,736.7   +64.3     +17.6
   APB inputs            +5,511.6   +5,511.9   +31.7     +10.6
   scan inputs           +318.5     +5,718.5   +45.3     +12.8
   update bus            +161.4     +5,661.4   +99.9     +43.6
   APB outputs, irq      +5,749.4   +5,749.4   +127.7    +54.9
   scan outputs          +283.8     +5,683.8   +97.7     +40.7
   into SRAMs            +147.5     +151.5     +99.5     +19.6
   out of SRAMs          +198.5     +9,198.5   +199.8    +192.8
   pclk to clk bound     +145.8     +145.8     no path   no path
   clk to pclk bound     +689.4     +689.4     no path   no path
   reset bound           +964.3     +530.6     no path   no path
   recovery, removal     +993.8     +993.8     no path   no path
   ===================== ========== ========== ========= =========

The start and end point of each worst ``func`` setup path at SS are given
below, with the number of cells between them.

.. table:: Worst ``func`` setup paths at SS, run C1-N

   ===================== ===== ================================================ ======================================================
   Group                 Cells Start                                            End
   ===================== ===== ================================================ ======================================================
   reg to reg, clk       16    ``lane[1].u_lane.s3_row[54]$_DFF_P_``            ``lane[1].u_lane.s4_sum[16]$_DFF_P_/D``
   reg to reg, pclk      8     ``u_apb.apb_request$_SDFFE_PP0P_``               ``u_apb.apb_wdata[29]$_SDFFE_PP0P_/D``
   samples, decisions    4     ``dec_valid``                                    ``u_history.event_align$_SDFF_PP0_/D``
   APB inputs            10    ``apb_paddr[7]``                                 ``u_apb.apb_write$_SDFFE_PP0P_/D``
   scan inputs           3     ``scan_in[13]``                                  ``lane[2].u_lane.s4_sum[19]$_DFF_P_/SI``
   update bus            3     ``u_east.upd_target[22]$_SDFF_PP0_``             ``upd_target[22]``
   APB outputs, irq      3     ``u_apb.u_irq_sync.stage[1]$_SDFF_PP0_``         ``irq``
   scan outputs          4     ``u_east.slot[1].taps[25]$_SDFF_PP0_``           ``scan_out[2]``
   into SRAMs            17    ``u_context.op[0]$_SDFFE_PP0P_``                 ``u_context.g_ram[1].u_ram.u_macro/wd_in[47]``
   out of SRAMs          7     ``u_context.g_ram[2].u_ram.u_macro/rd_out[30]``  ``u_coef_file.row[11].field[2].value[18]$_SDFF_PP0_/D``
   pclk to clk bound     14    ``u_apb.apb_address[1]$_SDFFE_PP0P_``            ``u_coef_file.row[1].field[0].value[7]$_SDFF_PP0_/D``
   clk to pclk bound     4     ``u_regs.apb_slverr$_SDFFE_PP0P_``               ``u_apb.apb_pslverr$_SDFFE_PP0P_/D``
   reset bound           1     ``rst_n``                                        ``u_reset_sync.stage[0]$_DFF_PN0_/RESETN`` (falling)
   recovery, removal     1     ``rst_n``                                        ``u_apb.u_core_reset_watch.stage[0]$_DFF_PN0_/RESETN``
   ===================== ===== ================================================ ======================================================

Register paths inside ``clk`` are limited by logic depth. The worst one runs
16 cells through the carry-save sum of the whitening products of lane 1
(``s3_row`` to ``s4_sum``), and its launch clock, behind the stage 3 clock
gate, arrives 40 ps after the capture clock behind the stage 4 gate. The
paths into the SRAMs are also limited by depth, 17 cells from the context
operation register through the write data selection to ``wd_in``, plus the
50 ps setup of the typical view. The paths out of the SRAMs are limited by the
clock-to-output of the context SRAM, 240 ps of the 930 ps arrival with the
10% derate of the typical view. The sample and decision inputs are limited by
their port budget. ``dec_valid`` arrives 550 ps after the mean clock arrival,
and two hold buffers (70 ps) sit between its port buffer and
``u_history.event_align``. The update bus is limited by its 500 ps output
budget, with 101 ps of clock-to-output and 177 ps for the inverter, the
output buffer and the pin load. The ``pclk`` to ``clk`` bound is limited by
the address decode, 14 cells from ``u_apb.apb_address[1]`` to a coefficient
register within the 1,000 ps bound. The APB, ``irq`` and ``clk`` to ``pclk``
paths have more than 0.6 ns to spare, and the reset paths of ``func`` more
than 0.9 ns.

In ``shift`` every path inside a clock has the 10 ns period, so only the
bounds bind. The worst setup path in ``shift`` is a ``pclk`` to ``clk`` path
into the context SRAM (+151.5 ps, ``u_apb.apb_address[4]`` to
``u_context.g_ram[2].u_ram.u_macro/wd_in[47]``), limited by the address
decode and the SRAM setup within the bound. The worst reset path in ``shift``
runs 14 cells from ``rst_n`` through the bypass and the reset logic of the
register block to ``u_regs.apb_rdata[15]/D`` (+530.6 ps).

The start and end point of each worst hold path at FF are given below. They
are the same in both modes.

.. table:: Worst hold paths at FF, run C1-N

   ===================== ===== ================================================ ======================================================
   Group                 Cells Start                                            End
   ===================== ===== ================================================ ======================================================
   reg to reg, clk       0     ``lane[0].u_lane.s2_ideal[3]$_DFF_P_``           ``u_history.valid_line[198]$_SDFF_PP0_/SI``
   reg to reg, pclk      0     ``u_apb.apb_prdata[25]$_SDFFE_PP0P_``            ``u_apb.apb_prdata[2]$_SDFFE_PP0P_/SI``
   samples, decisions    4     ``smp_data[3]``                                  ``u_history.sample_data[3]$_SDFF_PP0_/D``
   APB inputs            2     ``apb_paddr[8]``                                 ``u_apb.apb_address[6]$_SDFFE_PP0P_/D``
   scan inputs           2     ``scan_in[12]``                                  ``lane[1].u_lane.s4_carry[5]$_DFF_P_/SI``
   update bus            3     ``u_east.slot[0].taps[24]$_SDFF_PP0_``           ``upd_tap[24]``
   APB outputs, irq      3     ``u_apb.apb_prdata[26]$_SDFFE_PP0P_``            ``apb_prdata[26]``
   scan outputs          2     ``lane[0].u_lane.s4_carry[9]$_DFF_P_``           ``scan_out[6]``
   into SRAMs            3     ``u_history.sample_valid$_SDFF_PP0_``            ``u_history.u_ram.u_macro/wen_in``
   out of SRAMs          1     ``u_history.u_ram.u_macro/rdata_out[3]``         ``u_history.group_samples[3]$_SDFF_PP0_/D``
   ===================== ===== ================================================ ======================================================

Hold is limited by the 10 ps hold margin of the flow's repair. The worst
path is a scan connection with no cell between the flip-flops, whose capture
clock arrives 26 ps after its launch clock. The inputs have a minimum delay
of 0 from the mean clock arrival, so their hold buffers set their slack
(10.6 ps on ``apb_paddr[8]``). The crossing bounds, the reset bound and the
removal at the synchronizer clears have no hold path, as section 2 explains.

4 Clock latency
===============

Latency is the arrival of the rising clock edge at a clock pin, midway
between its early and late arrival. Registers are all edge-triggered
flip-flops without the SRAMs. Port registers are the flip-flops whose data
input is reached from an input port with a budget, or whose output reaches
such an output port (319 on ``clk`` and 80 on ``pclk``). The figures of runs
C1 and C1-N are the same in both modes and are given below in ps.

.. table:: Clock latency (ps)

   ====== ================= ===== ======= ======= ======= ======= ======= =======
   Clock  Sinks             Count SS mean SS min  SS max  FF mean FF min  FF max
   ====== ================= ===== ======= ======= ======= ======= ======= =======
   clk    registers         5,042 209.2   196.6   243.4   124.9   115.1   143.8
   clk    SRAM clock pins   6     254.5   230.0   269.4   151.9   137.4   161.4
   clk    port registers    319   212.7   200.1   217.4   129.0   117.5   132.6
   pclk   registers         97    72.7    71.9    73.4    42.1    41.4    42.5
   pclk   port registers    80    72.7    71.9    73.4    42.1    41.4    42.5
   ====== ================= ===== ======= ======= ======= ======= ======= =======

The skew at the port registers is given below, as the spread between the
earliest and the latest and as the largest distance from the mean arrival of
all registers of the clock.

.. table:: Skew at the port registers (ps)

   ====== ========== =========== ========== ===========
   Clock  SS spread  SS off mean FF spread  FF off mean
   ====== ========== =========== ========== ===========
   clk    17.3       9.0         15.1       7.6
   pclk   1.5        0.9         1.1        0.7
   ====== ========== =========== ========== ===========

The SRAM clock pins hang on the register tree and arrive later than the
registers, by 45.3 ps at SS and 26.9 ps at FF on average. No SRAM is clocked
by ``pclk``. The sign-off command gave 9.0 ps for the ``clk`` port registers
at SS in S6, against its limit of 50 ps.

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
check allows. A whole sign-off run on them, with ``--record``, has
not been made, so ``record`` was not run against them.

6 Not checked
=============

* Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is no timing mode of
  its own. Its reset paths are timed in ``shift`` only, because the kit's scan
  flip-flops keep the data input timed when the scan enable is held.
* In ``shift`` the data inputs of ``u_apb.watch_delay`` and
  ``u_merge.write_slots[0]`` are reached from ``rst_n`` alone, so the reset
  bound is their only setup check and their hold is not timed. The sign-off
  command's constraint audit lists them as unclocked endpoints, in S6 as
  well, and its ``constrained`` check passes.
* The SRAM views are typical only, so every SRAM path above is an estimate
  (the Danderyd-NPML Specification, section 11.7).
* The figures of sections 3 and 4 come from the flow's extraction, not from
  that of the sign-off command (section 1).
