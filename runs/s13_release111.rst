..
   ===========================================================================
   s13_release111.rst : release 1.1.1, its sign-off and release runs
   ===========================================================================

========================================
S13 to S15: release 1.1.1
========================================

1 Changes
=========

Release 1.1.1 is release 1.1 with the items below. The 1.0 sources, scripts
and layout are unchanged. The 1.1 layout changed once, for fix R32.

.. table:: Changes of release 1.1.1

   ====================================  ==========  =================================================
   Item                                  Commit      Record
   ====================================  ==========  =================================================
   R5 criterion, its runs and its fault  934994f     ``runs/r5_criterion.rst``, specification 11.9
   ``test_mode`` in the handshake proof  43d0072     ``runs/f1_test_mode_proof.rst``
   hand-off IR against the sign-off      d2ad341     ``runs/i1_ir_trace.rst``, integration notes 4.2
   first transfer after power-up         4deea1f     ``runs/p1_powerup.rst``
   fix R32 and the ECO stage run again   c3e42a7     ``runs/p1_powerup.rst``, design review R32
   ``FLOW_HOME`` and ``PDK_ROOT`` check  4700623     section 5
   layout digests in ``make signoff``    4700623     section 4
   wait bound at 1:3, its limit          4883a3e     ``runs/h1_wait_bound.rst``
   handshake proof beside the layouts    0968eef     section 7
   ====================================  ==========  =================================================

2 Sign-off of the rebuilt 1.1 layout (S13)
==========================================

S13 was ``signoff run signoff/npml_eco1.toml -j 8 --record`` on the 1.1 layout
that ``make eco1`` built at c3e42a7, pinned to eight cores. It renewed the
figures of ``npml_eco1`` in ``runs/signoff.csv``.

S13 passed in 75 minutes, on a machine shared with CI and other runs::

   PASS  frozen       5 of 5 items passed, 399 s
   PASS  slack        42 of 42 items passed, 416 s
   PASS  bench        16 of 16 items passed, 3829 s
   PASS  coverage     3 of 3 items passed, 3840 s
   PASS  mutants      2 of 2 items passed, 4426 s
   PASS  ir           2 of 2 items passed, 4507 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS npml_eco1: 30 passed; not applicable: antenna, levels, faults, record

The figures are compared with those of S12, the sign-off of the 1.1 layout
before the fix, below.

.. table:: S13 against S12

   ==============================  ===================  ===================
   Figure                          S12 (342fce1)        S13 (c3e42a7)
   ==============================  ===================  ===================
   setup slack, func SS            +41.4 ps             +41.8 ps
   setup slack, shift SS           +145.6 ps            +143.3 ps
   hold slack, FF                  +7.9 ps              +9.3 ps
   cells added, removed, moved     382, 269, 0          381, 269, 0
   size goal of cells added        at most 493          at most 498
   placed cells                    52,513               52,512
   synthesized cells               46,294               46,758
   wire length                     428,323 um           428,252 um
   power at the workload           30.43 mW             30.43 mW
   static IR drop VDD, VSS         1.27%, 1.23%         1.27%, 1.23%
   port-register skew, clk SS      8.8 ps               9.0 ps
   lines, branches                 100%, 100%           100%, 100%
   mutants, control mutants        30 of 30, 18 of 20   30 of 30, 18 of 20
   gate-level runs                 24 of 24             24 of 24
   ==============================  ===================  ===================

The gate-level runs now include the first transfer after power-up in six of
the twelve bench runs, each from three random register starts and all ones
on the synthesized and the final netlist. The longest wait of a first
transfer after power-up was 18 edges of the slower clock, and the longest
wait of any transfer 23 edges, against 48. The record check was not applied,
because ``--record`` renewed ``runs/signoff.csv`` from this run (0f1d008).

3 Release run (S14)
===================

S14 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 0f1d008
with an empty build folder, an empty HOME and no environment but ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``QT_QPA_PLATFORM``. It ran 109 minutes and
ended with exit status 2. The sign-off runs of both configurations passed
with the release bars::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS npml: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS npml_eco1: 31 passed; not applicable: antenna, levels, faults

Both views checks (``PASS: views``), the mutant proofs (``PASS: mutant
proofs``, ``PASS: mutant 91 differs only with scan_en``) and the layout
digests passed. Both final DEFs were byte-identical to the record, and both
GDS files equal to it with their dates cleared::

   npml.def        pass: byte-identical
   npml.gds        pass: same content, other dates
   npml_eco1.def   pass: byte-identical
   npml_eco1.gds   pass: same content, other dates
   PASS: layout digests

The four groups of own checks did not run. The recipe named each group's
goals as ``$(SIGNOFF_GROUP_$$group)``, which make expands to an empty
variable before the shell sees the loop, so each group started make without
a goal. The four makes built the default placement target side by side in
the 1.0 build folder, where their stamps raced (``mv: cannot stat
'build/npml/synth/npml.sum.new'``), and two of them failed::

   ==== checks
   make[1]: *** [flow/flow.mk:84: build/npml/place_global.sum] Error 1
   FAIL: checks
   ==== handshake
   make[1]: *** [flow/flow.mk:43: build/npml/synth/npml.sum] Error 1
   FAIL: handshake

The placement target writes nothing that the final layouts, their views or
their digests read, and the digests above were taken after it. Commit
4d151ca expands the goals in make. The four groups were then run by hand in
the same clone and build folder, with the commands of the fixed recipe and
the same cores (S14-C). Their results are below.

.. table:: Own checks of S14-C

   ====================================  ==========================================================
   Group                                 Result
   ====================================  ==========================================================
   ``checks`` on the 1.0 layout          all nine pass: four-state, reset edge, scan (16 chains),
                                         utilization 57.6%, Vt mix, eight conditions, counter
                                         wrap, R5 long, R5 fault
   ``eco1-checks`` on the 1.1 layout     all nine pass: the same, scan 5,134 flops on 16 chains,
                                         utilization 57.7%, SLVT 13.6%, RVT 68.0%
   ``check-powerup`` (1.1 RTL)           60 runs pass
   ``check-powerup-netlist``             27 runs pass on the 1.1 final netlist
   ``check-handshake-proof``             FAIL: every run as due but the wait bound at half
                                         periods 1:3, which timed out after 1,800 s
   ====================================  ==========================================================

The handshake proof printed::

   safety proof: PASS 0 552
   1.0 drop: FAIL 2 101
   reach: PASS 0 211
   wait bound at half periods 1_1: PASS 0 218
   wait bound at half periods 1_3: timed out after 1800 s
   wait bound at half periods 3_1: PASS 0 431
   safety proof in test mode: PASS 0 866
   held reset off the handshake in test mode: FAIL 2 75
   reach in test mode: PASS 0 160
   FAIL: handshake proof

The bound at 1:3 was proved in 285 s on the 1.1 RTL before fix R32 (F1) and
has not been decided since. The run after the fix in P1 timed out the same
way. It stays a listed miss: the bench's longest waits stay within the bound
at every ratio, but the proof at that ratio is undecided.

The R5 runs of the named seeds gave the figures below, in bus LSB, on the
1.0 and the 1.1 sources. Every run meets the criterion of the specification,
section 11.9. The former bound of 3 LSB on the peak of ``|v_i|`` is reported
beside it and fails nothing.

.. table:: R5 over 10^6 hits, seeds 4 to 8 (S14-C)

   =======  ====  ========================  =======================  ==========  =========
   Sources  Seed  Mean of p1, p2, p3        Values of p1 / p2 / p3   3 LSB peak  Criterion
   =======  ====  ========================  =======================  ==========  =========
   1.0      4     -1.033, +0.516, -0.129    -3..1 / -1..3 / -2..2    met         pass
   1.0      5     -1.896, +0.435, -0.428    -5..0 / -2..3 / -4..3    exceeded    pass
   1.0      6     -0.521, +0.315, +0.232    -3..2 / -3..3 / -2..2    met         pass
   1.0      7     -0.812, +0.450, +0.025    -4..2 / -2..4 / -2..3    exceeded    pass
   1.0      8     -1.279, +1.655, -0.282    -5..1 / -1..4 / -2..2    exceeded    pass
   1.1      4     -0.304, +0.417, -0.220    -2..2 / -2..3 / -4..2    exceeded    pass
   1.1      5     -0.216, +0.333, -0.391    -4..3 / -2..3 / -2..2    exceeded    pass
   1.1      6     -0.327, +0.674, +0.360    -2..2 / -2..3 / -2..3    met         pass
   1.1      7     -1.124, +0.215, +0.380    -4..1 / -3..3 / -1..3    exceeded    pass
   1.1      8     -0.682, +0.809, +0.582    -2..1 / -2..3 / -1..2    met         pass
   =======  ====  ========================  =======================  ==========  =========

The floor-shift fault of finding R5 failed the criterion on both source sets
at 10^5 and 10^6 hits, which is the pass of ``check-r5-fault``:

.. table:: Floor-shift fault, seed 1 (S14-C)

   =======  =========  ============================  =========
   Sources  Hits       Mean of p1, p2, p3            Criterion
   =======  =========  ============================  =========
   1.0      10^5       -18.793, -16.164, -17.473     fails
   1.0      10^6       -35.835, -32.375, -33.560     fails
   1.1      10^5       -17.551, -16.823, -17.279     fails
   1.1      10^6       -36.147, -32.111, -33.983     fails
   =======  =========  ============================  =========

4 Layout digests
================

``make signoff`` ends with ``make check-layout-digests``, which compares the
final DEF and GDS of both layouts with ``runs/layout_digests.txt``
(``scripts/layout_digest.py``). A GDS stream stamps the time of its writing
into every library and structure header, so two streams of one layout differ
there. Each GDS is therefore compared by a second digest with those dates
cleared, and each DEF by its sha256. The record holds the 1.0 layout as the
release run S11 of 8298f72 built it, and the 1.1 layout as ``make eco1``
built it at c3e42a7 after fix R32. The digests of S11 are listed below. Its
1.0 GDS has the sha256 ``e55edc2a...`` and the same content digest as the
1.0 GDS of the record.

.. table:: Final DEF and GDS of S11 (8298f72)

   ==============  ================================================================  ================================================================
   File            sha256                                                            sha256 with the GDS dates cleared
   ==============  ================================================================  ================================================================
   1.0 DEF         50774897b58befb2e0215ce9f6b043d4dbfe419c2078bdd2ee69347819db7ad3  same
   1.0 GDS         e55edc2a5cabf31b7e98ab204c7000724e5db09367f9ab873423073204340dde  e2c94920a8c5ba7521b920c26d2a016aa954d7f901bd8fb35f170494a996dfc4
   1.1 DEF         c98c1b538a86930f3c6e43b3daf0528d1ef3b3c6d3254b2de2d1d0deb64333ba  same
   1.1 GDS         ad7decfffbce7b964204116b50a0b0c7946b646e41b1d018332eeeab2fd2b6f3  3cc0728787bfbe8b5c76f2e1d979813f240c1173654d3dfd0616ae5bb48ca650
   ==============  ================================================================  ================================================================

The check was seen to fail on bad inputs: a copy of the 1.0 DEF with one
corner of the die area moved by one unit, a copy of the 1.0 GDS with one
coordinate moved by one unit, and a GDS cut in half each failed
(``content differs from 50774897b58befb2...``, ``content differs from
e2c94920a8c5ba75...``, ``broken record at byte 39950930``), and the script
exited 1.

5 Kit and flow locations
========================

``make`` now stops at once when ``FLOW_HOME`` or ``PDK_ROOT`` is unset or
does not hold the kit, where a shell without ``FLOW_HOME`` used to fail in
synthesis on a Liberty path without its platform folder. The three cases
were run with ``make layout``::

   Makefile:14: *** FLOW_HOME is not set: point it to the flow folder that holds platforms/asap7.  Stop.
   Makefile:20: *** PDK_ROOT is not set: point it to the folder that holds the asap7 kit.  Stop.
   Makefile:17: *** FLOW_HOME is /opt/orfs, which has no platforms/asap7.  Stop.

6 CI
====

``.ci/run`` ran in a clean clone of 4bf86a3 with an empty build folder, an
empty HOME and no other environment than ``PATH``, while S13 shared the
machine. It passed in 23 min 14 s, 8 passed, 0 failed::

   PASS  flow (124 s)
   PASS  check-floorplan (16 s)
   PASS  equivalence (38 s)
   PASS  early (328 s)
   PASS  bench-checks (77 s)
   PASS  mutant-proofs (78 s)
   PASS  function
   PASS  function-eco1
   ci: 8 passed, 0 failed

The bench checks now run the R5 criterion with seed 4 over 10^6 hits and
the floor-shift fault at 10^5 hits, in 77 s. The commits after 4bf86a3 change
records, the run table, documents and the README only.

7 Release run (S15)
===================

Run H1 proved the wait bound at half periods 1:3 in 5,085 s
(``runs/h1_wait_bound.rst``). Commit 4883a3e gives the wait runs a limit of
10,800 s, and 0968eef starts the handshake proof first in ``make signoff``,
on cores 9 to 11 beside the two layouts, so that its long run does not follow
the sign-off runs. The other groups still follow them, with the goals that
4d151ca gave them.

S15 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of fd1e7b3
with an empty build folder, an empty HOME and no environment but ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``QT_QPA_PLATFORM``. It ran 6,296 s (105
minutes) and exited 0. Its log gave, in order::

   ==== handshake
   safety proof: PASS 0 245
   1.0 drop: FAIL 2 66
   reach: PASS 0 136
   wait bound at half periods 1_1: PASS 0 679
   wait bound at half periods 1_3: PASS 0 2982
   wait bound at half periods 3_1: PASS 0 403
   safety proof in test mode: PASS 0 1244
   held reset off the handshake in test mode: FAIL 2 80
   reach in test mode: PASS 0 123
   PASS: handshake proof
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS npml: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS npml_eco1: 31 passed; not applicable: antenna, levels, faults
   ==== checks
   PASS: fourstate, 4 runs
   PASS: reset edge
   PASS: scan, build/npml/final/npml.v
   PASS: utilization
   PASS: vt mix
   PASS: conditions 8
   PASS: counter wrap
   PASS: r5 long
   PASS: r5 fault
   ==== eco1-checks
   (the same nine lines, the scan on build/npml_eco1/final/npml.v)
   ==== powerup
   PASS: powerup rtl, 60 runs
   PASS: powerup netlist build/npml_eco1/final/npml.v, 27 runs
   PASS: views
   PASS: views
   PASS: mutant proofs
   PASS: mutant 91 differs only with scan_en
   npml.def        pass: byte-identical
   npml.gds        pass: same content, other dates
   npml_eco1.def   pass: byte-identical
   npml_eco1.gds   pass: same content, other dates
   PASS: layout digests

The wait bound at 1:3 was proved in 3,078 s by the engine's clock (2,982 s
of process time, the figure that the check prints), against 5,084 s in H1-P
with the same model, since the engine's passes end on time budgets (H1,
section 2). The sign-off figures equal those of S14 and of the table in the
README: for 1.1.1 setup +41.8 ps (func, SS), hold +9.3 ps (FF), 46,758
synthesized cells, power 30.43 mW, longest bench wait 11 edges in the
sign-off's run at ratio 10; for 1.0 setup +42.3 ps, hold +9.3 ps, 46,485
synthesized cells, 29.50 mW. The own checks gave the figures of S14-C: scan
5,133 flops (1.0) and 5,134 (1.1.1) on 16 chains, utilization 57.6% and
57.7%, SLVT 13.4% and 13.6% of cells, RVT 68.2% and 68.0%, and the R5 runs
of seeds 4 to 8 on both source sets the values of the table in section 3,
all meeting the criterion, with the floor-shift fault caught at 10^5 and
10^6 hits. Both final DEFs have the sha256 of the record
(``50774897b58befb2...`` for 1.0, ``dfb0705c04ff0b64...`` for 1.1.1), and
both GDS files its content digests (``e2c94920a8c5ba75...``,
``d7de026be75c8e94...``).

Release 1.1.1 is commit fd1e7b3. Its layouts are those of 0f1d008, the
commit of S14.

``.ci/run`` then ran in a clean clone of fd1e7b3 with an empty build folder,
an empty HOME and no other environment than ``PATH``, alone on the machine.
It passed in 19 min 25 s, 8 passed, 0 failed::

   PASS  flow (92 s)
   PASS  check-floorplan (10 s)
   PASS  equivalence (25 s)
   PASS  early (289 s)
   PASS  bench-checks (81 s)
   PASS  mutant-proofs (74 s)
   PASS  function
   PASS  function-eco1
   ci: 8 passed, 0 failed

8 Not checked
=============

* The whole ``make signoff`` passed once from a clean checkout (S15). Its
  wait run at half periods 1:3 depends on the machine's load for its run
  time; a more loaded machine than in H1-P and S15 can reach the limit of
  10,800 s, which fails the check.
* In S14 the four groups built the 1.0 placement side by side in the release
  build folder. The final layouts, views and digests were not affected, but
  the build folder's placement stages are not those of a single run.
* The bench's check that ``apb_pready`` is low while ``presetn`` is asserted
  is stricter than the specification in the first ``pclk`` edges after a
  power-up from random register values; it failed one of 200 random
  Verilator starts of the 1.1 RTL (``runs/p1_powerup.rst``) and was not
  changed.
* The 48-edge bound is proved at half periods 1:1, 1:3 and 3:1, with
  ``test_mode`` low only. The first transfer after power-up has no formal
  property of its own, and the band of ``rst_n`` releases under three
  ``pclk`` periods after ``presetn`` was not run.
* R32 and its fix were found and checked by the power-up runs, the
  sign-off's gate-level runs and the formal check, not by a review round.
