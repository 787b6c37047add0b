..
   ===========================================================================
   c3_mutant_proofs.rst : the two surviving control mutants, proof and comparison
   ===========================================================================

==========================================
C3: the two surviving control mutants
==========================================

1 Survivors
===========

The mutation check of the sign-off run S6 (RTL of 025efd0) left the two
control mutants below, with the numbers and changes of its ``mutants.csv``.
S4 had argued both equivalent by reasoning alone (``s4_reset_review.rst``,
section 4).

.. table:: Survivors of S6

   ====== ========================== ==================================================
   Number Place                      Change
   ====== ========================== ==================================================
   91     ``rtl/npml_lane.v:88``     ``lane[2].u_lane.s4_valid`` stuck at 1 in the
                                     logic of ``s5_valid``
   95     ``rtl/npml_context.v:126`` ``u_context.step[0]`` stuck at 0 in
                                     ``!step[0]``, in the logic of ``load_read``
   ====== ========================== ==================================================

Mutant 91 holds ``s5_valid`` of lane 2 at 1 outside reset, so that the S6 and
S7 registers of that lane load on every edge. Mutant 95 lets a load read the
context SRAMs on its odd steps as well, at the word that the even step before
has read. The checks below make each mutant from the RTL at run time with
``sed`` in ``build/mutants``, and no mutated copy is committed.

2 Survivor 95: proof
====================

2.1 Miter
---------

``tests/formal/context_miter.sv`` holds the context unit and its mutant,
driven by the same inputs, and asserts that all twelve outputs are equal at
every step. Yosys reads the RTL (``read_slang``) and SymbiYosys proves the
miter by k-induction with Yices, with every clock gate and SRAM clocked as
in the RTL (``multiclock on``). The miter is built as follows:

* The kit clock gate is a behavioural latch and AND
  (``clock_gate_model.v``), as in the kit's own Verilog model.
* The four SRAMs of both designs are one ``fakeram_256x64`` model each, from
  ``rtl/macros``, which the original writes and reads. The mutant reads the
  same array into read registers of its own, with the model's read rule.
  The miter asserts that the write pins of both designs are equal at every
  edge, which is what makes one array exact. ``npml_context_ram.v`` is
  replaced by ``context_ram_port.v``, because that wrapper is wires only.
* Inputs change just after a rising edge of ``clk``, and every input,
  ``reset`` and ``scan_en`` among them, is free in every cycle.
* Both designs start in the reset state: the sequencer at its reset values,
  the read registers and clock gate latches equal in both, and the SRAM
  contents free.

The induction holds with five helper assertions, each proved with the
ports: equal sequencers, equal SRAM writes, equal read registers, a read
register that holds the word of the current address on an odd load step,
and an idle sequencer that can only hold a load one past its last step
(step 17).

2.2 Run
-------

The target ``check-mutant-proofs`` in ``scripts/formal.mk`` runs the proof,
a search with a mutant that does change the loads, and a cover run. It
passes only if the proof passes, the search fails and every cover is
reached::

   make -f Makefile -f scripts/formal.mk check-mutant-proofs

The three runs of the last call gave the results below, on two cores. The
target took 73 s in an earlier call of its own.

.. table:: Runs of check-mutant-proofs

   ============================== ======= ===================================== ========
   Run                            Mode    Result                                Time
   ============================== ======= ===================================== ========
   survivor 95 (``!1'b0``)        prove   PASS, induction holds at depth 4      7 s
   bad mutant (``!1'b1``)         bmc 12  FAIL at step 3 (one load step)        4 s
   survivor 95, reach             cover   PASS, 3 of 3 covers by step 33        28 s
   ============================== ======= ===================================== ========

The proof ended as follows::

   engine_0.induction: ##   0:00:05  Status: passed
   engine_0.basecase: ##   0:00:06  Status: passed
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The bad mutant never reads on a load. The search found a LOAD taken at the
first edge, after which ``maint_write_data`` in step 1 is
``8000000000000000`` in the original, from the word read in step 0, and all
ones in the mutant, whose read registers kept their start value::

   Assert failed in context_miter: context_miter.sv:231.9-231.67 (_witness_.check_536)
   Assert failed in context_miter: context_miter.sv:233.9-233.68 (_witness_.check_542)
   DONE (FAIL, rc=2)

The covers reach a load at step 15 with a row write, the end of a load, and
an odd save step that writes SRAM 3, so the assumptions leave real commands.

2.3 Scope
---------

``u_context`` is the only instance of ``npml_context``, and the rest of the
top is the same in both designs and meets it only at its ports. Equal port
values in every cycle for every input sequence therefore give equal top
outputs. The proof starts from the reset state. A first reset edge from a
power-up state in the middle of a load can let the mutant read on that edge
alone. A search from such a start, on a copy of the miter that is not kept
(reset at the first edge, bmc of 30 steps), showed ``target_write_data``
unalike at step 0 of the next load, in a cycle where ``request_target_write``
was also raised. Whether the register block can raise that request in that
cycle was not checked, so this case is open for the top. The kit clock gate
and the SRAM wrapper enter as models, and the miter is zero-delay.

3 Survivor 91: comparison
=========================

Mutant 91 is not equivalent while ``scan_en`` is free, so no proof can
settle it. The extra loads of lane 2 change its S6 and S7 registers between
groups. As read from the RTL, every reader takes these registers only in the cycle after a valid
group loads them, except when ``scan_en`` opens the clock gates of the merge
stage and the coefficient rows, whose sums take the merge registers without
``write_valid``.

The target ``check-mutant-91-scan`` runs ``tests/mutant_compare_tb.sv`` in
the simulator. It holds the RTL top and the mutant top on the same random
samples and decisions, rewrites the control register with adaptation and
all fields enabled, and compares every output on every ``clk`` edge for
20,000 cycles. Test mode drops ``rst_n`` for one cycle in 40 cycles, and
functional mode has only the first reset::

   make -f Makefile -f scripts/formal.mk check-mutant-91-scan

The runs gave the results below (35 s for all twelve). Both targets
together took 93 s.

.. table:: Runs of check-mutant-91-scan

   ========== ==== ============= ============================================
   Mode       Seed scan_en        Result
   ========== ==== ============= ============================================
   test       1    1 cycle in 4  ``upd_target`` differs at cycle 242
   test       2    1 cycle in 4  ``upd_target`` differs at cycle 259
   test       3    1 cycle in 4  ``upd_target`` differs at cycle 250
   functional 1    1 cycle in 4  ``upd_target`` differs at cycle 291
   functional 2    1 cycle in 4  ``upd_target`` differs at cycle 319
   functional 3    1 cycle in 4  ``upd_target`` differs at cycle 527
   test       1-3  low           same, 640 to 737 adapting writes, lane 2
                                 delta registers apart in 2,661 to 2,902 cycles
   functional 1-3  low           same, 2,927 to 3,034 adapting writes
   ========== ==== ============= ============================================

The target was seen to fail on two bad inputs. With the same top on both
sides, the runs with ``scan_en`` found no difference. With lane 2's
``s4_valid`` stuck at 0 outside reset, all six runs without ``scan_en``
differed, the first at cycle 213 (seed 1, functional mode).

A bench case cannot kill mutant 91, because it needs ``scan_en`` high, and
the bench also runs on the netlist, where ``scan_en`` shifts the scan chains. The
random runs with ``scan_en`` low are not a proof. A formal run of the whole
top with ``scan_en`` held low was not made. The project's equivalence
checker was also tried on the whole top in its reset mode (``tools/README.rst``,
section 6) and gave no usable answer.

4 Result
========

The outcome for each survivor is given below.

.. table:: Outcome

   ====== ==================================== ====================================
   Number Outcome                              Evidence
   ====== ==================================== ====================================
   95     proved equivalent at the context     ``check-mutant-proofs``: k-induction
          ports from the reset state           PASS in 7 s, bad mutant FAIL,
                                               covers reached
   91     stays a survivor, as it differs      ``check-mutant-91-scan``: 6 of 6 runs
          only through ``scan_en``             differ with ``scan_en``, 6 of 6 same
                                               without it
   ====== ==================================== ====================================
