..
   ===========================================================================
   p1_powerup.rst : first APB transfer after power-up, release 1.1
   ===========================================================================

================================================
P1: first APB transfer after power-up, 1.1
================================================

1 Case
======

The APB request register has no reset. The power-up reset drops it only when
the slave sees the acknowledge or the down request high, so from some power-up
states it leaves the reset high, and the slave then holds it as an abandoned
request until the first down request after ``rst_n`` is released. P1 runs a
transfer whose P0 is the fourth ``pclk`` edge after ``presetn`` rises, the
first that the master may use, with both resets released in each order. The
outcomes and the bound of 22 Tc + 17 Tp after the later of P0 and the release
of ``rst_n`` are those of the Danderyd-NPML Specification, section 7.2. The
bound is the second path of section 11.8 (25, 39 and 18 edges of the slower
clock at Tp = Tc/8, Tc and 64 Tc).

Every run was made on the 1.1 sources as ``make ECO1=/var/cache/npml-powerup/eco1
eco1-src`` built them, on the working tree of aa91894 with the changes of this
record, and on the final netlist ``build/npml_eco1/final/npml.v`` of S12.

2 Bench
=======

``+test=powerup`` makes the first reset of a run the power-up under test and
then makes a few ordinary accesses (ID, IRQ_EN written and read, STATUS and
ALIGN_COUNT read, adaptation on for 200 cycles). ``+powerup=ORDER`` selects
``presetn_first``, ``rst_n_first`` or ``together``, and the later port is
released ``+powerup_gap`` periods of the slower clock after the earlier one
(6 by default). Both resets are held as in every run, at least 12 Tc + 12 Tp.
The samples and decisions run from before the release, so the first ``clk``
edge after it already takes a group. The first transfer is a row write. The
bench checks its P0, the bound, that it ends without error whenever ``rst_n``
rose before the second ``pclk`` edge after the rise of ``presetn``, and that a read
of the row returns the value exactly when the write ended without error. It
prints ``FIGURE powerup_wait_edges``. The model comparison of every output
runs throughout.

The sign-off allows twelve bench runs, and the 1.1 bench has twelve. The
power-up case therefore also runs ahead of any other run given
``+powerup=ORDER``, followed by a plain reset and the run's own random
stream. The six ratio runs of ``design.json`` now carry it, as listed below.

=========================================  ===============
Run                                        Power-up order
=========================================  ===============
``+test=ratio +pclk_ratio=0.125``          presetn_first
``+test=busy +pclk_ratio=0.37``            rst_n_first
``+test=random +seed=2 +pclk_ratio=1.73``  together
``+test=resets +pclk_ratio=10``            presetn_first
``+test=handshake +pclk_ratio=23.3``       rst_n_first
``+test=ratio +pclk_ratio=64``             presetn_first
=========================================  ===============

The first build of this bench failed ``+test=ratio +pclk_ratio=0.125
+powerup=presetn_first`` in Verilator, in the case
``presetn_pulse_within_an_edge_of_p0``::

   CHECK FAILED cycle 2530 time 2529.500 ns write 116 to row 4 ended without error and was performed 0 times

A ``presetn`` pulse of 38 ps fell 1 ps after a falling edge of ``pclk``, in the
time step in which the master looks at ``presetn``. The master saw it and
abandoned its transfer, but neither the design's nor the model's
synchronizer was cleared, so the next transfer took the response of the
abandoned one. The simulator ran the same case without a miss. The bench now
keeps reset port changes clear of the falling edges of ``pclk`` too
(``clear_of_edges``), which moves the pulses of every ratio run by at most
0.08 of the faster period.

3 Outcomes
==========

``make check-powerup`` ran 60 runs on the 1.1 RTL (three orders, ratios
0.125, 1.73, 10 and 64, each in four states and from random two-state starts
1 to 4) in 35 s on four cores. ``make check-powerup-netlist`` ran 27 runs on
the final netlist (ratios 0.125, 1.73 and 64, random starts 1 to 3) in 598 s.
A search of 1,200 RTL starts at ratio 10 found 8 from which the request
register was still high after the reset (131 and 244 among them), and one of
400 netlist starts (244). The outcomes are given below, in edges of the
slower clock after the later of P0 and the release of ``rst_n``, against
the bound.

=====================  ===========================  =====================  =====================  =====================  =====================
Order                  Start                        0.125 (bound 25)       1.73 (30)              10 (20)                64 (18)
=====================  ===========================  =====================  =====================  =====================  =====================
rst_n_first            every start                  done, 11               done, 12               done, 7                done, 7
together               every start                  done, 17               done, 18               done, 9                done, 9
presetn_first          four states, RTL 244,        done, 18               done, 21               done, 13               done, 13
                       netlist 244
presetn_first          RTL 1 to 4, netlist 1 to 3   error at P0 + 3        error at P0 + 3        error at P0 + 3        error at P0 + 3
=====================  ===========================  =====================  =====================  =====================  =====================

"Done" is an end without error with the row written, "error" an end with
``apb_pslverr`` before the release of ``rst_n`` and the row left at 0. RTL
start 131 gave the error at 0.125 and the completion at the other ratios.
The waits are the same from every start that takes the same path, and the
netlist gave the waits of the RTL. Every run of the first two orders
passed, and so did the completions of the third. Every error run failed on
the model comparison, because the model, whose request is unknown at
power-up, waits as from a high register::

   fail: presetn_first ratio 10 start 1, exit 1, rst_n shown, pslverr 1, wait 1 of 20 edges
         MISMATCH cycle 197 time 196.134 ns apb_pready expected 00000000000000000000000000000000 actual 00000000000000000000000000000001
   FAIL: powerup rtl, 16 of 60 runs failed, logs in /var/cache/npml-powerup/eco1/checks/powerup/rtl
   FAIL: powerup netlist build/npml_eco1/final/npml.v, 9 of 27 runs failed, logs in /var/cache/npml-powerup/eco1/checks/powerup/netlist

The outcome of a transfer at the first allowed edge, with ``rst_n`` released
three or more ``pclk`` periods after ``presetn``, thus followed the power-up
value of the request register and not the ports. This is finding R32 of the
Danderyd-NPML Design Review, fixed as given in section 6.

The sign-off's gate-level runs start the model's registers from random
values too, so that they mostly agree with the design and fail only when
one of the two powers up high. The bench in Verilator on the RTL from 200
random starts (``+verilator+rand+reset+2``, ``+test=powerup
+powerup=presetn_first +pclk_ratio=10``) passed 198. Start 186 failed on the
case above, the model's register high and the design's low. Start 187 failed
an older check at the start of every run, also with ``+test=registers``, and
was not looked into further::

   CHECK FAILED cycle 26 time 25.369 ns pready high while presetn is asserted

4 Whole bench
=============

Every run of the 1.1 ``design.json`` passed on the 1.1 RTL, once in the
simulator in four states (118 s of run time in all) and once in Verilator
5.046 with the options of the sign-off's bench check (26 s in all, against
the 40 s that the sign-off allows). With all registers at 0 Verilator takes
the error path of the third order, and the four-state run the completion.
The power-up outcomes and waits, and the longest wait of each run in the
simulator and in Verilator, are listed below.

===========================================================  ==========  ==========  ============
Run                                                          Simulator   Verilator   Longest wait
===========================================================  ==========  ==========  ============
``+test=resets +pclk_ratio=10 +powerup=presetn_first``       done, 13    error, 1    13, 12
``+test=handshake +pclk_ratio=23.3 +powerup=rst_n_first``    done, 7     done, 7     11, 11
``+test=random +seed=2 +pclk_ratio=1.73 +powerup=together``  done, 18    done, 18    18, 18
``+test=busy +pclk_ratio=0.37 +powerup=rst_n_first``         done, 13    done, 13    23, 23
``+test=ratio +pclk_ratio=0.125 +powerup=presetn_first``     done, 18    error, 0    20, 20
``+test=ratio +pclk_ratio=64 +powerup=presetn_first``        done, 13    error, 1    13, 11
===========================================================  ==========  ==========  ============

The recorded figure ``bench_max_wait_edges`` of S12 is 11, from the resets
run, which now gives 12 in Verilator, and ``bench_powerup_wait_edges`` is new.

5 Bad inputs
============

Each target was run once on an input that must fail, with the orders that
pass on 1.1.

==========================================================  ==========================================
Input                                                       Result
==========================================================  ==========================================
1.0 RTL, ``rst_n_first`` and ``together``, 40 runs          40 failed, waits of 69 and 75 edges at
                                                            0.125 and 43 and 49 at 1.73 over the bound,
                                                            model mismatches at every ratio (23 s)
1.0 final netlist ``build/npml/final/npml.v``, 6 runs       6 failed, the same waits (215 s)
missing netlist                                             ``powerup netlist: missing ...``, FAIL
1.1 bench without the power-up test, 2 runs                 2 failed, ``unknown test powerup``, no
                                                            outcome
==========================================================  ==========================================

::

   CHECK FAILED cycle 109 time 108.859 ns power-up transfer ended 69 edges of the slower clock after P0 or the release of rst_n, bound 25

6 Fix R32 and the runs after it
===============================

The slave now ends an access other than ID that the watch shows in a ``clk``
reset with ``apb_pslverr`` in its first access cycle also while an abandoned
request stands, and drops the abandoned request as before. The change is a
branch of the transfer control in ``npml_apb.v`` and the same in the model,
both in the patches of ``eco/eco1``. The first transfer after power-up then
ends in error without effect whenever the watch still shows ``rst_n``, from
every register state.

The formal check of the handshake held that a response while a request
stands ends the request. The new error response does not, so the property
now excepts a response to an access that the watch showed in a ``clk``
reset while an abandoned request stood, and asserts that every response
that leaves a request standing is an error. The whole check was then run
(``make -j3 check-handshake-proof`` in a build folder of its own, nine runs).
The safety proofs passed (318 s with ``test_mode`` low, 742 s free), the two
mutations failed as due, the covers were reached, and the wait bound was
proved at half periods 1:1 and 3:1. The wait bound at 1:3 ended undecided when
the limit of 1,800 s stopped it, where it had been proved in 285 s before the
fix, so the target failed. The same happened in S14-C
(``runs/s13_release111.rst``). Whether the bound holds at that ratio after
the fix, or PDR only takes longer, is open. Before the property was changed,
the safety proof failed at step 17 and 25 on that assertion, which is how
the check saw the new response.

The ECO stage was then run again on the 1.0 routed database (``make eco1``,
2 min 24 s): the patch adds 215 cells and removes 186, against 210 and 186
before, and the stage added 381 cells and removed 269, with 0 cells moved,
654 nets rerouted and no router or antenna violation. ``make eco1-frozen``
derived the frozen table and the ECO's size goals afresh (``cells_added`` at
most 498). The 1.0 final DEF stayed byte-identical to that of S11.

On the fixed sources and netlist every power-up run passed. The table gives
the outcome and wait of each order, the same from every start.

=====================  =====================  =====================  =====================  =====================
Order                  0.125 (bound 25)       1.73 (30)              10 (20)                64 (18)
=====================  =====================  =====================  =====================  =====================
rst_n_first            done, 11               done, 12               done, 7                done, 7
together               done, 17               done, 18               done, 9                done, 9
presetn_first          error at P0 + 3        error at P0 + 3        error at P0 + 3        error at P0 + 3
=====================  =====================  =====================  =====================  =====================

* ``make check-powerup`` with starts 1 to 4, 131 and 244: 84 runs passed in
  42 s on four cores. Starts 131 and 244 are those from which the request
  register left the reset high before the fix.
* ``make check-powerup-netlist`` on the rebuilt 1.1 netlist, starts 1 to 3:
  27 runs passed in 8 min 42 s; with ``presetn_first`` from start 244, the
  netlist start that left the register high, 3 runs passed in 2 min 5 s.

The same netlist target on the 1.1 netlist before the fix failed 9 of its 27
runs (section 3), and on the 1.0 netlist all 6 of its runs (section 5).

7 Not run
=========

* The sign-off was not run, nor its coverage and mutant checks on the
  changed bench. Its gate-level runs were approached only by the Verilator
  runs on the RTL of section 3.
* A synchronizer that resolves an edge late was not simulated. The band of
  ``rst_n`` releases under three ``pclk`` periods after ``presetn``, where
  either outcome can occur, was not run; every ordered run used a gap of six
  periods of the slower clock.
* The formal check of the handshake starts from both resets held at
  power-up but has no property on the outcome of the first transfer; only
  its safety properties cover it.
* Power-up in ``test_mode`` was not run. The netlist was not run in four
  states, where the handshake keeps its power-up unknown.
