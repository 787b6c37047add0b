..
   ===========================================================================
   c2_eco_stage.rst : post-route repair stage on the S6 layout and its test
   ===========================================================================

==========================================
C2: post-route timing repair stage
==========================================

1 Stage
=======

``flow/eco.tcl`` runs in ``make layout`` between detailed routing and the
final views, and ``make eco`` runs it alone. It reads ``9_route.odb``,
extracts the routed wires as ``final.tcl`` does and times setup and hold at
both corners. A miss is a negative slack. A layout without one is copied
unchanged to ``10_eco.odb``, and ``reports/eco/eco.rpt`` says "nothing to
repair". ``final.tcl`` reads ``10_eco.odb``.

Where a check misses, the repair aims at the margins of global routing (setup
5 ps, hold 10 ps, ``flow/settings.tcl``). Fill is taken out, and every cell
that was neither added nor resized is locked during legalization. The wires
of each net whose pins changed, or whose cells were added or resized, are
removed before incremental global routing. Old fill returns where no changed
cell covers it, and fillers close the remaining gaps. Detailed routing then
rebuilds the removed wires, the router check and the antenna check run, and
the layout is extracted and timed again. The report gives the worst slacks
before and after, the cells added, resized, moved and removed, the rerouted
nets and the violations, and ``reports/eco/cells.rpt`` lists the cells with
their old and new masters.

2 Run C2 on the current layout
==============================

C2 is ``make layout BUILD=build/eco/npml THREADS=4``, first on 94040bf in a
folder copied from another build of the S6 layout, and then on ad2a1f5, the
commit of the inputs named here. The first call reran every stage from the
floorplan on, because the content stamps also hold the build folder's path,
which the copy changed. The second redid only the ECO stage (22 s), and the
final views were left as they were, since ``10_eco.odb`` did not change. The
stage found nothing to repair::

   check  corner     before      after
   setup  slow        +28.9      +28.9
   setup  fast       +292.7     +292.7
   hold   slow        +24.8      +24.8
   hold   fast         +9.9       +9.9

   nothing to repair: no setup or hold miss at any corner, 9_route.odb copied unchanged

The comparison below is made against the final views of the S6 layout
(f0fe42d, 8 threads), built by the same flow without the stage.

.. table:: Final layout without and with the stage

   ============================== ================ ================
   Figure                         S6, no stage     C2, with stage
   ============================== ================ ================
   setup slack, SS (flow)         +28.9 ps         +28.9 ps
   hold slack, FF (flow)          +9.9 ps          +9.9 ps
   cells without fill and taps    52,400           52,400
   router violations              0                0
   ============================== ================ ================

``npml.def``, ``npml.odb`` and ``npml.v`` of C2 are byte for byte those of
S6, so the signed-off layout is unchanged. The GDS differs only in the date
fields of its library and structure records. A layout built without the
stage at 4 threads (``build/eco/base``) had the same DEF as S6.

3 Test C2-T on a layout made to miss
====================================

``scripts/eco_weaken.tcl`` changes the Vt of the cells on the three worst
setup paths at SS to RVT and of those on the three worst hold paths at FF to
SLVT. It also sets the clock drivers of those three hold ends to RVT, because
the Vt swap alone left the worst hold end about 8 ps short of a miss. A Vt
swap keeps the footprint and pins, so the wires stay as routed. The script
and the stage were run with the layout command of ``tools/tools.mk`` and the
environment that ``flow/flow.mk`` gives a stage, in ``build/eco/test`` on a
copy of the C2 ``9_route.odb``. The script swapped 13 cells, and
``final.tcl`` was run on the result. The stage's report read::

   check  corner     before      after
   setup  slow       -107.7       +8.4
   setup  fast       +292.9     +292.9
   hold   slow         -1.1      +24.8
   hold   fast         -7.6      +10.2

   repaired             setup, hold
   cells added          9
   cells resized        16
   cells moved          0
   cells removed        0
   nets rerouted        61
   fill put back        61676
   router violations    0
   antenna violations   0

Setup repair changed 16 cells in size or Vt, and hold repair added 9
BUFx2 buffers. The figures are given below.

.. table:: C2-T figures, flow timing on extracted wires

   ============================== ========== ========== ==========
   Figure                         C2         weakened   after ECO
   ============================== ========== ========== ==========
   setup slack, SS                +28.9 ps   -107.7 ps  +8.4 ps
   hold slack, SS                 +24.8 ps   -1.1 ps    +24.8 ps
   hold slack, FF                 +9.9 ps    -7.6 ps    +10.2 ps
   cells without fill and taps    52,400     52,400     52,409
   router violations              0          --         0
   ============================== ========== ========== ==========

A comparison of the final DEF of C2-T with that of C2 found no standing cell
moved, and 26 cells whose master the script or the stage changed. Of the
61,688 fill cells, 12 under new or resized cells were left out, and 70
fillers closed the gaps. The stage took 35 s, of which detailed routing took
4 s.

The first try of C2-T, on the same input with an earlier form of the stage,
padded far more than the misses. Its hold repair found 8 ends under the
margin and inserted 657 buffers, one on each of 656 ends, and 1,579 nets
were rerouted. The layout tool's hold repair also pads ends that already
meet the margin unless an option stops it. That option now comes from
``tools/layout.tcl`` together with the one that keeps standing cells in
place (see ``tools/README.rst``), and the run above used both.

4 Not checked
=============

* No sign-off check was run on C2 or C2-T. C2 is the S6 layout, byte for
  byte. The C2-T layout was judged by the flow's own timing, router check
  and antenna check only, and no equivalence check was run on its netlist.
* A hold slack that is positive but under the 10 ps margin (+9.9 ps at FF in
  C2) is no miss, and the stage leaves it.
* ``signoff/npml.toml`` has no ``[frozen]`` section, so sign-off counts no
  ECO change. ``reports/eco/cells.rpt`` lists them.
* The stage has no remedy for a detailed route that stops on a pin without
  access on a net that it did not touch, because no run met one.
* The earlier stages also repair hold without the option that stops the
  padding of ends that meet the margin. How many of their hold buffers that
  accounts for was not studied.
