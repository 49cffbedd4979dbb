# Hesdin-SCE

Hesdin-SCE is the small-field sumcheck engine of a zero-knowledge prover die. It streams in one slice of two multilinear tables (1,024 entries each over p = 2^31 - 2^27 + 1, in Montgomery form), runs the ten local rounds of a degree-two sumcheck with the quartic extension F_p[x]/(x^4 - 11) after the first challenge, and returns each round's two values and the final folded values. It is one flat ASAP7 block, `sce`, at 1.125 GHz, with four multiplier lanes, one shared Montgomery reducer and eight 256x128 SRAMs around the operand network.

![Final layout of run 9: SRAM pairs in the corners, lanes red, crossbar and fold buffer orange, reducer and sum tree blue, sequencer purple, bank registers brown in the channels, stream unpacker green, AXI4-Lite registers pink, other logic grey, keep-out yellow](doc/layout.png)

The picture shows the cells of the final layout of run 9 (`make picture PICTURE_DB=build/sce/final.odb`), with registers coloured by unit and the logic between them grey. The block is routed to GDS and meets setup and hold in both modes at SS, TT and FF. It is **not signed off**: 67 pins on two nets exceed the 320 ps slew limit at SS (see Open items).

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, formats, schedule, banks, operand network, units, clocks and clock trees, resets, modes, floorplan, power grid, port budgets, RTL freeze |
| `doc/interface.rst` | every port and register, handshakes, counter timing, and the outcome wherever requests meet |
| `doc/integration.rst` | what the die provides: clock phase and skew, divider bypass in shift, reset neighbours, power hand-off, keep-out, and the hand-off views |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/index.rst` | the table of flow runs and the record of each run that decided something |

## Targets and results

Every figure below comes from run 9, the whole sign-off (`make signoff`) of the block rebuilt from a clean checkout, with the RTL of 80161e2 and the flow as committed in df5ca02 (`runs/full_pass.rst` gives the commit of each stage). The block has one level, so its own sign-off timing is its flat timing. The SRAM's timing view is typical-only, so every timing, power and drop figure that includes an SRAM is an estimate on that view.

| Target | Limit | Measured in run 9 |
|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps | 0.8889 ns, slack >= 0 | +6.9 ps (`u_sequencer.extension_mode[0]` to lane 2's multiplicand); TT +119.8 ps, FF +170.1 ps |
| cfg_clk (core_clk / 2) setup, 50 ps | 1.7778 ns | met, inside the SS figure above |
| hold at SS and FF, 8 ps | slack >= 0 | SS +23.7 ps, TT +13.2 ps, FF +5.1 ps |
| scan shift at 200 MHz | slack >= 0 | setup +2,031.7 ps at SS, hold as in func mode |
| slew, capacitance, fanout | Liberty and constraints | **67 pins** over the 320 ps slew limit at SS (worst 365 ps), 61 at TT, 69 at FF, all on two nets; capacitance and fanout clean |
| clock trees | signoff's clocks check; cfg_clk within 25 ps of core_clk | pass; insertion 333 ps at SS, skew 82.4 ps, port-register skew 28.8 ps, clock-pin slew 25.5 ps at TT; cfg_clk -1.4 to +13.9 ps from core_clk, SRAMs 50 to 58 ps after the registers (`scripts/clock_report.tcl`) |
| router and DRC | none | 0 router violations, DRC 0 (38,547 markers in the 16 rules that stock blocks break too, on 93 of 462 windows) |
| LVS | pass | pass (no ASAP7 device deck, so the GDS metal was traced to the cell pins) |
| static IR drop, SRAMs at 2.5 mW | 3% per rail | 0.49% (3.4 mV), from the M7 pins |
| power on the workload | | 87.2 mW (SRAMs 45.3 mW, clock 12.8 mW, leakage 1.1 mW at TT) |
| slice cycles at four lanes | 11,000 | 9,681 for every test slice, equal to the model |
| SLVT share | 25% of cells | 7.12% (5,213 of 73,254 cells), `scripts/slvt_share.tcl` |
| starting utilization | 46% | 45.6% at floorplan, 49.3% final |
| outline aspect | 1.0 to 1.2 | 1.05, die 207.954 x 218.160 um (45,367.2 um2) |
| keep-out, pin edges and layers, macros, scan flops, routing layers | specification | pass on the final layout, `make check-floorplan` |
| placed cells | about 50,000 (ceiling 100,000) | 73,254 (65,491 synthesized) |
| scan | 16 balanced chains | 16 chains of 612 and 613 flops, 1 lockup latch; the shift simulation passes every chain of the final netlist |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 80% (16 of 20) |
| coverage | 90% lines and branches | 99.7% lines, 99.5% branches |

The whole sign-off of run 9 ended in SIGNOFF OPEN: 26 checks passed, electrical is open on the slew pins that stand in `signoff/pending`, and lock, frozen, antenna, rebuilt, levels, faults and record had nothing to judge (antenna because the kit has no antenna rules, record because the run wrote `runs/signoff.csv`). Our own scripts all passed.

## Open items

- 67 pins exceed the 320 ps slew limit at SS (worst 365 ps), on two nets that global placement buffered and detailed routing lengthened: `net11601`, a BUFx3 driving 47 loads, and `net11571`, a BUFx10 driving 75. Both drivers are SLVT already, so only new buffers help. The ECO stage placed them, but its detailed route stopped with DRT-1231 on `u_sequencer.high_select[4]`'s SE pin, also with every neighbour of a new cell re-routed, and the stage kept the layout without them. A slew margin at global route, or a router run that keeps the other wires, should close it.
- Setup at SS holds by 6.9 ps, on the fold difference into the lanes' multiplicand registers.
- The ECO stage's re-route moves wires of nets it never touched (run 8 lost 15 ps of setup so). It now swaps threshold flavours and leaf clock buffers first, which needs no new wire, and in run 9 that was all that took effect.
- The SRAMs are clocked 50 to 58 ps after the mean of their registers, since each SRAM's own clock buffer stands beside a leaf buffer and drives a long wire to the SRAM's clock pin. It costs hold buffers on every SRAM input (3,600 at the tree stage).
- Seven mutants survive (three of the 30, four of the 20 in control logic). None of them shows at the ports under legal inputs, as the table under "Mutant survivors" argues one by one, so no bench can catch them.
- The SRAM has no layout in the platform, so it is an empty cell in the GDS.
- The lane count stays at four although two lanes would come nearer the 50,000-cell estimate, since two lanes miss the 11,000-cycle limit (see `runs/first_synthesis.rst`).

## Mutant survivors

The mutants check draws 30 mutants over all modules and 20 in control logic. The bench run `last_beat` was written for mutant 93, and it found the stall fault fixed in 80161e2. With the fault fixed, mutant 93 changes nothing at the ports either. For each survivor below we worked out why no legal input sequence shows it.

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

Other targets: `make flow` (through detailed placement, `build/sce/placed.odb`), `make stitch`, `make cts`, `make groute`, `make route`, `make eco`, `make final` (the back-end stages, each saving a database and rerun only when the content of its inputs changes), `make signoff` (the block from a clean checkout to GDS, then the whole sign-off and our own scripts on the final layout), `make handoff` (GDS, LEF, netlist, SPEF, SDC and timing models at SS and FF in `build/sce/handoff`, see the integration notes), `make synth`, `make check-floorplan`, `make signoff-early`, `make model`, `make cases`, `make picture`, and `make test-equiv` (the crossbar against the one frozen in 82046d9; it needs the repository's history, so CI leaves it out). `build/` may be a link to a cache folder; every result is rebuilt from the committed files. A whole rebuild to GDS took about two hours and twenty minutes on eight threads in run 9, and the sign-off and our scripts about 35 minutes more. Detailed routing and the ECO each need up to 29 GB of memory.

Our own scripts in `make signoff` are the scan shift simulation on the final netlist (`tests/scan/run.sh`), the four-state reset simulation (`tests/xcheck/run.sh`), the assertion runs and the slice cycle count against the model, the floorplan check on the final layout (utilization, keep-out cells, shapes and wires, pin edges and layers, SRAM placement, scan flops, routing layers), the SLVT share (`scripts/slvt_share.tcl`) and the clock insertion and skew report (`scripts/clock_report.tcl`, one session for each mode and corner).
