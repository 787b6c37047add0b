<!-- ======================================================================
     README.md : Danderyd-NPML hard macro
     ====================================================================== -->

# Danderyd-NPML

Danderyd-NPML is the noise-predictor and target adaptation engine of a disk
read channel. It takes four equalized samples and, some cycles later, the
detector's four decisions per 1.0 GHz cycle, rebuilds the ideal samples from
an adaptive monic four-tap target, whitens the errors with a three-tap noise
predictor for each data-dependent condition, and adapts every predictor row
(taps, bias, mean absolute error) and the target with sign-error LMS updates,
4 samples per cycle. Every changed row is sent to the detector's branch-metric
units on the east update bus. It is a flat ASAP7 hard macro with five SRAM
macros, controlled over APB3, and is placed twice in the chip, between the
equalizer and the detector.

![Routed layout of npml](doc/images/npml_routed.png)

The picture is made by `make doc-images` from the routed database.

## Release 1.0

Release 1.0 is commit 9a57cd7. Its release run S9 was `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of that commit with an empty build
folder: synthesis, layout, GDS and hand-off views, the whole sign-off run with
the release bars, and every own check. It gave SIGNOFF PASS with 29 checks,
`record` within the bars on all 20 figures of `runs/signoff.csv`, and every
own check passed, in 45 minutes. Later commits change only records, documents
and this README, and no input of the layout or of the sign-off. The run is
recorded in `runs/s6_release.rst`.

## Targets and results

The table gives the specification's targets against the release run S9 on
9a57cd7. Vt figures come from the hand-off Vt report of the same run.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | setup slack +42.3 ps (func), +161.6 ps (shift) | met |
| Hold at FF, 8 ps uncertainty | no violation | +9.3 ps | met |
| APB clock, asynchronous | 100 MHz | met in both modes | met |
| Decision to updated coefficient at the east port | at most 12 cycles | 10 cycles | met |
| Adaptation rate | 4 GS/s | 4.0 GS/s | met |
| Port budgets (samples 400 ps, decisions 550 ps, update bus 500 ps, APB 4 ns) | as stated | sdc check 23 of 23 | met |
| Port registers from the mean clock arrival (sign-off clocks check) | at most 50 ps | 9.0 ps | met |
| Modes | func and shift | both timed, SS/TT/FF | met |
| Full scan, clock gating | every flop | 5,133 scan flops on 16 chains | met |
| Outline | 162.108 x 115.830 um, aspect 1.4, 54% start | 18,777 um², goal passed, 57.9% final | met |
| Placed cells | about 50,000 | 52,400 (46,485 synthesized) | met |
| Signal layers | M1 to M7 | nothing above M7 | met |
| Static IR drop | within 2% per rail | 1.27% VDD, 1.23% VSS (8.9 mV) | met (estimate) |
| Vt mix by cell count | SLVT at most 28%, RVT at least 35% | SLVT 13.4%, LVT 18.4%, RVT 68.2% (by area 10.7%, 17.3%, 72.0%) | met |
| Power at the sustained workload | reported | 29.5 mW | estimate |
| Line and branch coverage, mutants | sign-off bars | 100%, 100%; 30 of 30 and 18 of 20 control mutants caught | met |

Figures that rest on the SRAMs' typical-only Liberty views (paths into and out
of the macros, power, IR drop) are estimates.

## Hand-off

`make handoff` builds the views that chip integration takes into
`build/npml/handoff/`: the abstract LEF (with `SYMMETRY X`, so the second copy
can be placed in MX), SS and FF Liberty models, SPEF, netlist, func-mode SDC,
GDS, and the Vt and IR reports. `make check-views` places two copies from the
views in a top, R0 and MX, and times every port group against flat timing of
the final layout at SS and FF (`runs/c4_views.rst`). `doc/integration.rst`
gives placement, pins, power, clocks and resets, port budgets, scan and the
views, and says what each view does not model.

## Status

Closed:

- Outline goal: the locked limits hold the die area fixed at RTL freeze, and
  every run since S6 passes it. `runs/signoff.csv` holds the figures of the
  whole sign-off run S7 (`runs/s6_release.rst`).
- Timing exceptions: each of the eight exceptions of the constraints (10 as
  the sign-off command counts them) is listed with the endpoints that it
  covers in func and shift and its reason. The func reset bound was narrowed
  from 9 to 6 endpoints, the synchronizer clear pins
  (`runs/c1_timing_closure.rst`, runs C1 to C1-S).
- Worst paths of every group and the clock insertion delay and port-register
  skew of `clk` and `pclk` at SS and FF, read by the sign-off's timer on the
  final layout (run C1-S on d75b8b2, the S6 layout).
- Post-route repair stage `flow/eco.tcl` in `make layout`. On the final
  layout it found nothing to repair; on a layout made to miss it repaired
  setup from -107.7 to +8.4 ps and hold from -7.6 to +10.2 ps with no router
  violation (`runs/c2_eco_stage.rst`, runs C2 and C2-T).
- Test gaps: the bench at `CONDITIONS` = 8 with the refusal of map entries
  at or beyond the condition count (R10), the ADAPT_COUNT wrap and a load of
  a context never saved, with their outcomes settled in
  `doc/interface.rst`, and R5 over 10^6 hits, as own checks
  (`runs/own_checks.rst`).
- Mutant 95 (`!step[0]` in the context load) is proved equivalent from the
  reset state by k-induction (`make check-mutant-proofs`, run C3).
- Hand-off views: the LEF and the SS and FF models are placed twice, R0 and
  MX, and timed in a top; every port group agrees with flat timing of the
  final layout within 3 ps and with the sign-off within 1.51 ps but one
  (`runs/c4_views.rst`, run C4). The hand-off SPEF is the sign-off's
  extraction, the IR report comes from the workload, and the Vt report
  gives count and area.
- Integration notes in `doc/integration.rst`.
- CI (`.ci/run`) passed on a clean clone of d75b8b2 with an empty HOME and
  the shared lock beside it: 7 passed, 0 failed, in 18 minutes.

Open or estimated:

- Mutant 91 (`lane[2].u_lane.s4_valid` stuck at 1 in the logic of
  `s5_valid`, `rtl/npml_lane.v:88`) survives. It changes an output only
  while `scan_en` is high: `make check-mutant-91-scan` finds a difference in
  all 6 runs with `scan_en` raised and none in 6 runs of 20,000 cycles with it
  low. That is evidence, not a proof, and no bench case can reach it,
  because the bench also runs on the netlist, where `scan_en` shifts the
  chains. The proof of mutant 95 starts from the reset state only.
- R5 over 10^6 hits meets its 3 LSB peak bound with seed 1 only. Seeds 2
  and 3 give a peak of 4 LSB, while the mean of every tap stays within
  1.2 LSB of its optimum; the criterion is not settled.
- The core reset stretch and the ready wait need a `pclk` period of 3 to 14
  `clk` periods (the specified clocks give 10). With `clk` at 25 ns a
  `rst_n` pulse of a few nanoseconds left a transfer waiting for good.
- The `busy` run is left out of the eight-condition check, whose commands end
  before the run's accesses reach them.
- A LOAD of a context that was never saved can send a negative MAE to the
  detector. The interface calls that data undefined, and firmware must save
  a context before loading it.
- The reset bound keeps its full extent in shift (2,929 endpoints), because
  the interface sets 1.0 ns on the resets in every mode.
- `make timing-record` reads func only: in shift the clock gates pass no
  clock edge to the plain timer, and the shift figures of the record come
  from the sign-off reports of S7.
- The hand-off IR report gives 1.37% VDD and 1.36% VSS at the same power,
  about 8% above the sign-off's analysis; the difference was not traced. The
  SPEF is made by OpenROAD, since the layout tool's extraction read 8.8% more
  capacitance than the sign-off's (`tools/README.rst`). No top router has
  routed to the LEF, and no top has merged the GDS.
- The GDS holds the SRAMs as empty cells, and figures that rest on their
  typical-only views (SRAM paths, power, IR drop) are estimates.
- The DRC deck runs on 41 of the die's 204 windows, as the sign-off command
  samples them.
- Hold slack (+9.3 ps) sits at the flow's 10 ps margin.
- The limits give `clk` and `pclk` BUFx4 drivers where the plan names BUFx2.
  The requirements name no clock driver, so no pending row was made.

## Build and test

The project needs the machine's sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout,
Verilator, Yosys with SymbiYosys and Yices, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions and steps.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: the function checks of the sign-off command (lock, design, bench, coverage, mutants) beside the flow to placement, the floorplan and scan targets check, the equivalence proof of the placed netlist against the RTL, the early sign-off run on the placed DEF, the bench at eight conditions, the counter wrap, R5 over 10^6 hits and the mutant proofs |
| `make layout` | Synthesis to GDS in `build/npml/`, with the post-route repair stage and pictures |
| `make signoff` | The whole path and the hand-off views, then the whole sign-off run, the project's own checks, the views check and the mutant proofs; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | Hand-off views from the final layout |
| `make checks` | The project's own checks on a built layout |
| `make check-views` | The hand-off views placed twice and timed in a top |
| `make check-mutant-proofs check-mutant-91-scan` | The equivalence proof of mutant 95 and the comparison of mutant 91 |
| `make timing-record` | Worst paths, clock latency and exception coverage of the final layout |
| `make port-loads` | The input load table of the integration notes |

`.ci/run` installs what it needs and calls `make ci`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/macros/` holds the SRAM models |
| `model/` | Cycle-based reference model |
| `tb/`, `tests/` | Top-level testbench; four-state, reset edge, scan shift, eight-condition, counter wrap and mutant comparison benches; `tests/formal/` the mutant proof |
| `constraints/` | Timing constraints of the func and shift modes |
| `flow/` | Layout scripts, one per stage, the hand-off views and their settings |
| `tools/` | Tool commands and options, the synthesis script and tool versions |
| `scripts/` | The project's own checks, records and the CI script |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and run records |
