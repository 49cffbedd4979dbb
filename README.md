# Hesdin-SCE

Hesdin-SCE is the small-field sumcheck engine of a zero-knowledge prover die. It streams in one slice of two multilinear tables (1,024 entries each over p = 2^31 - 2^27 + 1, in Montgomery form), runs the ten local rounds of a degree-two sumcheck with the quartic extension F_p[x]/(x^4 - 11) after the first challenge, and returns each round's two values and the final folded values. It is one flat ASAP7 block, `sce`, at 1.125 GHz, with four multiplier lanes, one shared Montgomery reducer and eight 256x128 SRAMs around the operand network.

![Final layout of run 8: SRAM pairs in the corners, lanes red, crossbar and fold buffer orange, reducer and sum tree blue, sequencer purple, bank registers brown in the channels, stream unpacker green, AXI4-Lite registers pink, other logic grey, keep-out yellow](doc/layout.png)

The picture shows the cells of the final layout of run 8 (`make picture PICTURE_DB=build/sce/final.odb`), with registers coloured by unit and the logic between them grey. The block is routed to GDS, and it is **not signed off**: setup at SS misses by 27.7 ps, hold at FF by 1.7 ps on one scan path, and two pins exceed the slew limit (see Open items).

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, formats, schedule, banks, operand network, units, clocks and clock trees, resets, modes, floorplan, power grid, port budgets, RTL freeze |
| `doc/interface.rst` | every port and register, handshakes, counter timing, and the outcome wherever requests meet |
| `doc/integration.rst` | what the die provides: clock phase and skew, divider bypass in shift, reset neighbours, power hand-off, keep-out, and the hand-off views |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/index.rst` | the table of flow runs and the record of each run that decided something |

## Targets and results

Every figure below comes from run 8, the whole sign-off (`make signoff`) of the block rebuilt from a clean checkout, with the RTL of 82046d9 and the flow as committed in 7f243cd (`runs/full_pass.rst` gives the commit of each stage). The block has one level, so its own sign-off timing is its flat timing. The SRAM's timing view is typical-only, so every timing, power and drop figure that includes an SRAM is an estimate on that view.

| Target | Limit | Measured in run 8 |
|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps | 0.8889 ns, slack >= 0 | **-27.7 ps** on 29 endpoints (TNS -297 ps); TT +112.3 ps, FF +158.9 ps |
| cfg_clk (core_clk / 2) setup, 50 ps | 1.7778 ns | met, inside the SS figure above |
| hold at SS and FF, 8 ps | slack >= 0 | SS +14.2 ps, TT +6.7 ps, **FF -1.7 ps** on one scan path |
| scan shift at 200 MHz | slack >= 0 | setup +2,048.8 ps at SS, hold as in func mode |
| slew, capacitance, fanout | Liberty and constraints | **2 pins** over the 320 ps slew limit at SS (339 and 322 ps) |
| clock trees | signoff's clocks check; cfg_clk within 25 ps of core_clk | pass; insertion 335 ps (core_clk) and 353 ps (cfg_clk) at SS, skew 66.9 ps, port-register skew 17.1 ps, clock-pin slew 30.4 ps at TT; cfg_clk 16.4 to 21.6 ps after core_clk, SRAMs 55 to 63 ps after the registers (`scripts/clock_report.tcl`) |
| router and DRC | none | 0 router violations, DRC 0 (38,161 markers in the 15 rules that stock blocks break too, on 93 of 462 windows) |
| LVS | pass | pass (no ASAP7 device deck, so the GDS metal was traced to the cell pins) |
| static IR drop, SRAMs at 2.5 mW | 3% per rail | 0.65% (4.6 mV), from the M7 pins |
| power on the workload | | 87.0 mW (SRAMs 45.3 mW, clock 12.7 mW, leakage 1.1 mW at TT) |
| slice cycles at four lanes | 11,000 | 9,681 for every test slice, equal to the model |
| SLVT share | 25% of cells | 7.98% (5,868 of 73,540 cells), `scripts/slvt_share.tcl` |
| starting utilization | 46% | 45.6% at floorplan, 49.3% final |
| outline aspect | 1.0 to 1.2 | 1.05, die 207.954 x 218.160 um (45,367.2 um2) |
| keep-out, pin edges and layers, macros, scan flops, routing layers | specification | pass on the final layout, `make check-floorplan` |
| placed cells | about 50,000 (ceiling 100,000) | 73,540 (65,336 synthesized) |
| scan | 16 balanced chains | 16 chains of 612 and 613 flops, 1 lockup latch; the shift simulation passes every chain of the final netlist |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 80% (16 of 20) |
| coverage | 90% lines and branches | 99.7% lines, 99.5% branches |

The whole sign-off of run 8 ended in SIGNOFF FAIL. Setup at SS, hold at FF and the two slew pins are real misses and stand in `signoff/pending`. Every other failing check failed only because its row in `signoff/pending` was older than the layout and nothing failed under it any more, and those rows are removed. A second run of `signoff run signoff/sce.toml` on the same build with the new pending list ended in SIGNOFF OPEN: 26 checks passed, slack and electrical are open, and antenna is not applicable since the kit has no antenna rules.

## Open items

- Setup at SS misses by 27.7 ps. The worst paths run from `u_sequencer.extension_mode` through the crossbar's difference and select logic to lane 0's multiplicand register, and the launch register's clock arrives 66 ps after the capture register's. The routed block was at -12.3 ps, and the ECO's re-route added about 15 ps along the path. A tree with less skew between the sequencer and lane 0, and an ECO that keeps the routing, should close it without an RTL change.
- Hold at FF misses by 1.7 ps on one scan path, and two pins are over the slew limit, both left after the ECO.
- The SRAMs are clocked 55 to 63 ps after the mean of their registers, since each SRAM's own clock buffer stands beside a leaf buffer and drives a long wire to the SRAM's clock pin. It costs hold buffers on every SRAM input (4,073 at the tree stage).
- The ECO stage re-routes the whole block and took 39 minutes and 28.8 GB. It fixed the routed block's hold (-10.0 to -1.7 ps) and slew (11 to 2 pins) but worsened setup.
- Seven mutants survive (three of the 30, four of the 20 in control logic). None of them shows at the ports under legal inputs, as the table under "Mutant survivors" argues one by one, so no bench can catch them.
- The SRAM has no layout in the platform, so it is an empty cell in the GDS.
- The lane count stays at four although two lanes would come nearer the 50,000-cell estimate, since two lanes miss the 11,000-cycle limit (see `runs/first_synthesis.rst`).

## Mutant survivors

The mutants check draws 30 mutants over all modules and 20 in control logic. The bench run `last_beat` was written for mutant 93, and it found the stall fault fixed in 80161e2. With the fault fixed, mutant 93 changes nothing at the ports either. For each survivor below we worked out why no legal input sequence shows it. A cycle-by-cycle comparison of every output between the mutated and the plain netlist, over random legal traffic with frequent core resets, found no difference for any of them but 93. That comparison ran on the RTL before 80161e2 and is not part of the repository.

| Mutant | Change | Why the ports never show it |
|---|---|---|
| 8 | `u_sum_tree.lead_upper1[32]` stuck at 0 | This is bit 71 of lane 1's round-1 leading sum, which is at most 256 (p-1)^2 < 2^70. |
| 21 | `u_reducer.coefficient[0].above[6]` stuck at 0 | The largest sum that reaches coefficient 0 is 256 x 34 x (p-1)^2, and the reducer's quotient estimate then stays at 89 or less. The flag needs 90. |
| 26 | lane reset left out of lane 1's clock gate enable | The valid pipeline keeps stale entries after a reset. Their writes land before the next slice's first product, which starts every accumulator from zero. |
| 91 | `final_pass` stuck at 1 in `push_last` | The fold counter is even whenever round results are sent, so `res_last` does not change. |
| 93 | bit 2 of linger's next value inverted | After the last operand edge the count first reaches zero 8 edges later, not 12. The lanes need six edges after their last operand edge, and the gate's later openings only clock idle lanes. |
| 98 | lane reset left out of `stage_valid` in lane 3 | As for 26. |
| 109 | `stream_write` set after a reset | The extra write goes to region A, which round 1 of the next slice rewrites in full before anything reads it. |

## RTL freeze

The RTL is frozen as it stands in commit 80161e2, with the outline of the table above: die 207.954 x 218.160 um (45,367.2 um2), core 205.794 x 216.000 um (44,451.5 um2). It was first frozen in 82046d9, and two changes followed. Run 8's setup report put every failing path on the crossbar's fold difference with no faster cell left to use, so e859a20 forms m - l + p beside m - l in one carry chain (`make test-equiv` proves the crossbar equal to the frozen one). The new bench run `last_beat` showed that a stream stall of 12 or more idle cycles just before beat 255 broke round 1's s(0), so 80161e2 holds the lanes' clock gate open for the edge after an operand edge. `doc/spec.rst` gives both under "RTL freeze". From here on an RTL change needs a reason from a report, a review or a failing test.

## Building and testing

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), and Python 3.

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the model's self-test, checks that the generated test slices are current, runs the arithmetic unit benches, the testbench with the RTL's assertions compiled in, the four-state reset check, `signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on that database in both modes, and the floorplan check on it. It ends with a line of passed and failed checks.

Other targets: `make flow` (through detailed placement, `build/sce/placed.odb`), `make stitch`, `make cts`, `make groute`, `make route`, `make eco`, `make final` (the back-end stages, each saving a database and rerun only when the content of its inputs changes), `make signoff` (the block from a clean checkout to GDS, then the whole sign-off and our own scripts on the final layout), `make handoff` (GDS, LEF, netlist, SPEF, SDC and timing models at SS and FF in `build/sce/handoff`, see the integration notes), `make synth`, `make check-floorplan`, `make signoff-early`, `make model`, `make cases`, `make picture`, and `make test-equiv` (the crossbar against the one frozen in 82046d9; it needs the repository's history, so CI leaves it out). `build/` may be a link to a cache folder; every result is rebuilt from the committed files. A whole rebuild to GDS took about two and a half hours on eight threads in run 8, and the sign-off and our scripts about another hour. Detailed routing and the ECO each need up to 29 GB of memory.

Our own scripts in `make signoff` are the scan shift simulation on the final netlist (`tests/scan/run.sh`), the four-state reset simulation (`tests/xcheck/run.sh`), the assertion runs and the slice cycle count against the model, the floorplan check on the final layout (utilization, keep-out cells, shapes and wires, pin edges and layers, SRAM placement, scan flops, routing layers), the SLVT share (`scripts/slvt_share.tcl`) and the clock insertion and skew report (`scripts/clock_report.tcl`, one session for each mode and corner).
