First full pass to GDS
======================

These runs took the block through detailed routing, the ECO stage, fill and GDS, and ran the whole sign-off for the first time. Run 7 finished the development databases of run 6. Run 8 rebuilt the block from a clean checkout with ``make signoff`` and is the run whose figures stand in the README.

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
