..
   ===========================================================================
   README.rst : table of layout and sign-off runs
   ===========================================================================

====================
npml runs
====================

1 Run table
===========

Every run that decided something is listed below with the commit of its
inputs. Setup is the worst slack at SS with 5% OCV and 30 ps of uncertainty,
hold the worst at FF. Until the clock tree exists, clocks are ideal. Cells are
placed standard cells without taps, fill and decap. Area is the design area
with macros.

.. table:: Runs

   ======= ========= ============= ========= ======= ========= ========== ===== ========== ========
   Run     Commit    Stage reached Setup ps  TNS ps  Hold ps   Overflow   DRC   Area um2   Cells
   ======= ========= ============= ========= ======= ========= ========== ===== ========== ========
   R1      d448113   placed        +8.2      0       -3.7 (1)  --         --    9,634      44,898
   R2      0753617   placed        +24.8     0       -4.6 (1)  --         --    10,273     50,225
   E1      0753617   early check   --        --      --        --         --    --         --
   L2      4b37035   routed, GDS   +19.4     0       +10.1     0 (2)      0     10,454     51,529
   L2-SO   4b37035   sign-off (3)  +26.8     0       +10.0     --         0     10,454     51,529
   S1      6f04947   sign-off      +26.8     0       +10.0     --         0     10,454     51,529
   S2      a55e192   sign-off      +37.4     0       +9.8      --         0     10,414     52,211
   S3      da915ec   sign-off PASS +37.4     0       +9.8      --         0     10,414     52,211
   L4      64f475c   routed (4)    +28.8     0       +10.3     0          0     10,481     --
   L6      f69226b   routed (4)    +32.1     0       +9.9      0          0     10,417     51,893
   L7      025efd0   routed (4)    +42.3     0       +9.3      0          0     10,475     52,400
   S4      bdae426   sign-off PASS +42.3     0       +9.3      --         0     10,475     52,400
   S5      dec7658   make signoff  +42.3     0       +9.3      --         0     10,475     52,400
   S6      f0fe42d   sign-off PASS +42.3     0       +9.3      --         0     10,475     52,400
   S7      f4b4138   sign-off PASS +42.3     0       +9.3      --         0     10,475     52,400
   S8      f0efd53   release (5)   +42.3     0       +9.3      --         0     10,475     52,400
   S9      9a57cd7   release PASS  +42.3     0       +9.3      --         0     10,475     52,400
   S10     fd92a47   1.1 sign-off  +42.1     0       +8.2      --         0     10,486     52,494
   S12     342fce1   1.1 PASS (6)  +41.4     0       +7.9      --         0     10,487     52,513
   S11     8298f72   release (7)   +41.4     0       +7.9      --         0     10,487     52,513
   S13     c3e42a7   1.1.1 PASS    +41.8     0       +9.3      --         0     10,487     52,512
   S14     0f1d008   release (8)   +41.8     0       +9.3      --         0     10,487     52,512
   S15     fd1e7b3   release PASS  +41.8     0       +9.3      --         0     10,487     52,512
   E3-S    107b8ef   1.2 FAIL (9)  +41.6     0       +9.9      --         0     10,497     52,568
   E4-1    b6d6687   1.1.2 (10)    +44.7     0       +9.4      --         --    --         --
   E4-S    1be1a5a   1.1.2 (11)    +44.8     0       +9.4      --         0     10,496     52,545
   S16     2d741fe   release PASS  +44.8     0       +9.4      --         0     10,496     52,545
   ======= ========= ============= ========= ======= ========= ========== ===== ========== ========

(1) Before hold repair, ideal clocks. (2) Three global-route cell edges over
their reduced capacity, each with free tracks. (3) Timing, layout and clock
checks of the sign-off command only. (4) All sign-off checks but the function
checks, power and IR; figures of the sign-off command. L4 is its second
layout, after the reset buffer fix (the first failed ``electrical``); L5, on
5b040ce, failed ``crossings`` and was not timed to the end. (5) ``make
signoff SIGNOFF_FLAGS=--release`` in a clean clone; failed ``record`` only,
on a commit that held the figures of S6. (6) The 1.1 ECO layout, signed off
with ``signoff/npml_eco1.toml``; S10 failed ``gatesim`` only, before the fix
of R31. (7) Release run of 1.1, ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone: SIGNOFF PASS for both configurations, every own check but
``check-r5-long`` of 1.1; figures of the 1.1 layout, and those of 1.0 equal
S9. (8) Release run of 1.1.1, ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone: SIGNOFF PASS for both configurations, views, proofs and digests
passed, and the own checks did not run because of a recipe fault; run by
hand after it (S14-C), all passed but the handshake proof, whose wait bound
at half periods 1:3 timed out. Figures of the 1.1.1 layout, and
those of 1.0 equal S9. S15 is the release run of 1.1.1 after the wait bound
was proved (H1) and the recipe fixed: ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone exited 0, with every sign-off run, own check, views check,
proof and digest passed; its figures equal S14. (9) The 1.2 ECO layout,
signed off with ``signoff/npml_eco2.toml``: FAIL on the goals of adapting
power, func setup against 1.1.1 and resized cells, and on ``record``, which
had no row of the configuration yet (``runs/e3_eco2.rst``, section 6). (10)
The third layout of the 1.1.2 ECO: the whole sign-off run was stopped after
``equiv`` failed on 337 registers, from two faults of the ECO tools
(``runs/e4_eco3.rst``, section 4). (11) The 1.1.2 layout, signed off with
``signoff/npml_eco3.toml`` and ``--record``: 28 checks passed, goals 12 of
12, and coverage and mutants ended in error on the build of the extra bench,
which CI ran after the fix. S16 is the release run of 1.1.2, ``make
signoff-eco3 SIGNOFF_FLAGS=--release`` in a clean clone: every step passed,
with the figures of E4-S.

Runs that checked function or analysis and made no layout are listed below.

.. table:: Other runs of release 1.1.1

   ======= ========= =====================================================
   Run     Commit    Subject
   ======= ========= =====================================================
   R5C     934994f   R5 criterion from the bit-exact model, fault runs
   F1      43d0072   ``test_mode`` in the handshake proof
   I1      d2ad341   hand-off IR report against the sign-off's analysis
   P1      c3e42a7   first transfer after power-up, fix R32
   H1      238229c   wait bound at half periods 1:3 after fix R32
   P2      c385a3a   power of each operating mode of 1.1.1
   ======= ========= =====================================================

2 Records
=========

* ``r1_first_placement.rst``: first placement of the full design, the
  CONDITIONS choice and the full-adder bar (R1, R2).
* ``e1_early_constraints.rst``: the early constraint check and the port
  entries that it asked for (E1).
* ``l2_first_route.rst``: clock tree, routing and GDS, and the first layout
  sign-off checks (L2, L2-SO).
* ``s1_first_signoff.rst``: the first whole sign-off run (S1).
* ``s2_signoff.rst``: the whole sign-off runs after the first fixes (S2, S3).
* ``own_checks.rst``: the project's own checks and their failing inputs.
* ``s4_reset_review.rst``: the reset and MAE changes of the second design
  review, their layout runs, the whole sign-off run S4 and the release run
  S5 of ``make signoff`` from a clean checkout (L4 to L7, S4, S5).
* ``c1_timing_closure.rst``: the timing exceptions and the endpoints that
  each covers, the narrowed reset bound, and the worst paths and clock
  latency of the S6 layout (C1, C1-N).
* ``c2_eco_stage.rst``: the post-route repair stage on the S6 layout, where
  it found nothing to repair, and its test on a layout made to miss (C2,
  C2-T).
* ``c3_mutant_proofs.rst``: the equivalence proof of the context mutant 95
  from the reset state, its failing mutant and covers, and the comparison
  that shows lane mutant 91 differing only through ``scan_en`` (C3).
* ``s6_release.rst``: the whole sign-off runs on the outline goal, the
  record of the narrowed constraints and release 1.0 (S6 to S9).
* ``c4_views.rst``: the hand-off views of the S6 layout timed in a top of
  two channels against flat timing, their fixes, the abstract for a top
  router, the IR report from the workload and the Vt mix by area (C4).
* ``e2_eco1.rst``: release 1.1, the reset handshake as a functional ECO on
  the 1.0 layout: the scheme, its review findings and formal check, the 1.0
  RTL against the new testbench, the ECO stage, the whole sign-off runs of
  the ECO (S10, S12) and the release run S11.
* ``r5_criterion.rst``: the R5 criterion derived from a bit-exact model of
  the case, its fault runs and the development runs (R5C).
* ``f1_test_mode_proof.rst``: ``test_mode`` in the formal check of the
  handshake (F1).
* ``i1_ir_trace.rst``: the hand-off IR report traced against the sign-off's
  analysis (I1).
* ``p1_powerup.rst``: the first transfer after power-up, finding R32 and its
  fix (P1).
* ``h1_wait_bound.rst``: the APB wait bound at half periods 1:3 after fix
  R32, proved by PDR with a longer limit, and bounded runs (H1).
* ``s13_release111.rst``: release 1.1.1, the whole sign-off run S13 of the
  rebuilt 1.1 layout and the release runs S14 and S15.
* ``p2_power_modes.rst``: the power of each operating mode of 1.1.1, from
  which the targets of 1.2 were derived (P2).
* ``e3_eco2.rst``: release 1.2, its clock gates, gate stage, recovery and
  the sign-off run E3-S of its layout (E3).
* ``e4_eco3.rst``: release 1.1.2, the saturation flag as an ECO on the
  1.1.1 layout: the fault, its fix and bench, the ECO stage, its tool
  faults and threshold swaps, and the sign-off runs (E4).
* ``history.rst``: the releases and the items that each closed and left
  open.

3 RTL freeze
============

RTL freeze is declared at commit a55e192, after the whole sign-off run S1 and
the fix of the reset bypass that it called for. From then on a change of the
RTL needs a reason from a report, a review finding or a failing test. The
second design review (R13 to R15) and the bench run that followed it changed
the reset synchronizers, the APB slave and the STEP check (64f475c to
025efd0), as ``s4_reset_review.rst`` records. The
outline was derived from the frozen netlist with scan at 54% and aspect 1.4,
and is fixed in ``flow/settings.tcl``: die 162.108 x 115.830 um, 18,777 um²
(the Danderyd-NPML Specification, section 8).
