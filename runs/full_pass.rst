First full pass to GDS
======================

These runs took the block through detailed routing, the ECO stage, fill and GDS, and ran the whole sign-off. Run 7 finished the development databases of run 6. Runs 8 and 9 rebuilt the block from a clean checkout with ``make signoff``, and run 9 is the one whose figures stand in the README.

Run 7, detailed routing of run 6
--------------------------------

Detailed routing of run 6's globally routed database converged in eight iterations, on six threads, in 51 minutes, with a peak of 25.6 GB under jemalloc::

    [INFO DRT-0199]   Number of violations = 17977.
    [INFO DRT-0199]   Number of violations = 2027.
    [INFO DRT-0199]   Number of violations = 1326.
    [INFO DRT-0199]   Number of violations = 40.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 628678 um.
    Keep-out: 0 nets on M1 to M4 {}

Extracted, the routed block read setup WNS -9.4 ps (one endpoint) and hold -5.7 ps, with 17 slew violations.

The first ECO stage crashed twice. OpenSTA's fanout violation count stopped it with signal 11 in ``CheckFanouts``, so the stage now leaves fanout to sign-off (the constraints set no fanout limit). After that, the ECO's detailed route reported 868,394 violations at 30% of its first iteration and passed 28 GB, and it was stopped. The stage had extracted parasitics in the same session before routing, and extraction drops the router's patches from the database in memory. The routed stage now writes its database first and then the SPEF, and the ECO reads that SPEF and extracts again only after saving its own database.

To try the sign-off set-up before the release run, the routed database went straight to fill and GDS without the ECO, and ``signoff run signoff/sce.toml -D build=build/backend`` ran on it (40 minutes at four jobs). It gave SIGNOFF FAIL, and every failure but the timing ones came from the configuration:

- ``structure`` wanted the lockup latch and the six constant outputs listed (the low bits of ``axil_bresp`` and ``axil_rresp``, and bit 31 of each result coefficient, which is zero since results are below p).
- ``crossings`` wanted the two reset pins listed as reset crossings, in func mode.
- ``sdc`` wanted port budgets for the scan ports in func mode.
- ``size``, ``equiv`` and ``gatesim`` had no synthesized netlist in the development folder.
- Every check that passed still had its row in ``signoff/pending``.

The rest showed what the layout does: router violations 0, DRC 0 (38,567 markers in the 15 rules that stock blocks break too, on 93 of 462 windows), LVS passed (no device deck for ASAP7, metal traced to the cell pins), IR drop 0.74% (5.2 mV), power 86.8 mW on the workload, setup -9.4 ps at SS, hold -5.7 ps at FF, and 17 slew violations up to 0.392 ns against 0.32 ns. Each of those entries went into the configuration, and the ECO stage handles the slack and slew misses.

The clock report (``scripts/clock_report.tcl``) read core_clk at 319 to 367 ps at SS (skew 47.6 ps) over 9,667 registers, cfg_clk 6.1 ps ahead of it, and the SRAMs 27.9 ps after the register mean. With the six cfg_clk root buffers removed from a copy of the database it failed as it should::

    FAIL func SS: cfg_clk mean -166.5 ps from core_clk mean, limit 25 ps

Run 8, the whole sign-off from a clean checkout
-----------------------------------------------

Run 8 rebuilt the block in a fresh clone of the repository. Its first attempts stopped in the legalizer, each time on cells that the channel fences of the SRAM pairs left no room for:

- Scan stitching stopped with DPL-0036 on a repair buffer inside a channel but outside its fence. Only the detailed placement stage joined such cells to the fence, so every stage now legalizes through one procedure (``flow/fences.tcl``) that does it.
- The clock tree stage stopped with DPL-0036 on SRAM clock buffers, which it placed on the SRAM clock pins at the die's edge. The buffers now stand beside the nearest leaf buffer of ungated registers and share its input net, so the long wire to the SRAM comes after them. That fixed the legalization but not the SRAMs' lateness: extracted, they are clocked 62.9 ps after the register mean at SS, against 27.9 ps in run 7, and the tree stage inserted 4,073 hold buffers against 3,290 in run 6.
- The same stage stopped on five hold buffers that repair had put on SRAM input pins, over the SRAM itself. Cells over either SRAM of a pair now join the pair's fence, except clock buffers and except at the first legalization after global placement, where joining ordinary logic over the SRAMs overfilled the fences (DPL-0017).

The stages that ran, with their times on eight threads (detailed routing and the ECO's router keep to six):

==================  ===========  ========  =====================================================
Stage               Commit       Minutes   Result
==================  ===========  ========  =====================================================
synthesis to CTS    0201b4d      21        16 chains, 9,806 scan flops, 1 lockup latch
clock trees         0201b4d      9         9 cfg_clk root buffers, 4,073 hold buffers
global route        0201b4d      15        overflow 0, setup -20.2 ps, hold +9.8 ps, 388 hold buffers
detailed route      7f243cd      58        0 violations after 8 iterations, 26.0 GB
ECO                 7f243cd      39        89 nets rerouted, 28.8 GB
fill and GDS        7f243cd      4
==================  ===========  ========  =====================================================

The routed stage of 7f243cd stopped after writing its database and its SPEF, in the keep-out walk that followed them, because extraction had changed the wires in memory. That walk moved to the floorplan check, which runs on the final layout, and the routed stage's stamp was then renewed by hand, since no command before its ``write_db`` changed. The ECO and the later stages ran on that database.

Extracted, the routed block read::

    tns max -53.57
    wns max -12.33
    worst slack min -10.01
    ECO violations: setup 1 hold 1 slew 11 capacitance 0

The ECO put 4 buffers on the slew nets, resized one cell and swapped pins on 27 on the setup paths without reaching zero (RSZ-0062), inserted 13 hold buffers, and then re-routed. Its detailed route worked over the whole block, not only the 89 nets it had ripped up, and the delays along the worst path grew, so setup got worse by about 15 ps::

    tns max -297.00
    wns max -27.73
    worst slack min -1.66
    ECO violations: setup 1 hold 1 slew 2 capacitance 0

The worst path, from ``u_sequencer.extension_mode[0]`` to ``g_lane[0].u_lane.multiplicand[29]``, has 28 stages in 806 ps. Its launch register's clock arrives at 368 ps and its capture register's at 302 ps, so 66 ps of the 888.9 ps period go to skew. Stage by stage the ECO's version is 0.5 to 3 ps slower than the routed one, and 15.4 ps slower in all.

The whole sign-off (``signoff run signoff/sce.toml -j 8 --record``) took about 30 minutes and ended::

    figures: bench_slice_cycles=9681 synth_cells=65336 die_area_um2=45367 core_area_um2=44452 cell_area_um2=10506 wire_length_um=6.6947e+05 power_mw=87.035 period_ns=0.8889 setup_slack_ns=-0.027731 hold_slack_ns=-0.001661 timed_endpoints=41800 exceptions=12 excepted_endpoints=8 max_delays_ns=5.8889
    SIGNOFF FAIL sce (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, record; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every failed check but two failed only on a pending row under which nothing failed any more, and the rows are removed. A second run on the same build with the new pending list (``--out build/signoff/second``) ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN sce (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The real misses are the open ones::

    fail setup/func/SS: -0.027731 ns (at least 0), u_sequencer.extension_mode[0]$_DFF_P_/QN to g_lane[0].u_lane.multiplicand[29]$_DFF_P_/D; 29 of 20717 endpoints miss, by 0.297 ns in all
    fail hold/func/FF: -0.001661 ns (at least 0), g_bank[7].u_bank.read_data[123]$_DFF_P_/QN to u_sequencer.bank_bus[7]$_DFF_P_/SI; 1 of 20715 endpoints miss, by 0.001661 ns in all
    fail slew/func/SS: 2 pins over; worst _078528_/B 0.3394 ns (at most 0.32), _080432_/B 0.3221 ns (at most 0.32)

and the same hold path and slew pins in shift mode. The lock check had nothing to compare in the clone, which has no locked limits beside it.

==========================  ==========================  ==========================
Figure                      Routed (before the ECO)     Final (run 8)
==========================  ==========================  ==========================
setup WNS at SS             -12.3 ps                    -27.7 ps
setup TNS at SS             -53.6 ps                    -297 ps
hold, worst of SS and FF    -10.0 ps                    -1.7 ps
slew violations             11                          2
==========================  ==========================  ==========================

Hold is +14.2 ps at SS and +6.7 ps at TT, setup +112.3 ps at TT and +158.9 ps at FF. The signoff figures for the rest: 73,540 placed cells, 49.3% utilization, 669,473 um of wire and 749,616 vias, no router violations, DRC 0, LVS passed, IR drop 0.65% (4.6 mV), 87.0 mW on the workload, clock skew 66.9 ps and port-register skew 17.1 ps.

Our own scripts in ``make signoff`` all passed on run 8's final layout: the scan shift simulation (17 passed, every chain of the final netlist), the four-state reset simulation (56 passed), the assertion runs (9 passed), the slice cycle count (9,681, equal to the model, limit 11,000), the floorplan check (12 passed, with no signal wire below M5 in the keep-out and none on M8 or M9), the SLVT share (5,868 of 73,540 cells, 7.98%) and the clock report. The clock report reads late arrivals at the registers' clock pins, one session for each mode and corner:

======  =========================  =========================  ==========================  ===========
Corner  core_clk, 9,667 registers  cfg_clk, 139 registers     SRAMs from register mean    cfg - core
======  =========================  =========================  ==========================  ===========
SS      332 to 403 ps, skew 70.8   367 to 392 ps, skew 25.1   +62.9 ps                    +16.4 ps
TT      246 to 303 ps, skew 56.4   280 to 301 ps, skew 21.0   +57.3 ps                    +20.2 ps
FF      198 to 248 ps, skew 49.5   231 to 250 ps, skew 18.3   +54.8 ps                    +21.6 ps
======  =========================  =========================  ==========================  ===========

In shift mode OpenSTA passes no edge through a clock gate whose enable is held high, so the report sees only the 4,629 ungated core_clk registers there. signoff's own clocks check, which times those registers, passed in both modes.

Run 9, the two RTL changes and an ECO without new wires
--------------------------------------------------------

Run 8's setup report put all 29 failing endpoints on the crossbar's fold difference, from ``u_sequencer.extension_mode`` to the lanes' multiplicand registers, with every cell of the path already SLVT. The difference added p after the 33-bit m - l, two carry chains in series. Commit e859a20 forms m - l + p beside m - l through one carry-save row, and ``make test-equiv`` proves the new crossbar equal to the frozen one with Yosys's equivalence commands (it fails on a copy whose constant is p + 2).

A new bench run, ``last_beat``, stalls the stream for 0 to 16 idle cycles just before beat 255 and checks round 1's results. It failed on the frozen RTL from 12 idle cycles on::

    BENCH FAIL last_beat edge 294 (261000): res_data beat 0 of case 7: expected 000000000000000000000000232c1cd3 seen 00000000000000000000000007980fd3

By then ``linger`` has run out, and since it is loaded only at the operand edge, ``lane_enable`` dropped for the edge right after it. The lanes' products then reached the sum tree a cycle late, and round 1 read s(0) one product short. Commit 80161e2 adds ``lane_valid[0]`` to the enable terms, and the run passes.

Both changes went through the whole flow again in a fresh clone. On the way the ECO stage changed in three ways, each from something this run or run 8 showed:

- Run 8's re-route had moved the wires of nets that the ECO never touched (the worst path's nets came back with other shapes), and that cost 15 ps of setup. The ECO now first swaps cells between threshold flavours, which share footprint and pins and need no new wire: faster on paths short of setup and on drivers of slow edges, slower on paths short of hold. Then it moves leaf clock buffers by one flavour for useful skew, where every register on the leaf keeps 20 ps of setup and 12 ps of hold on the side the move costs. On run 8's routed layout this took setup from -12.3 to +2.3 ps and hold from -10.0 to -3.1 ps, and cleared all 11 slew pins.
- Under jemalloc, which the ECO's router session preloads, OpenSTA crashed on a slack read right after a swap, so the swaps run in sessions of their own on the stock allocator, and each round decides all its swaps on one timing.
- The ECO's router stopped twice with DRT-1231 on ``u_sequencer.high_select[4]``'s SE pin, about 13 minutes in, once as the stage stood and once with the neighbours of every new cell re-routed as well. The stage now keeps the route-free layout when the router stops.

The stages, with their times on eight threads:

==================  ===========  ========  =====================================================
Stage               Commit       Minutes   Result
==================  ===========  ========  =====================================================
synthesis to CTS    80161e2      20        65,491 cells, 16 chains, 9,806 scan flops, 1 lockup latch
clock trees         80161e2      8         8 cfg_clk root buffers, 3,600 hold buffers
global route        80161e2      18        overflow 0, setup -1.9 ps, hold +2.1 ps, 488 hold buffers
detailed route      80161e2      68        0 violations after 8 iterations, 26.0 GB
ECO                 df5ca02      22        10 cells swapped, re-route stopped (28.8 GB), route-free layout kept
fill and GDS        df5ca02      3
==================  ===========  ========  =====================================================

Extracted, the routed block met setup and read hold +4.0 ps, with 138 pins over the slew limit. Ten cells went to SLVT, which left setup at +6.9 ps and 78 slew pins; no leaf buffer had to move. The slew pins lie on two nets of global placement's buffer trees that detailed routing lengthened, ``net11601`` (a BUFx3 driving 47 loads) and ``net11571`` (a BUFx10 driving 75). Only new buffers mend those, and the ECO's re-route that would have placed them is the one that stopped::

    ECO violations: setup 0 hold 0 slew 78 capacitance 0
    [INFO RSZ-0038] Inserted 27 buffers in 40 nets.
    [INFO RSZ-0032] Inserted 66 hold buffers.
    ECO: 202 neighbours of new or moved cells
    ECO: 652 nets rerouted
    [ERROR DRT-1231] Pin u_sequencer.high_select\[4\]$_SDFF_PN0_/SE does not have access point
    ECO: detailed route stopped (DRT-1231), the route-free layout stands

The whole sign-off (``SIGNOFF_RECORD=1 make signoff``, which runs ``signoff run signoff/sce.toml -j 8 --record`` and then our scripts) took about 35 minutes and ended::

    figures: bench_slice_cycles=9681 synth_cells=65491 die_area_um2=45367 core_area_um2=44452 cell_area_um2=10483 wire_length_um=6.8767e+05 power_mw=87.167 period_ns=0.8889 setup_slack_ns=0.006911 hold_slack_ns=0.005127 timed_endpoints=41800 exceptions=12 excepted_endpoints=8 max_delays_ns=5.8889
    SIGNOFF OPEN sce (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The pending list had been set from a development sign-off of the same layout, so the first run matched it. The open items are the slew pins::

    fail slew/func/SS: 67 pins over; worst _079802_/B 0.365 ns (at most 0.32), _079782_/B 0.3648 ns (at most 0.32)
    fail slew/func/TT: 61 pins over; worst _079802_/B 0.3435 ns (at most 0.32), _079782_/B 0.3433 ns (at most 0.32)
    fail slew/func/FF: 69 pins over; worst _072072_/B 0.3526 ns (at most 0.32), _072073_/A2 0.3525 ns (at most 0.32)

and the same pins in shift mode.

==========================  ==========================  ==========================
Figure                      Run 8                       Run 9
==========================  ==========================  ==========================
setup WNS at SS             -27.7 ps                    +6.9 ps
setup TNS at SS             -297 ps                     0
hold, worst of SS and FF    -1.7 ps                     +5.1 ps
slew pins at SS             2                           67
placed cells                73,540                      73,254
wire                        669,473 um                  687,675 um
IR drop                     0.65%                       0.49%
power on the workload       87.0 mW                     87.2 mW
==========================  ==========================  ==========================

Hold is +23.7 ps at SS and +13.2 ps at TT, setup +119.8 ps at TT and +170.1 ps at FF, and shift-mode setup +2,031.7 ps at SS. The rest: 49.3% utilization, 756,296 vias, no router violations, DRC 0 (38,547 markers in the 16 rules that stock blocks break too), LVS passed, clock skew 82.4 ps and port-register skew 28.8 ps at SS.

Our own scripts all passed on run 9's final layout: the scan shift simulation (17 passed), the four-state reset simulation (56 passed), the assertion runs (10 passed, one more than before for ``last_beat``), the slice cycle count (9,681, equal to the model), the floorplan check (12 passed), the SLVT share (5,213 of 73,254 cells, 7.12%) and the clock report:

======  =========================  =========================  ==========================  ===========
Corner  core_clk, 9,667 registers  cfg_clk, 139 registers     SRAMs from register mean    cfg - core
======  =========================  =========================  ==========================  ===========
SS      309 to 397 ps, skew 88.1   348 to 361 ps, skew 13.8   +55.7 ps                    -1.4 ps
TT      231 to 302 ps, skew 70.2   267 to 278 ps, skew 10.9   +51.5 ps                    +7.4 ps
FF      189 to 249 ps, skew 60.3   221 to 230 ps, skew 9.1    +49.6 ps                    +11.3 ps
======  =========================  =========================  ==========================  ===========

The same layout, with the ECO's result copied by hand from the first swap session before the stage learned to keep it, had been through a development sign-off with the old pending list. It gave the same slack, slew, power and drop figures.
