..
   ===========================================================================
   s6_release.rst : closure sign-off runs and release 1.0
   ===========================================================================

==========================================
S6 to S9: closure sign-off and release 1.0
==========================================

1 Runs
======

Four whole sign-off runs were made on the frozen outline, now a goal of the
locked limits (``die_area_um2`` between 18,776 and 18,778 um²). S6, S8 and
S9 started from an empty build folder. S7 ran in the folder of S6 and rebuilt
every stage from synthesis on, since the constraints had changed. Each run
built synthesis, layout, GDS and the hand-off views. The runs are listed
below.

.. table:: Whole sign-off runs

   ====== ========= ============================================ ==============================
   Run    Commit    Command                                      Verdict
   ====== ========= ============================================ ==============================
   S6     f0fe42d   ``make layout``, ``make handoff``,           SIGNOFF PASS, 28 checks,
                    ``signoff run ... --record``                 ``record`` written
   S7     f4b4138   the same, with the narrowed reset bound      SIGNOFF PASS, 28 checks,
                                                                 ``record`` written
   S8     f0efd53   ``make signoff SIGNOFF_FLAGS=--release``     SIGNOFF FAIL on ``record``,
                    in a clean clone                             own checks passed
   S9     9a57cd7   the same                                     SIGNOFF PASS with the release
                                                                 bars, 29 checks, own checks
                                                                 passed
   ====== ========= ============================================ ==============================

S6 is the layout of the RTL and flow of S5. The goal on the die area passed
with the other checks (``goals`` 4 of 4). Its final DEF has sha256
``50774897b58befb2...``. Every later layout, with the post-route repair stage
(``c2_eco_stage.rst``) and the layout tool's options read from their own
file, gave the same DEF byte for byte, so S6 to S9 sign off one layout.

2 Record of the narrowed constraints
====================================

S7 ran with the reset bound of ``func`` narrowed to the six synchronizer
clear pins (``c1_timing_closure.rst``, section 2) and wrote the figures
that ``runs/signoff.csv`` holds since 5ce4972. Two figures moved::

   excepted_endpoints   14636  ->  14630
   timed_endpoints      22245  ->  22242

S8 was a release check of f0efd53, a commit that still held the S6 figures.
Every check but one passed, and every own check passed. The release bars hold
the exception coverage to the recorded figure, and ``record`` failed::

   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 14630, recorded as 14636 (within 0.02)
   SIGNOFF FAIL npml (not signed off): 28 passed; failed: record; ...

S9 ran on a commit that holds the S7 figures.

3 Release run S9
================

S9 is release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of 9a57cd7 beside the locked limits, with an empty build folder and an empty
HOME, in 45 minutes. The layout came out as S6, byte for byte. The sign-off
run applied the release bars and passed every check, ``record`` included::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS npml: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``frozen``, ``rebuilt``, ``levels`` and ``faults`` are not applicable because
the configuration lists none, and ``antenna`` because the kit has no antenna
rules. Every own check that ``make signoff`` runs then passed::

   PASS: fourstate, 4 runs
   PASS: reset edge
   PASS: scan, build/npml/final/npml.v
   PASS: utilization
   PASS: vt mix
   PASS: conditions 8
   PASS: counter wrap
   PASS: r5 long
   PASS: views
   PASS: mutant proofs
   PASS: mutant 91 differs only with scan_en

The figures of S9 equal those of S7 and of the README's table, but for the
bench's simulation time. They are given below against the targets.

.. table:: Release run S9 against the targets

   ============================================ ============================ ================================
   Figure                                       Target                       S9
   ============================================ ============================ ================================
   Setup slack, SS, func and shift              at least 0                   +42.3 ps, +161.6 ps
   Hold slack, FF                               at least 0                   +9.3 ps
   Update latency                               at most 12 cycles            10 cycles
   Adaptation rate                              4 GS/s                       4.0 GS/s
   Port registers from the mean arrival, SS     at most 50 ps                9.0 ps
   Die area                                     18,776 to 18,778 um²         18,777 um²
   Placed and synthesized cells                 about 50,000                 52,400 and 46,485
   Utilization                                  (reported)                   57.9%
   Static IR drop, VDD and VSS                  at most 2%                   1.27% and 1.23% (8.9 mV)
   Power at the workload                        (reported)                   29.5 mW
   Coverage of lines and branches               90%                          100% and 100%
   Mutants caught, all and control              26 of 30, 14 of 20           30 of 30, 18 of 20
   Router and DRC violations                    0                            0 and 0
   ============================================ ============================ ================================

The hand-off views of S9 give an IR drop of 1.37% on VDD and 1.36% on VSS
from the workload's activity, and the Vt mix SLVT 13.4%, LVT 18.4% and RVT
68.2% by count (10.7%, 17.3% and 72.0% by area). The same two mutants
survived as in S6, and mutant 95 is proved equivalent by
``make check-mutant-proofs`` (``c3_mutant_proofs.rst``).

4 Not checked
=============

* The release bars were read only through the runs above. The sign-off
  command's help gives no list of them beyond ``nothing may be open``.
* ``make timing-record`` with its default sessions stops in ``shift``, where
  the clock gates pass no clock edge to the plain timer
  (``c1_timing_closure.rst``, section 6). The ``shift`` figures of the
  record come from the sign-off reports of S7.
* The DRC deck ran on 41 of the 204 windows of the die in each run, as the
  sign-off command samples them.
