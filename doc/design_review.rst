===========================
Danderyd-NPML Design Review
===========================

1  Findings
===========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each finding
below names the failing case, its severity, the fix now in the Danderyd-NPML
Specification and the testbench run or flow run that covers it. Testbench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The clock gates of the configuration registers, rows, lane stages and
       update bus stay closed during the synchronous reset, so the map,
       exponents, enables and valids stay unknown, and ``upd_valid`` and
       ``upd_cond`` are X from the first decision.
     - serious
     - Each clock gate is forced open while its domain's synchronized reset is
       asserted, and both clocks run during reset (section 7.2).
     - four-state simulation after reset (``make check-fourstate``), ``+test=resets``
   * - R2
     - With pairing by order, a ``clk`` reset at cycle 1,000 and a detector
       latency of 60 cycles pair all later decision groups with samples 60
       groups away, and the coefficients walk to their rails. A detector
       reset alone leaves orphan samples that overflow the buffer.
     - serious
     - Pairing by position with ``DECISION_DELAY``, a 256-bit valid line and
       silent drops in the first D cycles after reset (section 4).
     - ``+test=resets``
   * - R3
     - A context save is acknowledged, ``rst_n`` pulses, and the reset
       ``clk`` side takes the still-raised request again and saves reset
       rows, while the APB transfer ends OKAY.
     - serious
     - The ``pclk`` side watches ``rst_n`` through a separate synchronizer, ends
       the transfer with ``apb_pslverr`` and waits for the acknowledge to
       fall. The ``clk`` side takes a request after its reset only once it
       has seen it low (section 7.2).
     - ``+test=handshake``, ``rst_n`` pulses of 1, 3 and 12 cycles and
       ``presetn`` alone at each handshake phase
   * - R4
     - With four lanes on one row, ``|w|`` = 0.25 and ``mu_mae`` = 4, the MAE
       swings between -1.01 and +1.57, and at 3 it runs rail to rail, so a
       negative MAE reaches the detector.
     - serious
     - ``mu_mae`` limited to 5 or more and the MAE saturated to 0 and
       2^19 - 1 (sections 2.4 and 11.4).
     - ``+test=review``, MAE settling at ``mu_mae`` = 5 with four lanes on
       one row, ``+test=saturation``, MAE at both rails, ``+test=registers``,
       write of ``mu_mae`` = 4 refused
   * - R5
     - With floor shifts, ``mu_tap`` = 12 and e = +3 LSB give a step of 0 up
       and -1 down, so a row at its optimum falls, with taps settling about
       0.1 low and the MAE 8% low.
     - serious
     - Each step is a rounded shift of the magnitude, then signed (section
       2.4).
     - ``+test=review``, a row held at its fixed point with white errors
       over 10^5 hits, ``make check-r5-long``, the same case over 10^6 hits
       at seeds 4 to 8 on the 1.0 and 1.1 sources, both judged by the
       criterion of section 11.9, and ``make check-r5-fault``, copies of the
       design and the model with floor shifts, which fail it at 10^5 and
       10^6 hits. The criterion replaced a bound of 3 LSB on the peak of
       each tap, which had not been derived. Over 10^6 hits that bound failed
       seeds 2 and 3 of 1.0 (peaks 3, 3, 4 and 4, 3, 3 LSB) and seed 1 of
       1.1 (4, 3, 5 LSB), whose means stayed within 1.2 LSB of those
       expected. A correct design exceeds it in 62% of such runs.
   * - R6
     - The target is read in S1 and the rows in S2, both written at E8, so a
       model with a single seven-cycle loop differs from the RTL from the
       first target change.
     - serious
     - A table of read and write edges for each stored quantity, and the MAE
       step names the value it uses (section 3).
     - ``+test=review``, target and row changed in consecutive groups and
       checked cycle for cycle against the model
   * - R7
     - Four context SRAMs in R0 with their pin channels need 86.9 um of the
       north edge against a 75 um east half, which leaves the register file
       and merge at about 75% local utilization.
     - serious
     - The row stands west of the register file in back-to-back pairs, 74.9
       um long, and the east half holds the register file, merge and update
       bus registers (sections 8 and 11.2).
     - floorplan run with the density of each region, ``make
       check-floorplan`` in CI
   * - R8
     - Splitting the merge or the multipliers late moves the write from E8 to
       E9 and breaks the match with a model written for the old delay.
     - serious
     - The read and write stages are named constants of the specification,
       the model and the RTL, changed together (section 3).
     - ``+test=review`` prints the constants and checks the 10-cycle
       latency, and all runs pass at the constants of the frozen RTL
   * - R9
     - At ``mu_bias`` of 19 or more a floor shift of 2^18 gives 0 up and -1
       down.
     - minor
     - Exponent ranges, out-of-range writes refused, an enable for each field
       (section 2.4, and Danderyd-NPML Interface, section 5.3).
     - ``+test=registers``, each range end and one past it
   * - R10
     - With ``CONDITIONS`` between 9 and 15, an identity map selects rows that
       do not exist.
     - minor
     - Below 16 conditions the reset map uses the three most recent bits, and
       an entry of ``CONDITIONS`` or more is refused (section 2.2).
     - ``make check-conditions8``, every run but ``busy`` at ``CONDITIONS``
       = 8, where ``+test=registers`` writes entries of 8 and 15 in each
       position of both map words, and all runs at the final ``CONDITIONS``
   * - R11
     - The map takes two 32-bit writes, and about 20 cycles adapt with half a
       new map.
     - minor
     - Map writes only while adaptation is disabled (Danderyd-NPML
       Interface, section 5.4).
     - ``+test=registers``, map write with adaptation enabled
   * - R12
     - ``irq`` can still be high in the cycle after the write that cleared it
       completes.
     - minor
     - The acknowledge of a clearing write rises only after the cleared level
       has left, through a synchronizer one flop longer than that of ``irq``
       (section 7.1).
     - ``+test=handshake``, ``irq`` sampled in the cycle after the clearing
       access


2  Second Review
================

A second reading of the plan against the requirements, after RTL freeze,
worked the cases below through the reset scheme and the MAE arithmetic. Each
was checked on the design as it stood, and the table gives what that check
showed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The reset synchronizers clear at once and feed the synchronous resets,
       the clock gate enables and the ``pclk`` watch of ``rst_n`` as data. A
       reset falling in a setup window can reset the state of an APB transfer
       but not its ready flag, so the bus hangs, or clear one address bit of a
       context SAVE while its write enable stays set, so the next edge writes
       another context. RTL simulation with ideal edges shows none of this.
       The design had this fault.
     - serious
     - Two flip-flops without reset follow each synchronizer and alone drive
       the reset, so it asserts on a clock edge. The APB slave ends a transfer
       two ``pclk`` edges after the acknowledge, so a ``clk`` reset before
       the acknowledge is still reported. Because the watch of ``rst_n`` now
       reports late, the ``clk`` reset is stretched 63 cycles beyond the
       pulse, and the slave raises a request only once the ``clk`` side is
       seen ready, so a request raised just after a short pulse is neither
       taken after the reset nor left waiting (section 7.2).
     - ``make check-reset-edge``, resets dropped at offsets across the clock
       periods, ``+test=handshake`` (``core_reset_before_completion``) and
       ``+test=short_core_reset``
   * - R14
     - After a one-cycle ``rst_n`` pulse just after the request of a CTRL
       write rises, a request synchronizer that resets to 0 looks like the
       required low, and the old write enables adaptation after the reset,
       so the firmware's next map writes and LOAD are refused.
     - serious
     - None needed: the request synchronizer in ``clk`` already resets to 1,
       so only a real low from ``pclk`` allows the next request (section 7.2).
     - ``+test=handshake`` (``core_reset_before_the_request_is_taken``), a
       CTRL write met by a one-cycle ``rst_n`` pulse
   * - R15
     - The MAE step is 0 while ``|d|`` is below 2^(mu_mae - 1). At
       ``mu_mae`` = 18 and ``|w|`` = 0.25 on every sample, an MAE of 0 or
       0.70 never moves, and the model, which uses the same rounding, agrees
       with the RTL.
     - serious
     - ``mu_mae`` limited to 12, where the dead band is half an LSB of ``w``
       (sections 2.4 and 11.4).
     - ``+test=review`` (``mae_exponent_range``,
       ``mae_dead_band_at_mu_mae_5_and_12``), MAE within 2^-7 of 0.25 at
       ``mu_mae`` = 5 and 12 from 0 and 0.70, writes of 13 and 18 refused


3  Review of Release 1.1
========================

Release 1.1 replaces the timed reset ordering of release 1.0 by a handshake
(Danderyd-NPML Specification, section 7.2). Before the change was written into
the layout, the scheme was given for review with the requirements and the
specification's reset, crossing and interface sections. Each reviewer worked
cases through it at the ratio extremes, with pulses of any width and
synchronizers resolving one edge late, and the later ones also coded its rules
as a cycle simulation. Five rounds were needed, and the formal check of the
handshake (``make check-handshake-proof``) found two more faults after the
fifth. The sign-off's gate-level runs then found one more (R31), and the
power-up runs of release 1.1.1 another (R32). The findings
are listed below, each with the scheme it was found in and the fix now in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - With the stretch removed and an echo of the request in place of the
       ready wait, a short ``rst_n`` pulse at a ``pclk`` of 0.4 ``clk``
       periods lets the watch end a request before its echo has risen. The
       next request is raised on the stale echo and A samples an address and
       data that a ``pclk`` edge is changing.
     - serious
     - A request falls only once the ``clk`` side holds all of it. In the
       final scheme only the acknowledge or the down request ends it.
     - ``make check-handshake-proof`` (qualified data), ``+test=ratio`` at
       ``pclk_ratio`` 0.125
   * - R17
     - ``presetn`` alone drops an open request at once at a ``pclk`` of 1/8
       ``clk`` period. Its pulse is still in the synchronizer when the next
       request rises, and the access is performed twice.
     - serious
     - The request and its address and data have no ``pclk`` reset. An
       abandoned request is finished without a response.
     - ``make check-handshake-proof``, ``+test=ratio``
       (``short_presetn_pulse_after_a_request_rises``)
   * - R18
     - An access that ends in error can be performed after a short ``clk``
       reset ended and keep its effect.
     - minor
     - The ``clk`` reset is held until the slave acknowledges it, so no
       request that ended is performed later.
     - ``make check-handshake-proof`` (no access after its end)
   * - R19
     - The ``clk`` side can perform an access at the edge that first takes
       its reset.
     - minor
     - An access needs the ``clk`` reset low.
     - ``make check-handshake-proof`` (no access in reset)
   * - R20
     - After ``presetn`` the acknowledge synchronizer's reset value of 1
       answers the abandoned request, and ``pready`` survives the reset.
     - serious
     - The abandoned state is decided first and ignores the acknowledge
       synchronizer's reset value, which now has no ``pclk`` reset, and the
       ``pclk`` reset clears ``pready``.
     - ``make check-handshake-proof`` (one end per request), ``+test=resets``
       (``apb_reset_alone_mid_traffic``)
   * - R21
     - At a ``pclk`` of 1.25 ``clk`` periods the slave drops a request on an
       echo that the ``clk`` reset produced. The ``clk`` side, having seen a
       low bubble, becomes ready and performs the request after its transfer
       ended, and the next transfer returns its read data.
     - serious
     - The echo goes. An error end rests only on the down request of a
       ``clk`` reset that is held until the slave acknowledges it.
     - ``make check-handshake-proof``, ``+test=random`` at ``pclk_ratio``
       1.73
   * - R22
     - At a ``pclk`` up to one ``clk`` period, a request that the watch ended
       is still answered by the ``clk`` side. Its acknowledge completes the
       next transfer with the wrong data, or A takes the next transfer's
       address while it changes.
     - serious
     - The watch no longer ends a raised request.
     - ``make check-handshake-proof``, ``+test=ratio`` at ``pclk_ratio``
       0.125 (``short_rst_n_pulse_after_a_request_rises``)
   * - R23
     - In ``test_mode`` a pulse that meets no ``clk`` edge is caught by the
       synchronizer only, the held reset leaves the ready flag set, and the
       down handshake never completes. A variant performs a request after its
       transfer ended.
     - serious
     - The held reset also resets the request synchronizer, the ready flag
       and the acknowledge in ``test_mode``, and the tester keeps transfers
       eight periods of the slower clock clear of resets.
     - ``+test=resets`` (``test_mode_resets``)
   * - R24
     - In a four-state simulation with a short ``rst_n`` at power-up, the held
       reset and the down request stay unknown.
     - minor
     - Both resets are held for five periods of each clock at power-up, and
       the down request is held low while ``rst_n`` is asserted. R27
       and R31 replace this fix.
     - ``make check-fourstate``
   * - R25
     - A flag that kept the slave from raising a request after the watch
       until it had seen the ready flag fall can be set after a release that
       absorbed a second ``rst_n`` pulse, and never clears, so every access
       but ID waits.
     - serious
     - The flag goes. A request raised on values from before a ``clk``
       reset is held in the synchronizer by that reset and ends in error.
     - ``make check-handshake-proof`` (wait bound), ``+test=resets``
   * - R26
     - An acknowledge that the watch dropped rises again on a down request
       that is already over, and releases a later ``clk`` reset before the
       slave has seen it. A request raised meanwhile is performed after its
       transfer ended and the next transfer gets its read data. Found by the
       formal check.
     - serious
     - No reset drops the acknowledge. It follows the down request and the
       ready flag alone.
     - ``make check-handshake-proof`` (safety proof)
   * - R27
     - A down request withdrawn by a new ``rst_n`` pulse is still
       acknowledged, and the acknowledge in flight releases the next down
       request. Found by the formal check.
     - serious
     - The down request rises only after the synchronizer has released and
       is never withdrawn before the release.
     - ``make check-handshake-proof`` (safety proof)
   * - R28
     - The wait bound was stated too low, the worst case was misnamed, and a
       reset of one edge was missed.
     - minor
     - The bound is 48 edges of the slower clock after P0 or after ``rst_n``
       is released, derived in section 11.8 of the specification.
     - ``make check-handshake-proof`` (wait bound at three ratios),
       ``FIGURE max_wait_edges`` of every bench run
   * - R29
     - An APB master that misses a short ``presetn`` pulse keeps the
       abandoned transfer on the bus, and the slave performs it again.
     - minor
     - The specification and the integration notes require the master to be
       reset by ``presetn`` and to start no transfer before the fourth
       ``pclk`` edge after it rises.
     - Danderyd-NPML Integration Notes, section 5.4
   * - R30
     - A master that starts a transfer at the first ``pclk`` edge after a
       ``presetn`` pulse shorter than one period, before the slave has taken
       that reset, sees its write performed twice, or a read answered with
       the abandoned write's response. Found by the testbench.
     - serious
     - The master must be reset by ``presetn`` and start no transfer before
       the fourth ``pclk`` edge after it rises (specification, section 7.2).
     - The testbench's master keeps this rule in every run. The case itself
       stays outside the conditions of use and is not run in the sign-off.
   * - R31
     - Netlist simulations from random register states differ from the
       model after power-up. A down request that powers up high is
       acknowledged during the reset and is never withdrawn, so the first
       release comes one exchange earlier than from a low one, and the first
       transfers end at other edges. Found by the sign-off's gate-level runs
       of the ECO's netlists: 22 of 24 runs failed on ``apb_pready``,
       ``upd_valid`` or ``upd_target``, each from the three random starts
       and none from all ones.
     - minor
     - The down request falls on its acknowledge also while the port holds
       the reset, and the release needs a new exchange. Both resets are held
       for twelve periods of each clock at power-up, within which the
       handshake settles from any state (specification, section 7.2).
     - The sign-off's gate-level runs (three random starts and all ones),
       ``make check-handshake-proof``
   * - R32
     - A transfer started in the first ``pclk`` cycle after the power-up
       reset, with ``rst_n`` released three or more ``pclk`` periods after
       ``presetn``, ends in error without effect when the request register
       leaves the reset low, and completes after the first down request when
       it leaves it high, because an abandoned request held back every
       access. The outcome followed a power-up value, not the ports. Found by
       ``make check-powerup`` on the RTL and the netlist: 16 of 60 RTL runs
       and 9 of 27 netlist runs failed against the model, which starts the
       register unknown.
     - minor
     - An access other than ID that the watch shows in a ``clk`` reset ends
       with ``apb_pslverr`` in its first access cycle also while an abandoned
       request stands, so the first transfer ends in error whatever the
       register holds (specification, section 7.2).
     - ``make check-powerup`` and ``make check-powerup-netlist`` (three
       release orders at four and three ratios, random starts), the power-up
       runs of the testbench, ``make check-handshake-proof``


4  Review of Release 1.2
========================

The clock gates of release 1.2 change the architecture, so the change was
given for review with the specification, the interface document, the 1.1.1
RTL and the RTL patch alone, to a reviewer who had no part in it. The
reviewer read every new or changed gate against the register or SRAM behind
it and ran 1.1.1 and 1.2 side by side in a lockstep simulation of their own,
comparing every port at every edge and the saved contexts at the end, over
CONDITIONS 8 to 16, ``pclk`` ratios up to 64, random power-up states,
``test_mode``, ``clk`` resets during LOAD and SAVE and DELAY from 4 to 250.
No port differed in any run, and each of eight mutants of the gates was
caught. Glitches, timing and scan shift through stitched chains were read,
not run. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - The enable of the merge write-port gate was
       ``delta_valid & (ctrl_write ? apb_wdata[0] : ADAPT_EN)``, so it had a
       combinational input from ``pclk`` registers, the write data and,
       through the CTRL decode, the address and write flag. These are masked
       while no access runs, but a hazard of the synthesized logic at an E7
       edge with ``ADAPT_EN`` set would leave stale deltas in the write ports
       for the E8 write, and no timing check covers it.
     - warning
     - The gate opens on ``delta_valid & (ADAPT_EN | access)``, which uses
       ``clk`` registers alone and opens at every edge that the former enable
       opened (specification, section 13.2). The gates of ``ALIGN_COUNT`` and
       ``ADAPT_COUNT``, which the review found to take the register decode
       in the same way, open on their event or any access.
     - The sign-off's bench and gate-level runs on the 1.2 sources and
       netlists, the module proof of the merge, the sign-off's crossings
       and slack checks
   * - R12-2
     - The sample registers' gate takes ``smp_valid`` from its pin, so that
       input ends at a clock-gating check, whose clock arrives earlier than
       a register's next to the pin, and not at a register.
     - warning
     - The gate stays. The sign-off times the gating check of every clock
       gate, with the port's input delays, in ``func`` at SS and FF.
     - The sign-off's slack check of the 1.2 layout (setup and hold of
       the gating checks)
   * - R12-3
     - Three gates (sample registers, history read slot, merge write ports)
       stop edges at which 1.1.1 would have loaded a value that is never
       read, and the saturation flags' gate is exact only in reachable
       states. A proof that matches registers one to one between 1.1.1 and
       1.2 therefore fails, and so does a run that holds ``scan_en`` high
       without stitched chains.
     - note
     - The specification says that a gated register may hold a stale value
       that is never read (section 13.2). The proofs of 1.2 against 1.1.1
       compare the modules' outputs from equal states.
     - ``make check-eco2-formal``, the lockstep runs of this review
   * - R12-4
     - The SRAM gates and the APB response gate do not open for a reset,
       where section 7.2 said that every clock gate does. The function is
       right, because nothing behind them has a reset value.
     - note
     - Section 13.2 names the exception.
     - Reading of the specification
   * - R12-5
     - The SRAM clock pins now sit behind one gate (history) or two
       (context store), which moves their clock arrival against the
       registers that send and take their data.
     - warning
     - Each new gate is sized or buffered so that every moved clock pin
       arrives within 15 ps of its 1.1.1 arrival at SS and FF
       (section 13.4).
     - The gate stage's arrival check, the sign-off's slack check at SS
       and FF
   * - R12-6
     - The history read gate's enable is the 248-to-1 valid-line mux that
       fed ``read_enable``, and it now meets a gating check at an earlier
       clock.
     - note
     - None needed while the timing is met.
     - The sign-off's slack check of the 1.2 layout
