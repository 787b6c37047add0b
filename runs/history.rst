..
   ===========================================================================
   history.rst : releases and the items each one closed
   ===========================================================================

=========================
npml releases and history
=========================

1 Releases 1.0 to 1.1.2
=======================

Release 1.1.2 is release 1.1.1 with the saturation flag mended: a merged
sum of +2^20 or more, clipped to 2^20 - 1 before the row and target adders,
left a field or target tap at -2^19 in range without an overflow, so
``STATUS.SAT`` stayed clear (Danderyd-NPML Specification, section 2.5;
Danderyd-NPML Interface, section 5.6). The merge now flags each sum clipped
at the top, and the coefficient file raises the saturation event on it. It
is an ECO on the routed 1.1.1 database made as 1.1 was: ``eco/eco3/rtl.patch``
applies after ``eco/eco1/``, and ``make eco3`` patches the 1.1.1 layout with
the patch stage of 1.1 and then swaps the thresholds of five cells, so that
no timing is lost against 1.1.1. Its sign-off configuration is
``signoff/npml_eco3.toml``, and ``make signoff-eco3`` signs it off with the
layouts it stands on. The record is ``runs/e4_eco3.rst``. Release 1.1.2 is
commit 2d741fe, signed off by its release run S16, ``make signoff-eco3
SIGNOFF_FLAGS=--release`` in a clean clone of that commit with an empty build
folder and an empty HOME: SIGNOFF PASS with 31 checks, record 23 of 23 and
goals 12 of 12, every own check, the power-up runs, the saturation bench and
its fault, the handshake proof, the views check and the layout digests
passed. Later commits change records and the README only.

Release 1.1.1 is
release 1.1 with the fix R32 of the Danderyd-NPML Design Review: with
``rst_n`` released after ``presetn``, the first APB transfer after power-up ended
in error or completed according to the power-up value of a request register.
An access that the watch shows in a ``clk`` reset now ends in error also while
an abandoned request stands (Danderyd-NPML Specification, section 7.2). The
1.1 layout was made again by the ECO stage with the fixed patches, and its
sign-off run S13 gave SIGNOFF PASS. Release 1.1.1 also derives the R5
criterion (specification, section 11.9), adds ``test_mode`` to the formal check
of the handshake, traces the hand-off IR report's difference from the
sign-off's analysis to the SRAM pin model (Danderyd-NPML Integration Notes,
section 4.2), and stops ``make`` when ``FLOW_HOME`` or ``PDK_ROOT`` is unset. Its
records are ``runs/s13_release111.rst``, ``runs/r5_criterion.rst``,
``runs/p1_powerup.rst``, ``runs/f1_test_mode_proof.rst``,
``runs/i1_ir_trace.rst`` and ``runs/h1_wait_bound.rst``.

Release 1.1.1 is commit fd1e7b3. Its release run S15 was ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of that commit with an empty build
folder and an empty HOME. It exited 0 after 105 minutes: both configurations
gave SIGNOFF PASS with the release bars (``signoff/npml.toml`` with 29 checks
and record 20 of 20, ``signoff/npml_eco1.toml`` with 31 checks, record 23 of
23 and goals 9 of 9), every own check of both layouts passed, as did the
power-up runs, the handshake proof (the 48-edge wait bound at half periods
1:1, 1:3 and 3:1 among it), the views checks and the mutant proofs, and both
final DEFs were byte-identical to the record ``runs/layout_digests.txt``, both
GDS files equal to it with their write dates cleared
(``runs/s13_release111.rst``, section 7). The layouts are those of the first
release run S14 of 0f1d008, which passed the sign-off runs but skipped the
own checks through a recipe fault (fixed in 4d151ca), and whose handshake
proof, run by hand, ended undecided at 1:3 within its former limit of
1,800 s. Run H1 then proved that bound in 5,085 s (``runs/h1_wait_bound.rst``),
and the wait runs got a limit of 10,800 s. Until release 1.2 the later commits
changed records, documents and the README only.

Release 1.1 replaced the timed reset ordering of 1.0 by a handshake that
holds for any ``pclk`` period from 1/8 of the ``clk`` period to 64 ``clk`` periods,
with either reset pulsed for any width and every APB transfer ended within
48 edges of the slower clock (specification, sections 7.2 and 11.8). It is a
functional ECO on the routed 1.0 database: ``make eco1`` applies the patches in
``eco/eco1/`` to a copy of the sources in ``build/npml_eco1/src``, synthesizes
it, computes the gate-level patch against the 1.0 netlist and applies it to
the 1.0 layout in a scripted stage (``flow/eco1.tcl``). Its sign-off
configuration is ``signoff/npml_eco1.toml``, whose frozen table holds the pins,
their order, the outline and every standing cell's place to those of 1.0.
Nothing changes at the pins. At power-up both resets must be held for twelve
periods of each clock. The scheme, its review findings (R16 to R31), the
formal check, the ECO and its runs are recorded in ``runs/e2_eco1.rst``.
Release 1.1 is commit 8298f72, signed off by the release run S11, in which
every own check passed but ``check-r5-long`` of 1.1 under its former bound.

The picture below marks the 215 cells of the 1.1.1 patch in red over the 1.0
wiring on M3 and M4 (``make eco1-doc-image``).

.. image:: ../doc/images/npml_eco1_patch.png

Release 1.0 is commit 9a57cd7, signed off by run S9 (``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone, SIGNOFF PASS with 29 checks, record
20 of 20, every own check passed; ``runs/s6_release.rst``). Its sources and
scripts stay as they were, ``make layout`` still rebuilds its database byte for
byte, and ``make signoff`` still signs it off. Its reset scheme needs a ``pclk``
period of 3 to 14 ``clk`` periods.

2 Items closed
==============

Closed in release 1.1.1:

* R5 criterion (Danderyd-NPML Specification, section 11.9): derived from a
  bit-exact model of the case, which matched the design's update bus for all
  250,009 groups of a 10^6-hit run. Each tap must keep its run mean within
  2.75 LSB (10^5 hits) or 2.25 LSB (10^6 hits) of its expected value and its
  values within 5 or 7 LSB of the fixed point (-0.94, +0.56, 0.00 LSB), with
  at most 7.5 x 10^-4 false failures per run. The floor shifts of finding R5
  fail it at 10^5 and 10^6 hits on both source sets by 4.9 times or more
  (``make check-r5-fault``). Seeds 4 to 8, named before their runs, run over
  10^6 hits on the 1.0 and 1.1 sources in ``make signoff``
  (``runs/r5_criterion.rst``).
* A transfer at the first ``pclk`` cycle after power-up is specified (section
  7.2, ``doc/interface.rst``) and run in each release order at ratios from
  0.125 to 64, on the RTL from four-state and random register starts
  (``make check-powerup``, 60 runs) and on the final netlist from random
  starts (``make check-powerup-netlist``, 27 runs), and in the bench's six
  ratio runs, which the sign-off also runs on both netlists. The runs found
  R32, which is fixed, and the 1.1 layout was made again by the ECO stage
  (``runs/p1_powerup.rst``).
* ``test_mode`` is in the formal check of the handshake: its safety
  properties are proved by PDR (also after fix R32) with ``test_mode`` held high or low for a whole
  run, a handshake reset without the held reset fails in test mode only, and
  every end is reached in test mode (``runs/f1_test_mode_proof.rst``).
* The hand-off IR report reads more drop than the sign-off's analysis
  because it gives each supply pin shape of an SRAM an even share of its
  current, where the sign-off joins the shapes in one node. Every other input
  is the same. The chip budgets with the hand-off figures, 1.37% VDD and
  1.36% VSS (Danderyd-NPML Integration Notes, section 4.2;
  ``runs/i1_ir_trace.rst``).
* ``make`` stops with a plain message when ``FLOW_HOME`` or ``PDK_ROOT`` is unset
  or lacks the kit.
* ``make signoff`` compares the final DEF and GDS of both layouts with
  ``runs/layout_digests.txt``, GDS with its write dates cleared.
* S13, the whole sign-off run of the 1.1.1 layout: SIGNOFF PASS with 30
  checks, goals 9 of 9 (381 cells added of at most 498, 269 removed of at
  most 289, 0 moved), gate-level runs 24 of 24 from three random starts and
  all ones.
* Release run S14 of 0f1d008 in a clean clone: SIGNOFF PASS for both
  configurations with the release bars (records 20 of 20 and 23 of 23),
  both final DEFs byte-identical to ``runs/layout_digests.txt``, views checks
  and mutant proofs passed. Its own checks of both layouts and the power-up
  runs, run by hand on the same build after a recipe fault had skipped them
  (S14-C), passed.
* CI (``.ci/run``) on a clean clone of 4bf86a3 with an empty HOME: 8 passed,
  0 failed, in 23 minutes while S13 shared the machine.
* The 48-edge wait bound at half periods 1:3, undecided within 1,800 s since
  fix R32, was proved by PDR in 5,085 s on one core (H1-P); bounded runs at
  1:3 find at most 23 edges within 400 global steps
  (``runs/h1_wait_bound.rst``). The wait runs have a limit of 10,800 s, and
  ``make signoff`` starts the handshake proof beside the layouts.
* Release run S15 of fd1e7b3: ``make signoff SIGNOFF_FLAGS=--release`` passed
  whole from a clean checkout in 105 minutes (``runs/s13_release111.rst``,
  section 7).
* CI (``.ci/run``) on a clean clone of fd1e7b3 with an empty HOME: 8 passed,
  0 failed, in 19 minutes.

Closed in release 1.1:

* The reset handshake (Danderyd-NPML Specification, section 7.2) replaces
  the 1.0 stretch and its clock-ratio range. Its review findings R16 to R31
  are in the Danderyd-NPML Design Review, section 3.
* The formal check of the handshake (``make check-handshake-proof``) proves the
  safety properties for every interleaving of the clocks with resets of any
  width, fails on the 1.0 drop of a request, reaches every end, and proves
  the 48-edge bound at three fixed ratios.
* The testbench runs at six ratios from 0.125 to 64, with resets of each kind
  in every phase of the handshake, on the RTL and on both netlists of the
  ECO. On the 1.0 RTL the runs at 0.125 and 0.37 hang.
* The ECO is a scripted stage on the routed 1.0 database with its own
  sign-off configuration and frozen table; the 1.0 sources and layout are
  unchanged.
* Own checks on the 1.1 layout: four-state, reset edge, scan shift through
  all 16 chains, utilization, Vt mix, eight conditions and counter wrap pass.
* Whole sign-off run S12 of the 1.1 layout (commit 342fce1): SIGNOFF PASS
  with 30 checks and goals 9 of 9, among them the ratio figures 0.125 and 64
  and the ECO's bounds (382 cells added of at most 493, 269 removed of at
  most 289, 0 moved). The frozen pins, pin order, outline and placement of
  1.0 are unchanged. Setup and hold per path group are compared with 1.0 in
  ``runs/e2_eco1.rst``.
* Release run S11 of 8298f72 (``make signoff SIGNOFF_FLAGS=--release`` in a
  clean clone): SIGNOFF PASS for both configurations with the release bars,
  the 1.0 layout rebuilt byte for byte, and every own check, views check and
  proof passed but ``check-r5-long`` of 1.1 (``runs/e2_eco1.rst``, section 6).
* CI (``.ci/run``) with the function checks of the 1.1 sources beside those
  of 1.0: on a clean clone of 8298f72 with an empty HOME, 8 passed, 0
  failed, in 35 minutes while the release run shared the machine; alone on
  1511113, 33 minutes. The 1.1 checks then got twelve jobs, since their
  mutant runs follow a 14-minute testbench compile, and CI on d062cfd took
  19 minutes, 8 passed, 0 failed.
* Hand-off views of the 1.1 layout: placed twice in a top, every port group
  within 0.93 ps of flat timing (``make eco1-check-views``); IR report 1.37%
  VDD, 1.36% VSS at 30.4 mW from the workload.

Closed in release 1.0:

* Outline goal: the locked limits hold the die area fixed at RTL freeze, and
  every run since S6 passes it. ``runs/signoff.csv`` holds the figures of the
  whole sign-off run S7 (``runs/s6_release.rst``).
* Timing exceptions: each of the eight exceptions of the constraints (10 as
  the sign-off command counts them) is listed with the endpoints that it
  covers in func and shift and its reason. The func reset bound was narrowed
  from 9 to 6 endpoints, the synchronizer clear pins
  (``runs/c1_timing_closure.rst``, runs C1 to C1-S).
* Worst paths of every group and the clock insertion delay and port-register
  skew of ``clk`` and ``pclk`` at SS and FF, read by the sign-off's timer on the
  final layout (run C1-S on d75b8b2, the S6 layout).
* Post-route repair stage ``flow/eco.tcl`` in ``make layout``. On the final
  layout it found nothing to repair; on a layout made to miss it repaired
  setup from -107.7 to +8.4 ps and hold from -7.6 to +10.2 ps with no router
  violation (``runs/c2_eco_stage.rst``, runs C2 and C2-T).
* Test gaps: the bench at ``CONDITIONS`` = 8 with the refusal of map entries
  at or beyond the condition count (R10), the ADAPT_COUNT wrap and a load of
  a context never saved, with their outcomes settled in
  ``doc/interface.rst``, and R5 over 10^6 hits, as own checks
  (``runs/own_checks.rst``).
* Mutant 95 (``!step[0]`` in the context load) is proved equivalent from the
  reset state by k-induction (``make check-mutant-proofs``, run C3).
* Hand-off views: the LEF and the SS and FF models are placed twice, R0 and
  MX, and timed in a top; every port group agrees with flat timing of the
  final layout within 3 ps and with the sign-off within 1.51 ps but one
  (``runs/c4_views.rst``, run C4). The hand-off SPEF is the sign-off's
  extraction, the IR report comes from the workload, and the Vt report
  gives count and area.
* Integration notes in ``doc/integration.rst``.
* CI (``.ci/run``) passed on a clean clone of d75b8b2 with an empty HOME and
  the locked limits beside it: 7 passed, 0 failed, in 18 minutes.

3 Items open at release 1.1.1
=============================

* The handshake proof's wait run at half periods 1:3 takes PDR 50 to 85
  minutes of one core (S15, H1-P). The engine's passes end on time budgets,
  so its run time depends on the machine's load, and a more loaded machine
  can reach the limit of 10,800 s, which fails ``make signoff``.
* Release 1.1 and later: the wait bound of 48 edges is proved at three fixed
  ratios only, with ``test_mode`` low; at other ratios, and in test mode, it
  rests on the derivation of the specification, section 11.8, and on the
  testbench's longest waits (at most 23 edges). The formal check takes
  ``test_mode`` as constant for a run and leaves scan shift out.
* Release 1.1 and later: in four states the netlist keeps an unknown value
  in the loop of the down request and its acknowledge, so the netlist runs
  (the sign-off's gate-level runs, the power-up runs and the workload of the
  IR report) start from random two-state register values and all ones.
* Release 1.1 and later: R31 and R32 and their fixes were found and checked
  by the gate-level runs, the power-up runs and the formal check, not by a
  further review round. The band of ``rst_n`` releases under three ``pclk``
  periods after ``presetn``, where either outcome of the first transfer can
  occur, was not run.
* The bench's check that ``apb_pready`` is low while ``presetn`` is asserted
  failed in Verilator from one of 200 random register starts of the 1.1 RTL
  (start 187, also with ``+test=registers``). At power-up the slave takes its
  reset only at the second or third ``pclk`` edge, so the check is stricter than
  the specification there. It was not changed and was not looked into
  further (``runs/p1_powerup.rst``).
* Mutant 91 (``lane[2].u_lane.s4_valid`` stuck at 1 in the logic of
  ``s5_valid``, ``rtl/npml_lane.v:88``) survives. It changes an output only
  while ``scan_en`` is high: ``make check-mutant-91-scan`` finds a difference in
  all 6 runs with ``scan_en`` raised and none in 6 runs of 20,000 cycles with it
  low. That is evidence, not a proof, and no bench case can reach it,
  because the bench also runs on the netlist, where ``scan_en`` shifts the
  chains. The proof of mutant 95 starts from the reset state only.
* Release 1.0 only: the core reset stretch and the ready wait need a ``pclk``
  period of 3 to 14 ``clk`` periods (the specified clocks give 10). With ``clk``
  at 25 ns a ``rst_n`` pulse of a few nanoseconds left a transfer waiting for
  good. Release 1.1 removes this limit.
* The ``busy`` run is left out of the eight-condition check, whose commands end
  before the run's accesses reach them.
* A LOAD of a context that was never saved can send a negative MAE to the
  detector. The interface calls that data undefined, and firmware must save
  a context before loading it.
* The reset bound keeps its full extent in shift (2,929 endpoints), because
  the interface sets 1.0 ns on the resets in every mode.
* ``make timing-record`` reads func only: in shift the clock gates pass no
  clock edge to the plain timer, and the shift figures of the record come
  from the sign-off reports of S7.
* The SPEF is made by OpenROAD, since the layout tool's extraction read 8.8%
  more capacitance than the sign-off's (``tools/README.rst``). No top router
  has routed to the LEF, and no top has merged the GDS.
* The GDS holds the SRAMs as empty cells, and figures that rest on their
  typical-only views (SRAM paths, power, IR drop) are estimates. The SRAMs'
  current distribution inside the macro is not known, which is why the IR
  budget takes the hand-off figures.
* The GDS of a rebuild differs from the last release's in its write dates
  only; the byte-identical claim holds for the DEFs and for the GDS with
  those dates cleared.
* The DRC deck runs on 41 of the die's 204 windows, as the sign-off command
  samples them.
* Hold slack (+9.3 ps on both layouts) sits at the flow's 10 ps margin.
* The limits give ``clk`` and ``pclk`` BUFx4 drivers where the plan names BUFx2.
  The requirements name no clock driver, so no pending row was made.
