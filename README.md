# Hesdin-SCE

Hesdin-SCE is the small-field sumcheck engine of a zero-knowledge prover die. It streams in one slice of two multilinear tables (1,024 entries each over p = 2^31 - 2^27 + 1, in Montgomery form), runs the ten local rounds of a degree-two sumcheck with the quartic extension F_p[x]/(x^4 - 11) after the first challenge, and returns each round's two values and the final folded values. It is one flat ASAP7 block, `sce`, at 1.125 GHz, with four multiplier lanes, one shared Montgomery reducer and eight 256x128 SRAMs around the operand network.

![Final layout of release 1.1 (runs 14, 15 and 17): SRAM pairs in the corners, lanes red, crossbar and fold buffer orange, reducer and sum tree blue, sequencer purple, bank registers brown in the channels, stream unpacker green, AXI4-Lite registers pink, other logic grey, keep-out yellow](doc/layout.png)

The picture shows the cells of the final layout of release 1.1 (`make picture PICTURE_DB=build/sce/final.odb`), with registers coloured by unit and the logic between them grey. The block's RTL is the frozen RTL in `rtl/` with the coefficient index ECO applied, which changes no cell or wire of that layout (see "Coefficient index ECO" below). Run 17 rebuilt the layout from a clean clone with an empty build folder and gave **SIGNOFF PASS** at `sce` with 30 checks passed, and the ECO's own sign-off, `signoff/sce_eco.toml`, gave **SIGNOFF PASS** at `sce_eco` with 30 checks passed, its frozen and rtl checks among them. That run wrote the ECO's rows of `runs/signoff.csv`, and a second ECO sign-off on the same build then gave **SIGNOFF PASS** at `sce_eco` with 31 checks passed, its record among them. Every one of our own scripts passed, on `rtl/` and on the ECO's copy (`runs/coefficient_index.rst`). Release 1.1's release run, run 15, gave the same layout and figures (`runs/closure.rst`, "Release 1.1, run 15").

## Targets and results

Every figure below comes from run 17 (`runs/coefficient_index.rst`), and runs 14 and 15 gave the same. The block has one level, so its own sign-off timing is its flat timing. The SRAM's timing view is typical-only, so every timing, power and drop figure that includes an SRAM is an estimate on that view.

| Target | Limit | Measured in run 17 |
|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps | 0.8889 ns, slack >= 0 | +21.9 ps, TNS 0; TT +134.1 ps, FF +188.5 ps |
| cfg_clk (core_clk / 2) setup, 50 ps | 1.7778 ns | met, inside the SS figure above |
| hold at SS and FF, 8 ps | slack >= 0 | SS +34.0 ps, TT +23.0 ps, FF +10.7 ps |
| scan shift at 200 MHz | slack >= 0 | setup +2,023.6 ps at SS, +2,172.5 ps at TT, +2,244.6 ps at FF; hold as in func mode |
| slew, capacitance, fanout | Liberty and constraints | no violation at SS, TT or FF in either mode (signoff's electrical check); worst slew 272 ps at SS against 320 ps |
| clock trees | signoff's clocks check; our clock report | signoff: pass, insertion 335 ps at SS, skew 54.5 ps, port-register skew 19.2 ps (limit 44.4 ps), clock-pin slew 19.3 ps. Clock report at SS in func mode: core_clk 336.0 to 378.9 ps (skew 42.9 ps), cfg_clk 1.8 ps before core_clk; SRAMs +25.0 to +34.8 ps from the register mean against 30 +- 15 ps; worst clock-tree slew 71.5 ps against 80 ps |
| router and DRC | none | 0 routing violations, 0 DRC markers on 93 of the die's 462 windows (38,761 markers besides in the 15 stock rules that sign-off does not judge) |
| LVS | pass | pass (no ASAP7 device deck, so the GDS metal was traced to the cell pins) |
| static IR drop, SRAMs at 2.5 mW | 3% per rail | 0.74% (5.2 mV), from the M7 pins |
| power on the workload | | 87.7 mW (SRAMs 45.3 mW, clock 12.7 mW, leakage 1.1 mW at TT) |
| slice cycles at four lanes | 11,000 | 9,681 for every test slice, equal to the model |
| SLVT share | 25% of cells | 6.91% (5,417 of 78,375 cells), `scripts/slvt_share.tcl` |
| starting utilization | 46% | 45.6% at floorplan, 50.1% final |
| outline aspect and area | 1.0 to 1.2, die area at most 45,368 um2 | 1.05, die 207.954 x 218.160 um (45,367.2 um2) |
| keep-out, pin edges and layers, macros, scan flops, routing layers | specification | pass on the final layout, `make check-floorplan` (12 of 12) |
| placed cells | about 73,000 planned (ceiling 100,000) | 78,375 (65,491 synthesized), with 8,146 hold buffers |
| scan | 16 balanced chains | 16 chains of 612 and 613 flops, 1 lockup latch; the shift simulation passes every chain of the final netlist (17 of 17) |
| mutants | 85% of 30, 70% of 20 | 90% (27 of 30), 80% (16 of 20) |
| coverage | 90% lines and branches | 99.7% lines, 99.5% branches |

The requirements estimate about 50,000 placed cells. Two lanes would come nearer that, but they miss the 11,000-cycle limit (`runs/first_synthesis.rst`), so the block keeps four lanes and synthesizes to 65,491 cells. The specification plans about 73,000 placed cells with scan, clock trees and hold repair. Runs 14 and 15 placed 78,375, because global route now repairs hold 20 ps inside the limit and added about 4,900 hold buffers, most of them on scan paths.

Of our own scripts, the scan shift (17 of 17), the four-state reset on `rtl/` (56 of 56), the four-state reset and slice runs on the ECO's copy (64 of 64), the assertions on both (10 of 10 each), the slice cycle count, the floorplan check (12 of 12), the SLVT share, the hand-off read-back with its per-port model check, and the clock report at all six modes and corners passed on run 17's layout.

## Release 1.1

Release 1.1 is commit f8344f0, and its release run is run 15. The commit holds run 14's views and `runs/signoff.csv`, made by the same flow. In one clean clone of it, placed beside a checkout that holds the locked limits, with an empty build folder and nothing copied or pulled in during the run, `make signoff` gave SIGNOFF PASS (30 passed, `rebuilt` and `record` included) and every own script passed, and `signoff run signoff/sce.toml --release` then gave PASS. `make signoff` took 3 hours 5 minutes. `make compare-builds OTHER=folder` found run 15 equal to run 14 at all 14 stage databases, as DEF, and in its GDS record by record apart from the dates. Both runs were made on one machine. The commits after f8344f0 change no input of a layout stage. They add the coefficient index ECO with its own sign-off, the four-state slice runs and corrections to the documents, and run 17 rebuilt release 1.1's layout from them on another machine, with every view byte for byte the same.

## Hand-off views

The release contains the RTL and testbench, the constraints of both modes, the flow from synthesis to GDS with its ECO stage, the sign-off configuration, and the hand-off views below, which in `views/` are those of release 1.1, written by run 14 and written again, byte for byte the same, by runs 15 and 17. The RTL handed over is `rtl/` with `eco/coefficient_index.patch` applied (`make rtl-eco-source` writes it to `build/rtl_eco/source/rtl`), and the ECO's sign-off proved the netlist of the final layout equal to it, at all but 20 of 31,826 compare points, which rest on random cycles (`runs/coefficient_index.rst`). `make signoff` builds the block and runs the whole sign-off, and `make handoff` writes every view from the final layout into `build/sce/handoff`, calibrates the timing models against the layout port by port and reads everything back (`make handoff-check`). `make views` copies the committed views into `views/`. `doc/integration.rst` gives what the die needs to place, clock, power and time the block.

| View | File | Where |
|---|---|---|
| layout, SRAMs as empty cells | `sce.gds`, `sce_merge.txt` | build only |
| abstract | `sce.lef` | `views/` |
| netlist of the final layout | `sce.v` | build only |
| parasitics, one RC corner | `sce.spef` | build only |
| timing models in func mode, for late and for early analysis | `sce_SS_late.lib`, `sce_SS_early.lib`, `sce_FF_late.lib`, `sce_FF_early.lib` | `views/` |
| standalone constraints | `sce.func.sdc`, `sce.shift.sdc` | `views/` |

## Earlier releases

Release 1.0 is run 11's layout, built from commit 3484d32, whose views that commit holds. It is not signed off, since run 11's clock report failed. Run 13 gave SIGNOFF PASS, but it was built in two clones and never passed `signoff run --release`, and a clean checkout did not reproduce it.

## Open items

- Global route's hold repair at a 20 ps margin took most of that stage's 60 minutes in run 15 and added about 4,900 hold buffers, most of them on scan paths that were safe after routing. A margin by class of path could save most of them and most of that time.
- The ECO's re-route session still does not space its wires from the held ones by the corner rule. Runs 14 and 15 needed no re-route, but in run 13 the check after it found 14 such pairs and the spacing rounds needed seven attempts. The stage now has twelve, and says that violations stay if they run out, and sign-off would then fail on them.
- The databases of two equal runs differ in their bytes from global route on, though not in their DEF, their route guides or their pins' access points. We have not found what the bytes hold. Run 17, on another machine of the same kind, gave byte-identical views and the same sign-off figures, but no build of the earlier machine was left to compare its databases with.
- Setup at SS holds by 21.9 ps. The fold difference into the lanes' multiplicand registers and the fold buffer's entry registers are the worst paths.
- Synthesis maps the flattened block in one ABC pass, so an RTL change anywhere moves the mapping everywhere. Made in place, the one-line coefficient index mend cost about 70 ps on the fold difference and missed setup by 82 ps at global route (run 16). The 21.9 ps rest on the present netlist, and the next RTL change needs a plan for that path, such as a crossbar synthesized on its own or a register stage on the fold difference.
- Global route left 32 pins within its 30% slew margin in runs 14 and 15, the worst at 242.2 ps against the 224 ps target, on lane 2's scan enable. None of them ended over the 320 ps limit after routing (worst 272 ps).
- Repair in the ECO stage left three nets with their pins unchanged and no wire in run 12, and we did not find which step did it. The stage now routes such nets again and fails if any net of two pins or more is left without a wire.
- The ECO's re-route session needs a special keep-out net to stay below M8. Neither `set_routing_layers` nor obstructions made after pin access kept the router off M8.
- The timing models are calibrated for the neighbours that `sce.func.sdc` assumes, a BUFx4 on every input and 4 fF on every output. With other drivers or loads the die should check them again.
- Seven mutants survive (three of the 30, four of the 20 in control logic). None of them shows at the ports under legal inputs, as the table under "Mutant survivors" argues one by one, so no bench can catch them.
- The SRAM has no layout in the platform, so it is an empty cell in the GDS.
- The four-state slice runs cover slices 0, 2, 3 and 4 at full rate with the result port always ready. Stream stalls, result back-pressure and early challenges run only in the two-state bench.
- The kit's SRAM model ORs each write into the old word, so a fresh word keeps X wherever the new data is 0. The four-state check builds its simulation with a copy whose write is plain.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, formats, schedule, banks, operand network, units, clocks and clock trees, resets, modes, floorplan, power grid, port budgets, RTL freeze, coefficient index ECO |
| `doc/interface.rst` | every port and register, handshakes, counter timing, and the outcome wherever requests meet |
| `doc/integration.rst` | what the die provides: clock phase and skew, divider bypass in shift, reset neighbours, power hand-off, keep-out, and the hand-off views |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/index.rst` | the table of flow runs and the record of each run that decided something |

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

The RTL is frozen as it stands in commit 80161e2, with the outline of the table above: die 207.954 x 218.160 um (45,367.2 um2), core 205.794 x 216.000 um (44,451.5 um2). It was first frozen in 82046d9, and two changes followed. Run 8's setup report put every failing path on the crossbar's fold difference with no faster cell left to use, so e859a20 forms m - l + p beside m - l in one carry chain (`make test-equiv` proves the crossbar equal to the frozen one wherever the frozen one is defined). The new bench run `last_beat` showed that a stream stall of 12 or more idle cycles just before beat 255 broke round 1's s(0), so 80161e2 holds the lanes' clock gate open for the edge after an operand edge. `doc/spec.rst` gives both under "RTL freeze". From here on an RTL change needs a reason from a report, a review or a failing test.

## Coefficient index ECO

In the frozen crossbar each lane's challenge coefficient index is a signed 2-bit value, which reads outside the challenge register for half the lane and step pairs, so a four-state simulator gives unknown results from round 2 on. The signed-off netlist already makes the in-range select, so the change is an ECO that keeps the signed-off layout. `eco/coefficient_index.patch` makes the index unsigned, and `eco/four_state_slices.patch` adds four-state runs of whole slices, which fail without it. `make rtl-eco` applies both to a copy of the sources in `build/rtl_eco/source` and writes the ECO's database, with no cell or wire changed. `signoff/sce_eco.toml` signs off the patched RTL on that layout with the block's limits. It proves the signed-off netlist equal to the patched RTL and holds the layout to the signed-off one in its frozen table. The block's RTL is `rtl/` with the ECO's patch applied (`doc/spec.rst`, "Coefficient index ECO").

## Building and testing

Tools the project needs, all installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), and Python 3.

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the model's self-test, checks that the generated test slices are current, runs the arithmetic unit benches, the testbench with the RTL's assertions compiled in, the four-state check, `signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants`, the same checks and the four-state check on the ECO's patched copy, the flow through global placement, `signoff run --early` on that database in both modes, and the floorplan check on it. It ends with a line of passed and failed checks. The four-state check (`make test-xcheck`) runs the RTL in Icarus Verilog through the reset windows and fails on any unknown control output after reset. In the ECO's copy it also runs slices 0, 2, 3 and 4 of the test cases at full rate, and fails on any unknown ready, valid or result bit while a result is valid and on any result beat that differs from the model. On the frozen RTL those slice runs fail, since 20 of each slice's 22 result beats are unknown.

Other targets: `make flow` (through detailed placement, `build/sce/placed.odb`), `make stitch`, `make cts`, `make groute`, `make route`, `make eco`, `make final` (the back-end stages, each saving a database and rerun only when the content of its inputs changes), `make signoff` (the block from a clean checkout to GDS, then the whole sign-off and our own scripts on the final layout), `make handoff` (GDS, LEF, netlist, SPEF, SDC and timing models at SS and FF in `build/sce/handoff`, then `make handoff-check`, which reads them back in a fresh session and fails on a missing pin or arc and on any port where a model reads the block better than it is or more than 10 ps worse), `make views` (copies the committed views into `views/`), `make hold-buffers` (hold buffers of the final layout by endpoint class), `make synth`, `make check-floorplan`, `make signoff-early`, `make model`, `make cases`, `make picture`, `make rtl-eco-source` and `make rtl-eco` (the ECO's patched copy of the sources, and its database), and `make test-equiv` (the crossbar of `rtl/` and the ECO's against the one frozen in 82046d9, wherever that one is defined; it needs the repository's history, so CI leaves it out), and `make compare-builds OTHER=folder` (every stage database of this build against another build's, as DEF, and the GDS record by record apart from its dates). `build/` may be a link to a cache folder; every result is rebuilt from the committed files. A whole rebuild to GDS took 2 hours 25 minutes on eight threads in run 15, 60 minutes of it in global route and 49 in detailed routing, and the hand-off, the sign-off and our scripts 40 minutes more. Detailed routing needs about 26 GB of memory and the ECO stage about 20 GB.

`make signoff` runs the block's sign-off and the ECO's side by side on the same layout. Our own scripts in it are the scan shift simulation on the final netlist (`tests/scan/run.sh`), the four-state simulation (`tests/xcheck/run.sh`) and the assertion runs on `rtl/` and again on the ECO's copy, the slice cycle count against the model, the floorplan check on the final layout (utilization, keep-out cells, shapes and wires, pin edges and layers, SRAM placement, scan flops, routing layers), the SLVT share (`scripts/slvt_share.tcl`), the clock report (`scripts/clock_report.tcl`, one session for each mode and corner: insertion, skew, the cfg_clk to core_clk gap, the SRAM offset band at SS, and the slew at every pin of both clock trees against the constraints' clock transition limit), and the hand-off read-back. `make signoff` builds the hand-off views first, since sign-off compares them with `views/`.
