Coefficient index ECO
=====================

A four-state simulation of whole slices showed that every result after round 1 left the block unknown. The cause was one select in the crossbar. Run 16 took the mend through the whole flow in place and missed setup by 82 ps at global route on an unrelated path, so it was stopped there. The mend is now an ECO on the signed-off layout, and run 17 rebuilt that layout from a clean clone and signed off both the block and the ECO.

The fault
---------

Each lane's challenge coefficient came from ``challenge[2'(c - int'(lane_step[c]))]``. A size cast keeps the signedness of its operand, so the index was a signed 2-bit value, and the patterns 2'b10 and 2'b11 read as -2 and -1, outside ``challenge[3:0]``. A four-state simulator reads X there. That is half the lane and step pairs, among them lanes 2 and 3 at step 0 in every round-2 fold. Verilator reads the bit pattern, so the testbench and the assertion runs passed.

The four-state check stopped after reset and could not see it. Its new slice runs (``eco/four_state_slices.patch``) carry slices 0, 2, 3 and 4 through every round in Icarus Verilog, and on the frozen RTL they end::

    slices 0: FAIL res_data or res_last unknown in 20 of 22 beats with res_valid high, first in slice 0 beat 2 at cycle 3385, expected 4c3e7711535971d950d39d7a4e850724 res_last 0, got XxxxxxxxXxxxxxxxXxxxxxxxXxxxxxxx res_last 0
    slices 2,3,4: FAIL slice 4: 2 of 22 result beats match the model, first bad beat 2 at cycle 22747, expected 0000000000000000000000000ffffb66 res_last 0, got XxxxxxxxXxxxxxxxXxxxxxxxXxxxxxxx res_last 0
    58 passed, 6 failed

With the index formed as the unsigned ``2'(c) - lane_step[c]``, which wraps mod 4, every beat is known and equals the model's (64 passed, 0 failed).

The runs build the simulation from a copy of the kit's SRAM model whose write is made plain. The model ORs each write into the old word, so a fresh word keeps X wherever the new data is 0, and the mended RTL failed with it too.

Run 16, the mend in place
-------------------------

Commit 31966fa changed the line in ``rtl/sce_xbar.sv``, and run 16 built the block from a clean clone of it. Synthesis gave 65,437 cells against 65,491, but the fold difference into the lanes' multiplicand registers came out slower, though that path does not pass the changed select. Timed without wires and with ideal clocks at SS, the two synthesized netlists read:

============================================  ===================  ===================
Path                                          Frozen RTL           Run 16's RTL
============================================  ===================  ===================
worst endpoint                                +66.3 ps             +0.1 ps
``extension_mode`` to ``multiplicand``        +95.0 ps, 23 cells   +23.3 ps, 27 cells
============================================  ===================  ===================

ABC maps the flattened block in one pass, and the one-line change moved its choices all over the block. Setting ABC's delay target lower, to 800 or 840 ps, gave a netlist identical to the 889 ps one, since the speed script's mapping steps do not read the target. Two other ways of writing the unsigned index gave 65,225 cells and +18.0 ps on the same path.

The tree stage read setup -62.1 ps at SS on its placement estimate, on ``u_sequencer.extension_mode[0]`` to ``g_lane[2].u_lane.multiplicand[31]``, with the launching register clocked at 392.3 ps and the capturing one at 328.9 ps. Global route's repair then ended::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
              | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          |            |            | Endpts | St/EnPt
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -86.969 |    -9724.2 |   -15558.7 |   1103 | g_lane\[2\].u_lane.multiplicand\[
        final |       0 |    1593 |      113 |      5 |   203 |    +0.1% |  -82.161 |    -2069.5 |    -6369.7 |    141 | g_lane\[2\].u_lane.multiplicand\[
    [WARNING RSZ-0062] Unable to repair all setup violations.

Every cell on that path was already SLVT, so we stopped run 16 during global route's hold repair.

Why the signed-off netlist needs no change
------------------------------------------

Yosys elaborates the frozen select as the whole 4:1 select of ``challenge`` by the index's two bits, wrapped in two selects whose other arm is X: one taken when the index is negative, one when it is not below 4. Synthesis replaces a select with an X arm by its other arm, which leaves the whole 4:1 select, and that is (c - t) mod 4. So the signed-off netlist already computes what the mended RTL asks for, and its gate-level bench runs passed on every result. An RTL change that keeps it calls for an ECO with no cell or wire changed, and a proof that the netlist equals the mended RTL, which the ECO's sign-off gives in its rtl check.

The ECO
-------

``rtl/`` keeps the frozen RTL, so make rebuilds the signed-off database. ``eco/coefficient_index.patch`` holds the RTL change and ``eco/four_state_slices.patch`` the slice runs. ``make rtl-eco`` applies both to a copy of the sources in ``build/rtl_eco/source``, writes a design description that names the copy, and runs ``eco/coefficient_index.tcl``, which writes the signed-off database again as the ECO's. ``signoff/sce_eco.toml`` includes the block's limits and the settings that the block's own configuration uses (now in ``signoff/sce_common.toml``), and its frozen table holds the ECO's layout to the signed-off one.

With the signed-off database as its start, signoff's frozen check refused to compare it with an unchanged copy. On a copy of a database it stopped with::

    ERROR frozen       0 of 1 items passed, 3 s
            error run: frozen.start is the final layout itself

So the frozen table starts from ``final.def``, the flow's DEF of the signed-off layout, from which the GDS is also made. On run 17's stitched database and a copy of it, that gave::

    PASS  frozen       7 of 7 items passed, 55 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

Run 17
------

Run 17 built the block from a clean clone with an empty build folder, on a machine that replaced the one of runs 14 and 15 and had none of their builds. The clone's layout stages ran from c0227b5, whose ``rtl/``, flow and constraints are those of release 1.1 and of the ECO's commit alike. Once ``final.odb`` was written we brought the clone to the ECO's commit with ``git pull``, which changed no input of a stage, so ``SIGNOFF_RECORD=sce_eco make signoff`` went straight to the hand-off, the ECO and the two sign-offs. The tools were signoff 1.6d, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, Verilator 5.046 and Icarus Verilog 13.0.

The layout stages took 2 hours 20 minutes on eight threads. CI ran beside the first 20 minutes of them.

==================  ========  ======================================================================
Stage               Minutes   Result
==================  ========  ======================================================================
synthesis           2.9       65,491 cells, as in run 15
global placement    10.8
clock trees         10.3      setup 0.0 ps, hold -10.0 ps on the stage's estimate
global route        56.7      setup +10.7 ps after repair, hold +15.9 ps at FF
detailed route      48.7      0 violations, 26.3 GB
ECO                 4.9       13 threshold swaps, nothing to route
finish              3.2
==================  ========  ======================================================================

The ECO stage read what run 15's did::

    Swap round 0: 11 cells faster, 2 slower, setup 21.9 ps, hold 8.2 ps
    ECO violations: setup 0 hold 0 slew 0 capacitance 0
    ECO: nothing to route

Every hand-off view that ``views/`` keeps (the abstract, the four timing models and the two constraint files) came out byte for byte equal to the committed one, which run 14 wrote on the earlier machine, and the 2,604 port figures of the model check equal run 15's. ``eco/coefficient_index.tcl`` counted every instance, fill and taps included, and reported::

    Coefficient index ECO: 801269 cells and 79034 nets kept

``make signoff`` then ran the two sign-offs side by side and our scripts after them, and took 50 minutes. The block's sign-off compared its figures with the committed ``runs/signoff.csv`` of run 15, and the ECO's wrote its own rows there::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  frozen       7 of 7 items passed, 378 s
    PASS  rtl          7 of 7 items passed, 956 s
            note: not a full proof: 20 of 31826 compare points rest on 20000 random cycles (u_fold_buffer.entry[127], u_fold_buffer.entry[287], u_fold_buffer.entry[319] and 17 more)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sce_eco: 30 passed; not applicable: antenna, levels, faults, record

A second ECO sign-off on the same build (``signoff run signoff/sce_eco.toml -j 7 --out build/signoff/sce_eco_record``, 26 minutes) then compared its figures with those rows::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sce_eco: 31 passed; not applicable: antenna, levels, faults

The ECO's rtl check proved the signed-off netlist equal to the patched RTL at 31,806 of its 31,826 compare points. The 20 that rest on random cycles are bit 31 of sixteen fold buffer words and of the four challenge register words, all of which hold values below p. The lanes' multiplier registers, which take the patched select, are among the proved points, and the block's own rtl check left the same 20 points. Its frozen check gave 0 cells added, removed, resized or moved and 0 nets rerouted. Both sign-offs read the same figures: setup +21.9 ps and hold +10.7 ps, power 87.66 mW, 65,491 synthesized cells.

Our scripts all passed (``failed: none``, 13 passed): the hand-off read-back with its model check and its two reads that must fail, the ECO's database, the scan shift (17 of 17), the four-state reset runs on ``rtl/`` (56 of 56), the four-state reset and slice runs on the ECO's copy (64 of 64), the assertion runs on both (10 of 10 each), slice cycles 9,681, the floorplan check (12 of 12), the SLVT share (6.91%) and the clock report at all six modes and corners.

Before and after
----------------

The first column is release 1.1's release run, on the earlier machine. Figures are at SS in func mode unless a corner is named, from the sign-off.

=========================================  ==========================  ==========================
Figure                                     Run 15, release 1.1         Run 17, with the ECO
=========================================  ==========================  ==========================
four-state slice runs                      not run, X on frozen RTL    64 of 64 on the ECO's copy
setup WNS, SS / TT / FF                    +21.9 / +134.1 / +188.5 ps  +21.9 / +134.1 / +188.5 ps
hold WNS, SS / TT / FF                     +34.0 / +23.0 / +10.7 ps    +34.0 / +23.0 / +10.7 ps
placed cells, hold buffers                 78,375, 8,146               78,375, 8,146
SLVT share                                 6.91%                       6.91%
power on the workload                      87.66 mW                    87.66 mW
sign-off                                   PASS at sce                 PASS at sce and at sce_eco
=========================================  ==========================  ==========================

What was not run or not shown
-----------------------------

- The stage databases of run 17 were not compared with run 15's, whose build did not survive the change of machine. The views, the port figures and the sign-off figures were compared, and were equal.
- The four-state slice runs cover slices 0, 2, 3 and 4 at full rate with the result port always ready. Stalls, back-pressure and early challenges run only in the two-state bench.
- On the frozen RTL the four-state slice runs fail, as shown above. CI and ``make signoff`` run them on the ECO's copy only.
- signoff --release was not run on run 17.
