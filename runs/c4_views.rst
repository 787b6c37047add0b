..
   ===========================================================================
   c4_views.rst : hand-off views timed in a top, IR and Vt reports
   ===========================================================================

==============================================
C4: hand-off views read as a top reads them
==============================================

1 Layout and views
==================

The views were made from the layout of run S6 (commit f0fe42d, the RTL and
flow of S5), copied with its build folder after its layout and hand-off
steps. The final DEF has sha256 ``50774897b58befb2...``. ``make handoff``
rebuilt the views from that final database with the changes below. The
final targets were held as they stood (``make -o``), so the views describe
the S6 layout and not a new one.

The chip places ``npml`` twice between the equalizer and the detector, in R0
or MX (Danderyd-NPML Specification, section 1). ``make check-views``
(``flow/views.mk``) builds that arrangement from the views alone and times it
at SS and at FF, each corner in a session of its own. The two channels stand
one above the other with their west edges in line, ``u_channel0`` in R0 at
(10.8, 10.8) um and ``u_channel1`` in MX at (10.8, 137.43) um, on a die of
183.708 x 264.060 um. Each channel has its own ports. Top wires are ideal,
and every port has the driver or load of ``constraints/npml.sdc``
(``BUFx4_ASAP7_75t_R`` on the clocks, ``BUFx2_ASAP7_75t_R`` on other inputs,
5 fF on outputs), with the same clocks, uncertainty, 5% derates and func
case analysis. A session of its own times the flat final layout with the
hand-off SPEF and ``constraints/npml.sdc`` in func for the same corner.

The port budgets count from the clock arrival at the reference register that
the SDC picks near the mean. The top takes that register's late arrival for
the maximum input delay and its early arrival for the minimum, and the
reverse for outputs. These origins come from the flat session and are listed
below.

.. table:: Budget origins of the S6 layout, ps

   ====== ====== =========================================== ======== ========
   Corner Clock  Reference register                          Early    Late
   ====== ====== =========================================== ======== ========
   SS     clk    ``lane[3].u_lane.history.s3_error_last[8]`` 193.81   224.63
   SS     pclk   ``u_apb.apb_prdata[3]``                     66.69    78.79
   FF     clk    ``u_merge.write_slots[2]``                  116.08   133.88
   FF     pclk   ``u_apb.apb_prdata[14]``                    38.77    45.36
   ====== ====== =========================================== ======== ========

A flat output path gets credit for the clock path that its register shares
with the reference register, for example 9.85 ps on ``clk`` and 6.48 ps on
``pclk`` at SS, and 5.38 and 3.35 ps at FF. A model cannot know that register, so each group is
compared without the credit, at the port where the flat slack less its credit
is least. The check fails when either channel differs from that by more than
3 ps, or when a group is timed on one side only.

2 Faults of the views and fixes
===============================

The views of S6 failed the check in two ways, both fixed in
``flow/handoff.tcl``.

* The abstract had no ``SYMMETRY``, so no top may place it in MX. The
  abstract now states ``SYMMETRY X``, and the second channel is placed in MX.
* The reset arcs were 56.7 ps (SS) and 34.5 ps (FF) too optimistic. The
  resets are bounded by ``set_max_delay 1000 -ignore_clock_latency``, and a
  setup arc of a model written with propagated clocks subtracts the clock
  latency of its register, which the top cannot then ignore. The pins
  ``rst_n`` and ``presetn`` are now taken from a second model written with
  ideal clocks, whose transition is the slew at the synchronizer clock pins
  (29.6 ps on ``clk`` and 21.1 ps on ``pclk`` at SS), because that slew sets
  the recovery time.

One flat reset path cannot be carried by any view. It ends at the test-mode
bypass gate (``u_reset_sync.u_bypass/A2``, 933.9 ps at SS and 964.7 ps at FF),
which func mode holds shut, so it has no clock and no Liberty arc can stand
for it. The report lists it and does not compare it.

The model's delay arcs (clock to output) are nominal, while its setup and
hold arcs already carry the block's derates. A top must therefore derate the
model's cell delays like any other cell and leave its cell checks at 1.0.
Read without a derate on the instances, the output groups came out up to
24.7 ps optimistic (update bus at SS). This is a rule for the reader, and the
views were left as written.

The results before and after the fixes are given below, as differences of
the model against flat timing.

.. table:: check-views on the S6 views and on the fixed views

   ============================== ================= =================
   Item                           S6 views          fixed views
   ============================== ================= =================
   ``SYMMETRY`` in the abstract   none              X
   placement of ``u_channel1``    R0 (MX refused)   MX
   resets, SS setup               +56.72 ps, FAIL   +0.69 ps
   resets, FF setup               +34.50 ps, FAIL   +0.35 ps
   other 40 group checks          within 1.0 ps     within 1.0 ps
   verdict                        FAIL, 5 failed    PASS
   ============================== ================= =================

3 Port timing of the fixed views
================================

The table lists the worst slack of each port group in ps: flat as timed, flat
without the shared clock credit, and each channel of the top. Both channels
gave the same figures.

.. table:: Flat against model, func mode

   ====== ============ ===== ========= ========= ========= ==========
   Corner Group        Check Flat      No credit Model     Difference
   ====== ============ ===== ========= ========= ========= ==========
   SS     samples      setup 369.16    369.16    369.22    +0.06
   SS     samples      hold  64.32     64.32     64.17     -0.15
   SS     decisions    setup 186.65    186.65    186.69    +0.03
   SS     decisions    hold  73.80     73.80     73.70     -0.10
   SS     update bus   setup 161.42    151.57    152.06    +0.49
   SS     update bus   hold  99.86     90.01     90.13     +0.12
   SS     scan in      setup 318.52    318.52    318.59    +0.06
   SS     scan in      hold  45.33     45.33     45.17     -0.17
   SS     scan out     setup 283.85    274.00    273.53    -0.47
   SS     scan out     hold  97.69     87.84     87.88     +0.04
   SS     APB in       setup 5511.58   5511.58   5511.96   +0.38
   SS     APB in       hold  31.71     31.71     31.16     -0.55
   SS     APB out      setup 5766.28   5759.80   5758.90   -0.90
   SS     APB out      hold  127.72    117.82    118.29    +0.47
   SS     irq          setup 5749.35   5742.87   5742.03   -0.84
   SS     irq          hold  173.63    167.15    167.67    +0.51
   SS     APB scan in  setup 5747.50   5747.50   5747.92   +0.41
   SS     APB scan in  hold  134.02    134.02    133.43    -0.60
   SS     APB scan out setup 5755.11   5748.63   5747.88   -0.75
   SS     APB scan out hold  169.58    163.10    163.61    +0.51
   SS     resets       max   993.83    993.83    994.52    +0.69
   FF     samples      setup 470.77    470.77    470.77    -0.01
   FF     samples      hold  17.60     17.60     17.56     -0.04
   FF     decisions    setup 306.50    306.50    306.49    -0.01
   FF     decisions    hold  21.13     21.13     21.07     -0.06
   FF     update bus   setup 304.53    299.16    299.25    +0.09
   FF     update bus   hold  43.55     38.18     38.19     +0.02
   FF     scan in      setup 447.64    447.64    447.68    +0.04
   FF     scan in      hold  12.79     12.79     12.69     -0.09
   FF     scan out     setup 432.50    427.13    426.89    -0.24
   FF     scan out     hold  40.75     35.37     35.42     +0.05
   FF     APB in       setup 5741.95   5741.95   5742.32   +0.37
   FF     APB in       hold  10.63     10.63     10.15     -0.49
   FF     APB out      setup 5876.80   5873.45   5872.70   -0.75
   FF     APB out      hold  54.94     51.59     52.07     +0.48
   FF     irq          setup 5869.57   5866.22   5865.46   -0.75
   FF     irq          hold  73.43     70.08     70.58     +0.50
   FF     APB scan in  setup 5866.11   5866.11   5866.54   +0.43
   FF     APB scan in  hold  53.03     53.03     52.52     -0.51
   FF     APB scan out setup 5871.22   5867.88   5867.15   -0.73
   FF     APB scan out hold  73.32     69.97     70.46     +0.50
   FF     resets       max   993.60    993.60    993.95    +0.35
   ====== ============ ===== ========= ========= ========= ==========

The resets have no hold check on either side. Scan paths are those of func
mode, where ``scan_en`` is held at 0.

4 Against the sign-off figures
==============================

The flat figures above come from the layout tool's timer on the hand-off
SPEF. The sign-off command extracts and times afresh, and its S6 reports
(``timing/func``) show a port path only where one is among the five worst of
its group. Those cases are compared below, in ps.

.. table:: Sign-off S6 against the flat session and the model

   ====== ============ ===== ========================= ========= ========= ========
   Corner Group        Check Sign-off path             Sign-off  Flat      Model
   ====== ============ ===== ========================= ========= ========= ========
   SS     APB in       setup ``apb_paddr[7]``          5515.4    5511.58   5511.96
   SS     APB in       hold  ``apb_paddr[10]``         36.6      31.71     31.16
   FF     decisions    setup ``dec_valid``             307.9     306.50    306.49
   FF     update bus   setup ``upd_target[21]``        324.5     304.53    299.25
   FF     APB in       setup ``apb_paddr[7]``          5743.8    5741.95   5742.32
   FF     APB in       hold  ``apb_pwdata[7]``         10.9      10.63     10.15
   ====== ============ ===== ========================= ========= ========= ========

In each case the model is below the sign-off figure, by 0.7 to 25 ps. Two
causes were found. First, the hand-off SPEF holds 8.8% more capacitance than
the sign-off's extraction of the same layout (77.7 against 71.4 pF over
52,808 nets). With the sign-off's SS parasitics read into the flat session,
the worst ``clk`` setup slack went from +28.9 to +36.7 ps (sign-off +42.3),
``APB in`` setup came to 5515.1 ps, and the port groups moved by up to 12.7 ps
(``APB scan in`` at SS). Second, the sign-off picks other reference registers
(``u_coef_file.row[12].field[0].value[4]`` and ``u_apb.u_irq_sync.stage[0]``
at SS, ``u_merge.write_mae[58]`` and ``u_apb.apb_prdata[23]`` at FF), so its
budgets start from other arrivals and its outputs get other credits. With the
sign-off's parasitics the update bus at FF rose by 5.9 ps only, so the rest
of its 25 ps lies in the reference register, its credit or the timer, and was
not traced. Neither cause is in the views, which agree with flat timing on
their own parasitics.

5 Abstract for a top router
===========================

``scripts/check_views.py`` reads the abstract, and found the following.

* Signal pins: 408, on M4 (288, west and east) and M5 (120, south), the
  layers of ``flow/settings.tcl``.
* Supply pins: ``VDD`` and ``VSS`` on M7 alone, as straps over the full height.
* Obstructions: M1 to M7 and the Vt implant layers, each over the whole die,
  so a top routes across the block on M8 and M9 only.
* Symmetry: X, for placement in R0 or MX.
* Antenna figures: none. No ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` can be
  summed for the pins, because the kit's cell, macro and technology LEFs give
  none, and ASAP7 has no antenna rules, so the sign-off's antenna check is not
  applicable. The abstract states this in a comment at its head. The check
  fails if the kit gives figures and the abstract lacks them.

6 IR drop from the workload
===========================

The IR report now takes the activity of the bench's workload run
(``+test=workload +period_ns=1.0``) on the final netlist, made in the
simulator as a SAIF file over the whole run of 29.0 us. It gives figures for
52,827 nets and 99.9% of the pins (the scan output nets have no twin in the
layout, because the netlist joins each port to its buffer by an assign).
The sign-off counts ``macro_mw`` on top of the power of each SRAM's typical
view, so the report now does the same. Before, the macro power replaced the
Liberty figure. The run takes about 1.5 minutes, and needs nothing of the
sign-off run, so the order of ``make signoff`` can stay as it is. The rule's
run and two more runs of the same command gave the same file. A first run by hand with four
simulator threads gave other toggle counts (cell power 16.73 mW), and the
rule leaves the thread count at its default.

The hand-off figures are compared with the sign-off run S6 below. Its power
check read the same workload run, and its figures equal those of S4.

.. table:: Power and static IR drop, TT 0.70 V

   ===================== ================ ================ ================
   Figure                S6 hand-off      fixed hand-off   Sign-off S6
   ===================== ================ ================ ================
   activity              0.2 a cycle      workload run     workload run
   cell power            26.00 mW         16.63 mW         16.43 mW
   SRAM power, Liberty   not counted      6.07 mW          6.07 mW
   SRAM power, limits    7.00 mW          7.00 mW          7.00 mW
   total power           33.00 mW         29.70 mW         29.50 mW
   worst drop VDD        0.68% (4.7 mV)   1.37% (9.6 mV)   1.27% (8.9 mV)
   worst drop VSS        0.66% (4.6 mV)   1.36% (9.5 mV)   1.23% (8.6 mV)
   worst pin             ``rebuffer6008`` history SRAM     history SRAM
   ===================== ================ ================ ================

The SRAM power from Liberty is 5.51 mW for the history macro and 0.14 mW for
each context macro, the same in both analyses, which shows that the two
activities agree. The cell power of the hand-off is 1.2% above the
sign-off's, which fits the larger capacitance of the hand-off SPEF. The worst
drop is at the same pin of the history SRAM, (5.26, 36.96) um, and is 8%
higher in the hand-off (the median over all pins is 5% higher) for the same
SRAM current, so the grid analysis of the layout tool reads some 5 to 8% more
drop than the sign-off's. The hand-off analysis takes the layer resistances
stored in the layout database, and which values the sign-off takes was not
examined. The hand-off report is therefore slightly pessimistic, and both
stay within the 2% limit.

7 Vt mix
========

``scripts/check_vt.tcl`` now gives each flavour by cell count, which the
specification's limits use, and by cell area. The S6 layout gave the shares
below, without taps, fill and decaps.

.. table:: Vt mix of the S6 final layout

   ======= ======== ======= =========== =======
   Flavour Cells    Share   Area um2    Share
   ======= ======== ======= =========== =======
   SLVT    7,026    13.4%   792.3       10.7%
   LVT     9,648    18.4%   1,277.0     17.3%
   RVT     35,726   68.2%   5,315.5     72.0%
   total   52,400           7,384.8
   ======= ======== ======= =========== =======

The area total equals the sign-off's cell area of S4. The report
``npml_vt.rpt`` names the DEF and the start of its sha256.

8 Notes for the chip
====================

A top that reads the views must take note of the following.

* ``npml`` may be placed in R0 or MX, as the abstract's ``SYMMETRY X`` allows.
* The model's cell delays take the top's derates like those of any cell. Its
  setup and hold arcs carry the block's 5% already, so cell checks stay at
  1.0.
* The port budgets of the interface count from the clock arrival at the
  reference registers of section 1, not from the block's clock pin.
* The reset arcs hold for a bound with ``-ignore_clock_latency``, as
  ``constraints/npml.sdc`` sets it.
* The pins carry no antenna areas, so a top's antenna check sees no gate or
  diffusion behind them.

9 Not checked
=============

* No top router has routed to the abstract, and no top has merged the GDS.
  The check reads the LEF and places the two channels, nothing more.
* The budget origins come from the flat session of the same layout, not from
  the views.
* The hand-off extraction was not changed to that of the sign-off, and the
  remaining difference of the IR analyses (section 6) was not traced.
* The whole sign-off was not run on these views. The sign-off figures above
  are those of the S6 run on the same layout.
