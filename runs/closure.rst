Closure of slew, clock trees and hold
=====================================

Run 9 ended in SIGNOFF OPEN on slew alone, with setup met by 6.9 ps at SS and the SRAMs clocked well after their registers. These runs took the causes apart class by class and fixed each in the stage that makes it. The RTL did not change. It is still that of 80161e2.

What run 9 left
---------------

**Slew.** All 67 pins over the 320 ps limit at SS sat on two nets that repair had buffered during placement. ``net11601`` was a BUFx3 at (117, 34) um driving 47 loads, the write selects of bank 5 from ``u_sequencer.bank_bus[5]``, and 40 of those loads sat 40 um away at (156 to 162, 1 to 7) um beside the southeast SRAM pair. ``net11571`` was a BUFx10 driving 75 loads from ``u_sequencer.buffer_read_slot``, the fold buffer's read select in the middle of the core. Neither register fans out over the lanes. Reading the same pins at global route (a fresh global route of run 9's database, slow corner) and after extraction gave a median growth of 29% and a largest of 39% (205 to 285 ps on ``_071731_/B``), with run 9's own global route stage reporting 303 ps as its worst pin::

    _079824_/A    320.00  418.30  -98.30 (VIOLATED)     (routed, slow corner alone)
    _079802_/B    320.00  387.21  -67.21 (VIOLATED)

**Hold buffers.** ``scripts/hold_buffers.tcl`` (``make hold-buffers``) sorts every hold buffer of a layout by the pins it protects and gives the mean clock arrival of those pins against the mean of all core_clk registers, both read late at SS. On run 9's final layout:

=====================  =======  =================
Endpoint class         Buffers  Clock offset (ps)
=====================  =======  =================
SRAM inputs            786      +53.6
bank read registers    0        none
port registers         1,005    -1.7
scan paths             1,331    +4.9
other                  966      -0.5
total                  4,088
=====================  =======  =================

The SRAM inputs are the one class whose clock sits far from the mean. The port registers take theirs because the port budgets count from the mean clock arrival, so an input with no minimum delay reaches its register with only the 5% clock derate and 8 ps of uncertainty against it.

**Clock trees.** Run 9's clock report read core_clk from 308.7 to 396.8 ps at SS (88.1 ps of skew) over 9,667 registers. The body was narrow, 341.6 to 377.2 ps from the first to the 99th percentile, and the skew came from its ends. The latest registers, ``u_status`` in the south arm, hung on a leaf whose parent net also fed the SRAM clock buffers of banks 4 and 5, each driving a 54 to 69 um wire, and that parent's slew had risen to 89 ps. The earliest register, one bit of lane 2's ``zero_sum``, hung straight on a trunk net. The clock pins of the SRAMs read up to 162 ps of slew, from the long wires, and the SRAMs were clocked 38 to 77 ps after the register mean. The tree builder had left the lane gates up to 87 um from their registers.

Run 10, trials on the development build
---------------------------------------

Run 10 took the development build from global placement to global route with each change, and stopped where a trial failed. Its placement carries the new fanout bound of 32.

The first tree with lane and bank gates moved to their registers stopped in the legalizer::

    [INFO DPL-0035]  clkbuf_4_15__f_g_bank\[0\].u_bank.read_clock
    [ERROR DPL-0036] Detailed placement failed.

The bank gates already stood beside their 128 registers, so they stay now, but the same buffer failed without the move. The tree builder had put it against the edge of bank 0's SRAM, in the halo beside the channel, where there is no site, and the fence left it no free site within the legalizer's 27 um. Joining such cells to the fence as they stood gave ``DPL-0017`` on the northeast channel instead. Moved into the channel first, they legalize, and that is now part of ``legalize`` in ``flow/fences.tcl``. The SRAM clock buffers at first stood 3 um from the core's edge, beside the clock pins, and they too gave ``DPL-0017`` among the write selects there. The chain now ends 30 um along the channel.

The first SRAM chains started beside the nearest leaf and took their feed from higher up the tree, which hung up to 100 um of wire on a trunk net. At the tree stage the registers' late arrivals then spread from 358.6 to 461.0 ps. Started beside the buffer that drives their feed, they add one input to the trunk and no wire, and the spread fell to 363.5 to 436.6 ps, of which the last 1% are again the ``u_status`` registers, on a leaf 55 um from its parent.

The flavour tuning of the SRAM chains first made every chain R and still read the SRAMs 15 ps early. A swap drops the estimated parasitics of the swapped cell's nets, so the chain read 33 ps faster than it was. The tuning now estimates again after each round. At global route the same re-estimate left the parasitics in a state that ``repair_design`` refused::

    [ERROR EST-0104] inconsistent parasitics state

so global route only reports the SRAM offsets, and the tree and ECO stages tune them.

At global route run 10 read setup -1.6 ps at SS (one endpoint, lane 1's multiplicand), hold +9.8 ps at FF and no overflow. Repair with the slew margin found 116 pins over 224 ps and inserted 205 buffers in 104 nets, and one pin was left within the margin.

Run 11, the whole sign-off from a clean checkout
------------------------------------------------

Run 11 rebuilt the block in a fresh clone placed beside the working checkout, with the flow of f57b389, and took the ECO stage of 3ef9c66. A comment changed in ``flow/sram_clock.tcl`` while the run stood at global route, so ``make final`` ran the tree stage once more. It gave the same database, so global route did not run again. The stage times on eight threads (detailed routing keeps to six):

==================  ========  ==================================================================
Stage               Minutes   Result
==================  ========  ==================================================================
synthesis           3.1       65,491 cells
global placement    12.0      fanout bound of 32 in the flow constraints
clock trees         11.9      SRAM chains at levels 4 and 5, setup +6.6 ps, hold +3.8 ps at SS
global route        15.2      no overflow, setup +6.0 ps, hold +10.0 ps at FF
detailed route      51.6      0 violations after 7 iterations, 672,632 um, 25.8 GB
ECO                 6.9       six cells one flavour slower for hold, nothing to route
finish and GDS      3.3
==================  ========  ==================================================================

At global route, repair found 134 pins over the 224 ps slew target and inserted 229 buffers in 119 nets. Four pins stayed within the margin, up to 226.3 ps on ``_077470_/B2``::

    Slew margin: 4 pins within 30% of the limit

Detailed routing raised none of them over the limit, and the extracted layout had no slew or capacitance violation at either corner in the ECO stage::

    ECO violations: setup 0 hold 0 slew 0 capacitance 0
    ECO: nothing to route
    ECO: 276 nets on the 20 worst setup paths, 0 with wire length changed by more than 1% (changed 0 freed 0 held 0)

Before its swaps the ECO read hold at -4.6 ps, and six cells one flavour slower brought it to +0.2 ps in the flow's own two-corner session. Setup read +10.6 ps. The ECO's flavour tuning moved the SRAM chains on the extracted parasitics, to between +25.1 and +34.5 ps by the flow's own reading.

That reading was wrong by the clock derate. The tuning compared the SRAM's late arrival with ``mean_clock_arrival``, which lies midway between the registers' early and late arrivals, and at SS the two differ by about 18 ps. The clock report compares late with late::

    Clock func SS core_clk: 8 SRAMs, insertion 361.8 to 371.1 ps, +6.0 ps from the register mean
    FAIL func SS: SRAMs +1.3 to +10.7 ps from the register mean, target +30 +- 15 ps

So the SRAMs are clocked close to the register mean, and the SRAM input hold buffers fell from 786 to 103 anyway. The fix is to read the registers' late mean in ``flow/sram_clock.tcl``. It waits for the next run, since that file is an input of the tree stage.

The clock report also found 14 clock pins over the 80 ps transition limit at SS::

    FAIL func SS: clock slew 113.5 ps worst over 13107 tree pins at clkbuf_leaf_442_core_clk_regs/A, 14 over the 80 ps limit

They are the inputs of the leaf buffers of the ``u_status`` registers at the south edge, whose parent buffer stands 55 um away, the same branch that made those registers the latest in run 9. With the limit tightened to 40 ps the report counted 601 pins over it (``CLOCK_SLEW_LIMIT=40``). Both misses stand in ``signoff/pending`` under ``clocks``.

Hold buffers of the final layout, from ``scripts/hold_buffers.tcl``:

=====================  ==============  ==============  =================  =================
Endpoint class         Run 9 buffers   Run 11 buffers  Run 9 offset (ps)  Run 11 offset (ps)
=====================  ==============  ==============  =================  =================
SRAM inputs            786             103             +53.6              +5.4
bank read registers    0               0               none               none
port registers         1,005           1,009           -1.7               +1.8
scan paths             1,331           1,242           +4.9               +5.4
other                  966             678             -0.5               +7.9
total                  4,088           3,032
=====================  ==============  ==============  =================  =================

The whole sign-off of run 11 ended in SIGNOFF PASS at ``sce``, in ``make signoff`` and again in ``signoff run signoff/sce.toml --release`` on the same build::

    SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, faults

The first run wrote ``runs/signoff.csv`` (``SIGNOFF_RECORD=1``), so its record check had nothing to judge, and the release run's record check passed against it. The release run's rebuilt check found the committed views in ``views/`` equal to the ones ``make handoff`` built (5 of 5). Among our own scripts the scan shift simulation (17 of 17), the four-state reset simulation (56 of 56), the assertions (10 of 10), the slice cycle count, the floorplan check (12 of 12), the SLVT share and the hand-off read-back passed. The clock report failed as described above.

Before and after, at SS in func mode unless a corner is named (run 9 from its sign-off and clock report, run 11 likewise):

=========================================  =========================  ==========================
Figure                                     Run 9                      Run 11
=========================================  =========================  ==========================
setup WNS, SS / TT / FF                    +6.9 / +119.8 / +170.1 ps  +10.6 / +130.7 / +181.1 ps
hold WNS, SS / TT / FF                     +23.7 / +13.2 / +5.1 ps    +10.2 / +4.4 / +0.2 ps
slew pins over the limit, SS               67                         0
placed cells                               73,254                     73,281
hold buffers in the final layout           4,088                      3,032
SLVT share                                 7.12%                      7.35%
IR drop                                    0.49%                      0.71%
power on the workload                      87.2 mW                    87.3 mW
signoff's clock skew / port-register skew  82.4 / 28.8 ps             69.4 / 44.4 ps
=========================================  =========================  ==========================

The clock report of run 11 against run 9's, reading late arrivals at every register's clock pin:

=====================  ========================  ========================
Mode, corner           Run 9 core_clk            Run 11 core_clk
=====================  ========================  ========================
func, SS               308.7 to 396.8 ps (88.1)  338.9 to 413.7 ps (74.8)
func, TT               231.3 to 301.5 ps (70.2)  257.3 to 324.1 ps (66.9)
func, FF               188.6 to 248.9 ps (60.3)  209.5 to 273.9 ps (64.4)
SRAMs, SS              +55.7 ps                  +6.0 ps (+1.3 to +10.7)
SRAMs, FF              +49.6 ps                  +13.3 ps
cfg_clk from core_clk  -1.4 to +13.9 ps          -4.4 to +4.7 ps
clock pins over 80 ps  not checked               13 or 14 at every corner
=====================  ========================  ========================

Skew fell at SS and TT and rose at FF. It is still set by the ``u_status`` branch at the late end, 53 ps after the register mean at SS. The 50 ps aim of the specification's skew budget was not reached.

Run 12, the clock report's two misses
-------------------------------------

Run 11's clock report failed on clock slew and on the SRAM offset. Both come from the tree stage, so run 12 first tried each fix on the tree stage of the development build, from run 11's stitched database, and judged it on the stage's own estimate (clock wires on M5) and at global route.

**Slew and the late branch.** Read on run 11's final layout, the 14 pins over 80 ps were all loads of one net, ``clknet_5_5__leaf_core_clk_regs``. Its BUFx12 drove 16 leaf buffers, 14 of them 40 to 76 um away at the south edge, and the 130 registers below those leaves were the latest of the block, 50 ps after the mean. The tree stage's estimate already showed the net at 131.6 ps, so the stage can see it. Three ways to mend it were tried on run 11's tree database:

==============================================  ==============================  ==========================================
Trial                                           Worst slew on the net           Registers below the far leaves
==============================================  ==============================  ==========================================
as built (run 11)                               131.6 ps                        436 ps, +56 ps from the mean
buffer beside the driver, fed from its input    116.8 ps                        as late
buffer at the far leaves, fed from the net      43 ps                           438 ps, as late, since it adds a stage
chain fed from higher up the tree (run 12)      under 70 ps                     set to a target, see below
==============================================  ==============================  ==========================================

So the tree stage now takes the far half of any tree net that reads over 70 ps, puts it on a chain of clock buffers at most 45 um apart like an SRAM's, and picks the level of the tree that feeds the chain so that the group's registers land nearest a target. The chain's flavours then bring the group within 4 ps of it. Two nets qualified, the one above (14 leaf buffers, 139 registers) and lane 2's ``clknet_3_4_0`` (10 leaf buffers, 68 registers, 74.5 ps).

The first target was the register mean. Both groups reached it (+0.1 and +0.9 ps), but setup at global route fell from +6.5 ps to -4.1 ps, on lane 2's ``multiplicand[24]``, which is clocked through lane 2's new chain. Late captures on the lanes' operand paths are setup margin that the tree stage's repair had counted on. The target is now the offset that the group had as built, held within 20 ps of the mean, which keeps the 50 ps skew budget. Lane 2's group (+22.4 ps as built) went to +18.9 ps and the south group (+48.0 ps) to +23.5 ps, and global route then gave setup +8.2 ps and hold +9.8 ps.

**SRAM offset.** ``flow/sram_clock.tcl`` now reads the registers' late mean, as the clock report does. The tree stage put the eight SRAMs between +27.6 and +33.3 ps on its estimate. The tree stage's hold repair then inserted 734 buffers, against 7 in run 11. We did not sort those by endpoint. In the final layout the SRAM inputs carry 199 hold buffers, against 103 in run 11 (see the table below).

On the tree stage's estimate, the development build's core_clk registers spread from 358.6 to 406.8 ps (48.2 ps), against 363.5 to 436.6 ps (73.1 ps) for run 11's tree.

**The whole run.** Run 12 rebuilt the block in a fresh clone of 792523a placed beside the working checkout. Through global route it matched the trials: the same two clock groups and SRAM offsets, setup +10.6 ps and hold +10.0 ps at global route, 25 pins within the 30% slew margin (worst 244.2 ps against the 224 ps target, on scan-enable pins in lane 2). Detailed routing ended with 0 violations, and the first swap session read setup +19.2 ps and hold -0.3 ps at FF, with no cell left that could turn slower.

The ECO then repaired hold and re-routed 335 nets with 0 router violations, but the extraction after it read hold at -18.2 ps at FF, into bank 1's SRAM from ``u_sequencer.write_bus1[98]``. On that path the inverter ``_078936_`` drove 24.6 fF before the ECO and 2.0 fF after it, its pins' load alone. Three nets, ``_005095_``, ``_005097_`` and the inverter's output, had no wire at all after the ECO, although their pins had not changed and the changed-net list did not name them. The routed database had every net of two pins or more wired. We did not find which repair step left them so. The stage had copied back only the wires of the nets it named, and it had no check for an open net.

Two changes followed (ac316b4 and d3bab23). A net that joins two pins or more and has no wire now joins the changed nets, and the stage fails if any such net is left after the copy-back. A round that ends with a violation also hands its database and extraction to a second round, since the re-route can still move a path by more than repair estimated. The clone took both by ``git pull``, which left every stage before the ECO as it was, since none of their inputs changed, and ran the ECO and the later stages again. The ECO then routed 338 nets with 0 router violations, every net was wired, and hold read +9.1 ps in the flow's two-corner session, so no second round was needed.

The hand-off then stopped on the abstract, which covered M8. The re-route session reads the DEF and had no routing layers set, and it had taken one net, ``_030452_``, up to M8, where the die's grid runs. The routed database had no wire above M7. Two attempts to keep it off M8 followed. The router refused ``-top_routing_layer`` (DRT-0510), and the stage fell back to the route-free layout, as it should when its re-route stops (9a8bdd3). With ``set_routing_layers`` (9fa0faf) the session routed cleanly but still took ``_030452_`` up to M8. Whole-die obstructions on M8 and above changed nothing either (246a2be), since the session made them after pin access, where the router reads the design, and its region query held no M8 shape. The session now makes a special net with one whole-die shape on each layer above M7 before pin access (337060b). A trial of that session on the same net list routed with 0 violations and left no wire above M7. The clone then ran the ECO once more.

The last ECO routed 338 nets with 0 router violations and no wire above M7, hold read +9.1 ps and setup +19.2 ps in the flow's two-corner session, and ``make signoff`` then ran on the clone at 337060b (``SIGNOFF_RECORD=1``). The stage times on eight threads (detailed routing keeps to six), from the clone's logs:

==================  ========  ==================================================================
Stage               Minutes   Result
==================  ========  ==================================================================
synthesis           2.6       65,491 cells
global placement    10.0
clock trees         11.2      two clock groups, SRAMs +27.6 to +33.3 ps on the stage's estimate
global route        15.0      no overflow, setup +10.6 ps, hold +10.0 ps, 25 pins in the margin
detailed route      57.2      0 violations, 25.8 GB
ECO                 about 30  167 new cells, 338 nets re-routed in two attempts
==================  ========  ==================================================================

The whole sign-off ended in SIGNOFF FAIL::

    SIGNOFF FAIL sce (not signed off): 26 passed; failed: routing, drc, rebuilt; not applicable: frozen, antenna, levels, faults, record

Rebuilt failed because ``views/`` still held run 11's views. With run 12's views committed, ``signoff run signoff/sce.toml --only rebuilt`` on the clone passed (5 of 5). The whole sign-off was not run again. Routing found 28 corner-spacing violations, 11 on M2 and 17 on M3, and the DRC deck 9 markers of M2.S.6 and M3.S.6 (corner-to-corner spacing of 20 nm). Each of the 28 pairs holds one net that the ECO re-routed and one that the re-route held as special shapes, so the router seems not to space its new wires from special shapes by the corner rule, and its own count of 0 violations did not see them. The four DRC markers that the report places lie at four of the 28. Run 11, whose ECO routed nothing, had none. Both misses stand in ``signoff/pending`` under ``routing`` and ``drc``, with no fix tried yet.

Our own scripts passed: scan shift (17 of 17), four-state reset (56 of 56), assertions (10 of 10), slice cycles (9,681, equal to the model), floorplan (12 of 12), SLVT share (7.30%), the hand-off read-back, and the clock report at every mode and corner. We ran the SLVT share, the floorplan check and the clock report by hand on the same layout while ``make signoff`` ran them in turn, and the figures here come from those runs.

The clock report of run 12 against run 11's, reading late arrivals at every register's clock pin:

=====================  ========================  ========================
Mode, corner           Run 11 core_clk           Run 12 core_clk
=====================  ========================  ========================
func, SS               338.9 to 413.7 ps (74.8)  334.4 to 381.9 ps (47.5)
func, TT               257.3 to 324.1 ps (66.9)  252.6 to 292.5 ps (40.0)
func, FF               209.5 to 273.9 ps (64.4)  205.5 to 241.1 ps (35.5)
SRAMs, SS              +6.0 ps (+1.3 to +10.7)   +32.1 ps (+29.8 to +34.4)
SRAMs, FF              +13.3 ps                  +27.4 ps
cfg_clk from core_clk  -4.4 to +4.7 ps           +0.6 to +8.9 ps
worst tree slew, SS    113.5 ps, 14 pins over    71.5 ps, none over
=====================  ========================  ========================

Before and after, at SS in func mode unless a corner is named (sign-off figures):

=========================================  ==========================  ==========================
Figure                                     Run 11                      Run 12
=========================================  ==========================  ==========================
setup WNS, SS / TT / FF                    +10.6 / +130.7 / +181.1 ps  +21.4 / +133.3 / +184.3 ps
hold WNS, SS / TT / FF                     +10.2 / +4.4 / +0.2 ps      +26.0 / +14.8 / +9.1 ps
slew pins over the limit, SS               0                           0
placed cells                               73,281                      73,526
hold buffers in the final layout           3,032                       3,265
SLVT share                                 7.35%                       7.30%
IR drop                                    0.71%                       0.66%
power on the workload                      87.3 mW                     87.2 mW
signoff's clock skew / port-register skew  69.4 / 44.4 ps              54.9 / 20.1 ps
insertion at SS                            337 ps                      338 ps
DRC markers / routing violations           0 / 0                       9 / 28
=========================================  ==========================  ==========================

Hold buffers of the final layout, from ``scripts/hold_buffers.tcl``:

=====================  ==============  ==============  ==================  ==================
Endpoint class         Run 11 buffers  Run 12 buffers  Run 11 offset (ps)  Run 12 offset (ps)
=====================  ==============  ==============  ==================  ==================
SRAM inputs            103             199             +5.4                +29.7
bank read registers    0               0               none                none
port registers         1,009           1,122           +1.8                -3.7
scan paths             1,242           1,280           +5.4                +3.8
other                  678             664             +7.9                +0.3
total                  3,032           3,265
=====================  ==============  ==============  ==================  ==================

The clock report's two misses of run 11 are closed, skew at SS is within the 50 ps aim, and hold at FF is above 6 ps. The layout is not signed off, because the ECO's re-route broke corner spacing.

Run 13, corner spacing beside the ECO's wires
---------------------------------------------

Run 12's sign-off failed on 28 corner-spacing violations, each between a net that the ECO re-routed and a net that the re-route session held as special shapes. The router does not apply the corner rule between its own wires and special shapes, so its count of 0 violations did not see them.

**Finding them.** The router's own checker (``drt::check_drc``) on run 12's ECO database, where every net is a regular net, found 72 corner-spacing violations over the whole die in 283 s and 43 GB, 27 of them between a re-routed net and a held one. It also reported 558 end-of-line keep-out, 52 end-of-line spacing, 129 metal spacing and 17 minimum-width violations, nearly all naming one net alone, which sign-off did not report. A 25 um box took about 2 GB and ten seconds. After each re-route, the ECO stage now checks the 25 um tiles that the new wires cross, in a session of its own (``flow/eco_check.tcl``), and sends the nets of each violation between a new wire and a held one to another attempt (23841e8).

**All nets again, then only the violations.** At first each attempt routed every net the stage had taken, freed partners included. A trial of the ECO stage on run 12's routed layout went from 27 pairs to 4 and then 0 in two more attempts, in 79 minutes and 16.4 GB, and ``signoff run --only routing,drc`` on its final layout passed (routing 6 of 6, drc 3 of 3 on 93 of 462 windows). Run 13's first ECO, in a clean clone of faec44c, went from 14 pairs to 11 instead, since some freed partners were long nets whose new wires met other held wires, and we stopped it in its fifth and last attempt. Now only the two nets of each violation are routed again, and every other new wire is held like the rest (fef4464). The budget went from five attempts to eight (2be5dd4), since the router's own violations draw on it too.

**The whole run.** Run 13 built the block in a clean clone of dfc3d8d placed beside the working checkout, through detailed routing (``make route``). Synthesis and the floorplan gave files equal to run 12's, but the global placement database and every one after it differed, although their inputs were the same and the thread count was fixed. We did not find why. Global route gave setup +1.0 ps, hold +9.6 ps at FF, and 9 pins within the 30% slew margin (worst 225.8 ps against the 224 ps target), against +10.6 ps, +10.0 ps and 25 pins in run 12. Detailed routing ended with 0 violations. For the ECO and everything after it, a second clean clone of fef4464 took a copy of that build folder, stamps and logs included, so ``make`` ran no stage before the ECO again, since none of their inputs had changed. ``SIGNOFF_RECORD=1 make signoff`` then ran there. The ECO repaired hold with 144 new cells and re-routed 326 nets:

=========  ======  =======================================================
Attempt    Nets    Result
=========  ======  =======================================================
1          288     12 router violations, 9 held nets freed
2          297     2 router violations, 1 held net freed
3          298     0 router violations, 14 spacing pairs in 47 tiles
4          25      0, 10 pairs in 20 tiles
5          17      0, 4 pairs in 15 tiles
6          7       0, 2 pairs in 5 tiles
7          4       0, no pair in 4 tiles
=========  ======  =======================================================

It needed seven of its eight attempts. None of the 255 nets on the 20 worst setup paths changed length by more than 1%, and hold read +9.1 ps and setup +15.8 ps in the flow's two-corner session after the last swap session. The stage took 76 minutes and 19.5 GB.

The stage times on eight threads (detailed routing and the re-route sessions keep to six), from the two clones' logs:

==================  ========  ==================================================================
Stage               Minutes   Result
==================  ========  ==================================================================
synthesis           3.7       65,491 cells
global placement    13.2
clock trees         12.3
global route        18.9      no overflow, setup +1.0 ps, hold +9.6 ps, 9 pins in the margin
detailed route      68.1      0 violations, 25.9 GB
ECO                 76.1      144 new cells, 326 nets re-routed in seven attempts, 19.5 GB
==================  ========  ==================================================================

The whole sign-off passed::

    SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, levels, faults, record

Routing passed 6 of 6 and the DRC deck 3 of 3, on 93 of the die's 462 windows, with 38,501 markers in the 15 stock rules that it does not judge. The rebuilt check passed 5 of 5, since we committed run 13's views (8346c1e) once ``make handoff`` had written them and took that commit into the clone by ``git pull`` while the hand-off was read back, before the sign-off step began. Our own scripts passed as listed in the README, and we ran the SLVT share, the hold-buffer count and the clock report by hand on the same layout while ``make signoff`` worked through its steps. The figures here come from those runs.

Before and after, at SS in func mode unless a corner is named (sign-off figures):

=========================================  ==========================  ==========================
Figure                                     Run 12                      Run 13
=========================================  ==========================  ==========================
setup WNS, SS / TT / FF                    +21.4 / +133.3 / +184.3 ps  +16.9 / +136.0 / +186.3 ps
hold WNS, SS / TT / FF                     +26.0 / +14.8 / +9.1 ps     +23.7 / +14.2 / +9.1 ps
slew pins over the limit, SS               0                           0
placed cells                               73,526                      73,518
hold buffers in the final layout           3,265                       3,261
SLVT share                                 7.30%                       7.39%
IR drop                                    0.66%                       0.70%
power on the workload                      87.2 mW                     87.2 mW
signoff's clock skew / port-register skew  54.9 / 20.1 ps              53.5 / 20.9 ps
insertion at SS                            338 ps                      334 ps
DRC markers / routing violations           9 / 28                      0 / 0
=========================================  ==========================  ==========================

The clock report of run 13 reads core_clk at 334.2 to 375.3 ps at SS (skew 41.1 ps), 252.2 to 283.9 ps at TT (31.7 ps) and 205.0 to 232.1 ps at FF (27.1 ps). The SRAMs sit +27.7 to +31.9 ps from the register mean at SS and +26.9 ps at FF, cfg_clk +0.7 to +6.6 ps from core_clk, and the worst tree slew is 71.5 ps at SS with no pin over 80 ps. Hold buffers by class, from ``scripts/hold_buffers.tcl``: SRAM inputs 196 (+28.2 ps), bank read registers 1, port registers 1,127, scan paths 1,260 and other 677.

The block is signed off at ``sce``. The spacing rounds took seven of the ECO's eight attempts, which leaves little room for a larger ECO.

Repeatable layout
-----------------

A clean checkout of 59e8a0f, built from an empty folder, gave setup +4.3 ps and hold +9.75 ps at global route, where run 12 had given +10.6 and +10.0 ps and run 13 +1.0 and +9.6 ps from the same inputs at the same thread count. Its sign-off failed only on ``rebuilt``, since its views were not run 13's. Synthesis and the floorplan repeated exactly, and the global placement database was the first that differed.

We ran the global placement stage twice from run 13's ``scan.odb``, side by side on eight threads each, and wrote each result as DEF. The logs matched line for line, and so did every cell position, in both runs and in run 13. What differed was the order of the members of the four channel groups. The stage collects the registers of each channel as object handles and sorted them with ``lsort -unique``, so the order followed the memory addresses of the session. Detailed placement legalizes the group members in that order, and after repair and detailed placement on each of the two databases 93 cells stood elsewhere::

    $ scripts/compare_builds.sh a b
    same   scan (257938 DEF lines)
    differ global_place (852 DEF lines differ, 0 placed cells among them)
    differ placed (1052 DEF lines differ, 93 placed cells among them)
    Builds differ at 2 of 3 stages

The stage now sorts the members by name and adds them by name (41e90a3). ``make compare-builds OTHER=folder`` writes each stage database of two build folders as DEF and names the stages that differ, and the output above is its failure on the two databases made before the fix.

Two whole runs of 41e90a3 from clean clones then gave equal DEF at every stage from the floorplan to the ECO stage. One was run 14. The other was a second clone beside it, which ran ``make groute`` side by side with run 14 and then ``make eco`` once run 14's detailed route had finished, since two routers at once would need more memory than the machine has::

    $ make compare-builds OTHER=...
    same   floorplan (150412 DEF lines)
    same   pdn (251809 DEF lines)
    same   scan (257938 DEF lines)
    same   global_place (261461 DEF lines)
    same   repair (262791 DEF lines)
    same   placed (262896 DEF lines)
    same   stitched (276807 DEF lines)
    same   cts (269759 DEF lines)
    same   global_route (280935 DEF lines)
    same   routed (1789006 DEF lines)
    same   eco_swapped (1789006 DEF lines)
    same   eco_route (1789006 DEF lines)
    same   eco (1789006 DEF lines)
    Builds equal at all 13 stages

Every database up to the clock trees was equal byte for byte as well. From global route on the databases differ in their bytes. At global route their route guides, in the order that the database keeps them, and the preferred access point of every pin were equal, so the bytes that differ hold something that DEF does not carry, and we have not found what. The logs differ only in run times, and the routed SPEF files only in their date line. Both runs were made on the same machine. We have not compared a run on another machine.

Run 14, hold at global route and calibrated models
--------------------------------------------------

Run 14 is the whole sign-off of 41e90a3 from a clean clone placed beside the working checkout, with an empty build folder. It is the first run with the channel groups in name order, and it brings two more changes.

Hold at FF fell by 14.3 ps in run 12 and by 13.8 ps in run 13 between global route's estimate and the routed extraction, and both runs then needed new hold buffers and a re-route in the ECO stage. Run 13's spacing rounds used seven of the stage's eight attempts. Global route now repairs hold 20 ps inside the limit instead of 10 ps, so that the routed layout lands near the 6 ps that we aim at and the ECO's threshold swaps can close it without new wires. The ECO stage now acts when hold is under that aim, not only under zero, and has twelve attempts.

The hand-off models are calibrated against the final layout port by port (``doc/integration.rst``, "Timing models against the block"), and there is one model for late and one for early analysis at each corner.

The stage times on eight threads (global route, detailed routing and the re-route sessions keep to six), from the clone's logs:

==================  ========  ======================================================================
Stage               Minutes   Result
==================  ========  ======================================================================
synthesis           3.3       65,491 cells
global placement    11.5
clock trees         9.8
global route        71.0      no overflow, setup +10.4 ps, hold +15.9 ps, 32 pins in the slew margin
detailed route      68.8      0 violations, 26.2 GB
ECO                 7.7       13 threshold swaps, nothing to route
finish              4.8
==================  ========  ======================================================================

Global route's hold repair found 5,308 endpoints within 20 ps at FF and took most of the stage's 71 minutes, against 311 endpoints and about 19 minutes for the whole stage in run 13. It stopped at +18.8 ps with a warning that it could not reach the margin everywhere. The routed layout read hold at +4.6 ps and setup at -1.7 ps, a fall of 11.3 ps in hold from global route. The first swap session then made 11 cells faster and 2 slower::

    Swap round 0: 11 cells faster, 2 slower, setup 21.9 ps, hold 8.2 ps
    ECO violations: setup 0 hold 0 slew 0 capacitance 0
    ECO: nothing to route

The final layout has 8,146 hold buffers against 3,261 in run 13. By class they are SRAM inputs 296, port registers 1,503, scan paths 5,473 and other 874. The blunt margin buffered many scan paths whose hold was already safe after routing, so a margin by class of path could save most of them.

How the sign-off ran. ``SIGNOFF_RECORD=1 make signoff`` ran in the clone after ``make final``, with the hand-off and model changes taken into the clone by ``git pull`` before it began (4106e8c; they touch no stage of the layout). Its whole sign-off failed on ``rebuilt`` alone, with 28 checks passed, because the clone's ``views/`` still held run 13's models. We committed run 14's views (25d4c04) once its hand-off had written them, took that commit into the clone, and then ran ``signoff run --only rebuilt`` (7 of 7 passed) and the whole sign-off again on the same build, which compared its figures with the ``runs/signoff.csv`` that the first one had written::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, faults

Routing passed 6 of 6 and the DRC deck 3 of 3, on 93 of the die's 462 windows, with 38,761 markers in the 15 stock rules that it does not judge. Every one of our own scripts passed on the first run: scan shift 17 of 17, four-state reset 56 of 56, assertions 10 of 10, slice cycles 9,681, floorplan check 12 of 12, SLVT share 6.91%, the hand-off read-back with its model check (2,604 port figures, each 0.5 ps on the safe side) and the clock report at all six modes and corners. ``signoff run --release`` was not run on run 14.

Before and after, at SS in func mode unless a corner is named (sign-off figures):

=========================================  ==========================  ==========================
Figure                                     Run 13                      Run 14
=========================================  ==========================  ==========================
setup WNS, SS / TT / FF                    +16.9 / +136.0 / +186.3 ps  +21.9 / +134.1 / +188.5 ps
hold WNS, SS / TT / FF                     +23.7 / +14.2 / +9.1 ps     +34.0 / +23.0 / +10.7 ps
hold at global route / routed, FF          +9.6 / -4.2 ps              +15.9 / +4.6 ps
ECO                                        144 cells, 326 nets, 7      13 swaps, nothing routed
                                           attempts
slew pins over the limit / worst, SS       0 / 270.2 ps                0 / 272 ps
placed cells                               73,518                      78,375
hold buffers in the final layout           3,261                       8,146
SLVT share                                 7.39%                       6.91%
utilization, final                         49.3%                       50.1%
IR drop                                    0.70%                       0.74%
power on the workload                      87.2 mW                     87.7 mW
signoff's clock skew / port-register skew  53.5 / 20.9 ps              54.5 / 19.2 ps
insertion at SS                            334 ps                      335 ps
DRC markers / routing violations           0 / 0                       0 / 0
stage time to GDS                          about 3.4 hours             about 3.0 hours
=========================================  ==========================  ==========================

The clock report of run 14 reads core_clk at 336.0 to 378.9 ps at SS (skew 42.9 ps), 253.7 to 289.7 ps at TT (36.0 ps) and 206.5 to 238.9 ps at FF (32.4 ps). The SRAMs sit +25.0 to +34.8 ps from the register mean at SS and +26.0 ps at FF, cfg_clk -1.8 to +4.5 ps from core_clk, and the worst tree slew is 71.5 ps at SS with no pin over 80 ps. The worst setup path at SS runs from ``u_fold_buffer.incoming[15]`` to ``u_fold_buffer.entry[668]``, and the worst hold path at FF from ``u_sequencer.bank_address[61]`` to bank 7's address input, an estimate on the SRAM's view.

Run 14's views and ``runs/signoff.csv`` are committed, so a clean clone of this flow should now rebuild them. That is the release run, which has not been made.

Release 1.1, run 15
-------------------

Run 15 is the release run of release 1.1. The release commit, f8344f0, holds run 14's views and ``runs/signoff.csv`` and the flow of run 14 (stages of 41e90a3, hand-off of 4106e8c). We cloned it beside a checkout that holds the locked limits, gave the clone an empty build folder, and ran ``make signoff`` and then ``signoff run signoff/sce.toml --release --out build/signoff/release`` in it. Nothing was copied or pulled into the clone during the run. The only other work on the machine was the comparison with run 14 below, which wrote DEF files on four threads at low priority during the sign-off. The tools were signoff 1.6d, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, Verilator 5.046 and Icarus Verilog 13.0.

Since run 13 the flow has changed in three ways, all described under "Repeatable layout" and "Run 14" above. Global placement adds the channel groups' members by name, global route repairs hold 20 ps inside the limit, and the ECO stage acts below a 6 ps hold aim with twelve attempts. The hand-off also writes calibrated models for late and early analysis at each corner and checks them port by port. Run 15 changed nothing further.

``make signoff`` took 3 hours 5 minutes, and the layout stages took 2 hours 25 minutes of that. The stage times, from the clone's logs, on eight threads (global route, detailed routing and the re-route sessions keep to six):

==================  ========  ======================================================================
Stage               Minutes   Result
==================  ========  ======================================================================
synthesis           3.3       65,491 cells
global placement    12.7
clock trees         11.0
global route        60.1      no overflow, hold +15.9 ps at FF, 32 pins in the slew margin
detailed route      48.7      0 violations, 26.2 GB
ECO                 4.4       13 threshold swaps, nothing to route
finish              2.8
==================  ========  ======================================================================

Global route and detailed routing took 11 and 20 minutes less than in run 14, which shared the machine with a second clone running its own global route. The ECO figure adds its three sessions. The first swap session read the routed layout as run 14's did, and the stage found nothing left to route::

    Swap round 0: 11 cells faster, 2 slower, setup 21.9 ps, hold 8.2 ps
    ECO violations: setup 0 hold 0 slew 0 capacitance 0
    ECO: nothing to route

So the ECO added no cell, re-routed no net and used none of its twelve attempts. The whole sign-off, with ``rebuilt`` comparing the built views with the committed ones and ``record`` comparing the figures with the committed ``runs/signoff.csv``, ended::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, faults

Every one of our own scripts passed (``failed: none``, 9 passed): scan shift 17 of 17, four-state reset 56 of 56, assertions 10 of 10, slice cycles 9,681, floorplan check 12 of 12, SLVT share 6.91%, the hand-off read-back with its model check and its two reads that must fail, and the clock report at all six modes and corners. The release sign-off then gave::

    signoff 1.6d: sce (block, asap7); logs in .../build/signoff/release
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release run with no check left out, and it took 21.5 minutes.

**Repeatability.** ``scripts/compare_builds.sh`` (``make compare-builds``) on run 15's and run 14's build folders, both clean clones of the same flow made on this machine at the same thread counts, gave::

    same   floorplan (150412 DEF lines)
    ...
    same   global_route (280935 DEF lines)
    same   routed (1789006 DEF lines)
    same   eco_swapped (1789006 DEF lines)
    same   eco_route (1789006 DEF lines)
    same   eco (1789006 DEF lines)
    same   final (2505504 DEF lines)
    same   gds (15378922 records, dates aside)
    Builds equal at all 15 stages and files

The databases were equal byte for byte from the floorplan through the clock trees, and from global route on they differed in their bytes only, as between run 14 and its twin. The synthesized netlist, the final netlist, the final DEF and every hand-off view were equal byte for byte to run 14's, and so were the 2,604 port figures of the model check. The GDS files differed in 1,152 bytes. The comparison now reads both ``final.gds`` files record by record with ``scripts/compare_gds.py`` and sets aside only the date records of the library and its structures, and all 15,378,922 records were equal. Against run 13's GDS it fails at the first record that differs, and on a GDS cut short it fails on the broken record. Run 15's sign-off figures equal run 14's to the last digit that signoff prints. We have not compared a run on another machine.

Before and after. The first column is the clean checkout of 59e8a0f that preceded this work, which gave SIGNOFF FAIL on ``rebuilt``. Figures are at SS in func mode unless a corner is named, from the sign-off:

=========================================  ==========================  ==========================
Figure                                     Clean checkout of 59e8a0f   Run 15, release 1.1
=========================================  ==========================  ==========================
sign-off verdict                           FAIL on ``rebuilt``         PASS, 30 checks
``signoff run --release``                  not run                     PASS, 30 checks
setup WNS, SS / TT / FF                    +22.2 / +137.9 / +187.2 ps  +21.9 / +134.1 / +188.5 ps
hold WNS, SS / TT / FF                     +15.0 / +8.3 / +3.8 ps      +34.0 / +23.0 / +10.7 ps
hold at global route, FF                   +9.75 ps                    +15.9 ps
ECO                                        13 swaps, nothing routed    13 swaps, nothing routed
slew, worst at SS                          268.3 ps                    272 ps
placed cells                               73,359                      78,375
SLVT share                                 7.43%                       6.91%
IR drop                                    0.74%                       0.74%
power on the workload                      87.2 mW                     87.7 mW
clock report, core_clk at SS               333.5 to 381.2 ps           336.0 to 378.9 ps
SRAMs from the register mean, SS           +27.4 to +31.9 ps           +25.0 to +34.8 ps
models against the block                   12 to 56 ps optimistic      0.5 ps safe at every port
repeats from a clean clone                 no                          equal DEF at every stage
=========================================  ==========================  ==========================

What failed or was not checked. Nothing failed in run 15. signoff found ``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable, since the configuration freezes nothing, the kit has no antenna rules, the block has one level and no fault is listed. Its DRC deck ran on 93 of the die's 462 windows and does not judge 38,761 markers in 15 stock rules. The kit has no LVS deck, so LVS traced the GDS metal to the cell pins. The SRAM is an empty cell in the GDS and its timing view is typical only, so paths through it, its power and the IR drop are estimates. The RTL comparison covers func mode (``scan_en`` at 0), and 20 of its 31,826 compare points rest on 20,000 random cycles rather than a proof. Seven mutants survive, as the README explains one by one.
