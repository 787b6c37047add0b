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
macros, controlled over APB3, and is placed twice in the SoC.

![Routed layout of npml](doc/images/npml_routed.png)

The picture is made by `make doc-images` from the routed database.

## Targets and results

The table gives the specification's targets against the whole sign-off run
S4 (`signoff run signoff/npml.toml --record`, SIGNOFF PASS) on commit
bdae426, the layout built from the RTL of 025efd0. Vt figures come from
`make check-vt` on the same layout.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | setup slack +42.3 ps (func), +161.6 ps (shift) | met |
| Hold at FF, 8 ps uncertainty | no violation | +9.3 ps | met |
| APB clock, asynchronous | 100 MHz | met in both modes | met |
| Decision to updated coefficient at the east port | at most 12 cycles | 10 cycles | met |
| Adaptation rate | 4 GS/s | 4.0 GS/s | met |
| Port budgets (samples 400 ps, decisions 550 ps, update bus 500 ps, APB 4 ns) | as stated | sdc check 23 of 23 | met |
| Modes | func and shift | both timed, SS/TT/FF | met |
| Full scan, clock gating | every flop | 5,133 scan flops on 16 chains | met |
| Outline | aspect 1.4, 54% start | 162.108 x 115.830 um (18,777 um²), 54.1% | met |
| Placed cells | about 50,000 | 52,400 (46,485 synthesized) | met |
| Signal layers | M1 to M7 | nothing above M7 | met |
| Static IR drop | within 2% per rail | 1.27% VDD, 1.23% VSS (8.9 mV) | met (estimate) |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 13.4%, LVT 18.4%, RVT 68.2% | met |
| Power at the sustained workload | reported | 29.5 mW | estimate |

Figures that rest on the SRAMs' typical-only Liberty views (paths into and out
of the macros, power, IR drop) are estimates.

## Status

Closed, from run S4 unless stated:

- Specification, interface and design review table in `doc/`, with the
  second review's findings R13 to R15 (reset assertion on a clock edge, the
  request synchronizer's reset value, the MAE dead band).
- RTL in `rtl/`, reference model in `model/`, self-checking testbench in `tb/`
  (eleven runs in Verilator, about 9 s together).
- The block is signed off: `make signoff` from a clean checkout of dec7658
  (run S5, 37 minutes) rebuilt the layout and the hand-off views, gave
  SIGNOFF PASS with 29 checks, `record` within 2% of `runs/signoff.csv` on
  all 20 figures, and passed every own check. Its figures equal those of S4.
- Whole sign-off run S4 on bdae426 gave SIGNOFF PASS: 28 checks passed,
  and `record` wrote `runs/signoff.csv` (see `runs/s4_reset_review.rst`).
  Coverage is 100% of lines and branches; 30 of the 30 drawn mutants and 18
  of the 20 control mutants are caught.
- CI (`.ci/run`) passed on a clean clone of 7408d1b with an empty HOME and
  the shared lock beside it: 5 passed, 0 failed, in 19 minutes.
- The project's own checks pass on the layout of S4: four-state reset run,
  reset edge run, scan shift through all 16 chains of the final netlist,
  utilization by region, Vt mix (`runs/own_checks.rst`).
- `make handoff` builds the abstract LEF, SS and FF Liberty models (each
  corner in a session of its own), SPEF, netlist, func-mode SDC, GDS and the
  Vt and IR reports into `build/npml/handoff/`; `make signoff` builds them
  too.
- RTL freeze was declared at a55e192 and reopened for the second review's
  findings (64f475c to 025efd0, `runs/README.rst`). The outline is unchanged.

Open:

- Two control mutants survive in S4: `lane[2].u_lane.s4_valid` stuck at 1
  in its reset (`rtl/npml_lane.v:88`) and `!step[0]` stuck at 0 in the context
  load (`rtl/npml_context.v:126`). Reasoning, not a proof, finds both
  equivalent (`runs/s4_reset_review.rst`); no test was found that tells them
  apart, and the design was not changed for them.
- The core reset stretch and the ready wait need a `pclk` period of 3 to 14
  `clk` periods (the specified clocks give 10). With `clk` at 25 ns a
  `rst_n` pulse of a few nanoseconds left a transfer waiting for good
  (bench run `short_core_reset` with `+clk_ns=25 +pulse_ns=1`, not in the
  sign-off list).
- The GDS holds the two SRAM types as empty cells, since the kit ships no
  layout for them. Sign-off takes them as black boxes with their LEF pins.
- The bench runs at `CONDITIONS` = 16 only, so the map-entry refusal below
  16 conditions (R10), the wrap of ADAPT_COUNT and a load of an undefined
  context are untested.
- Design review finding R5 asks for about 10^6 hits on one row; the bench's
  review run makes 10^5 to fit the time budget, and 10^6 only with
  `+r5_cycles=250000`.
- The hand-off IR report of `make handoff` rests on a vectorless activity of
  0.2 per cycle, not on the sign-off workload; the sign-off IR figure above
  is the one that the workload gives. No top level has placed the LEF or read
  the Liberty models yet.
- The deck check runs on 41 of the die's 204 windows, as the sign-off command
  samples them.
- No script of the project checks skew and insertion delay at the port
  registers: the sign-off command's clocks check holds those registers to
  its bound (9.0 ps from the mean in S4, at most 50 ps), and the flow's clock
  tree stage writes `reports/final/port_skew.rpt`.
- Hold slack sits at the flow's 10 ps margin, with no spare.

## Build and test

The project needs the machine's sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout,
Verilator, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and steps.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing: the function checks of the sign-off command (lock, design, bench, coverage, mutants) beside the flow to placement, the floorplan and scan targets check, the equivalence proof of the placed netlist against the RTL, and the early sign-off run on the placed DEF |
| `make layout` | Synthesis to GDS in `build/npml/`, with pictures |
| `make signoff` | The whole path and the hand-off views, then the whole sign-off run and the project's own checks |
| `make handoff` | Hand-off views from the final layout: LEF, SS and FF Liberty, SPEF, netlist, SDC, GDS, Vt and IR reports |
| `make checks` | The project's own checks on a built layout |

`.ci/run` installs what it needs and calls `make ci`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `rtl/macros/` holds the SRAM models |
| `model/` | Cycle-based reference model |
| `tb/`, `tests/` | Top-level testbench; four-state, reset edge and scan shift benches |
| `constraints/` | Timing constraints of the func and shift modes |
| `flow/` | Layout scripts, one per stage, and their settings |
| `tools/` | Tool commands, the synthesis script and tool versions |
| `scripts/` | The project's own checks and the CI script |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and run records |
