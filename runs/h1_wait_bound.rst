..
   ===========================================================================
   h1_wait_bound.rst : the APB wait bound at half periods 1:3 after fix R32
   ===========================================================================

========================================
H1: wait bound at half periods 1:3
========================================

1 Question
==========

The formal check of the handshake (``make check-handshake-proof``) proves the
48-edge wait bound of the Danderyd-NPML Specification, section 7.2, at three
fixed ratios of the half periods of ``clk`` and ``pclk``. At 1:3, where
``pclk`` is the slower clock with three times the period of ``clk``, PDR
proved it in 285 s on the 1.1 sources before fix R32 (run F1). Since the fix
the run ended undecided at the check's limit of 1,800 s twice (P1 and the
release run's own checks S14-C). H1 asks whether the bound holds there and
what the check needs to decide it.

All runs below read the 1.1 sources of commit 238229c (the patches of
``eco/eco1/`` with fix R32, made by ``make eco1-src``), the bench
``tests/formal/handshake_bench.sv`` with ``-D LIVENESS -D CLK_HALF=1
-D PCLK_HALF=3 -D BOUND=48`` and the model that the check's script makes of
it (184 latches, 291 inputs, 1,101 AND nodes, 9 assumptions). Each run had a
core of its own.

2 PDR with a longer limit (H1-P)
================================

H1-P was the check's own run with a longer limit, alone on core 14::

   make handshake-wait_1_3 HANDSHAKE_LIMIT=12600 HANDSHAKE_CPUS=14 \
        HANDSHAKE_BUILD=build/hs_long -o build/npml_eco1/design.json

It proved the bound::

   engine_0: Proved output 0 in frame 242.
   engine_0: Property proved.  Time =  5084.23 sec
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)
   run time 5085.72 s

The bound of 48 edges holds at half periods 1:3 on the sources with fix R32.
The proof took 28 passes of the engine's anytime schedule, each of which
starts again from the first frame with the clauses learned so far and a
doubled time budget. A run of the sources before the fix (20 December, 323 s)
ended in frame 243 after 11 passes.

Since the passes end on time budgets, the run time of a proof depends on the
load of the machine, not only on the model. The wait bound at half periods
1:1, with the same model file (MD5 ``38a9d60f...``), took 218 s of process
time in S14-C, where three runs shared three cores, and 696 s alone on core
14 in this session (both proved in frame 2).

3 Other engines (H1-A)
======================

Before H1-P ended, the same model was given to other engines of ABC
(``yosys-abc``, which the check's engine also runs), each on a core of its
own, to see whether one decides it sooner. None did. All but ``dprove`` were
stopped undecided:

.. table:: Other engines on the 1:3 model (H1-A)

   ======================================  ===========  ===========================
   Engine                                  Stopped at   State
   ======================================  ===========  ===========================
   ``pdr`` without the anytime schedule    2,322 s      frame 207
   ``pdr -c`` (CTG handling)               823 s        frame 201
   ``pdr -r`` (more generalization)        823 s        frame 222
   ``scorr; dc2; dretime; pdr``            823 s        frame 214 (164 latches)
   ``int`` (interpolation)                 3,600 s      step 14, 293 frames
   ``dprove``                              1,975 s      ended itself: undecided
   ======================================  ===========  ===========================

None of them is used by the check.

4 Bounded runs (H1-B)
=====================

Bounded model checking (ABC ``bmc3``) gives the longest wait that the model
reaches within a depth, and whether the bound fails within a depth. It is not
a proof.

- BOUND = 48: no failure in 1,000 global steps (500 ``clk`` periods, 166
  ``pclk`` periods from power-up), 659 s.
- BOUND = 32, 40 and 44: no failure in 600 steps.
- BOUND = 24: no failure in 400 steps.
- BOUND = 23, 22, 21, 20 and 16 fail, at steps 193, 187, 163, 157 and 133.

Within 400 steps the longest wait at 1:3 is therefore 23 edges of ``pclk``.
The failing trace of BOUND = 23 is the specification's second path, the first
transfer after ``rst_n`` is released, whose derived length at Tp = 3 Tc is
22 Tc + 17 Tp = 24.3 edges (section 11.8). The longest wait of the bench over
its six ratio runs was also 23 edges (S13).

5 What the check takes from it
==============================

- The wait runs of ``make check-handshake-proof`` get a limit of 10,800 s
  (``HANDSHAKE_WAIT_LIMIT``), about twice the time of H1-P. The other runs
  keep 1,800 s. A run that reaches its limit still fails and prints the limit
  it had.
- ``make signoff`` starts the handshake proof first, beside the two layouts,
  on cores 9 to 11, which the layouts leave free, so that the long run does
  not follow the sign-off runs.
- If the machine is loaded more than in H1-P, the proof can still reach the
  limit, since the engine's passes end on time. Such a run fails.
