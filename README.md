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

<img src="doc/images/npml_routed.png" alt="Routed layout of npml" width="420">

The picture is the routed 1.0 layout, which the ECOs of 1.1 and 1.2 keep
(`make doc-images`).

## Releases

| Release | Commit | Run | What changed | Chip |
|---|---|---|---|---|
| 1.2 | not released | E3-S of 107b8ef (sign-off OPEN) | clock gates on the SRAMs, on idle registers and on the merge write ports while `ADAPT_EN` is clear, as an ECO on the routed 1.1.1 layout; function unchanged | no, open items |
| 1.1.1 | fd1e7b3 | S15 | fix R32 of the first transfer after power-up | yes |
| 1.1 | 8298f72 | S11 | reset handshake for any clock ratio from 1/8 to 64 | no |
| 1.0 | 9a57cd7 | S9 | first release, clock ratio 3 to 14 | no |

Each release after 1.0 is an ECO on the routed layout before it. `make`
rebuilds every layout from committed files, byte for byte against
`runs/layout_digests.txt` (GDS with its write dates cleared). The history of each release and the
items it closed are in `runs/history.rst`, and the run records in `runs/`.

## Targets and results

The table gives the specification's targets against the whole sign-off run
E3-S of the 1.2 layout and the release run S15 of 1.1.1 (commit fd1e7b3).
The 1.2 figures come from run E3-S of commit 107b8ef and the power runs of
the same layout (`runs/e3_eco2.rst`); power is measured at TT without the
7 mW of macro power that the limits assume (Danderyd-NPML Specification,
section 13).

| Target | Specification | 1.2 (E3-S) | 1.1.1 (S15) | Status (1.2) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, no loss against 1.1.1 | setup slack +41.64 ps (func), +143.91 ps (shift) | +41.84 ps, +143.3 ps | met, but func setup 0.20 ps below 1.1.1 (open) |
| Hold at FF, 8 ps uncertainty | no violation, no loss | +9.87 ps | +9.35 ps | met |
| APB clock, asynchronous, clock ratio | 100 MHz, pclk period from 1/8 to 64 clk periods | met in both modes, bench ratios 0.125 to 64 | the same | met |
| Decision to updated coefficient, adaptation rate | at most 12 cycles, 4 GS/s | 10 cycles, 4.0 GS/s | 10 cycles, 4.0 GS/s | met |
| Port registers from the mean clock arrival | at most 50 ps | clocks check passed; 15.4 ps at SS in the gate stage's timing | 9.0 ps | met |
| New clock gates, sink arrival | within 15 ps of 1.1.1 at SS and FF | at most 12.1 ps, transition at most 56.5 ps | -- | met |
| Full scan, Vt mix | every flop on 16 chains; SLVT at most 28%, RVT at least 35% | 5,134 flops shifted on 16 chains; SLVT 13.6%, RVT 68.0% | 5,134; 13.6%, 68.0% | met |
| Outline, signal layers | 162.108 x 115.830 um, M1 to M7 | unchanged (frozen check) | 18,777 um² | met |
| Power, adapting | at most 28.473 mW | 28.575 mW | 28.607 mW | missed (open) |
| Power, tracking | at most 20.645 mW | 19.756 mW | 23.839 mW | met |
| Power, idle | at most 2.437 mW, only the registers the specification keeps clocked | 2.438 mW, 120 flops clocked without a reason | 8.046 mW | missed (open) |
| Power, clocks stopped | at most 0.786 mW at TT, SS leakage at most 0.956 mW | 0.785 mW, SS 0.960 mW | 0.785 mW, 0.956 mW | TT met, SS missed (open) |

Figures that rest on the SRAMs' typical-only views (SRAM paths, power, IR
drop) are estimates.

## Open items

- Release 1.2 is not released. Its sign-off run E3-S ended FAIL on the
  goals of adapting power (35.572 mW, goal 35.469 mW), func setup 0.20 ps
  below 1.1.1 and three resized cells that the frozen table had not
  counted, and on `record`, which had no row of the configuration yet. The
  table and the record rows were made after the run, which must be run
  again; the first two goals stand in `signoff/pending`. The power
  recovery stage keeps no database on the gated layout, so the 1.2 layout
  has none (`runs/e3_eco2.rst`, section 5).
- Own checks of 1.2 with misses, listed in `signoff/pending`: idle power and
  the 120 flops clocked in idle without a reason, and the cells' SS leakage
  with the clocks stopped.
- The release run of `make signoff SIGNOFF_FLAGS=--release` for three
  layouts has not been made; 1.1.1 stays the release that the chip takes.
- The handshake proof's wait run at half periods 1:3 takes PDR 50 to 85
  minutes of one core, and its time depends on the load of its cores, so
  `make signoff` keeps CPUs 9 to 14 for the two handshake proofs.
- The items that stood open at release 1.1.1 still stand
  (`runs/history.rst`, section 3).

## Build and test

The project needs the machine's sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout,
Verilator, Yosys with SymbiYosys and Yices, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their
versions and steps. Only SIGNOFF PASS of `signoff` is signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing (below) |
| `make signoff` | The three layouts with their hand-off views, the whole sign-off run of each, every own check of each, the power-up runs, both handshake proofs, the 1.2 module proofs, the power of each mode of 1.2 against its targets, the views checks, the mutant proofs and the layout digests; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make layout`, `make eco1`, `make eco2` | The 1.0 layout in `build/npml/`, the 1.1.1 ECO in `build/npml_eco1/` and the 1.2 ECO in `build/npml_eco2/` |
| `make handoff eco1-handoff eco2-handoff` | Hand-off views of each layout |
| `make check-views eco1-check-views eco2-check-views` | The views of each layout placed twice and timed in a top |
| `make checks eco1-checks eco2-checks` | The project's own checks of each layout |
| `make power-activity power-modes check-power-targets` | Power of each operating mode and its targets (`POWER_BUILD`, `POWER_SPEF`) |
| `make check-eco2-formal` | The 1.2 modules proved equal to those of 1.1.1 |
| `make -j3 check-handshake-proof eco2-handshake-proof` | The formal check of the reset handshake on the 1.1.1 and 1.2 sources |

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutant checks of 1.0 and 1.1.1 and the lock and design checks of 1.2,
beside the flow to placement, the floorplan check, the equivalence proof of
the placed netlist, the early sign-off run, the bench at eight conditions,
the counter wrap, the R5 criterion at seed 4 with its fault and the mutant
proofs. It leaves to `make signoff` the bench, coverage and mutant checks of 1.2,
the gate-level runs of every release, the power-up runs, the handshake and
module proofs and the R5 seeds 5 to 8. `.ci/run` installs what it needs and
calls `make ci`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL of release 1.0, one module per file; `rtl/macros/` holds the SRAM models |
| `eco/` | The 1.1 and 1.2 changes as patches to the RTL, model, testbench and tests, and their make rules |
| `model/` | Cycle-based reference model |
| `tb/`, `tests/` | Top-level testbench (locked); own benches, among them the power modes bench; `tests/formal/` the proofs |
| `constraints/` | Timing constraints of the func and shift modes |
| `flow/` | Layout scripts, one per stage, the ECO stages and the hand-off views |
| `tools/` | Tool commands and options, the synthesis script and tool versions |
| `scripts/` | The project's own checks, power, records and the CI script |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records and the release history |
