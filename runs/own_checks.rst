..
   ===========================================================================
   own_checks.rst : the project's own checks and how each was seen to fail
   ===========================================================================

==========================================
Own checks: results and failing inputs
==========================================

1 Checks
========

The project's own checks cover what the sign-off command does not measure.
Each was run on a good build and on a bad input made for it, as the table
below lists. A missing input file, tool or report fails each of them.

.. list-table:: Own checks
   :header-rows: 1

   * - Target
     - Good build (layout of a55e192 unless stated)
     - Bad input
     - Outcome
   * - ``check-fourstate``
     - 4 runs, no unknown control output after reset, one signature
     - clock gate without its reset term; ``apb_prdata`` without reset
     - random starts show invalid slots not all zero; apb_prdata unknown; FAIL both
   * - ``check-reset-edge``
     - RTL of 025efd0: the three internal resets change only with their own
       clock edge over 106 reset drops, and 23 transfers in flight at a core
       reset end with an error
     - RTL of bf4c358, whose resets changed at once; the RTL of 64f475c with
       the transfer ending as soon as the acknowledge is seen
     - 182 checks failed (``u_reset_sync.reset went to 1 0.999 ns after the
       last clk rise``); six transfers ended without an error; FAIL both
   * - ``check-scan``
     - 16 of 16 chains, 0 wrong bits on the final netlist
     - a scan input taken from another chain; chains 3 and 4 swapped; chain 15 recorded on clk
     - 217, about 198 and 58 wrong bits; FAIL each
   * - ``check-utilization``
     - 57.3%, every region under 72%
     - west cells moved 80 um east
     - east half 78.6%, FAIL
   * - ``check-vt``
     - SLVT 12.5%, RVT 67.9%
     - every RVT cell renamed SLVT
     - SLVT 77.4%, FAIL
   * - ``check-floorplan``
     - every floorplan and scan target met
     - history buffer in R0
     - orientation R0, FAIL
   * - ``equivalence``
     - EQUIVALENT, 5,242 register bits
     - BUFx2 on upd_valid[0] swapped for INVx2; an AND2 of the context unit swapped for OR2
     - difference at upd_valid[0]; no answer within 5 minutes; FAIL both

2 Notes
=======

A plain four-state run cannot show design review finding R1. A clock gate
whose enable is unknown still passes an edge from 0 to X, so its registers
take their reset. The four-state check therefore also runs the design from
three random register states, which must give the outputs of the four-state
run. The scan check simulates RVT models of every cell, because the kit ships
Verilog models of its RVT cells alone.

The equivalence proof of a deep gate swap ended without an answer within its
5-minute budget. The target fails on that, but such a fault costs the whole
budget and gives no location.

The layout of 025efd0 (run L7) passed every check above: four-state, reset
edge, 16 of 16 chains with 5,133 scan flops, utilization 57.6% with every
region under 72%, and SLVT 13.4%, LVT 18.4%, RVT 68.2%.

Skew and insertion delay at the port registers have no script of the
project's own. The sign-off command's clocks check holds those registers to
the specification's bound, and the flow writes ``reports/final/port_skew.rpt``
after the clock tree.
