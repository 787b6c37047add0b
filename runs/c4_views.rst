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
rebuilt the views from that final database with the flow of commit 7065b30
and the constraints of commit a92eb7a. The final targets were held as they
stood (``make -o``), so the views describe the S6 layout and not a new one.
The build folder is ``build/views2/npml``.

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
every maximum delay and its early arrival for every minimum delay, on inputs
and outputs alike, because the sign-off times the SDC's budgets that way.
These origins come from the flat session and are listed below.

.. table:: Budget origins of the S6 layout on the hand-off SPEF, ps

   ====== ====== ============================================== ======== ========
   Corner Clock  Reference register                             Early    Late
   ====== ====== ============================================== ======== ========
   SS     clk    ``u_coef_file.row[7].mae_value[8]``            192.80   227.69
   SS     pclk   ``u_apb.u_irq_sync.stage[0]``                  67.27    79.52
   FF     clk    ``u_coef_file.row[10].field[3].value[10]``     115.68   136.73
   FF     pclk   ``u_apb.apb_prdata[23]``                       39.06    45.72
   ====== ====== ============================================== ======== ========

The layout tool's flat timing reads an output budget the other way round,
from the early arrival for setup and the late one for hold, and gives an
output path credit for the clock path that its register shares with the
reference register (9.87 ps on ``clk`` and 6.57 ps on ``pclk`` at SS, 5.47
and 3.39 ps at FF). The check therefore compares each group with an expected
slack. It is the flat slack less its credit, and for an output group it is
moved by the spread between the late and the early origin (34.89 ps on
``clk`` and 12.25 ps on ``pclk`` at SS, 21.05 and 6.66 ps at FF). The check
fails when either channel differs from the expected slack by more than 3 ps,
or when a group is timed on one side only.

2 Faults of the views and fixes
===============================

The views of S6 failed the check in two ways, both fixed in
``flow/handoff.tcl`` in the earlier round.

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

The model's delay arcs (clock to output) are nominal, while its setup and
hold arcs already carry the block's derates. A top must therefore derate the
model's cell delays like any other cell and leave its cell checks at 1.0.
Read without a derate on the instances, the output groups came out up to
24.7 ps optimistic (update bus at SS). This is a rule for the reader, and the
views were left as written.

The results of the earlier round are given below, as differences of the
model against flat timing. These S6 views are kept as the failing input of
the check (``build/views2/failing``), which still gives the same five
failures.

.. table:: check-views on the S6 views and on the views of the earlier round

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

The views of that round still read 0.7 to 25 ps below the sign-off's S6
figures. This round found three more faults, in the hand-off SPEF, in the
top's output budgets and in the check's reading of the reset paths.

* The hand-off SPEF came from the layout tool's own extraction, which holds
  8.8% more capacitance than the sign-off's extraction of the same layout
  (77.676 against 71.376 pF over 52,808 nets). No option of that extraction
  brought it within 1% (``tools/README.rst``, section 4). The SPEF is now
  extracted in an OpenROAD session (commit 7065b30) from the final DEF with
  the kit's ``rcx_patterns.rules`` and the cut resistances of the kit's
  ``setRC.tcl``, read at run time, as the sign-off extracts it. It equals
  the sign-off's ``parasitics/SS.spef`` and ``FF.spef`` of the same layout
  line for line after the header.
* The top counted an output's maximum budget from the early origin and its
  minimum from the late one, as the layout tool's flat timing does. The
  sign-off counts both from the other side and gives no credit, so every
  output group read 6 to 36 ps below it. ``scripts/top_views.tcl`` now takes
  the late origin for the maximum and the early origin for the minimum
  (commit c9678fa), and the check moves the flat figure by the spread.
* Since commit 04e7e66 the reset bound ends at the clear pins of the three
  synchronizers. The flat timer reports it twice at each pin, as the
  recovery check and as a plain path delay without the recovery time
  (963.96 ps at SS, 978.24 ps at FF). The check took the plain bound's slack
  for the recovery check of the same pin, so the resets failed by +29.99 and
  +15.55 ps. Each path now takes the slack of its own check (commit
  e72e0ae). The plain bound is listed and not compared, because no clock
  ends it and the sign-off reports the recovery check alone.

The failing inputs of the new parts of the check were run. The S6 views
still fail as before. The current views with the top of commit e72e0ae,
whose output budgets count from the early origin, fail 20 output checks by
6.2 to 35.4 ps (``build/views2/old-top``). A slack table with one figure
moved by 5 ps stops the check with ``no exact slack``.

The results of this round are given below.

.. table:: check-views and the sign-off comparison before and after this round

   ================================ ===================== =====================
   Item                             before                after
   ================================ ===================== =====================
   hand-off SPEF, total capacitance 77.676 pF (+8.83%)    71.376 pF (0.00%)
   cell power of the IR report      16.63 mW              16.43 mW
   resets in the check              +29.99 ps, FAIL       +0.76 ps
   output groups in the check       within 0.9 ps         within 0.9 ps
   verdict                          FAIL, 2 failed        PASS
   model against the sign-off       up to -36.40 ps       up to -5.74 ps
   ================================ ===================== =====================

In the column "before", the SPEF and the cell power are those of the earlier
round. The check and the sign-off comparison in that column were run on the
new SPEF with the scripts of commit 7065b30, before the two script fixes.

3 Port timing of the views
==========================

The table lists the worst slack of each port group in ps: flat as timed,
the expected slack of section 1, and the model. Both channels gave the same
figures. The run is ``make check-views`` on the views of section 1, with
verdict PASS.

.. table:: Flat against model, func mode

   ====== ============ ===== ========= ========= ========= ==========
   Corner Group        Check Flat      Expected  Model     Difference
   ====== ============ ===== ========= ========= ========= ==========
   SS     samples      setup 368.00    368.00    368.04    +0.04
   SS     samples      hold  60.12     60.12     60.00     -0.12
   SS     decisions    setup 187.89    187.89    187.94    +0.04
   SS     decisions    hold  70.84     70.84     70.75     -0.09
   SS     update bus   setup 170.04    195.06    195.15    +0.08
   SS     update bus   hold  97.69     122.71    122.84    +0.13
   SS     scan in      setup 323.41    323.41    323.47    +0.06
   SS     scan in      hold  43.00     43.00     42.83     -0.17
   SS     scan out     setup 282.88    307.90    307.43    -0.47
   SS     scan out     hold  94.19     119.21    119.25    +0.04
   SS     APB in       setup 5515.14   5515.14   5515.57   +0.43
   SS     APB in       hold  31.41     31.41     30.91     -0.50
   SS     APB out      setup 5769.78   5775.46   5774.60   -0.86
   SS     APB out      hold  125.89    127.57    128.14    +0.57
   SS     irq          setup 5750.39   5756.07   5755.27   -0.80
   SS     irq          hold  172.65    178.33    178.90    +0.57
   SS     APB scan in  setup 5760.25   5760.25   5760.71   +0.46
   SS     APB scan in  hold  122.70    122.70    122.14    -0.56
   SS     APB scan out setup 5755.62   5761.30   5760.58   -0.72
   SS     APB scan out hold  169.12    174.79    175.36    +0.57
   SS     resets       max   993.19    993.19    993.95    +0.76
   FF     samples      setup 469.80    469.80    469.78    -0.02
   FF     samples      hold  14.87     14.87     14.85     -0.02
   FF     decisions    setup 306.36    306.36    306.36    -0.00
   FF     decisions    hold  18.96     18.96     18.90     -0.06
   FF     update bus   setup 310.43    326.01    325.92    -0.10
   FF     update bus   hold  41.89     57.47     57.48     +0.01
   FF     scan in      setup 448.50    448.50    448.54    +0.04
   FF     scan in      hold  11.32     11.32     11.23     -0.09
   FF     scan out     setup 431.25    446.83    446.60    -0.23
   FF     scan out     hold  38.37     53.96     54.02     +0.06
   FF     APB in       setup 5743.67   5743.67   5744.02   +0.34
   FF     APB in       hold  10.46     10.46     9.99      -0.46
   FF     APB out      setup 5878.21   5881.48   5880.75   -0.72
   FF     APB out      hold  53.70     56.97     57.45     +0.48
   FF     irq          setup 5869.99   5873.26   5872.54   -0.72
   FF     irq          hold  73.01     76.28     76.76     +0.48
   FF     APB scan in  setup 5871.10   5871.10   5871.51   +0.41
   FF     APB scan in  hold  48.29     48.29     47.80     -0.49
   FF     APB scan out setup 5871.36   5874.63   5873.93   -0.70
   FF     APB scan out hold  73.15     76.42     76.90     +0.48
   FF     resets       max   993.45    993.45    993.80    +0.34
   ====== ============ ===== ========= ========= ========= ==========

The resets have no hold check on either side. Their flat figure is the
recovery check of the clear pins. Scan paths are those of func mode, where
``scan_en`` is held at 0.

4 Against the sign-off figures
==============================

The sign-off's slack check was run on the same S6 layout with the
constraints of commit a92eb7a (``signoff run --only slack``, output in
``build/views2/signoff-slack``, PASS in 502 s). Its SS and FF parasitics are
the hand-off SPEF. It reproduced the six port figures of the S6 sign-off run
that the earlier round compared (for example ``upd_target[21]`` at FF,
324.5 ps, and ``apb_pwdata[7]`` hold at FF, 10.9 ps). Its slack table
(``timing/func/CORNER/sta.tsv``) gives the worst path of every end, so an
input group appears only where one of its ports starts that path. No sample
input does so for setup at SS. The table below gives the worst of each group
in ps against the model.

.. table:: Sign-off slack check against the model, func mode

   ====== ============ ===== ========= ========= ==========
   Corner Group        Check Sign-off  Model     Difference
   ====== ============ ===== ========= ========= ==========
   SS     samples      setup none
   SS     samples      hold  59.02     60.00     +0.98
   SS     decisions    setup 186.94    187.94    +1.00
   SS     decisions    hold  69.70     70.75     +1.05
   SS     update bus   setup 196.14    195.15    -0.99
   SS     update bus   hold  123.80    122.84    -0.96
   SS     scan in      setup 322.32    323.47    +1.15
   SS     scan in      hold  41.90     42.83     +0.93
   SS     scan out     setup 308.94    307.43    -1.51
   SS     scan out     hold  120.38    119.25    -1.13
   SS     APB in       setup 5515.39   5515.57   +0.18
   SS     APB in       hold  36.65     30.91     -5.74
   SS     APB out      setup 5775.48   5774.60   -0.88
   SS     APB out      hold  127.56    128.14    +0.58
   SS     irq          setup 5756.16   5755.27   -0.89
   SS     irq          hold  178.33    178.90    +0.57
   SS     APB scan in  setup 5760.18   5760.71   +0.53
   SS     APB scan in  hold  122.73    122.14    -0.59
   SS     APB scan out setup 5761.41   5760.58   -0.83
   SS     APB scan out hold  174.80    175.36    +0.56
   SS     resets       max   993.18    993.95    +0.77
   FF     samples      setup 471.29    469.78    -1.51
   FF     samples      hold  16.25     14.85     -1.40
   FF     decisions    setup 307.87    306.36    -1.51
   FF     decisions    hold  20.30     18.90     -1.40
   FF     update bus   setup 324.52    325.92    +1.40
   FF     update bus   hold  56.07     57.48     +1.41
   FF     scan in      setup 449.89    448.54    -1.35
   FF     scan in      hold  12.68     11.23     -1.45
   FF     scan out     setup 445.36    446.60    +1.24
   FF     scan out     hold  52.56     54.02     +1.46
   FF     APB in       setup 5743.84   5744.02   +0.18
   FF     APB in       hold  10.88     9.99      -0.89
   FF     APB out      setup 5881.48   5880.75   -0.73
   FF     APB out      hold  56.97     57.45     +0.48
   FF     irq          setup 5873.25   5872.54   -0.71
   FF     irq          hold  76.27     76.76     +0.49
   FF     APB scan in  setup 5871.10   5871.51   +0.41
   FF     APB scan in  hold  48.27     47.80     -0.48
   FF     APB scan out setup 5874.61   5873.93   -0.68
   FF     APB scan out hold  76.42     76.90     +0.48
   FF     resets       max   993.45    993.80    +0.35
   ====== ============ ===== ========= ========= ==========

Every group but one agrees within 1.51 ps, and what remains was traced as
follows.

* Reference register. The flat timer's mean arrival differs from the
  sign-off's by 0.08 ps on ``clk`` at SS and 0.05 ps at FF, so the SDC picks a
  neighbour. The sign-off picks ``u_coef_file.row[12].field[0].value[4]``
  at SS (191.68 and 228.72 ps in the flat session) and
  ``u_merge.write_mae[58]`` at FF (117.12 and 135.29 ps). Against the origins
  of section 1 this moves the ``clk`` groups by 1.04 to 1.11 ps at SS and by
  1.44 ps at FF, inputs and outputs in opposite directions. On ``pclk`` both
  pick the same register.
* Credit. The sign-off gives no credit for a shared clock path on an output
  (``clock reconvergence pessimism 0.0000`` at ``upd_target[21]``), so
  nothing remains of it once the expected slack leaves it out.
* Model. The model differs from the expected slack by up to 0.86 ps
  (section 3).
* Timer. With the reference register taken out, flat and sign-off agree
  within 0.11 ps in every group but ``APB in``. There setup differs by 0.25 ps
  at SS and 0.17 ps at FF, and hold by 5.24 ps at SS and 0.42 ps at FF.

``APB in`` hold reads 5.74 ps below the sign-off at SS. At
``u_apb.apb_address[6]`` the flat slack is 31.41 ps and the sign-off's
39.41 ps. An OpenROAD session on the same DEF, SPEF and SDC gives 39.41 ps
for the same path. The difference lies in one arc, A2 falling to Y of
``_79602_`` (``AO32x1_ASAP7_75t_SL``), 16.20 ps in the layout tool's timer
and 23.77 ps in OpenROAD's at the same input slew and load. The layout
tool lowers the early delay of a gate whose inputs switch together (7.99 ps
before the derate), and from the faster edge it also reads a hold time of
the flop 0.42 ps longer. The model is written by the same timer, so it keeps this
allowance and is pessimistic there. The smaller ``APB in`` differences at
FF and in setup were not traced.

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

The IR report takes the activity of the bench's workload run
(``+test=workload +period_ns=1.0``) on the final netlist, made in the
simulator as a SAIF file over the whole run of 29.0 us. It gives figures for
52,827 nets and 99.9% of the pins (the scan output nets have no twin in the
layout, because the netlist joins each port to its buffer by an assign).
The sign-off counts ``macro_mw`` on top of the power of each SRAM's typical
view, so the report does the same. The run takes about 1.5 minutes, and
needs nothing of the sign-off run, so the order of ``make signoff`` can stay
as it is. A first run by hand with four simulator threads gave other toggle
counts (cell power 16.73 mW), and the rule leaves the thread count at its
default.

The hand-off figures are compared with the sign-off run S6 below. Its power
check read the same workload run, and its figures equal those of S4. The
column "earlier" is the report of the earlier round on the layout tool's
SPEF, and "this round" the report on the new SPEF.

.. table:: Power and static IR drop, TT 0.70 V

   ===================== ================ ================ ================ ================
   Figure                S6 hand-off      earlier          this round       Sign-off S6
   ===================== ================ ================ ================ ================
   activity              0.2 a cycle      workload run     workload run     workload run
   cell power            26.00 mW         16.63 mW         16.43 mW         16.43 mW
   SRAM power, Liberty   not counted      6.07 mW          6.07 mW          6.07 mW
   SRAM power, limits    7.00 mW          7.00 mW          7.00 mW          7.00 mW
   total power           33.00 mW         29.70 mW         29.50 mW         29.50 mW
   worst drop VDD        0.68% (4.7 mV)   1.37% (9.6 mV)   1.37% (9.62 mV)  1.27% (8.9 mV)
   worst drop VSS        0.66% (4.6 mV)   1.36% (9.5 mV)   1.36% (9.54 mV)  1.23% (8.6 mV)
   worst pin             ``rebuffer6008`` history SRAM     history SRAM     history SRAM
   ===================== ================ ================ ================ ================

The power now equals the sign-off's, so the two activities and the two
parasitics agree. The worst drop is at the same pin of the history SRAM,
(5.26, 36.96) um, and stays 8% higher in the hand-off for the same power, so
the difference lies in the grid analysis of the layout tool and not in the
currents. The hand-off analysis takes the layer resistances stored in the
layout database, and which values the sign-off takes was not examined. The
hand-off report is therefore slightly pessimistic, and both stay within the
2% limit.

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
  reference registers of section 1, every maximum budget from the late
  arrival and every minimum budget from the early one, with no credit for a
  shared clock path.
* The reset arcs hold for a bound with ``-ignore_clock_latency``, as
  ``constraints/npml.sdc`` sets it.
* The pins carry no antenna areas, so a top's antenna check sees no gate or
  diffusion behind them.
* The SPEF is the sign-off's extraction, one file for both corners.

9 Not checked
=============

* No top router has routed to the abstract, and no top has merged the GDS.
  The check reads the LEF and places the two channels, nothing more.
* The budget origins come from the flat session of the same layout, not from
  the views, and differ from the sign-off's reference registers on ``clk``
  (section 4).
* ``APB in`` hold at SS stays 5.74 ps below the sign-off, because the model
  keeps the layout tool's allowance for inputs that switch together. It was
  traced and not changed. The 0.17 to 0.42 ps of ``APB in`` setup and of
  its hold at FF were not traced.
* The remaining difference of the IR analyses (section 6) was not traced.
* Only the sign-off's slack check was run on this layout, with the
  constraints of commit a92eb7a, whose reset bound differs from that of S6.
  The whole sign-off was not run on these views.
* The layout of later commits is the S6 layout byte for byte (the final DEF
  of S7 and of the release run has the same sha256), so these figures hold
  for it. The views of the release run were built by the same scripts.
