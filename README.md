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

The picture is the routed 1.0 layout, which the ECOs of 1.1, 1.1.2 and 1.2
keep (`make doc-images`).

## Releases

| Release | Commit | Run | What changed | Chip |
|---|---|---|---|---|
| 1.2 | not released | E3-S of 107b8ef (sign-off OPEN) | clock gates on the SRAMs, on idle registers and on the merge write ports while `ADAPT_EN` is clear, as an ECO on the routed 1.1.1 layout; function unchanged; lacks the 1.1.2 fix | no, open items |
| 1.1.2 | 2d741fe | S16 | `STATUS.SAT` set when a merged sum of +2^20 or more saturates a field or target tap from -2^19, as an ECO on the routed 1.1.1 layout | yes |
| 1.1.1 | fd1e7b3 | S15 | fix R32 of the first transfer after power-up | no |
| 1.1 | 8298f72 | S11 | reset handshake for any clock ratio from 1/8 to 64 | no |
| 1.0 | 9a57cd7 | S9 | first release, clock ratio 3 to 14 | no |

Each release after 1.0 is an ECO on the routed layout before it. `make`
rebuilds every layout from committed files, byte for byte against
`runs/layout_digests.txt` (GDS with its write dates cleared). The history of
each release and the items it closed are in `runs/history.rst`, and the run
records in `runs/`.

## Targets and results

The table gives the specification's targets against release 1.1.2, the
release that the chip takes, and 1.1.1 (run S15). Release 1.1.2 is commit
2d741fe, signed off by its release run S16 (`make signoff-eco3
SIGNOFF_FLAGS=--release` from a clean checkout: SIGNOFF PASS, every own
check, the handshake proof, the views check and the layout digests passed).
The 1.1.2 figures come from S16 and from the power runs of the same layout
(`runs/e4_eco3.rst`).

| Target | Specification | 1.1.2 | 1.1.1 (S15) | Status (1.1.2) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, no loss against 1.1.1 | setup slack +44.83 ps (func), +143.77 ps (shift) | +41.84 ps, +143.3 ps | met |
| Hold at FF, 8 ps uncertainty | no violation, no loss | +9.35 ps | +9.35 ps | met |
| APB clock, asynchronous, clock ratio | 100 MHz, pclk period from 1/8 to 64 clk periods | met in both modes, bench ratios 0.125 to 64 | the same | met |
| Decision to updated coefficient, adaptation rate | at most 12 cycles, 4 GS/s | 10 cycles, 4.0 GS/s | 10 cycles, 4.0 GS/s | met |
| Saturation flag | set at E10 by every LMS update that saturates a field or target tap | 21 of 21 cases on the sources and the netlist | 17 of 21 | met |
| Full scan, Vt mix | every flop on 16 chains; SLVT at most 28%, RVT at least 35% | 5,154 flops shifted on 16 chains; SLVT 13.6%, RVT 68.0% | 5,134; 13.6%, 68.0% | met |
| Outline, signal layers | 162.108 x 115.830 um, M1 to M7 | unchanged (frozen check) | 18,777 um² | met |
| IR drop, each rail | at most 2% | 1.27%, 1.23% | 1.27%, 1.23% | met |

Power per operating mode (Danderyd-NPML Specification, section 13) is
measured at TT without the 7 mW of macro power that the limits assume. The
targets are those of release 1.2, which 1.1.1 and 1.1.2 were not made to
meet.

| Mode | Target (1.2) | 1.1.2 | 1.2 (E3-S) | 1.1.1 (P2) |
|---|---|---|---|---|
| adapting | at most 28.473 mW | 28.650 mW | 28.575 mW | 28.607 mW |
| tracking | at most 20.645 mW | 23.880 mW | 19.756 mW | 23.839 mW |
| idle | at most 2.437 mW | 8.047 mW | 2.438 mW | 8.046 mW |
| clocks stopped, TT; cells at SS 100 C | at most 0.786 mW; 0.956 mW | 0.785 mW; 0.956 mW | 0.785 mW; 0.960 mW | 0.785 mW; 0.956 mW |

Figures that rest on the SRAMs' typical-only views (SRAM paths, power, IR
drop) are estimates.

## Open items

- `make signoff` as a whole, four layouts, has not been run, and fails on
  the open goals of 1.2.
- Release 1.2 is not released. It is built on 1.1.1 and lacks the 1.1.2
  fix. Its sign-off run E3-S ended FAIL on the goals of adapting power
  (35.572 mW, goal 35.469 mW) and of func setup, 0.20 ps below 1.1.1, both
  in `signoff/pending`, and on a frozen-table count and `record`, which
  were fixed after the run and not run again. Its power recovery keeps no
  database on the gated layout (`runs/e3_eco2.rst`, section 5).
- Own checks of 1.2 with misses, listed in `signoff/pending`: idle power and
  the 120 flops clocked in idle without a reason, and the cells' SS leakage
  with the clocks stopped.
- The ECO patch tool matches nets by their values over random register
  states. The cones that read a new register are copied since 1.1.2, and
  the other matches rest on the sign-off's equivalence proof of each final
  netlist (`runs/e4_eco3.rst`, section 6).
- The handshake proof's wait run at half periods 1:3 takes PDR 50 to 85
  minutes of one core, and its time depends on the load of its cores.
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
| `make signoff-eco3` | Release 1.1.2: the layouts 1.0, 1.1.1 and 1.1.2, the hand-off views and whole sign-off run of 1.1.2, its own checks, power-up runs, handshake proof, saturation bench on its sources and netlist with its fault on 1.1.1, its views check and the layout digests; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff` | The layouts 1.0, 1.1.1 and 1.2 with their hand-off views, the whole sign-off run of each, every own check of each, the power-up runs, both handshake proofs, the 1.2 module proofs, the power of each mode of 1.2 against its targets, the views checks, the mutant proofs and the layout digests, then `make signoff-eco3` |
| `make layout`, `make eco1`, `make eco3`, `make eco2` | The 1.0 layout in `build/npml/`, the 1.1.1 ECO in `build/npml_eco1/`, the 1.1.2 ECO in `build/npml_eco3/` and the 1.2 ECO in `build/npml_eco2/` |
| `make handoff eco1-handoff eco3-handoff eco2-handoff` | Hand-off views of each layout |
| `make check-views eco1-check-views eco3-check-views eco2-check-views` | The views of each layout placed twice and timed in a top |
| `make checks eco1-checks eco3-checks eco2-checks` | The project's own checks of each layout |
| `make eco3-sat-clip eco3-sat-clip-netlist eco3-sat-clip-fault` | The saturation bench on the 1.1.2 sources and netlist, and its failure on those of 1.1.1 |
| `make power-activity power-modes check-power-targets` | Power of each operating mode and its targets (`POWER_BUILD`, `POWER_SPEF`) |
| `make check-eco2-formal` | The 1.2 modules proved equal to those of 1.1.1 |
| `make -j3 check-handshake-proof eco2-handshake-proof` | The formal check of the reset handshake on the 1.1.1 and 1.2 sources |

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutant checks of 1.0 and 1.1.2 and the lock and design checks of 1.1.1 and
1.2, beside the flow to placement, the floorplan check, the equivalence
proof of the placed netlist, the early sign-off run, the bench at eight
conditions, the counter wrap, the R5 criterion at seed 4 with its fault, the
mutant proofs and the saturation bench on the 1.1.2 sources with its
failure on those of 1.1.1. It leaves to `make signoff` the bench, coverage
and mutant checks of 1.1.1 and 1.2, the gate-level runs of every release,
the saturation bench on the netlists, the power-up runs, the handshake and
module proofs and the R5 seeds 5 to 8. `.ci/run` installs what it needs and
calls `make ci`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL of release 1.0, one module per file; `rtl/macros/` holds the SRAM models |
| `eco/` | The 1.1, 1.1.2 and 1.2 changes as patches to the RTL, model, testbench and tests, and their make rules |
| `model/` | Cycle-based reference model |
| `tb/`, `tests/` | Top-level testbench (locked); own benches, among them the power modes and saturation benches; `tests/formal/` the proofs |
| `constraints/` | Timing constraints of the func and shift modes |
| `flow/` | Layout scripts, one per stage, the ECO stages and the hand-off views |
| `tools/` | Tool commands and options, the synthesis script and tool versions |
| `scripts/` | The project's own checks, power, records and the CI script |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records and the release history |
