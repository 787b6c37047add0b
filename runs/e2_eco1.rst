..
   ===========================================================================
   e2_eco1.rst : release 1.1 reset handshake as an ECO on the 1.0 layout
   ===========================================================================

============================================
E2: release 1.1 reset handshake, ECO on S9
============================================

1 Scheme
========

Release 1.0 ordered a ``clk`` reset and the APB slave's view of it by time.
The ``clk`` reset was stretched 63 cycles beyond its synchronizer so that the
``pclk`` watch of ``rst_n`` saw a short pulse first, which needed a ``pclk``
period of 3 to 14 ``clk`` periods. Release 1.1 holds the ``clk`` reset after
its synchronizer releases until the slave has acknowledged it, through a
four-phase exchange of a down request and its acknowledge. The down request
falls on its acknowledge, also while ``rst_n`` is asserted again, so that one
left high at power-up clears in the power-up reset. A raised request
ends only on the acknowledge of its access or on the down request, the
response of an access keeps its value through a ``clk`` reset, and a request
open at a ``pclk`` reset is finished without a response
(Danderyd-NPML Specification, section 7.2). The RTL change stands in
``eco/eco1/rtl.patch``, the model's in ``eco/eco1/model.patch``, and the
testbench's in ``eco/eco1/bench.patch`` and ``eco/eco1/tests.patch``.

2 Review and proof
==================

The scheme went through five review rounds before its last two changes,
and then through the formal check of the handshake (``make
check-handshake-proof``). The findings are R16 to R31 of the Danderyd-NPML
Design Review, section 3. In short:

* The first scheme ended requests on the watch and compared an echo of the
  request. Short pulses at a fast ``pclk`` let the ``clk`` side perform a
  request with the next request's address, or twice after a ``presetn``
  (R16, R17).
* Ending a request on evidence that a ``clk`` reset itself produces (a ready
  flag seen low, an echo seen high) let the ``clk`` side perform it after its
  transfer ended (R21, R22).
* A flag that waited for the ready flag after the watch could hang the slave
  (R25). Test mode needed the held reset to act on the handshake (R23).
* The formal check then found two faults that the cycle simulations of the
  reviews had not: an acknowledge dropped by the watch rising again on a
  down request that was already over (R26), and a down request withdrawn by
  a new pulse and still acknowledged (R27).
* The first whole sign-off run of the ECO (S10) failed its gate-level runs
  from random register states (R31). A down request that powered up high
  was acknowledged in the reset and released the ``clk`` reset one exchange
  early, so the first transfers ended at other edges than in the model. It
  now falls on its acknowledge in reset too, and both resets are held for
  twelve periods of each clock at power-up, within which the handshake
  settles from any state.

The formal check runs the APB slave, the register block and both reset
synchronizers with the two clocks as free enables of one global clock, the
resets as free inputs of any width, and every crossing free to resolve one
step late. Its results on the released scheme are given below.

.. table:: Formal check of the handshake, commit 7cb704b

   ===================================================  =========  ==============  ==========
   Check                                                Engine     Result          Time
   ===================================================  =========  ==============  ==========
   safety, any interleaving of the clocks               PDR        proved          253 s
   1.0 drop of a request at a ``pclk`` reset            PDR        fails, as due   74 s
   every end reached (five covers)                      BMC        reached         128 s
   48-edge bound, ``clk``:``pclk`` half periods 1:1     PDR        proved          69 s
   48-edge bound, half periods 1:3                      PDR        proved          324 s
   48-edge bound, half periods 3:1                      PDR        proved          253 s
   ===================================================  =========  ==============  ==========

The safety properties are: no access while the ``clk`` reset is asserted, at
most one access for each request and none after its transfer ended, one end
for each request, a transfer without error performed once with its own
address and data and returning that access's response, and address, write
flag, data and response stable while the other side may take them. The
proof assumes both resets held for four ``clk`` and five ``pclk`` edges at
power-up, a master that holds its transfer until ``apb_pready`` and
``test_mode`` low. The wait bound is proved only at the three fixed ratios of
the table, counted from P0 or from the release of ``rst_n``; at other ratios
it rests on the derivation in the specification, section 11.8, and on the
testbench's ``FIGURE max_wait_edges``. Test mode was not checked formally.

3 The 1.0 design against the new testbench
==========================================

The six ratio runs of the final testbench were run once in the simulator on
the 1.0 RTL, with the testbench and model of 1.1 (the testbench places its
pulses by the model's handshake state, which the 1.0 model lacks). Every run
fails. Each prints 40 model mismatches on ``apb_pready`` and
``apb_pslverr``, the most that the testbench prints, because in 1.0 the watch
ends an access at a ``clk`` reset at once, where 1.1 waits for the down
request. The catch is the hang at
ratios 0.125 and 0.37: after a ``rst_n`` pulse of 1.6 ``pclk`` periods at the
rise of a request, the next write waits for good.

::

   CHECK FAILED cycle 548 time 547.107 ns APB transfer to 180 got no pready in 401 edges of the slower clock

.. table:: Bench checks that failed on the 1.0 RTL, beside the mismatches

   =====================  ============================================================
   Run                    Checks of the testbench that failed
   =====================  ============================================================
   ratio, 0.125           wait of 75 edges; transfer to 0x180 never ends (hang)
   busy, 0.37             wait of 77 edges; transfer to 0x180 never ends (hang)
   random, 1.73           wait of 49 edges
   resets, 10             access raised during a core reset ended before the release
   handshake, 23.3        four IRQ_EN writes met by a core reset after their
                          acknowledge ended in error
   ratio, 64              none
   =====================  ============================================================

The waits above 48 edges and the errors after an acknowledge are outcomes
that 1.1 specifies and 1.0 never claimed, and do not count as catches. On
1.1 the longest waits of the six runs were 20, 23, 18, 11, 11 and 11 edges of
the slower clock at ratios 0.125, 0.37, 1.73, 10, 23.3 and 64, against the
bound of 48.

4 ECO
=====

``make eco1`` applies the patches to a copy in ``build/npml_eco1/src``,
synthesizes it, and ``scripts/eco_patch.py`` computes the gate-level patch
against the netlist of the routed 1.0 database. ``flow/eco1.tcl`` applies it
to the 1.0 final database as a scripted stage, and the 1.0 repair, final and
stream rules finish it in ``build/npml_eco1``. The figures below come from
``make eco1`` on commit 7cb704b, whose RTL is that of the release.

.. table:: Patch and ECO stage

   ==========================================  ======================================
   Figure                                      Value
   ==========================================  ======================================
   endpoints whose function changed            134
   patch cells added, of them resubstituted    210, 33 multiplexers in front of
                                               the read data and error flag
   patch cells removed                         186 (9 retired registers, 177 gates)
   registers renamed to their 1.1 names        83 (same cell, same place)
   buffers added by the stage's repair         89 (2 for slew, 83 for setup less
                                               6 removed, 10 for hold)
   cells added, removed, moved (frozen check)  382, 269, 0
   standing cells resized                      0
   nets rerouted                               656
   router and antenna violations               0, 0
   post-route repair (``flow/eco.tcl``)        nothing to repair
   time of ``make eco1`` after synthesis       about 3 minutes
   ==========================================  ======================================

The patch's own check compared every one of 6,134 endpoints of the patched
netlist with the 1.1 synthesis over 131,072 random vectors before the edits
were written, and a run that skipped one cone failed it. A random check can
miss a rare difference, and one did: an earlier patch that matched nets by
signature alone passed it and failed the sign-off's equivalence on three read
data bits, after which the read data took the multiplexer of the table.

The timing record of the ECO layout (``make timing-record`` on its hand-off
SPEF, ``func``, commit 342fce1) is compared with run C1-S of the 1.0 layout
below, in ps. Every group within 5 ps of C1-S is left out.

.. table:: Groups that moved, ECO against C1-S

   =====================  =======  =======  ======  =============================================
   Group and check        C1-S     ECO      Change  Cause
   =====================  =======  =======  ======  =============================================
   APB inputs, hold SS    +36.6    +30.4    -6.2    ``apb_pwdata`` to ``apb_wdata``, whose reset
                                                    gate the change removed
   APB outputs, setup SS  +5756.2  +5742.1  -14.1   new ``apb_prdata`` logic of the slave
   pclk to clk, setup SS  +161.6   +145.6   -16.0   read data multiplexer in front of
                                                    ``apb_rdata``
   clk to pclk, setup SS  +697.2   +678.7   -18.5   new ``apb_pslverr`` logic of the slave
   reg to reg pclk, hold  +49.4    +37.1    -12.3   scan path between two ``pclk`` registers of
   SS                                               the patch
   =====================  =======  =======  ======  =============================================

Every other group is within 5 ps of C1-S. The worst ``clk`` setup path is
now ``lane[1].u_lane.s3_error[1]`` to ``lane[2].u_lane.s4_sum[18]`` at +41.4
ps (18 cells), which had +44.4 ps on the 1.0 layout. None of its cells or
wires changed. Its nets and those of its clocks gained up to 0.35 fF of
coupling to wires that the ECO routed beside them, so its data arrives 3.8
ps later (0.3 ps of it in the launch clock) and its capture clock 0.8 ps
later. Hold at FF is +9.3 ps on ``clk`` registers (C1-S +9.3) and
+7.9 ps on the APB inputs (+10.9, the removed reset gate again). The clock
insertion delays and the skew at the port registers are those of C1-S within
2 ps.

5 Sign-off
==========

The first whole sign-off run of the ECO, S10 (``signoff run
signoff/npml_eco1.toml --record`` on the layout of the scheme before R31,
commit fd92a47), passed every check but ``gatesim``. Its gate-level runs from
random register states failed 22 of 24 (R31, section 2), all from the three
random starts and none from all ones.

::

   FAIL  gatesim      2 of 24 items passed, 2588 s
           fail synth/test=review: fails from seed1, seed2, seed3: BENCH FAIL, after: MISMATCH cycle 187 time 186.107 ns apb_pready expected 00000000000000000000000000000001 actual 00000000000000000000000000000000

After the fix, S12 on commit 342fce1 signed the ECO off and recorded its
figures in ``runs/signoff.csv``.

::

   PASS  frozen       5 of 5 items passed, 267 s
           note: placement: frozen.except allows 269 changes
   PASS  gatesim      24 of 24 items passed, 2232 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS npml_eco1: 30 passed; not applicable: antenna, levels, faults, record

.. table:: Sign-off figures of 1.1 (S12) against 1.0 (S9)

   ====================================  ============  ============
   Figure                                1.0, S9       1.1, S12
   ====================================  ============  ============
   setup slack, func SS                  +42.3 ps      +41.4 ps
   setup slack, shift SS                 +161.6 ps     +145.6 ps
   hold slack, FF                        +9.3 ps       +7.9 ps
   port-register skew, clk SS            9.0 ps        8.8 ps
   placed cells                          52,400        52,513
   cell area                             7,384.8 um2   7,397.0 um2
   wire length                           420,334 um    428,323 um
   power                                 29.50 mW      30.43 mW
   IR drop, VDD and VSS                  1.27, 1.23%   1.27, 1.23%
   timed, excepted endpoints             22,242,       22,246,
                                         14,630        14,622
   line, branch coverage                 100, 100%     100, 100%
   mutants caught, all and control       30/30, 18/20  30/30, 18/20
   bench ratio figures, min and max      --            0.125, 64
   cells added, removed, moved           --            382, 269, 0
   router and DRC violations             0, 0          0, 0
   ====================================  ============  ============

The setup and hold changes are those of section 4. Shift setup follows the
``pclk`` to ``clk`` path into the read data multiplexer, and the worst hold
at FF is now the APB input ``apb_pwdata[21]``, whose reset gate the change
removed. The power rises by 3% although the workload is the same, because
the sign-off averages the activity over the whole workload run, which ends
1.7 us earlier in the 1.1 testbench (27.3 us against 29.0 us of simulated
time). The activity of every lane rises by about that ratio.

The own checks on the ECO's layout (``make eco1-checks``, ``make
eco1-handoff``, ``make eco1-check-views`` on commit 342fce1) passed but one:
four-state (outputs known, all three random starts with the same output
signature), reset edge (80 transfers, 22 in flight at a core reset), scan
shift through all 16 chains (5,134 flops), utilization 57.7%, Vt mix (SLVT
13.6%, RVT 68.0% of cells), eight conditions, counter wrap, and the views in
a top (every port group within 0.93 ps of flat timing). ``make
check-r5-long`` failed (section 7). The IR report from the workload gave
1.37% VDD and 1.36% VSS at 30.40 mW.

6 Release run
=============

Release 1.1 is commit 8298f72. Its release run S11 was ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of that commit, with an empty build
folder and an empty HOME, in 105 minutes. The 1.0 layout was rebuilt and its
final DEF was byte-identical to that of S9, and the ECO's final DEF was
byte-identical to that of S12.

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS npml: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS npml_eco1: 31 passed; not applicable: antenna, levels, faults

Every own check of 1.0 passed (four-state, reset edge, scan, utilization, Vt
mix, eight conditions, counter wrap, R5 over 10^6 hits), and so did those of
1.1 but ``check-r5-long``, with the figures of section 5. The views check
passed on both layouts, as did the mutant proofs and the handshake proof
(safety 262 s, the 1.0 drop failing as due, covers reached, the wait bound
at 1:1, 1:3 and 3:1). The make target therefore ended with an error, from
that one check.

::

   1000000 hits on row 0: peak taps 4 3 5, mean taps -0.836 0.956 -1.000 (bus LSB)
   FAIL: r5 long, log in build/npml_eco1/checks/r5_long/review.log

CI (``.ci/run``) on a clean clone of 8298f72 with an empty HOME passed 8 of
8 jobs, the function checks of the 1.1 sources among them, in 35 minutes
while the release run shared the machine, and in 33 minutes alone on
1511113. The 1.1 function checks compile their testbench for 14 minutes on
one core before their mutant runs, so they were given twelve jobs in place
of six (d062cfd), and CI then took 19 minutes (1,130 s), 8 passed, 0 failed.

7 Not checked
=============

* ``make check-r5-long`` fails on the 1.1 sources: the R5 case over 10^6
  hits peaks at 4, 3 and 5 LSB on the three taps against the testbench's
  bound of 3, with every mean within 1.0 LSB of the optimum. The datapath is
  that of 1.0, whose own run passes with seed 1 and failed in the same way
  with seeds 2 and 3. The changed APB timing moves the case's random stream.
  The check stays in as a listed miss until the criterion is settled.
  Release 1.1.1 replaced the bound by the criterion of the specification,
  section 11.9 (``runs/r5_criterion.rst``).
* The wait bound is proved at three fixed ratios of half periods (1:1, 1:3,
  3:1) only. Other ratios rest on the derivation of the specification,
  section 11.8, and on the six testbench runs.
* ``test_mode`` is not in the formal check. The testbench runs its resets
  in one case of ``+test=resets``. Release 1.1.1 added it to the formal
  check (``runs/f1_test_mode_proof.rst``).
* Netlist runs start from random two-state register values or all ones,
  because in four states the loop of the down request and its acknowledge
  keeps its power-up value. The four-state check runs on the RTL. A request
  register that powers up high is dropped at the first down request, so a
  transfer started right after a power-up can wait for it, and no run
  starts one there. Release 1.1.1 ran that transfer, found that its outcome
  followed the register's power-up value and fixed it (R32,
  ``runs/p1_powerup.rst``).
* R31 and its fix were found and checked by the sign-off's gate-level runs,
  the testbench and the formal check, not by a further review round.
* The run of the testbench on the 1.0 RTL used the 1.1 model, because the
  testbench reads the model's handshake state to place its pulses.
* Shift timing comes from the sign-off reports; ``make timing-record`` reads
  ``func`` only, as for 1.0.
