..
   ===========================================================================
   s1_first_signoff.rst : first whole sign-off run
   ===========================================================================

===============================
S1: first whole sign-off run
===============================

1 Run
=====

``signoff run signoff/npml.toml -j 10`` ran on the L2 layout (layout from
6f04947) in 33 minutes. The bench was the one of 9332195 with further cases
that were not yet committed. 23 checks passed, among them slack, clocks,
electrical, routing, drc, lvs, equiv, rtl, coverage and mutants. The verdict
was SIGNOFF FAIL on the items below.

.. table:: S1 misses

   ============ ============================================ ==========================================
   Check        Report line                                  Diagnosis and fix
   ============ ============================================ ==========================================
   structure    3 unread inputs: apb_paddr[0], apb_paddr[1], The slave starts a transfer in its setup
                apb_penable                                  phase and registers are word-aligned.
                                                             Listed under [[allow]] with that reason.
   crossings    29243 crossings with no entry, among them    No crossing was listed yet. Once listed,
                rst_n to u_target.tap[2].value[9]            2,995 remained from rst_n and presetn
                                                             into registers. Synthesis mapped the
                                                             reset synchronizer's test-mode bypass
                                                             with a consensus term, so the raw reset
                                                             stayed on every reset net with test_mode
                                                             held at 0. The bypass is now built from
                                                             kit cells.
   gatesim      final/test=*: scan_out expected 0, actual    The bench compared scan_out with the
                0000fffe                                     RTL's tie-off. On the netlist the chains
                                                             end there. The bench no longer compares
                                                             scan_out, which [[inserted]] lists.
   power, ir    the workload fails on the final netlist      Same cause as gatesim.
   record       runs/signoff.csv has no row                  Recorded once the run passes.
   ============ ============================================ ==========================================

The figures of the run were setup +26.8 ps and hold +10.0 ps, 46,205
synthesized cells, die 18,777 um2, adapt_gsps 4.0 and update latency 10
cycles. Five mutants survived of 50 (the check passes at 26 of 30 and 14 of
20): the ID register's write arm, one carry-save sum bit, a lane valid reset,
a context load step bit and the adaptation hold of a row write. Each gets a
better test.
