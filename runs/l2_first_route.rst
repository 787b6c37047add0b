..
   ===========================================================================
   l2_first_route.rst : clock tree, routing, GDS and layout checks
   ===========================================================================

=======================================
L2: clock tree, routing and GDS
=======================================

1 Run
=====

``make layout`` took the R2 placement through the clock tree, global and
detailed routing, fill and the GDS merge in 2 min 05 s (8 threads). Two
faults of the first attempt (L1) were mended before it:

* The router's check found 384 cut spacing markers on V6 over the five SRAMs.
  The SRAM grid's own M5 to M7 connections put V6 cuts 8 nm from the core
  grid's. The SRAM grid now joins M4 to M5 only, and the core straps carry the
  rest. Placement was unchanged and the router then left no marker.
* The parasitics reader stopped on a net name that the flow had built from an
  escaped SRAM instance name. Those nets are now named with letters, digits
  and underscores alone.

The context SRAMs' clock pins first hung straight on the nearest leaf net,
47 to 58 um away. Their clock came 130 ps after the registers' and hold repair
took 1,464 buffers. Each SRAM clock pin now gets a buffer of its own at the
pin, fed from the net above the nearest leaf, which brought the hold buffers
to 634 at the tree stage and 508 more at global route.

2 Result
========

The table below gives the figures by stage.

.. table:: L2 by stage

   ================ ========= ======= ========= ================== ==========
   Stage            Setup ps  TNS ps  Hold ps   Overflow, DRC      Cells
   ================ ========= ======= ========= ================== ==========
   placed (ideal)   +24.8     0       -4.6      --                 50,225
   clock tree       +25.2     0       +10.0     --                 --
   global route     +14.3     0       +10.1     3 edges, free      --
   final            +19.4     0       +10.1     0 markers          51,529
   ================ ========= ======= ========= ================== ==========

The clk tree has 5,034 sinks, 314 LVT buffers, depth 6, latency 199 to 225 ps
at SS and 26.4 ps of skew. pclk has its own tree of five buffers.

The sign-off command's timing, layout and clock checks (``--only
slack,electrical,clocks,placement,macros,grid,routing``, 15 min 23 s) passed
every item::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed

Sign-off's extraction read +26.8 ps of setup in ``func`` at SS, +128 ps in
``shift``, +10.0 ps of hold at FF, port registers within 10.2 ps of the mean
arrival (limit 30 ps), clock skew 29.0 ps and clock slew 31.4 ps (limit 60 ps).
A separate run of the decks passed lvs and drc (41 of 204 windows). The kit
has no antenna rules. Power, IR drop and the function group were not run here.
