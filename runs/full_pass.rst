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
