..
   ===========================================================================
   e4_eco3.rst : release 1.1.2 saturation flag as an ECO on the 1.1.1 layout
   ===========================================================================

=================================================
E4: release 1.1.2 saturation flag, ECO on S15
=================================================

1 Fault
=======

The merge adds the deltas of the lanes that share a condition and clips each
sum to 21 bits before the row and target adders. A tap sum of +2^20 or more
became 2^20 - 1, and so did a bias or target step of 4 x 2^18 at an exponent
of 0. From a field at -2^19 that gives 2^19 - 1: the value that
``sat(old + sum)`` asks for, but reached without an overflow, so
``STATUS.SAT`` stayed clear and ``irq`` low (Danderyd-NPML Specification,
section 2.5; Danderyd-NPML Interface, section 5.6). Any sum below -2^20
saturates every field whatever its old value, so only the top side was
wrong. The model adds at full width and was right. Releases 1.0, 1.1.1 and
1.2 carry the fault.

2 Fix
=====

``eco/eco3/rtl.patch`` (release 1.1.2, applied after ``eco/eco1/``) keeps
the 21-bit sums and registers a flag beside each tap, bias and target sum
that was clipped at the top (19 flags). The coefficient file raises one more
saturation flag, ``clip_saturated``, when a written row or the target has its
flag set, and it joins ``event_saturate`` beside the per-row flags, at the
same edge. No adder or row path gets longer.

Widening the sums by one bit also mends the flag, and was tried first. Its
synthesis rebuilt the row adders, and the patch against the 1.1.1 netlist
came to 12,696 cells added and 11,642 removed (1,754 changed endpoints),
against 36 added for the flags. A second form that ORed a flag into each
field's overflow put the flag at the end of the adder path, and the repair
before routing met 210 endpoints at up to -158.7 ps on estimated wires.

3 Test
======

``tests/sat_clip_tb.sv`` was written from the specification and the
interface alone. It runs 21 cases at the field and target limits (the four
cases from -2^19 with a sum of 2^20 or more, the same fields from -2^19 + 1,
small-step clips at both limits, runs that must leave ``SAT`` clear) and
checks every value, ``STATUS`` and ``irq`` against hard-coded figures and the
model. It is also an extra bench of ``signoff/npml_eco3.toml`` for mutants.

.. table:: Saturation bench, 21 cases

   ===============================  ========================================
   Sources or netlist               Result
   ===============================  ========================================
   1.0 sources                      4 failed (the four cases from -2^19)
   1.1.1 sources                    4 failed, the same
   1.1.1 final netlist              4 failed, the same
   1.1.2 sources                    21 passed
   1.1.2 final netlist              21 passed
   ===============================  ========================================

Each failure reads::

   sat_clip: FAIL target_lower_limit_sum_2^20 irq 0 three pclk edges after E10,
   expected 1, ... STATUS read 00000000, expected 00000002

``make eco3-sat-clip eco3-sat-clip-netlist`` runs the passing rows and
``make eco3-sat-clip-fault`` requires the 1.1.1 rows to fail.

4 ECO
=====

``make eco3`` applies the patches to a copy in ``build/npml_eco3/src``,
synthesizes it, computes the patch against the routed 1.1.1 netlist with
``scripts/eco_patch.py`` and places and routes it with the patch stage of
1.1 (``flow/eco1.tcl``) on the 1.1.1 database. A stage of threshold swaps
(``flow/eco3_vt.tcl``) follows, then the repair, final and stream stages of
1.0. Each layout below was judged before the next was made.

.. table:: Layouts of the ECO, func setup at SS and hold at FF

   ===  ==============================================  =============  ============  ===========
   No.  Change                                          Flow setup     Sign-off      Sign-off
                                                        (slow, ps)     setup (ps)    hold (ps)
   ===  ==============================================  =============  ============  ===========
   --   1.1.1 (S15)                                     +28.8          +41.836       +9.346
   1    patch, standing cells locked in the repair      +24.8          +41.686       +9.352
   2    new gates on the nearest tap of buffered nets   +28.6          +41.711       +9.353
   3    threshold swaps of 5 cells                      +33.1          +44.715       +9.353
   4    event cone built, chains entered behind         +28.8 / +33.3  +44.828       +9.352
        repeaters (the release layout)
   ===  ==============================================  =============  ============  ===========

The patch stage refused the first layout of this patch because the repair
before routing had pushed two standing cells aside by one site for its
buffers. ``ECO_LOCK_STANDING`` now locks the standing cells for that repair.
In layout 1 the patch tied the flag's synchronous reset to the root of the
reset tree. Its trunk then carried 2.6 fF more and the paths from
``test_mode`` through it to ``u_regs.apb_rdata`` lost 8.6 ps in the flow's
timing. With ``ECO_NEAR_TAPS`` a new gate takes the net of the same polarity
in a buffered net's tree whose driver is nearest to it (seven pins moved).

In layout 2 the data path of the sign-off's worst path,
``lane[1].s3_error[1]`` to ``lane[2].s4_sum[18]``, was that of 1.1.1, and
its launch clock came 0.2 ps later, with 0.23 fF more on the lane's gated
clock trunk from a rerouted wire beside it. The swap stage gives the cells
of the paths under 35 ps in the flow's timing, where the sign-off's worst
paths of 1.1.1 lie, a faster threshold of the same footprint, so that no
cell moves and no wire changes. It swapped five cells (four RVT cells to
LVT, and one SLVT cell to LVT).

The first whole sign-off run of layout 3 failed ``equiv``: 337 registers'
next states differed from the synthesized netlist. Two faults of the ECO
tools, neither met in 1.1, were the cause.

* The patch tool compares endpoints by their values over 131,072 random
  register states. ``event_saturate`` differs from its 1.1.1 function only
  when the 16 row flags and the target flag are low and the new flag is
  high, once in 2^18 states, so the tool took it as unchanged, and then
  matched its new function to a reset net. With ``--new-register-loads``
  an endpoint that reads a new register is taken as changed, and its cone
  is copied from the new synthesis and never matched by value.
* The stage entered ``write_tap_over[10]`` into its chain at the first pin
  of the link from ``u_merge.write_tap[22]``, the input of a buffer that
  also drives data, so the tap 2 fields of all 16 rows read the new flop.
  A link through a repeater is now entered at the SI pin behind it.

The 1.1.1 layout is rebuilt by the changed stage and tool byte for byte
(final DEF ``dfb0705c04ff0b64...``, and the same 1.1 patch).

.. table:: Patch and ECO stage of the release layout

   ==========================================  ======================================
   Figure                                      Value
   ==========================================  ======================================
   endpoints whose function changed            21 (20 new registers, the event)
   patch cells added, removed                  39, 6 (the old gates of the event)
   cells added by the stage                    39 (no repair buffers kept)
   standing cells moved, resized by the stage  0, 0
   threshold swaps after the stage             5, in place
   nets rerouted                               126
   router and antenna violations               0, 0
   ==========================================  ======================================

5 Sign-off
==========

Run E4-S was ``signoff run signoff/npml_eco3.toml --record`` on the release
layout (commit 1be1a5a, pinned to CPUs 0 to 8). It wrote 21 rows of
``runs/signoff.csv``, passed 28 checks (equiv, frozen, slack, gatesim 24 of 24,
DRC, LVS, IR and goals 12 of 12 among them) and ended SIGNOFF FAIL on an
error of its own configuration: the build of the saturation bench as an
extra bench lacked the model, so coverage and mutants did not run::

   ERROR coverage     1 of 2 items passed, 2642 s
           error run: the bench does not build: %Error-MODMISSING:
           build/npml_eco3/src/tests/sat_clip_tb.sv:88:3: Cannot find file
           containing module: 'npml_model'

The extra bench now names the model (commit eb036af). A run of those two
checks alone on the same layout (E4-CM) was stopped to leave its cores to
the release run, and CI on a clean clone of eb036af ran them with the extra
bench: lines 470 of 470 and branches 217 of 217, mutants 30 of 30 and 18 of
20 in control logic (the survivors 91 and 95 of 1.1.1; no mutant was drawn
in the patched code). Before E4-S, a whole run of layout 3 (E4-1, commit
b6d6687) was stopped after its ``equiv`` failure (section 4).

.. table:: Sign-off figures, 1.1.1 against 1.1.2

   ========================================  ===================  ===================
   Figure                                    1.1.1 (S15)          1.1.2 (E4-S)
   ========================================  ===================  ===================
   func setup, SS                            +41.836 ps           +44.828 ps
   worst func path                           lane[1].s3_error[1]  lane[1].s3_error[6]
                                             to lane[2].s4_sum    to lane[3].s4_carry
   shift setup, SS                           +143.3 ps            +143.77 ps
   hold, FF                                  +9.346 ps            +9.352 ps
   port register skew, SS clk                9.0 ps               8.87 ps
   synthesized cells                         46,758               46,378
   cells added, removed, moved, resized      --                   39, 6, 0, 5
   power at the workload, TT                 30.43 mW             30.46 mW
   IR drop VDD, VSS                          1.27%, 1.23%         1.269%, 1.234%
   wire length                               428,252 um           430,061 um
   ========================================  ===================  ===================

Beside the sign-off, on the same layout:

* ``make eco3-checks``: four-state, reset edge, scan (5,154 flops on 16
  chains, 0 wrong bits), utilization 57.7%, Vt (SLVT 13.6%, RVT 68.0% of
  cells), eight conditions, counter wrap, R5 seeds 4 to 8 at 10^6 hits
  (criterion met by all five) and the R5 floor-shift fault, all passed.
* ``make eco3-powerup``: 60 RTL runs and 27 netlist runs passed.
* ``make eco3-handoff eco3-check-views``: views passed.
* ``make power-modes`` on the 1.1.2 layout with the E4-S TT parasitics:
  adapting 28.650 mW, tracking 23.880 mW, idle 8.047 mW, clocks stopped
  0.785 mW (1.1.1: 28.607, 23.839, 8.046, 0.785 mW), cells at SS, 100 C with
  the clocks stopped 0.956 mW. The target exits with a failure on idle,
  whose list of registers clocked with a reason is that of 1.2 (265 clock
  pins and the history SRAM's clock without a listed reason), as on 1.1.1.
* ``make eco3-sat-clip eco3-sat-clip-netlist eco3-sat-clip-fault``: section 3.

6 Release run S16
=================

Release 1.1.2 is commit 2d741fe. Its release run S16 was ``make
signoff-eco3 SIGNOFF_FLAGS=--release`` in a clean clone of that commit, with
an empty build folder under ``/var/cache``, an empty HOME and ``env -i`` with
PATH, FLOW_HOME, PDK_ROOT and QT_QPA_PLATFORM. It exited 0 after 65 minutes,
while CI ran on other cores for its first half.

::

   SIGNOFF PASS npml_eco3: 31 passed; not applicable: antenna, levels, faults
   PASS  record       23 of 23 items passed
   PASS  goals        12 of 12 items passed
   PASS: handshake proof
   PASS: layout digests

.. table:: Release run S16

   =========================================  =========================================
   Step                                       Result
   =========================================  =========================================
   layouts 1.0, 1.1.1, 1.1.2                  final DEFs byte-identical to the record
                                              (``50774897...``, ``dfb0705c...``,
                                              ``1020d0e8...``), GDS equal with dates
                                              cleared
   sign-off of 1.1.2 with the release bars    PASS, figures of E4-S (section 5)
   own checks of 1.1.2                        9 of 9 passed (scan 5,154 flops on 16
                                              chains, utilization 57.7%, SLVT 13.6%,
                                              RVT 68.0%, R5 seeds 4 to 8 and fault)
   power-up runs                              60 RTL and 27 netlist runs passed
   saturation bench                           21 of 21 on sources and netlist; the
                                              four cases fail on both views of 1.1.1
   handshake proof on the 1.1.2 sources       safety 297 s, test-mode safety 347 s,
                                              both mutations fail as due, covers
                                              reached, wait bound 1:1 276 s, 1:3
                                              3,333 s, 3:1 231 s
   views in a top                             passed
   =========================================  =========================================

CI on a clean clone of eb036af, whose later commits change records, the
layout digests' comparison and the README, passed 11 steps with 0 failed in
about 32 minutes, beside the release run.

7 What was not run
==================
* ``make signoff`` as a whole (four layouts) was not run. It still fails on
  the open goals of 1.2.
* The patch tool's own check compares 6,154 endpoints over 131,072 random
  states and cannot see a difference that needs 17 register bits low at
  once; the sign-off's equivalence proof is what found the fault of
  section 4. The tool's other matches by value, in the cones that read no
  new register, rest on the same check and on that proof.
* 1.2 is built on 1.1.1 and lacks the fix; it must take the 1.1.2 patch
  before it can be released.
