..
   ===========================================================================
   e1_early_constraints.rst : early check of the constraints
   ===========================================================================

=================================
E1: early check of the constraints
=================================

The sign-off command's early check ran on the R2 placement
(``signoff run signoff/npml.toml --early build/npml/placed.def``, 5 minutes).
Placement, constrained and exceptions passed. The constraint check failed in
``func``::

   fail input_delay/func: scan_in[0..14]: no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0..14], scan_out[15]: no [[timing.port]] gives output_ns
   fail driver/func: presetn, rst_n, scan_in[*]: no [[timing.port]] gives its driver
   fail load/func: scan_out[*]: no [[timing.port]] gives load_ff

The specification budgets the scan ports in ``shift`` only and names no
driver for the resets. The constraints time the scan ports in ``func`` at the
share of the period that they have in ``shift`` (0.4 ns), and drive the resets
by ``BUFx2_ASAP7_75t_R`` like every other input. Four port entries in
``signoff/npml.toml`` state this. The same run then passed 23 of 23 items
(SIGNOFF PARTIAL, the best verdict of an early run).
