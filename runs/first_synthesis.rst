First synthesis and the lane count
==================================

The first synthesis of the full RTL, with ``LANES`` = 4, ran in OpenROAD-flow-scripts at the slow corner with LVT, RVT and SLVT allowed, an empty adder map and ``-noabc``. It reported::

    67468 2E+04 cells
    Chip area for module '\sce': 20028.130260

That area counts the eight SRAMs (11,236 um2), so the standard cells took 8,792 um2 and 2,856 um2 of that was sequential. The RTL as landed in 82046d9 gives 65,344 cells (19,861 um2). A synthesis with ``LANES`` = 2, run only to count cells since the schedule is built for four lanes, gave 39,788 cells.

Lane count
----------

The plan sets ``LANES`` to whichever of 2 and 4 comes nearer 50,000 placed cells. By count alone two lanes come nearer, at about 40,000 against 67,466 placed with four. We keep four lanes, for two reasons. The specification's slice limit of 11,000 cycles is a locked goal of the sign-off configuration, and two lanes take about 19,400 cycles, so the design would miss it by 76%. The requirements accept two lanes only if the trial synthesis runs over, and four lanes come to 67,466 placed cells, well within the locked ceiling of 100,000 (twice the estimate). The four-lane count is 35% above the 50,000 estimate, and the outline is sized from it.

Most of the cells are arithmetic. Each lane's radix-4 Booth multiplier maps to about 5,100 cells, the four lanes together to about 32,000, the fold buffer to about 8,500 and the reducer to about 5,300 (per-module counts from a separate Yosys run of the same RTL).
