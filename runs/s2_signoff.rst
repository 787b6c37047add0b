..
   ===========================================================================
   s2_signoff.rst : whole sign-off runs after the first fixes
   ===========================================================================

=======================================
S2 and S3: whole sign-off after fixes
=======================================

1 Changes since S1
==================

Three fixes followed S1 (``s1_first_signoff.rst``):

* The reset synchronizer's test-mode bypass is built from kit cells (two
  inverters and an AND-OR), so that synthesis cannot add the consensus term
  that kept the raw reset on every reset net. The crossing check then found
  no unlisted path.
* The bench no longer compares ``scan_out``, where the chains end in the
  netlist.
* The crossings and the three unread APB inputs are listed in
  ``signoff/npml.toml``.

The layout was rebuilt from the frozen RTL (a55e192) with the outline fixed
at 162.108 x 115.830 um. The derived outline was the same to the nanometre,
so the floorplan database did not change.

2 Result
========

S2 (``signoff run signoff/npml.toml -j 12``, 31 minutes) passed every check
but ``record``, which needs a recorded run. S3 repeated it with
``--record`` on da915ec, which adds bench cases and leaves the design and the
layout unchanged. The table below gives the main figures of S2.

.. table:: S2 figures

   ============================== ==================
   Figure                         Value
   ============================== ==================
   setup slack, func SS           +37.4 ps
   setup slack, shift SS          +135.4 ps
   hold slack, FF                 +9.8 ps
   port registers from the mean   7.5 ps (limit 30)
   clock skew, clock slew         44.3 ps, 30.4 ps
   synthesized, placed cells      46,405, 52,211
   utilization                    57.6%
   power (workload)               30.4 mW
   IR drop                        1.27% (8.9 mV)
   lines, branches covered        100%, 99.5%
   mutants caught                 90% of 30, 85% of 20
   router violations              0
   drc violations                 0 (41 of 204 windows)
   ============================== ==================

Six mutants survived in S2::

   survivor 9   rtl/npml_reset_sync.v:43  u_apb.u_core_reset_watch.port_reset stuck at 0
   survivor 18  rtl/npml_apb.v:120       'apb_pwrite ? 32'd0 : ID_VALUE' stuck at 1
   survivor 22  rtl/npml_lane.v:332      lane[3].u_lane.s4_sum[4] stuck at 1
   survivor 91  rtl/npml_lane.v:88       lane[2].u_lane.s4_valid stuck at 1 in reset
   survivor 95  rtl/npml_context.v:126   u_context.step[0] stuck at 0 in '!step[0]'
   survivor 98  rtl/npml_context.v:175   'command_busy | request_row_write' stuck at 0

S3 ran 37 minutes beside a CI run and gave SIGNOFF PASS: 28 checks passed
and ``record`` wrote ``runs/signoff.csv``. Its figures equal S2's but for the
function group: 100% of lines and branches covered, 29 of 30 and 17 of 20
mutants caught. Survivor 18 (the read data of a refused ID write) and
survivor 9 are caught by S3's bench. Survivors 22, 91, 95 and 98 remain open
for better tests. Power and IR drop rest on
the SRAMs' typical views and the stated macro powers, so they are estimates.
