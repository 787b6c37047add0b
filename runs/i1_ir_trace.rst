..
   ===========================================================================
   i1_ir_trace.rst : hand-off IR drop traced against the sign-off
   ===========================================================================

==================================================
I1: hand-off IR drop traced against the sign-off
==================================================

1 Run
=====

The hand-off report ``npml_ir.rpt`` read 9.62 mV on VDD and 9.54 mV on VSS,
the sign-off 8.88 mV and 8.63 mV, at 29.50 mW and at the same pin of the
history SRAM. The sign-off figures were read from the last sign-off run, S11
(``build/signoff/npml`` of the release run, whose 1.0 figures equal S6):
``ir/VDD.log``, ``ir/VSS.log``, their command lines, ``ir/*.voltage.csv``,
``ir/*.current.csv``, ``power/instances.tsv`` and ``report.json``, with
``signoff help layout`` and ``signoff help closing``. Its scripts were not
read.

The final database and DEF, the hand-off SPEF and the workload SAIF of the
S6 layout (``build/npml``) and of the 1.1 layout (``build/npml_eco1``) were
copied to ``/var/cache/npml-ir``, with ``constraints/npml.sdc`` and
``signoff/npml.limits.toml``. Nothing was written to ``build``. The IR view
ran as ``make`` runs it, with the build folder moved and one thread on one
core::

   HANDOFF_VIEW=ir HANDOFF_ACTIVITY=/var/cache/npml-ir/npml/workload/npml.saif \
   HANDOFF_LIMITS=/var/cache/npml-ir/npml.limits.toml FLOW_DIR=$PWD/flow \
   BUILD_DIR=/var/cache/npml-ir/npml THREADS=1 SDC_FILE=/var/cache/npml-ir/npml.sdc \
   NPML_MODE=layout taskset -c 13 $LAYOUT flow/handoff.tcl

``$LAYOUT`` is the layout tool's command of ``tools/tools.mk``. The view of
commit aa91894 gave the report of ``build/npml/handoff`` again, line for
line, in 14 s. The variants ran from ``/var/cache/npml-ir/exp.tcl``, which
reads the inputs and the activity as the IR view does and changes one input
through an environment variable (``EXP_POWER``, ``EXP_RC``, ``EXP_READ``,
``EXP_SOURCES``, ``EXP_ZERO``). Each ran on core 13 or 14, at most two at a
time, 14 s in the layout tool and about 7 minutes in OpenROAD 26Q2.

2 Inputs compared
=================

Power. Both analyses take 29.50 mW, with ``macro_mw`` on top of each SRAM's
typical view (5.51 + 3.00 mW on the history SRAM). The sign-off's instance
powers, set on every instance of the hand-off analysis, moved no pin by more
than 1% and left the worst drops as they were.

Sources. Both hold every M7 node of the net at the supply. In the current
files no M7 segment carries current (the sign-off's 2,655 segments on VDD sum
to 2e-14 A), and all of the 42.14 mA enters through the 315 V6 arrays in
both. Taking each block port as fed as well changed nothing.

Resistances. ``signoff help layout`` says the sign-off takes the kit's
resistances whatever ``set_layer_rc`` said. The hand-off analysis took those
that the layout database kept, which equal the kit's ``setRC.tcl`` (M1
1.268 ohm a square, V1 to V3 17.2 ohm, V4 and V5 11.8, V6 8.2). Sourcing
``setRC.tcl`` in the session left both voltage files byte for byte as they
were. The OpenROAD analysis with ``setRC.tcl`` gave the sign-off's branch
currents within 0.1%.

Grid as read. Both read M1, M2, M4 (SRAM pins), M5, M6 and M7, with the same
via stacks. The hand-off analysis builds 150,761 resistors on VDD and the
sign-off 500,838. The sign-off puts more nodes on the M1 and M2 rails, one
node in each V6 array where the hand-off puts two at its edges, and a node at
the centre of each SRAM pin shape, joined to its V4 vias by M4 segments.

Worst instance. Both name ``u_history.u_ram.u_macro`` at (5.26, 36.96) um on
VDD and (5.26, 36.576) um on VSS.

3 Factor table
==============

Each row changes one input of the hand-off analysis. OpenROAD's analysis was
given the macros' ``macro_mw`` alone, because its ``set_pdnsim_inst_power``
adds to the power that it computes itself, where the layout tool's replaces
it. The total current through V6 (42.13 mA) shows the same power in both.

.. table:: Worst static drop of the S6 layout, mV

   ===============================================  ======  ======
   Hand-off analysis                                VDD     VSS
   ===============================================  ======  ======
   as in ``npml_ir.rpt`` (C4)                       9.62    9.54
   instance powers of the sign-off's report         9.62    9.54
   resistances sourced from ``setRC.tcl``           9.62    9.54
   grid read from the DEF and the kit's LEFs        9.62    9.54
   each block port also taken as fed                9.62    9.54
   SRAM currents alone                              9.47    9.41
   cell currents alone                              3.09    2.94
   analysis of OpenROAD                             8.87    8.63
   analysis of OpenROAD, SRAM currents alone        8.76    8.53
   analysis of OpenROAD, cell currents alone        2.32    2.26
   sign-off S11 (and S6)                            8.88    8.63
   ===============================================  ======  ======

At the history SRAM's pin the cells alone give 0.155 mV in the hand-off and
0.110 mV in OpenROAD. So the SRAMs' own currents make 0.71 of the 0.75 mV on
VDD and 0.88 of the 0.91 mV on VSS. Away from the history SRAM the hand-off
reads a median 2% more at a cell (5% to 95% of cells: -3.5% to +8%). At the
four context SRAMs it reads 1.35 to 1.50 mV against 0.83 to 0.90 mV.

4 Cause
=======

The two analyses put an SRAM's current on its supply pin differently. The
table below sums the V4 via currents under each VDD pin shape that has vias
(fed shapes), from the sign-off's ``ir/VDD.current.csv`` and from the current
file of the hand-off analysis.

.. table:: SRAM current on each VDD pin shape

   ================  ======  ========  ====================  ====================
   SRAM              Fed     Current   Sign-off S11          Hand-off
   ================  ======  ========  ====================  ====================
   history           44      12.16 mA  0.188 to 0.431 mA     0.276 mA each
   context 0         55      1.63 mA   0.010 to 0.047 mA     0.0296 mA each
   ================  ======  ========  ====================  ====================

The sign-off joins every shape of the pin in one node, so the grid sets the
shares, and the shapes next to the M5 to M6 vias take the most. The hand-off
gives each shape the same share at its V4 landings. Its current therefore
runs further along the M5 straps to the M5 to M6 vias. With one layer's
resistance set near zero, the worst VDD drop fell as listed below. M5 carries
1.85 mV more in the hand-off, and M4, which holds the SRAM pin shapes,
1.21 mV less.

.. table:: Worst VDD drop with one layer near zero resistance, mV

   ======  ========  ========
   Layer   Hand-off  OpenROAD
   ======  ========  ========
   none    9.62      8.87
   M1, M2  9.40      8.68
   M4      8.82      6.86
   M5      3.15      4.25
   M6      5.22      4.97
   V1-V3   9.61      8.77
   V4      8.79      7.94
   V5      8.89      8.26
   V6      7.73      7.29
   ======  ========  ========

Neither analysis is wrong. They make different choices for the SRAM. The
one node is an ideal grid inside the SRAM, which the kit's abstract does not
show (the SRAMs have no layout and stay empty cells in the GDS), while the
array draws its current over its area. The even share is the nearer model
and gives the larger figure, so the chip budgets with the hand-off's 1.37%
and 1.36% (Danderyd-NPML Integration Notes, section 4.2).

5 Change and figures
====================

The analysis of ``flow/handoff.tcl`` was kept. Its IR section now sources
the kit's ``setRC.tcl`` itself, as the sign-off takes it, instead of relying
on the values that the layout database kept, and the report names the
resistances and the SRAM model in its basis::

     resistances        setRC.tcl of the kit
     SRAM currents      an even share on each supply pin shape

The whole IR view of the changed script was run again in
``/var/cache/npml-ir`` on both layouts. The pin voltage files equal those of
the views in ``build`` byte for byte, and the figures are listed below.

.. table:: Hand-off IR report before and after the change

   ========  ========  ===============  ===============  ===============  ===============
   Layout    Power     VDD before       VDD after        VSS before       VSS after
   ========  ========  ===============  ===============  ===============  ===============
   1.0 (S6)  29.50 mW  9.62 mV, 1.37%   9.62 mV, 1.37%   9.54 mV, 1.36%   9.54 mV, 1.36%
   1.1       30.40 mW  9.62 mV, 1.37%   9.62 mV, 1.37%   9.54 mV, 1.36%   9.54 mV, 1.36%
   ========  ========  ===============  ===============  ===============  ===============

The 1.1 layout takes its own workload activity (27.3 us, 52,940 nets), as
``eco1-handoff`` gives it. Its sign-off in S11 reads 8.88 mV and 8.63 mV at
30.4 mW. The worst pin is the history SRAM's on both layouts.

6 Not run
=========

* ``make handoff`` and the other views were not run, and nothing in
  ``build`` was rebuilt. The views there still carry the report without the
  two new basis lines.
* No sign-off was run. The comparison rests on the reports of S11 and on
  ``signoff help``. The 1.1 layout was compared at the worst drops only.
* No model of the SRAM's inside was analysed, since the kit has none. The
  true shares lie between the two analyses' and were not measured.
* The feed of the chip at the M8 crossings was not modelled. Both analyses
  hold the M7 straps at the supply along their length.
* The per-layer table was taken on VDD only.
