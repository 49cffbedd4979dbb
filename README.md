# Hesdin-SCE

Hesdin-SCE is the small-field sumcheck engine of a zero-knowledge prover die. It streams in one slice of two multilinear tables (1,024 entries each over p = 2^31 - 2^27 + 1, in Montgomery form), runs the ten local rounds of a degree-two sumcheck with the quartic extension F_p[x]/(x^4 - 11) after the first challenge, and returns each round's two values and the final folded values. It is one flat ASAP7 block, `sce`, at 1.125 GHz, with four multiplier lanes, one shared Montgomery reducer and eight 256x128 SRAMs around the operand network.

![Final layout of run 8: SRAM pairs in the corners, lanes red, crossbar and fold buffer orange, reducer and sum tree blue, sequencer purple, bank registers brown in the channels, stream unpacker green, AXI4-Lite registers pink, other logic grey, keep-out yellow](doc/layout.png)

The picture shows the cells of the final layout of run 8 (`make picture PICTURE_DB=build/sce/final.odb`), with registers coloured by unit and the logic between them grey. The block is routed to GDS, and it is **not signed off**: setup at SS misses by 27.7 ps, hold at FF by 1.7 ps on one scan path, and two pins exceed the slew limit (see Open items).

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, formats, schedule, banks, operand network, units, clocks, resets, modes, floorplan, power grid, port budgets |
| `doc/interface.rst` | every port and register, handshakes, counter timing, and the outcome wherever requests meet |
| `doc/integration.rst` | what the die provides: clock phase and skew, divider bypass in shift, reset neighbours, power hand-off, keep-out |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/index.rst` | the table of flow runs and the record of each run that decided something |

## Targets and results

Placement figures come from commit 7dc4015, and run 6 from the back-end scripts as committed with its record (the RTL is unchanged since 82046d9). Timing is from the flow's own placed database, with ideal clocks, so it is an estimate until the clock tree and extraction are in. The SRAM's timing view is typical-only, and every figure that includes it is an estimate on that view.

| Target | Limit | Measured | From |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps | 0.8889 ns, slack >= 0 | WNS 0.0 ps, TNS 0.0 ps, placed, ideal clocks | run 4 |
| cfg_clk (core_clk / 2) setup, 50 ps | 1.7778 ns | included in run 4 | run 4 |
| hold at SS and FF, 8 ps | slack >= 0 | +9.5 ps after global routing, flow estimate | run 6 |
| slice cycles at four lanes | 11,000 | 9,681 for every test slice | `signoff run --only bench`, workload |
| SLVT share | 25% of cells | 6.8% (4,575 of 67,466), placed | run 4 |
| starting utilization | 46% | 45.6% at floorplan, 47.8% placed | run 4 |
| outline aspect | 1.0 to 1.2 | 1.05, die 207.954 x 218.160 um | run 4 |
| keep-out, pin edges and layers, macro orientation | specification | pass, `make check-floorplan` | run 4 |
| placed cells | about 50,000 (ceiling 100,000) | 67,466 | run 4 |
| static IR drop, SRAMs at 2.5 mW | 3% per rail | not yet measured | |
| scan | 16 balanced chains | flops swapped to scan flops; chains not stitched yet | run 4 |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 80% (16 of 20) | `signoff run --only mutants` |
| coverage | 90% lines and branches | 99.7% lines, 99.5% branches | `signoff run --only coverage` |

## Open items

The block is placed, stitched and globally routed, but detailed routing, finishing and GDS have not completed, so the whole sign-off has not run. After the clock trees and global routing (run 6, `runs/first_back_end.rst`) setup at SS is at -8.6 ps (TNS -9.2 ps), hold over SS and FF at +9.5 ps, and global routing has no overflow. Every miss stands in `signoff/pending`. The scan shift simulation (`tests/scan/run.sh`) flushed every chain of the stitched and of the clock-tree netlists of run 6 (17 passed, 0 failed, and it fails on a chain with one scan input tied low); it has not run on a final netlist. The clock skew and insertion-delay script is not landed yet. The SRAM has no layout in the platform, so it will be an empty cell in the GDS. The lane count stays at four although two lanes would come nearer the 50,000-cell estimate, since two lanes miss the locked 11,000-cycle goal (see `runs/first_synthesis.rst`).

## Building and testing

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), and Python 3.

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the model's self-test, checks that the generated test slices are current, runs the arithmetic unit benches, the testbench with the RTL's assertions compiled in, the four-state reset check, `signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on that database in both modes, and the floorplan check on it. It ends with a line of passed and failed checks.

Other targets: `make flow` (through detailed placement, `build/sce/placed.odb`), `make stitch`, `make cts`, `make groute`, `make route`, `make eco`, `make final` (the back-end stages, in development), `make signoff` (the whole sign-off on the final layout), `make synth`, `make check-floorplan`, `make signoff-early`, `make model`, `make cases`, `make picture`. `build/` may be a link to a cache folder; every result is rebuilt from the committed files.
