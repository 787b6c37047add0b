..
   ===========================================================================
   f1_test_mode_proof.rst : test mode in the formal check of the handshake
   ===========================================================================

==================================================
F1: test mode in the formal check of the handshake
==================================================

1 Test mode and the handshake
=============================

In ``test_mode`` each of the three reset synchronizers of release 1.1 passes
its port through the bypass cells of ``npml_reset_sync.v``. The ``clk`` reset
is then the ``rst_n`` port, and the ``pclk`` reset and the watch are the
``presetn`` and ``rst_n`` ports. The synchronizer of ``rst_n`` in ``clk`` and
its down request and held reset still run as in ``func``, so the ``clk``
reset ends with the port while the exchange is still open. Only the held
reset keeps the request synchronizer, the ready flag and the acknowledge in
reset until the exchange ends (``handshake_reset = reset | reset_held`` in
``npml_regs.v``). The bypass therefore reaches the handshake, and the
formal check had held ``test_mode`` low (E2, section 2).

2 Model
=======

The bench of E2 is kept, with the two clocks as free enables of one global
clock, the resets free, every crossing free to resolve one step late, both
resets held at power-up and a master that holds its transfer until
``apb_pready``. Test mode adds the items below.

.. table:: Test mode in the bench

   ===========================  ======================================================
   Item                         Model
   ===========================  ======================================================
   ``test_mode``                free in the first step, then held for the whole trace
                                (``-D TEST_MODE``)
   ``scan_en``                  low, as in capture
   ``presetn`` in test mode     held low until a ``pclk`` edge has sampled it
                                (``-D TEST_HOLD``, an assumption)
   ``rst_n`` in test mode       any width, no hold assumed
   APB after a reset            transfers may start at once, no quiet time assumed
   port resets                  each flop of a domain takes the port at the same edge
   covers                       reached with ``test_mode`` high only
   ===========================  ======================================================

A chip sets ``test_mode`` for a test, so it is held for a trace. Changing it
while the block runs switches each reset net between its port and its
synchronizer, which the specification does not allow, and is not modelled.
Scan shift is left out. In shift the flops form scan chains that the RTL
does not contain, and the properties of the handshake do not apply to them.
In capture ``scan_en`` only opens the clock gates of registers outside the
handshake.

The specification asks the tester in test mode to hold each reset for at
least one period of each clock and to start no APB transfer within eight
periods of the slower clock after either reset ends (section 7.2). Of these
the proof needs only the hold of ``presetn``, weakened to one sampling
``pclk`` edge. Without it a ``presetn`` pulse that no ``pclk`` edge samples
cancels the master's transfer, and the slave goes on to serve the request
that it had raised for it. The first run without any tester assumption
failed in this way, with ``apb_pready`` rising at step 67 with no transfer
open.

3 Results
=========

All runs below were made by ``make -j3 check-handshake-proof`` with
``HANDSHAKE_CPUS=10-12``, three runs side by side on those cores, on commit
aa91894 with the bench and make file of this record, in a build folder of
its own. The target passed in 13 min 40 s. The first six runs are those of
E2 and keep their verdicts.

.. table:: Formal check of the handshake with test mode, run F1

   ===================================================  =========  ==============  ==========
   Check                                                Engine     Result          Time
   ===================================================  =========  ==============  ==========
   safety, any interleaving, ``test_mode`` low          PDR        proved          362 s
   1.0 drop of a request at a ``pclk`` reset            PDR        fails, as due   66 s
   every end reached (five covers)                      BMC        reached         148 s
   48-edge bound, half periods 1:1                      PDR        proved          60 s
   48-edge bound, half periods 1:3                      PDR        proved          285 s
   48-edge bound, half periods 3:1                      PDR        proved          285 s
   safety, any interleaving, ``test_mode`` free         PDR        proved          819 s
   handshake reset without the held reset, test mode    PDR        fails, as due   74 s
   every end reached in test mode (six covers)          BMC        reached         152 s
   ===================================================  =========  ==============  ==========

The times are wall clock, from ``time.txt`` of each run. The safety proof with
``test_mode`` low took 253 s alone in E2 and 362 s here beside two other
runs. Each run has the limit of 1,800 s, and a run that it ends, that leaves
no status or that PDR leaves undecided fails the target and is named so. A
run of the target with a limit of 20 s reported every run as timed out and
ended with ``FAIL: handshake proof``.

The mutation ``handshake_reset = reset`` in ``npml_regs.v`` fails on the
qualified data at step 64: with only the port resetting the handshake, the
ready flag rose while the ``clk`` side was still held for its exchange, the
slave raised a request, dropped it on the down request and raised the next,
and the ``clk`` side, which still saw the first one, could take it with the
second one's address. With ``test_mode`` low the ``clk`` reset contains the
held reset, so the mutation changes nothing there. A run of it with
``test_mode`` low, on an earlier version of the bench with the same model
for that case, was proved in 325 s, so the proof with ``test_mode`` low
could not catch it.

The six test mode covers are the five ends of E2 and a transfer that ends
without error after a ``rst_n`` pulse that followed power-up. All were
reached by step 68 of 100. The engine log lists six, and the summary of
``sby.log`` names five of them.

Earlier versions of the bench gave the following. The proof that also assumed
the hold of ``rst_n`` and the eight periods of quiet took 737 s, with the hold
of ``rst_n`` alone 727 s, and with the hold of ``presetn`` alone 1,035 s on a
core of its own.

4 Not checked
=============

* The 48-edge bound is not proved in test mode.
* ``test_mode`` changing during a trace, and scan shift, are not modelled.
* In test mode the ports feed the reset nets without the hold flops, and the
  model lets every flop of a domain take a port change at the same edge. A
  port that changes inside the setup window of some of them is the tester's
  timing, which is not checked here.
* The check runs the RTL with logic models of the bypass cells, not a
  netlist.
