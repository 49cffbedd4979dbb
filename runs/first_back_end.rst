First back-end runs
===================

These runs took the placed database of run 4 through scan stitching, the clock trees and global routing. They are the first look at the block with real clocks. Detailed routing had not finished when the figures below were taken, so nothing here is signed off and no whole sign-off has run yet.

Scan stitching
--------------

The stitching stage ordered the 9,806 scan flops by location into 16 chains of 612 and 613 flops and removed the 613 tie cells that held the scan inputs before. The cfg_clk flops (139 of them) sit together in chain 7, so the chains need a single lockup latch, where chain 7 passes from cfg_clk to core_clk::

    Scan: 9806 flops in 16 chains of 612 to 613, 1 lockup latches {{chain 7: cfg_clk to core_clk}}, 139 cfg_clk flops in chain 7, 613 ties removed

The scan wiring cost about 15 ps of setup at the placement estimate (WNS -15.05 ps, TNS -378 ps, ideal clocks).

Clock trees, run 5
------------------

The first tree stage took the SRAM clock pins off the tree builder's separate macro tree and hung them on the register tree's leaves afterwards, with the clock wires estimated on M5 and BUFx12 buffers. Insertion delay came to 339 ps at SS and 201 ps at FF on core_clk, and 331 and 207 ps on cfg_clk. Hold repair at SS and FF inserted 2,216 buffers, leaving setup at SS at -5.6 ps. Global routing then added 444 hold buffers and ended at -5.5 ps (TNS -9.7 ps).

The first detailed route of that database reached 6,553 violations at 60% of its first iteration, with the router near 20 GB, and was stopped. The tree stage was reworked before routing again: the cfg_clk tree now gets buffers at its root until its latency matches core_clk's, since the tree builder had put cfg_clk about 120 ps ahead of core_clk at the slow corner, and every single-cycle path between the domains paid for it::

    Clock gap at slow: cfg_clk 121.5 ps ahead of core_clk
    ...
    Clock gap at slow: cfg_clk 52.3 ps ahead of core_clk

Clock trees and global route, run 6
-----------------------------------

With the balanced trees, hold repair inserted 3,290 buffers. After the tree stage the worst setup slack at SS was -5.6 ps (on core_clk) and the worst hold slack +9.9 ps. Global routing on M1 to M7 finished with no overflow::

    Total          5084384       1088952           21.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 753732 um

and, after its incremental repair (246 more hold buffers), setup WNS -8.6 ps and TNS -9.2 ps at SS, with the worst hold slack +9.5 ps. Placement utilization after the tree and repair is 49%.

The scan shift simulation (``tests/scan/run.sh``) drives both clock ports at 5.0 ns in phase with ``test_mode`` and ``scan_en`` high, flushes a pattern through all 16 chains and compares every bit. It passed on the stitched netlist and on the netlist after the trees (17 passed, 0 failed, about 2.5 minutes each). A copy with one chain's scan input tied low gave 15 passed, 2 failed.

Detailed routing of run 6 needs about 20 GB at its peak, with six threads. One earlier route ran out of memory and one stopped in the keep-out check, which has since been rewritten to run after the database is saved.

Not yet run
-----------

Detailed routing of run 6 to its end, the ECO stage, finishing, GDS, the scan shift simulation on the final netlist and the whole sign-off. These are the next work.
