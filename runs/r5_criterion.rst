..
   ===========================================================================
   r5_criterion.rst : derivation and first runs of the R5 criterion
   ===========================================================================

==========================================
R5 criterion: derivation and first runs
==========================================

1 Model
=======

The review case of finding R5 was judged by a peak of at most 3 LSB on each
tap over the run, a bound that was never derived. Over 10^6 hits it failed
seeds 2 and 3 of 1.0 and seed 1 of 1.1 while the tap means stayed within about
1 LSB. The criterion that replaces it (Danderyd-NPML Specification, section
11.9) comes from a model of the case in C, ``scripts/r5_model.c``. The model
draws its own samples with the case's distributions (white samples of
``noise_scale`` 100, random decisions) and applies sections 2.3 to 2.6 with
the case's settings: four lanes on row 0 in every group, the merge, the read
of the row seven groups after its write, and the bus rounding of the taps.
It runs from a cleared row and watches the bus from the tenth group on, as
the testbench does.

The model was checked bit for bit against the 1.0 design. A copy of the
testbench outside the repository wrote every group that the review run with
seed 1 and 10^6 hits passed to stage S1, with the history before the first,
and the taps and bias of every update bus slot of row 0. The model's
``--replay`` mode took the same groups and gave the same taps and bias for
all 250,009 written groups.

2 Derivation
============

The figures of the specification come from one call, which compiles the
model (gcc -O2), runs its studies on six CPUs, one process on each, and
keeps their outputs so that the analysis can be repeated::

   python3 scripts/r5_criterion.py --build /var/cache/npml-r5/criterion --cpus 0-5

A repeat from scratch in ``/var/cache/npml-r5/criterion_check`` took
5 min 25 s and gave the same report, ``r5_criterion.txt``, which follows.

::

   rounded sample noise variance  5.500 (sample LSB^2)
   target terms c                 [-5, -3, -2, -1, 1, 2, 3, 5]
   error spread                   19.02 (2^-8)
   error correlation, lags 1-3    -0.0121  +0.0057  +0.0000
   P(e = +1) = P(e = -1)          0.0205
   least-squares predictor (LSB)  -3.08  +1.42  +0.03
   floored less rounded step      -0.500 (2^-18 per hit)
   fixed point (bus LSB)          -0.938  +0.561  -0.003   standard error +0.010  +0.008  +0.007
   stored taps / 1024             -0.939  +0.561  -0.003
   fixed point of the criterion   -0.94  +0.56  +0.00
   stationary spread (LSB)        +1.192  +1.161  +1.140
   correlation time (hits)        123541  117232  114072
   stationary bias (2^-18)        2372
     correlation at   10000 hits  +0.923  +0.919  +0.916
     correlation at   30000 hits  +0.785  +0.774  +0.769
     correlation at  100000 hits  +0.443  +0.424  +0.417
     correlation at  300000 hits  +0.087  +0.069  +0.073
   100000 hits, 60000 runs
     expected run mean            -0.300  +0.200  +0.010
     spread of the run mean       +0.636  +0.630  +0.624
     kurtosis of the run mean     +3.10  +3.10  +3.13
     mean bound                   2.75 LSB, predicted 2.1e-04 (normal law 3.9e-05), observed 7
     peak bound                   5.0 LSB, predicted 2.1e-04, observed 6; at 4.5 LSB predicted 1.7e-03, observed 75
     allowed bus values           [[-5, 4], [-4, 5], [-5, 5]]
     largest peak offset, median 90% 99% 99.9%  +2.00  +2.94  +3.94  +4.56
     false failures               10 of 60000, 95% upper limit 2.8e-04
     runs over the former 3 LSB peak bound  1.7%
   1000000 hits, 30000 runs
     expected run mean            -0.820  +0.500  +0.010
     spread of the run mean       +0.533  +0.507  +0.489
     kurtosis of the run mean     +3.11  +3.11  +3.14
     mean bound                   2.25 LSB, predicted 2.2e-04 (normal law 3.7e-05), observed 3
     peak bound                   7.0 LSB, predicted 2.1e-04, observed 1; at 6.5 LSB predicted 5.6e-04, observed 1
     allowed bus values           [[-7, 6], [-6, 7], [-7, 7]]
     largest peak offset, median 90% 99% 99.9%  +3.44  +4.06  +5.06  +6.00
     false failures               4 of 30000, 95% upper limit 3.0e-04
     runs over the former 3 LSB peak bound  62.1%
   fault_1e5, 1200 runs
     mean                         -17.88  -16.52  -16.90
     smallest mean offset         +15.57  +14.72  +14.99
     smallest peak offset         +25.06  +24.56  +25.00
     runs failing the criterion   1200
   fault_1e6, 300 runs
     mean                         -36.21  -32.56  -33.40
     smallest mean offset         +34.42  +32.13  +32.45
     smallest peak offset         +39.06  +35.56  +36.00
     runs failing the criterion   300
   latency_1        mean -0.990  +0.480  -0.111  standard error +0.032  +0.025  +0.019  bias 2373  bus values [-7, -5, -5] to [4, 5, 5]
   target_0         mean +0.000  +0.000  +0.000  standard error +0.000  +0.000  +0.000  bias 2053  bus values [-1, -1, -1] to [1, 1, 1]
   sample_bits_8    mean -3.042  +1.420  +0.025  standard error +0.015  +0.012  +0.011  bias 2175  bus values [-7, -3, -4] to [1, 6, 4]
   sample_bits_10   mean -3.391  +1.390  +0.047  standard error +0.016  +0.017  +0.014  bias 2047  bus values [-7, -3, -4] to [0, 5, 4]

The run means have slightly heavier tails than a normal law (kurtosis 3.10
to 3.14), which is why the mean bound rests on exponential tail fits. The
normal law would have given 2.55 and 2.10 LSB. The fits overstate the
failures that the model runs show at both bounds, by a factor of about 2 for
the mean and of 2 to 6 for the peak.

3 Floor-shift fault
===================

``tests/r5_floor_shift.patch`` replaces the rounded tap step of
``rtl/npml_lane.v`` and ``model/npml_model.sv`` by the floored signed step
``(sgn(w) sgn(e) |e| 2^10) >>> mu_tap``. ``make check-r5-fault`` applies it
to copies in its build folder and runs the review run with seed 1 at 10^5
and 10^6 hits. Both runs must fail the criterion with no mismatch between the
design and the model and no other failure. The runs on the 1.0 and the 1.1
sources gave the figures below (``BUILD=/var/cache/npml-r5`` and its
``eco1`` folder, ``CHECK_CPUS=0-5``).

.. table:: Floor-shift fault in the testbench (seed 1)

   ======= ===== ======================== =============================== ===========================
   Sources Hits  Mean p1, p2, p3 (LSB)    Mean offset (bound)             Peak offset (bound)
   ======= ===== ======================== =============================== ===========================
   1.0     10^5  -18.79, -16.16, -17.47   -18.49, -16.36, -17.48 (2.75)   28.06, 26.56, 28.00 (5.0)
   1.0     10^6  -35.84, -32.38, -33.56   -35.02, -32.88, -33.57 (2.25)   40.06, 37.56, 38.00 (7.0)
   1.1     10^5  -17.55, -16.82, -17.28   -17.25, -17.02, -17.29 (2.75)   28.06, 27.56, 28.00 (5.0)
   1.1     10^6  -36.15, -32.11, -33.98   -35.33, -32.61, -33.99 (2.25)   41.06, 37.56, 39.00 (7.0)
   ======= ===== ======================== =============================== ===========================

Each log ends with lines such as::

   CHECK FAILED cycle 310105 time 310104.500 ns R5 criterion: tap 1 mean offset -35.015 exceeds 2.25 LSB
   CHECK FAILED cycle 310105 time 310104.500 ns R5 criterion: tap 1 peak offset 40.06 exceeds 7.00 LSB
   R5 hits 1000000 mean -35.835 -32.375 -33.560 low -41 -37 -38 high 0 0 0 previous exceeded criterion FAIL
   PASS: r5 fault

The checks were also seen to fail on bad inputs. ``check-r5-long`` with the
faulty copies as ``BENCH_RTL`` and ``BENCH_MODEL`` failed (``criterion
failed; bench FAIL``), and ``check-r5-fault`` with a patch that adds only a
comment failed (``criterion met by the fault``), and so did a missing patch
file. A log cut before its R5 result line fails the summary (``no R5 result
line``).

4 Development runs
==================

The runs below used seeds other than the five named ones, on the working tree
of aa91894 with the changes of this record, through ``make check-r5-long``
with ``R5_SEEDS`` and ``R5_CYCLES`` set. Both criteria are given for each.
Values are the lowest and highest tap on the bus, the means are in LSB, and
the 3 LSB bound is the one that the criterion replaced.

.. table:: Review run over 10^6 hits

   ======= ==== ======================= ====================== ============ =========
   Sources Seed Mean p1, p2, p3         Values p1 / p2 / p3    3 LSB bound  Criterion
   ======= ==== ======================= ====================== ============ =========
   1.0     1    -0.077, 0.607, -0.309   -3..2 / -1..2 / -3..2  met          pass
   1.0     2    -0.473, -0.693, 1.152   -3..2 / -3..1 / -1..4  exceeded     pass
   1.0     3    -1.019, 0.954, -0.398   -4..1 / -1..3 / -3..3  exceeded     pass
   1.0     9    -1.543, 0.128, 0.101    -5..2 / -2..3 / -3..4  exceeded     pass
   1.0     10   -1.354, 0.003, 0.166    -4..1 / -2..3 / -3..4  exceeded     pass
   1.0     11   -0.751, 0.590, -0.088   -5..2 / -2..4 / -2..2  exceeded     pass
   1.0     12   -1.054, 0.907, 0.017    -4..2 / -2..3 / -2..2  exceeded     pass
   1.0     13   -1.209, 0.642, 0.238    -4..1 / -3..5 / -2..3  exceeded     pass
   1.1     1    -0.836, 0.956, -1.000   -4..1 / -2..3 / -5..3  exceeded     pass
   1.1     2    -0.798, 0.536, 0.308    -3..1 / -2..3 / -1..2  met          pass
   1.1     3    -1.948, 0.569, -0.365   -4..0 / -2..3 / -3..2  exceeded     pass
   1.1     9    -0.141, -0.083, -0.167  -3..3 / -3..2 / -4..3  exceeded     pass
   1.1     10   -0.226, 0.545, -0.561   -3..2 / -2..2 / -3..2  met          pass
   1.1     11   -0.793, 0.538, 0.855    -3..2 / -2..3 / -2..3  met          pass
   1.1     12   -0.042, 0.075, 0.405    -2..3 / -2..2 / -2..3  met          pass
   1.1     13   -1.103, 0.485, -0.602   -5..2 / -1..3 / -3..2  exceeded     pass
   ======= ==== ======================= ====================== ============ =========

Seeds 1 to 3 repeat the figures of the runs that failed the 3 LSB bound
before. The largest mean offset of these runs is -1.19 LSB (1.0, seed 2, p2)
against 2.25, and the largest peak offset 5.00 LSB (1.1, seed 1, p3)
against 7.0.

.. table:: Review run over 10^5 hits, the sign-off's default

   ======= ==== ======================= ====================== ============ =========
   Sources Seed Mean p1, p2, p3         Values p1 / p2 / p3    3 LSB bound  Criterion
   ======= ==== ======================= ====================== ============ =========
   1.0     1    -1.238, 0.305, -0.747   -3..0 / 0..1 / -2..0   met          pass
   1.0     2    -1.075, -0.307, 0.164   -2..0 / -1..1 / 0..1   met          pass
   1.0     3    -0.286, 0.310, 0.739    -2..1 / -1..1 / 0..2   met          pass
   1.1     1    0.249, -0.049, -0.542   -1..1 / -1..1 / -2..1  met          pass
   1.1     2    -0.517, 1.032, 0.272    -2..1 / 0..2 / -1..1   met          pass
   1.1     3    -0.642, -0.047, 0.161   -2..0 / -1..0 / -1..2  met          pass
   ======= ==== ======================= ====================== ============ =========

The bench check of the sign-off command (``--only bench``, Verilator) passed
15 of 15 items on the 1.0 sources with the changed testbench, and its review
run printed the figures of 1.0, seed 1 above.

5 Run times
===========

On four CPUs (``CHECK_CPUS=0-3``), compilation included, the five seeds of
``check-r5-long`` side by side took 49 s, one seed 27 s, ``check-r5-fault``
at both hit counts 33 s and at 10^5 hits alone 8 s.

6 Not run
=========

* The named seeds 4 to 8 were not run at 10^6 hits on either source set.
  They run in ``make checks`` and ``make eco1-checks``, and so in
  ``make signoff``.
* ``make checks``, ``make eco1-checks`` and the CI were not run as a whole,
  only their R5 targets, with the overrides that ``eco1-checks`` passes.
* The sign-off bench check was not run on the 1.1 sources. The 1.1 patch of
  the testbench does not touch the R5 case.
* The model was checked bit for bit against one run (1.0, seed 1).
