..
   ===========================================================================
   s4_reset_review.rst : layout and sign-off after the reset and MAE fixes
   ===========================================================================

==============================================
L4 to S4: reset scheme and MAE bound changes
==============================================

1 Changes since S3
==================

A second reading of the plan (Danderyd-NPML Design Review, section 2) found
three cases, and the RTL freeze of a55e192 was opened for them. The outline
stayed as fixed in ``flow/settings.tcl``.

* R13: the reset synchronizers fed every synchronous reset, the clock gate
  enables and the ``pclk`` watch of ``rst_n`` straight from flip-flops that
  clear asynchronously. ``make check-reset-edge`` failed on that RTL (bf4c358)
  with 182 misses, for example ``u_reset_sync.reset went to 1 0.999 ns after
  the last clk rise``. Two plain flip-flops now follow each synchronizer
  (64f475c), and the APB slave ends a transfer two ``pclk`` edges after it
  sees the acknowledge.
* The bench run ``short_core_reset``, written for that change, then failed on
  64f475c: with the watch two edges late, a one-cycle ``rst_n`` pulse ended
  before the slave knew of it, and a write raised in between was executed
  after the reset and still ended in error (``read of 028 gave 00000002``).
  The ``clk`` reset first held until the watch, synchronized into ``clk``,
  had risen and fallen (5b040ce, f69226b), and a transfer now waits until the
  ``clk`` side is seen ready before its request is raised. The ``resets`` run
  then hung after reset pulses in test mode: the watch fell before the reset
  hold did, and the ``clk`` reset never ended. In 025efd0 a counter instead
  holds the ``clk`` reset 63 cycles beyond the synchronizer, which outlasts
  the watch by about 25 ns, and the slave keeps the watch one edge longer
  before it raises a request.
* R14 needed no change: the request synchronizer in ``clk`` already reset
  to 1. The handshake run now shows it, and fails with that reset value at 0.
* R15: ``mu_mae`` is limited to 12 (64f475c). The review run fails on an RTL
  that accepts 18, where the MAE stays at its start value.

2 Layout runs
=============

Each run is ``make layout`` at 8 threads (about 3.5 minutes, 5 with
synthesis), followed by ``signoff run`` of the logic, layout and timing checks
(``--only`` all but the function checks, power and IR, about 20 minutes).

L4 (64f475c) passed 20 checks and failed ``electrical``::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Timing-driven global placement had taken the port buffer off ``rst_n``
(one load after ``buffer_ports``, six in ``4_global.odb``). In S3 a repair
buffer for slew had hidden this. ``place_global.tcl`` now sets the reset
buffers dont_touch and stops on any input but a clock that drives more than
one load (37809e9). L4b then passed all 21 checks.

L5 (5b040ce) failed ``crossings``::

   fail reset/rst_n: rst_n to u_reset_sync.extend_seen: stage 1 of 2
        (u_reset_sync.extend_seen) must feed one flip-flop of its own clock
        and nothing else, and feeds u_reset_sync.extend_seen, u_reset_sync.hold[0]
   fail synchroniser/u_apb.apb_request: ... logic between stage 1 and
        stage 2 takes u_reset_sync.hold[1] (a clear or an enable goes under gated_by)

The flag that waits for the watch was cleared by ``rst_n`` itself, and the
watch entered the hold flops, so the ``clk`` reset was no longer a plain
synchronizer chain. In f69226b the flag is a plain flop, the reset is the OR
of the hold flop, the synchronized watch and the flag, and the request
synchronizer's entry names the latter two under ``gated_by``. L6 passed all
21 checks. L7 (025efd0, the stretch counter, which the request
synchronizer's entry now names under ``gated_by``) passed all 21 as well. Its
first try stopped in ``place_global.tcl``, whose new input check asked for a
single load, where timing-driven placement had split ``scan_en`` over two
inverters; the check now accepts buffers and inverters (385fe8b).

.. table:: Layout figures, sign-off timing at 5% OCV

   ============================== ============ ============ ============ ============
   Figure                         S3 (a55e192) L4 (64f475c) L6 (f69226b) L7 (025efd0)
   ============================== ============ ============ ============ ============
   setup slack, func SS           +37.4 ps     +28.8 ps     +32.1 ps     +42.3 ps
   setup slack, shift SS          +135.4 ps    +102.9 ps    +122.2 ps    +161.6 ps
   hold slack, FF                 +9.8 ps      +10.3 ps     +9.9 ps      +9.3 ps
   synthesized cells              46,405       46,112       46,320       46,485
   placed cells                   52,211       --           51,893       52,400
   port registers from the mean   7.5 ps       --           14.8 ps      9.0 ps
   router and DRC violations      0, 0         0, 0         0, 0         0, 0
   ============================== ============ ============ ============ ============

The worst setup path of L6 runs from a lane's error history to the carry-save
sum of the whitening products (``s3_error_last`` to ``s4_sum``), as before.
The spread of some 14 ps between these runs comes from placement, since the
lane logic did not change.

3 Whole sign-off
================

S4 is ``signoff run signoff/npml.toml --record -j 12`` on commit bdae426 with
the L7 layout (same RTL and flow as 025efd0 and 385fe8b). A whole run on
0fca699 with the L6 layout was stopped when the bench showed the test-mode
hang above.

4 Result
========

S4 passed in 32 minutes::

   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS npml: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv``. The main figures are given below.

.. table:: S4 figures

   ============================== ==================
   Figure                         Value
   ============================== ==================
   setup slack, func SS           +42.3 ps
   setup slack, shift SS          +161.6 ps
   hold slack, FF                 +9.3 ps
   port registers from the mean   9.0 ps (at most 50)
   clock skew, clock slew         46.0 ps, 33.1 ps
   synthesized, placed cells      46,485, 52,400
   utilization                    57.9%
   power (workload)               29.5 mW
   IR drop                        1.27% (8.9 mV)
   lines, branches covered        100%, 100%
   mutants caught                 30 of 30, 18 of 20
   router violations              0
   drc violations                 0 (41 of 204 windows)
   ============================== ==================

Two control mutants survived::

   survivor 91  rtl/npml_lane.v:88     lane[2].u_lane.s4_valid stuck at 1 in 'if (reset) begin'
   survivor 95  rtl/npml_context.v:126 u_context.step[0] stuck at 0 in '!step[0]'

Both were run against the bench on a copy of the RTL, and all runs passed.
Reasoning, not a proof, finds them equivalent. The valid flag only decides
when lane 2 loads its stage S5 registers; its stage S6 registers load every edge, so they
equal S5 one edge later, and every reader samples them at E7 of a group,
inside the window where both forms hold the same values. The load step bit
chooses whether an odd step reads the SRAM again; it then reads the word that
the step before read, no write happens during a LOAD, and the rows are taken
only from that word. Earlier survivors, a lane sum bit and the LMS hold during
a command, are now caught by directed cases of the review and busy runs.

S4 did not run the own checks, which ran separately on the same layout (all
pass, ``own_checks.rst``).

5 Release run S5
================

S5 is ``make signoff`` in a fresh clone of dec7658 with an empty build
folder: synthesis to GDS, ``make handoff``, the whole sign-off run and the
own checks, in 37 minutes. The layout came out the same as L7 (flow slack
+28.9 ps setup and +9.9 ps hold), and the sign-off figures equal those of
S4::

   PASS  record       20 of 20 items passed
   SIGNOFF PASS npml: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: fourstate, 4 runs
   PASS: reset edge
   PASS: scan, build/npml/final/npml.v
   PASS: utilization
   PASS: vt mix

The same two mutants survived. The hand-off IR report of that run gives
0.68% on VDD from a vectorless activity, below the 1.27% that the sign-off
workload gives.
