..
   ===========================================================================
   r1_first_placement.rst : first placement and the CONDITIONS choice
   ===========================================================================

=====================================
R1 and R2: first placement, CONDITIONS
=====================================

1 Runs
======

R1 took the whole RTL at ``CONDITIONS`` = 16 through synthesis, floorplan,
grid, scan replacement, global placement, scan stitching and detailed
placement (``make place``, 8 threads). Synthesis gave 41,011 cells with 5,115
flip-flops, six reset synchronizer flops and 32 clock gates. The core came to
155.09 x 110.16 um at 54.1% starting utilization, counted with the scan
flip-flops' area.

Setup closed with +8.2 ps at placement, but the three worst paths spent half
to 60% of the cycle in full adders (``FAx1``, 60 to 95 ps each at SS with slow
output slews)::

   +8.2  lane[2].s3_error[5]      -> lane[3].s4_sum[24]   S4 carry-save tree, 7 FAx1
   +10.7 lane[1].s3_row[59]       -> lane[1].s4_sum[26]   S4, tap select and 7 FAx1
   +12.2 u_target.tap[2].value[2] -> lane[3].s2_ideal[20] S1 ideal sample, FAx1 ripple

R2 barred ``FAx1`` in synthesis. The sums then map to XOR and majority gates.

2 Result
========

The table below compares the two runs.

.. table:: R1 against R2

   ============================== ============== ==============
   Figure                         R1             R2
   ============================== ============== ==============
   Synthesized cells              41,011         46,210
   Core at 54%                    155.09 x 110.16 159.95 x 113.67
   Placed cells (no taps)         44,898         50,225
   Utilization placed             56.4%          57.0%
   Setup WNS, ideal clocks        +8.2 ps        +24.8 ps
   Vt R / L / SL                  61.8/21.5/16.6 68.9/19.2/11.9
   ============================== ============== ==============

R2's worst paths are the S4 carry-save sums (+24.8 ps) and the S6 MAE step
(+26.4 ps, ``cfg_mu_mae`` fanning out to the four lanes).

3 CONDITIONS
============

``CONDITIONS`` = 16 gives 50,225 placed cells in R2, the count nearest the
planned 50,000 within the accepted range of 8 to 16. Fewer conditions remove
about 2,000 cells per pair of rows, so 15 or 14 would move away from the plan.
``CONDITIONS`` stays at 16.

Not checked in these runs: the clock tree, hold repair and routing.
