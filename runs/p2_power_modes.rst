..
   ===========================================================================
   p2_power_modes.rst : power of each operating mode, release 1.1.1
   ===========================================================================

===============================================
P2: power of each operating mode, release 1.1.1
===============================================

1 Runs
======

P2 measures the four operating modes of the Danderyd-NPML Specification,
section 13.1, on the 1.1.1 layout, before any change of release 1.2. The
layout was rebuilt by ``make layout eco1`` from c385a3a, and its final DEF
and GDS match ``runs/layout_digests.txt`` (``make check-layout-digests``).
The sign-off's power check of that layout over the adapting window
(``make power-window``, ``signoff/npml_eco1_window.toml``) gave the TT
parasitics and its own figure. The activity of each mode comes from the
final netlist, from a random two-state start of the registers, as in the
sign-off (``make power-activity``), and the power from ``make power-modes
POWER_SPEF=build/signoff/eco1_window/parasitics/TT.spef``. Each run had one
thread on CPUs 6 and 7.

============================  ==============================  =========
Run                           Window                          Time
============================  ==============================  =========
workload, whole run           0 to 27,311.8 ns                821 s
adapting                      568.5 to 20,568.5 ns            832 s
tracking                      3,000.25 to 23,000.25 ns        671 s
idle                          4,000.25 to 9,000.25 ns         73 s
clocks stopped                4,000.25 to 9,000.25 ns         54 s
sign-off power, adapting      568.5 to 20,568.5 ns            3,036 s
============================  ==============================  =========

The adapting window is the bench's ``FIGURE workload_start_ns`` to
``FIGURE workload_end_ns``. Activity covers 99.8% of the 224,739 pins in
every mode.

2 Results
=========

The results below are in mW at TT. The assumed macro power of the limits,
7 mW, is not in the measured figure.

==============  ========  ======  ==========  ====================
Mode            Measured  Cells   SRAM views  With assumed macros
==============  ========  ======  ==========  ====================
adapting        28.607    22.577  6.030       35.607
tracking        23.839    17.809  6.030       30.839
idle            8.046     2.021   6.025       15.046
clocks stopped  0.785     0.140   0.645       7.785
whole workload  23.431    17.330  6.101       30.431
==============  ========  ======  ==========  ====================

The sign-off's window run reports ``power_mw=35.603`` with the note
"activity is counted from 568.5 to 20568.5 ns of the run's 27311.8", which is
0.004 mW below the own adapting figure. The whole-run figure equals the
sign-off's 30.43 mW of run S15. The breakdowns by group and unit, the clock
gating and the leakage by corner are in the Danderyd-NPML Integration Notes,
section 4.3.

3 Where the power goes
======================

In idle the history SRAM takes 5.509 mW, 68% of the block, although both of
its enables are low through the window. Its view charges its two clock pins
at every edge, enabled or not. The clock tree from the pins to the gates
takes 1.017 mW and the 625 clocked flops 0.659 mW, of which the 248-bit valid
line takes 0.301 mW. The flops that are clocked without a reason that the
specification gives are listed in its section 13.2, together with the
enables that release 1.2 takes for them.

In tracking the merge write ports are loaded at every group although
``ADAPT_EN`` is clear and no E8 write takes them. The 563 write-port
registers, their gate and 31 clock buffers and the 4,799 cells that only
they feed take 3.194 mW dynamic. A walk of the routed netlist from the gate's
clock output through the registers' fan-out, stopping at sequential cells,
found them. A further 9,024 cells of that fan-out also take other inputs, and
with them the figure is 3.938 mW.

In adapting every unit works at full rate, and the register clock edges that
load an unchanged value (70.7%) are mostly those of enable flip-flops that
synthesis made. The targets of the specification, section 13.3, were derived
from these figures.

4 Checks seen to fail
=====================

Each case below was run on copies of the inputs.

============================================  ==============================================================
Bad input                                     Failure
============================================  ==============================================================
idle activity with every second net removed   ``activity on 50.0% of 224739 pins, under 95%``
netlist with one row gate's enable tied high  ``20 register clock pins toggle without a listed reason``
no SPEF, or a missing one                     ``power_modes: no parasitics ...``
idle list without reasons                     34 lines ``gives no reason``
idle activity as that of clocks stopped       ``power activity: 1448156 toggles with the clocks stopped``
============================================  ==============================================================

The idle list of the specification's section 13.2 fails the 1.1.1 layout, as
it must: the history SRAM's clock and 264 flops are clocked without a listed
reason.

5 Not covered
=============

The activity comes from runs without cell delays, so glitch power is left
out, as in the sign-off. The SRAM views are typical only, so their leakage at
SS and FF is not known, and every SRAM figure is an estimate.
