Hesdin-SCE specification
========================

Hesdin-SCE is the sumcheck engine of the prover die. The die has 32 of them, one beside each HBM3E pseudo-channel. An engine takes one slice from its channel and runs the ten local rounds of a degree-two sumcheck on it. The block is one flat level named ``sce``, built in ASAP7 at 1.125 GHz, with about 73,000 placed cells and eight 256x128 single-port SRAMs (``fakeram_256x128``, 16.72 x 84 um, all pins on one long edge in M4).

A slice is two multilinear tables, f and g, of 1,024 entries each over the base field. The engine streams them in at 32 bytes a cycle, sums and folds them round by round, sends each round's two values out, waits for the round's challenge, and finally sends the two fully folded values f* and g*. The ports and registers are specified in the Hesdin-SCE interface specification. The die's side of clocks, resets and power is in the Hesdin-SCE integration notes.

Arithmetic
----------

Base elements are 32-bit words in Montgomery form over p = 2^31 - 2^27 + 1 (0x78000001), with R = 2^32. The value x is held as x R mod p. A word is canonical when it is below p. An extension element of F_p[x]/(x^4 - 11) is four coefficients in a 128-bit word, coefficient c in bits 32c+31:32c.

Every word that enters the block, on the stream or the challenge port, is reduced below p on entry. Words from p to 2^32 - 1 exist, so a word may need p or 2p taken off. Each such word is counted in the NONCANONICAL register. Every operand inside the block is then canonical.

Every value that leaves the block is canonical and in Montgomery form, the same form as the stream and the challenges. The result port never converts to plain integers. For example, with f[0] = g[0] = 268,435,454 (1 in Montgomery form) and every other entry 0, round 1's s(0) is the field value 1, and the port sends 268,435,454. A consumer that wants plain integers multiplies by R^-1 mod p itself.

Products and sums
~~~~~~~~~~~~~~~~~

A lane multiplies two 32-bit words into a 64-bit product. When the term wraps past x^3 in an extension product, the product is multiplied by 11. The result is added into a 78-bit accumulator without reduction. The width holds the worst sum with operands up to 2^32 - 1. Coefficient 0 of an extension product adds one plain and three wrapped terms, at most 34 x 2^64, and round 2 adds 256 of them into one accumulator, which stays below 2^77.1.

Coefficient c of an extension product a b is the sum of a_i b_j over i + j = c, plus 11 times the sum over i + j = c + 4. Lane c forms coefficient c. In step t (0 to 3) of a product it multiplies a_t by b_((c - t) mod 4), and by 11 when t > c.

Montgomery reduction
~~~~~~~~~~~~~~~~~~~~

The shared reducer maps a 78-bit sum S to S x 2^-32 mod p, canonical. It follows Montgomery Multiplication with a Serial to Parallel Multiplier, section 3, Algorithm 1, with the constant -p^-1 mod 2^32 = 0x77FFFFFF = 2^31 - 2^27 - 1. The Montgomery step takes m = S x 0x77FFFFFF mod 2^32 and t = (S + m p) / 2^32, which lies below 2^46 + p. A final step brings t below p with a quotient estimate and a conditional correction. Both constants have three signed digits, so both constant products are shift-and-add.

In the RTL we never form t as one number. For this p the step works out in closed form: with s = S[31:0], the quotient m = 2^33 + s[0] 2^31 - s - s[4:0] 2^27 is congruent to -s p^-1 mod 2^32, and t = S[77:32] + s[31:5] - s[31:1] + s[0] (2^30 - 2^26) - s[4:0] (2^26 - 2^22) + 2p. The bits of S above 2^63 and the terms in s[4:0] are replaced by small tables of their residues mod p, so the reducer's four stages are a register, a carry-save compression of eight rows, an add with a quotient estimate from bits 33:27, and the subtraction of that multiple of p with one p added back when the estimate was one too high.

The directed cases below are carried by the model and by the reducer's unit bench. S = 1 also reaches the result port, as slice 2 of the test cases shows.

=============  ===================
S              Reducer output
=============  ===================
0              0
1              943,718,400
p              0
2^64 - 1       given by the model
2^78 - 1       given by the model
=============  ===================

A fold result f0 + r (f1 - f0) is formed by preloading f0 x 2^32 into the accumulator ahead of the products, so one reduction gives the canonical result.

Differences (f1 - f0) are formed mod p and are canonical.

Data formats
------------

Stream
~~~~~~

A slice is exactly 256 beats on ``strm_data``. Beat k, for k = 0 to 255, carries f[4k..4k+3] in bits 127:0 and g[4k..4k+3] in bits 255:128, element 4k+e in bits 32e+31:32e of its half.

Challenges
~~~~~~~~~~

Challenge r_k is one extension element on ``chal_data``. It folds the tables after round k, so r_1 to r_10 arrive once per round.

Results
~~~~~~~

Each round sends two beats on ``res_data``, its polynomial's value at 0, s_k(0), and then its leading coefficient. After the final fold the engine sends f* and then g*, the last with ``res_last``. A slice therefore sends 22 beats. Round 1's two values are base elements, sent with coefficients 1 to 3 at zero.

Rounds and schedule
-------------------

Variables are bound lowest index first. Round k sums over the pairs (2j, 2j+1) of the current tables. s_k(0) collects f[2j] g[2j], and the leading coefficient collects (f[2j+1] - f[2j]) (g[2j+1] - g[2j]). After challenge r_k the tables fold to f'[j] = f[2j] + r_k (f[2j+1] - f[2j]), and g alike. After round 10 the tables have two entries, and the final fold with r_10 leaves f* and g*.

The engine makes one pass over its banks per round. Each pass reads the tables of the previous pass, folds them with the last challenge, writes the folded tables, and sums over their pairs in the same pass. The fold's results go to the write bus and also back to the lanes as operands of the sum products.

==============  ============================================================================  ===============  =====  ===========
Pass            Work per output pair                                                          Cycles per pair  Pairs  Cycles
==============  ============================================================================  ===============  =====  ===========
Round 1         two pairs per beat, four base products                                        0.5              512    256
Round 2         four base-by-extension folds (1 cycle each), two extension products (4 each)  12               256    3,072
Rounds 3 to 10  four extension folds (4 each), two extension products (4 each)                24               255    6,120
Final fold      f* and g* after r_10                                                                                  8
Fill and drain  about 35 per pass                                                                              11     385
Slice                                                                                                                 about 9,841
==============  ============================================================================  ===============  =====  ===========

The slice limit is 11,000 cycles at four lanes, not counting waits for challenges, so the plan has about 10% in hand. The measured figure and its breakdown by round are in the verification section.

Round 1
~~~~~~~

Round 1 runs at the stream's rate, one beat per cycle, and never stalls the stream. Lanes 0 and 2 form f[2j] g[2j] for the beat's two pairs, and lanes 1 and 3 form the products of the differences. Lanes 0 and 2 add into their s(0) accumulators, lanes 1 and 3 into their leading-coefficient accumulators. At the same time the beat's f word and g word are written to two banks over the two write buses. After the last beat the sum tree adds lane 0's accumulator to lane 2's and lane 1's to lane 3's, and the reducer turns the two sums into the round's results.

Round 2
~~~~~~~

Round 2 reads the base slice and folds it with r_1. Output pair j needs f'[2j], f'[2j+1], g'[2j] and g'[2j+1], which come from base words f word j and g word j. Each of these folds is base times extension, so lane c multiplies coefficient c of r_1 by the base difference, with f0 x 2^32 preloaded in lane 0 only. A fold takes one cycle on the four lanes.

One pair takes a 12-cycle frame:

=======  =====================================================
Cycles   Lane work
=======  =====================================================
0 to 3   folds f'[2j], f'[2j+1], g'[2j], g'[2j+1] of pair j
4 to 7   s(0) product f'[2j-2] g'[2j-2] of pair j-1
8 to 11  leading product of pair j-1
=======  =====================================================

Rounds 3 to 10
~~~~~~~~~~~~~~

From round 3 on, the tables are extension elements, one per word, and a fold is an extension product of r by the difference, four cycles on the four lanes. One pair takes a 24-cycle frame:

========  ============================================
Cycles    Lane work
========  ============================================
0 to 3    fold f'[2j] from f[4j] and f[4j+1]
4 to 7    fold f'[2j+1] from f[4j+2] and f[4j+3]
8 to 11   fold g'[2j]
12 to 15  fold g'[2j+1]
16 to 19  s(0) product of pair j-1
20 to 23  leading product of pair j-1
========  ============================================

Sums run one pair late
~~~~~~~~~~~~~~~~~~~~~~

The loop from the operand register through the multiplier, the accumulator, the reducer and the difference back to the lanes takes at least eight cycles. So the sums of pair j run one pair late, in the slots between the folds of pair j+1, and a buffer beside the lanes holds two pairs' fold results. Run straight after their own folds they would cost 17 and 27 cycles per pair, about 11,800 cycles a slice. Each pass ends with a drain frame that carries its last pair's sums and the reductions of the round's sums.

Final fold
~~~~~~~~~~

After r_10 the engine reads the two-entry tables, folds f and then g (four cycles each), and sends f* and g* on the result port.

Handshakes between rounds
~~~~~~~~~~~~~~~~~~~~~~~~~

The result port sends s_k(0) and then the leading coefficient. ``chal_ready`` rises in the cycle after the round's second result beat is accepted, and falls in the cycle after a challenge is taken, so it is high exactly while the engine waits. A cycle with ``chal_ready`` high and ``chal_valid`` low is a challenge wait. The next pass starts as soon as the challenge is taken. After g* is accepted, ``strm_ready`` rises for the next slice, so the next slice's first beat is accepted only after the current slice's last result beat.

Schedule in detail
~~~~~~~~~~~~~~~~~~

Times here count core_clk edges. An operation's operand edge is the edge at which its operands enter the lanes' operand registers, edge 4 of its read, and frame cycle c is c cycles after the frame's first operand edge. A read's address leaves the sequencer's address registers four cycles before the fold's first operand edge. A fold's write leaves them 15 cycles after that edge, 12 in round 2, and the fold's result enters the fold buffer one cycle later.

================  =====  ===================  ==============================================  ====================
Pass              Frame  Read address cycles  Lane work                                       Write address cycles
================  =====  ===================  ==============================================  ====================
Round 2           12     -4                   folds at 0 to 3, sums of pair j-1 at 4 to 11    12 to 15
Rounds 3 to 10    24     -4, 0, 4 and 8       folds at 0 to 15, sums of pair j-1 at 16 to 23  15, 19, 23 and 27
Final fold        8      -4 and 0             f* at 0 to 3, g* at 4 to 7                      none
================  =====  ===================  ==============================================  ====================

Every frame of rounds 3 to 10 starts a multiple of four cycles after the pass's first operand edge, so reads leave on multiples of four and writes one cycle before one. In round 2 the reads fall on cycle 8 of a frame and the writes on cycles 0 to 3. A read and a write therefore never share a cycle. Round 1 has no reads. Beat k, taken at edge a + k, enters the lanes at edge a + k + 2, and its f and g words leave the address registers together at that edge.

Three frames of a pass differ from the rest. The first frame of rounds 3 to 9 has no sums and ends after cycle 15. The frame after a pass's last pair is a drain frame, which holds only that pair's sums, at cycles 4 to 11 in round 2 and at cycles 16 to 23 in rounds 3 to 10 after one empty cycle 15. The sums can start no earlier, since g'[2j] and its difference reach the fold buffer just in time for them. Round 10's only frame keeps its empty sum cycles.

A pass's first operand edge comes five cycles after the edge that takes its challenge, since the first read is addressed at the next edge. The leading beat is accepted 13 cycles after the pass's last operand edge when the result port is ready. The product needs six cycles to reach the accumulators' upper half, and the reducer's input register, the reducer, the result register and the handshake take one, four, one and one. Round 1 takes two cycles more, for the cross-lane sums and for s(0) going to the reducer ahead of the leading coefficient. In the final fold f* waits until g* is one cycle from the reducer's output, so that the two final beats go out back to back without delaying g*.

==============  ==================  =================  ==============  ==========
Pass            First operand edge  Last operand edge  Last beat       Cycles
==============  ==================  =================  ==============  ==========
Round 1         a + 2               a + 257            a + 272         273
Round 2         C + 5               C + 12 P + 16      C + 12 P + 29   3,101
Rounds 3 to 9   C + 5               C + 24 P + 5       C + 24 P + 18   24 P + 18
Round 10        C + 5               C + 37             C + 50          50
Final fold      C + 5               C + 12             C + 25          25
==============  ==================  =================  ==============  ==========

Here a is the edge that takes beat 0, C the edge that takes the pass's challenge and P the pass's number of output pairs. Round 1's times assume a full-rate stream. With a stalled stream they count from the edge e that takes beat 255, so the last operand edge is e + 2 and the leading beat e + 17. Round 1 is counted from the cycle that takes beat 0, as LAST_CYCLES counts, and every other pass from the edge that takes its challenge. Between the leading beat and the next challenge each round adds one cycle of hand-off when the challenge is already offered.

With every challenge offered in time and the result port always ready, the testbench's workload measures these cycles for every test case.

======  =====  =====  =====  =====  ===  ===  ===  ===  ==  ==  =====  =========  =====
Round   1      2      3      4      5    6    7    8    9   10  Final  Hand-offs  Slice
======  =====  =====  =====  =====  ===  ===  ===  ===  ==  ==  =====  =========  =====
Cycles  273    3,101  3,090  1,554  786  402  210  114  66  50  25     10         9,681
======  =====  =====  =====  =====  ===  ===  ===  ===  ==  ==  =====  =========  =====

Fill and drain come to 225 cycles a slice. Round 1 has 17 of them, round 2 has 29, rounds 3 to 9 have 18 each, round 10 has 26, the final fold 17, and the hand-offs add 10.

Banks
-----

The eight banks hold 2,048 words. The base layout packs four elements in a word, so the base slice takes 512 words. The extension layout holds one element per word.

========  ===================  ======  ==================================================
Region    Rows in every bank   Words   Holds
========  ===================  ======  ==================================================
A         0 to 63              512     base slice, then the output of rounds 3, 5, 7, 9
B         64 to 191            1,024   output of rounds 2, 4, 6, 8, 10
spare     192 to 255           512     unused
========  ===================  ======  ==================================================

Skewed map
~~~~~~~~~~

Both tables are spread over all eight banks. Table t is 0 for f and 1 for g.

================================  ==============  ======================
Layout                            Bank            Row
================================  ==============  ======================
base, word k of table t           (k + 4t) mod 8  32t + k div 8
extension, element m, region A    (m + 4t) mod 8  32t + m div 8
extension, element m, region B    (m + 4t) mod 8  64 + 64t + m div 8
================================  ==============  ======================

Round 1 writes f word k and g word k in the same cycle, to banks k mod 8 and (k + 4) mod 8. Round 2 reads f word j and g word j together, in the same two banks. A fold from round 3 on reads elements 2m and 2m + 1 of one table together, which lie in neighbouring banks. The write slots of each pass are placed in the frame so that a write never meets a read of the same bank in one cycle. An assertion in the sequencer fails if a bank gets two requests in one cycle.

A pass reads the words that the previous pass wrote. A read may be issued only after every write of the previous pass has reached the array, and a second assertion checks that spacing. In practice the round's results, the challenge wait and the new pass's first read lie between them. The SRAM has no write mask, so every write is a whole word.

Operand network
---------------

A read is addressed at edge 0 by the sequencer's address register. The SRAM clocks it at edge 1. The bank's read register R1, beside the SRAM pins, takes it at edge 2, the crossbar's output register R2 at the centre at edge 3, and the lane's operand register at edge 4. That is the four-cycle bound of the requirements, and the schedule is built on exactly four. R1 to R2 carries the long wire and the 8:1 word select. R2 to the operand register forms the differences, picks the element or coefficient and rotates it. R2 holds its word for the four cycles of a fold, so one read serves all four steps.

The SRAM's timing view is typical-only, so it is derated by 10% both ways at every corner, late 1.10 for setup and early 0.90 for hold (0.240 and 0.196 ns clock-to-output).

Writes use two 128-bit write buses from the centre to every bank. In round 1 bus 0 carries the beat's f word and bus 1 its g word, both from the stream unpacker. From round 2 on bus 0 carries the reducer's output and bus 1 is idle. A 2:1 select at the root of bus 0 picks the source, and each bank selects one of the two buses.

Lane pipeline
~~~~~~~~~~~~~

================  ===========================================================
Stage             Work
================  ===========================================================
operand           operand registers, loaded at edge 4 of the read
multiply          three stages, 32 x 32 to 64 bits (``sce_multiplier``)
times 11          product or 11 times product, by the step's wrap flag
accumulate        78-bit add into the fold, s(0) or leading accumulator
reduce            four stages in the shared reducer (``sce_reducer``)
================  ===========================================================

Units
-----

=====================  ==========================================================================================
Module                 Unit
=====================  ==========================================================================================
``sce``                top level, pins and wiring only
``sce_stream_unpack``  stream input register, canonical check, round-1 operands and differences, write words
``sce_bank_seq``       round state, schedule, skewed map, bank and lane enables, challenge and result handshakes
``sce_bank``           one SRAM wrapper with its R1 register and write select
``sce_sram_256x128``   the only module that names ``fakeram_256x128``
``sce_xbar``           R2 word select, differences, element pick and coefficient rotator
``sce_lane``           operand registers, multiplier, times 11, the three 78-bit accumulators
``sce_multiplier``     pipelined 32 x 32 multiplier
``sce_fold_buffer``    the two-pair buffer of fold results beside the lanes, and the sum operands
``sce_sum_tree``       cross-lane sums of round 1 and the reducer's input select
``sce_reducer``        Montgomery reducer, four coefficient channels, one extension element per cycle
``sce_status``         status counters in the core_clk domain and the cfg_clk phase
``sce_axil_regs``      AXI4-Lite registers, in the cfg_clk domain
``sce_clock_gate``     wrapper of the kit's ICG cell, test enable from ``scan_en``
``sce_reset_sync``     two-stage reset synchronizer with a test-mode bypass
=====================  ==========================================================================================

``LANES`` is a parameter of ``sce``. The schedule above is built for four lanes, and the first synthesis was to decide between 4 and the accepted fallback of 2 by the nearer cell count to the requirements' estimate of 50,000 placed cells. With two lanes the slice takes about 19,400 cycles, which misses the 11,000-cycle limit, so the block keeps four lanes. At four lanes it synthesizes to 65,491 cells, and scan, the clock trees, hold repair and buffering bring that to about 73,000 placed cells. That is the planned size from here on. The limits allow up to 100,000 cells, and the outline was sized from the synthesized area at 46% utilization, so the larger count costs no area beyond the plan's.

The stream unpacker needs no skid buffer. ``strm_ready`` depends only on the sequencer's state and ``strm_valid``, and round 1 never stalls inside the block, so a beat is never offered that the block cannot take.

Clocks
------

=========  ================================  =========  =============================  ==============================
Clock      Source                            Period     Setup and hold uncertainty     Drives
=========  ================================  =========  =============================  ==============================
core_clk   port                              0.8889 ns  25 ps, 8 ps                    everything but the AXI4-Lite registers
cfg_clk    port, divide-by-two of core_clk   1.7778 ns  50 ps, 8 ps                    AXI4-Lite registers
=========  ================================  =========  =============================  ==============================

The die delivers cfg_clk rising with every second rising edge of core_clk. The constraints declare it a generated clock of core_clk at its port, so paths between the two domains are single-cycle paths at 0.8889 ns and need no synchronizer. The die must keep the skew between the two clock ports within 15 ps, and the constraints add those 15 ps to the setup and hold uncertainty between the two clocks, in both directions. The two trees are built separately and balanced in the clock tree stage.

Clock trees
~~~~~~~~~~~

Each clock gets its own tree of BUFx12 buffers from the tree builder, with the clock wires estimated on M5. A buffer beside the core_clk port drives the wire to the root, so that the die's driver sees a short wire. Before the tree is built, each lane's clock gate moves to the mean position of its registers, so that the tree below the gate stays inside its lane. The bank gates already stand in their channels beside their 128 read registers. The tree builder hangs a few registers straight on a net that also feeds buffers, and those would be clocked a whole level early, so each of them moves to the nearest leaf below that net. Sinks more than 40 um from their leaf buffer get a buffer of their own beside them. Where a tree net reads over 70 ps of slew at SS on the tree stage's estimate, its loads beyond half its reach come off it and get a chain of clock buffers at most 45 um apart, fed from the level of the tree that brings their registers nearest their target, and the chain's flavours then bring them within 4 ps of it. The target is the offset from the registers' late mean that the group had as built, held within 20 ps of the mean, because late captures on the lanes' operand paths are setup margin that the tree stage's repair already counts on. A net that carries a quarter of the registers or more is left alone, since it sets the mean.

Paths between the two clocks are single-cycle paths, so buffers at the cfg_clk root delay it until the mean arrival of its registers matches core_clk's at SS. The port budgets count from each clock's mean arrival, and the constraints are read again once the trees are built, so that the port delays follow them.

**Skew budget.** Timing uses the propagated clocks, so skew between a launch and a capture register comes straight off the path's 888.9 ps. The longest paths, from the sequencer into the lanes' operand registers, take about 806 ps at SS, and the setup uncertainty takes another 25 ps. That leaves about 58 ps, so we budget 50 ps of skew over all core_clk registers at SS. Run 9 had 82 ps, of which most came from two causes that the steps above remove: the SRAM clock wires loaded one leaf's parent net and made its registers 40 ps late, and one register hung on a trunk net and ran 45 ps early. Run 11 had 74.8 ps, set by one tree net whose buffer drove 16 leaf buffers up to 76 um away, and the long-net step above takes such nets apart.

**SRAM clock.** The SRAM's view asks for 50 ps of setup and 50 ps of hold on every input and gives 218 ps from clock to output (240 ps late and 196 ps early with its derate). If an SRAM is clocked a time d after the register mean, its input setup gains d, its input hold needs d more delay on every input path, and its read path into the bank's read register loses d. In run 9 the read path had about 470 ps of slack at SS and does not bind. The binding input is the write data to the farthest bank, which had 17 ps of setup at SS with the SRAM at the register mean. At d = 30 ps that path keeps 47 ps and the read path still keeps about 490 ps, while hold at FF asks for 88 ps of minimum delay on each SRAM input, against 113 ps at run 9's 55 ps. We therefore clock every SRAM 30 ps after the register mean at SS, within 15 ps. Both figures are late arrivals, the SRAM's and the mean of the registers' late arrivals. The SRAMs come off the clock nets before the trees are built, because the tree builder would give them a tree of their own. Each SRAM then gets a chain of clock buffers at most 45 um apart, from beside the nearest leaf buffer of ungated core_clk registers to a buffer in the channel beside its clock pin. Each chain starts beside the buffer that drives its feed, so the tree net takes one more input and no long wire. The tree stage picks the level of the tree that feeds the chain, and the tree stage and the ECO stage then change the flavour of chain buffers (SL, L or R) until each SRAM lies within 4 ps of the target on that stage's parasitics. Global route only reports the offsets. The clock report measures the SRAMs on the final layout against the 15 ps band and fails outside it.

**Clock transition.** A register's clock-to-output at SS grows with the slew of its clock edge, by about 5 ps from 20 to 40 ps and 6 ps more from 40 to 80 ps (SDFHx1, 2.9 fF load), and beyond that a clock wire starts to cost more than the buffer in front of it. Both modes' constraints hold every clock pin to 80 ps (``set_max_transition -clock_path``), a little under a tenth of the core period. The clock report reads the slew at every pin of both trees on the final layout, at every corner and mode, and fails where one is over.

After routing, the ECO stage may change the threshold flavour of a leaf buffer. A slower leaf clocks its registers a few picoseconds later and a faster one earlier, with no change to any wire. The stage does this only for a register that still misses setup or hold, and only where every other register on the same leaf keeps 20 ps of setup and 12 ps of hold on the side that the move costs.

Phase of cfg_clk
~~~~~~~~~~~~~~~~

Timing alone does not match the rates. A value that the core domain holds for one cycle is missed by cfg_clk half the time, and a one-cycle cfg strobe is seen on two core edges. So the core domain tracks the phase of cfg_clk.

A cfg_clk flop toggles at every cfg edge. The core domain samples it at every core edge and keeps the previous sample too. The core also keeps a phase flop that alternates every core cycle and says whether the current core cycle ends on a cfg edge. When the two samples differ, the current core cycle ends on a cfg edge, and the phase flop is realigned to that. Neither domain's reset stops or clears the phase flop, so it keeps the right phase while the cfg domain is in reset and its toggle stands still.

There are no core-to-cfg events. Every counter of core events counts on core_clk in ``sce_status``, and the cfg domain reads the counters as plain synchronous values. The only cfg-to-core strobe is a counter clear, which the cfg domain holds for one cfg cycle and the core acts on once, in the core cycle that ends on the next cfg edge. A clear and an increment in the same core cycle leave the counter at that cycle's increment.

Resets
------

Each domain has its own reset, ``core_rst_n`` and ``cfg_rst_n``. Both are active low and may change at any time at the pin. Each passes a two-stage synchronizer in its own domain and is then used as a synchronous reset. In test mode the synchronized resets are held inactive.

A domain is in reset from the rising edge of its own clock at which the synchronized reset first acts, the third after the pin falls, until the first edge after the synchronized reset releases, at which ``strm_ready`` (core) or the AXI4-Lite ready outputs (cfg) rise again. Throughout that window the domain's ready and valid outputs are low, so its ports accept nothing. Every control register of a domain takes its reset value at the first edge of the window. Datapath registers have no reset and their contents are ignored until they are written again.

=========  ==========================================  ==================================================================================
Reset      Minimum length at the pin                   What the other domain sees
=========  ==========================================  ==================================================================================
core       4 core_clk cycles                           The cfg domain keeps running. The counters and STATUS read 0.
cfg        4 cfg_clk cycles (8 core_clk cycles)        The core keeps running its slice. A clear already taken by the core still acts.
=========  ==========================================  ==================================================================================

The minimum covers the two synchronizer stages and one edge of reset, with one edge of margin for a pin that falls close to an edge. Both resets may be asserted together.

A core reset abandons the slice in progress. After it the engine waits for the first beat of a new slice, and any beat, challenge or result transferred before the window or at its first edge belongs to the abandoned slice, so the die resets the neighbours on those ports with the engine. A cfg reset aborts the AXI4-Lite transaction in progress, including a transfer at the window's first edge, and an accepted write gets no response, so the die resets the AXI4-Lite manager with it.

Modes and scan
--------------

=====  =====================================  =======  =========
Mode   Clocks                                 scan_en  test_mode
=====  =====================================  =======  =========
func   core_clk 0.8889 ns, cfg_clk 1.7778 ns  0        0
shift  both 5.0 ns (200 MHz), in phase        1        1
=====  =====================================  =======  =========

Scan capture (``test_mode`` 1, ``scan_en`` 0) works as func mode with both resets held inactive.

In shift mode the die bypasses its divider, so cfg_clk is the same 200 MHz clock as core_clk, and the shift constraints declare it so. The design is fully scanned in 16 chains, balanced to within one flop. ASAP7's SDFH flops have only QN, so chains invert. A chain that passes between cfg_clk and core_clk flops gets a lockup latch, and no chain ends on a synchronizer's first stage. Clock gates sit on every lane's enable and every bank's read register, and their test enable is ``scan_en``. The RTL declares ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en`` and ``test_mode``, with ``scan_out`` tied low until the chains are stitched in the layout.

Floorplan
---------

The core is sized for 46% utilization, counting standard cells and the eight SRAMs (11,236 um2) over the core area. The outline, the channels and the pin plan are derived in the flow settings from the first synthesis and are recorded in the run records.

The banks stand upright in four pairs at the corners. The two SRAMs of a pair face each other across a channel of about 15 um, which holds the R1 registers and write selects, and must stay at least 14 um wide so that its rows get taps. North pairs are MY and R0, which puts the read-data pins at the bottom, toward the centre. South pairs are R180 and MX, which puts them at the top. The logic fills the cross between the pairs. The west arm takes the stream, the centre holds the crossbar and the four lanes, the east arm holds the reducer, the sum tree and the result and challenge registers, and the south arm holds the AXI4-Lite registers.

The die's voltage and thermal monitor sits in a 20 x 20 um keep-out in the southeast corner, with no rows, cells, macros or M1 to M4 shapes. The southeast pair moves west by the keep-out's width plus its halo. Pins are on M4 and M6 on the east and west edges and on M5 on the north and south edges. Signals route on M1 to M7 and cross the SRAMs on M5 to M7, above their M1 to M4 obstructions.

============  =====  ===========================================================
Interface     Edge   Ports
============  =====  ===========================================================
Stream        west   ``strm_*``
Challenge     east   ``chal_*``
Result        east   ``res_*``
AXI4-Lite     south  ``axil_*``
Clock, test   north  clocks, resets, ``scan_*``, ``test_mode``
============  =====  ===========================================================

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the block's VDD and VSS pins for the top's M8 grid. M5 straps pick up the SRAMs' M4 rails. Nothing is drawn on M8 or M9, and nothing on M1 to M4 in the keep-out. Static drop is held to 3% per rail with each SRAM at 2.5 mW, measured from the block's M7 pins. The die's own grid adds its drop on top.

Port budgets
------------

The requirements give one delay per interface, and we hold both directions to it, since the ready and valid lines run beside the data. Budgets count from the mean clock arrival at the registers. Every port goes straight to or from a register at its edge, except that a ready input steers the next state of its valid register and a valid input that of its ready register, and ``axil_bready`` and ``axil_rready`` also steer ``axil_awready``, ``axil_wready`` and ``axil_arready``, which rise in the cycle after the response is taken, as the interface specification describes.

===========  ==========================  =========
Interface    Budget, in and out          Clock
===========  ==========================  =========
Stream       400 ps                      core_clk
Challenge    355 ps                      core_clk
Result       445 ps                      core_clk
AXI4-Lite    890 ps                      cfg_clk
===========  ==========================  =========

Inputs are driven by a BUFx4 of the kit, and outputs load 4 fF. These stand for a neighbour's buffered register about 20 um away. The reset pins are asynchronous inputs, bounded by a maximum delay of one core period with no hold check. The scan ports get delays in both modes.

Verification
------------

The reference model computes every result of a slice bit-exactly from the stream and the challenges, and predicts the cycles of each pass. It generates the test slices and their expected results in tests/cases. The self-checking testbench drives the block's ports only, compares every result beat with the model's, and measures ``slice_cycles`` over a sustained run of several slices back to back, from the first accepted stream beat to the last accepted result beat, with challenge waits taken out.

RTL freeze
----------

The RTL is frozen as it stands in commit 80161e2, and ``rtl/`` holds it unchanged. It was first frozen in 82046d9, and two changes followed, each asked for by a report or a failing test.

=======  ===================  ==============================================  ==============================================
Commit   File                 Reason                                          Change
=======  ===================  ==============================================  ==============================================
e859a20  ``sce_xbar.sv``      Setup at SS in run 8's sign-off missed by       m - l + p is formed beside m - l through one
                              27.7 ps, and every failing endpoint lay on the  carry-save row, and the sign of m - l picks
                              fold difference, whose cells were all SLVT.     one. ``make test-equiv`` proves the crossbar
                                                                              equal to the one frozen in 82046d9 wherever
                                                                              that one is defined.
80161e2  ``sce_bank_seq.sv``  The bench run ``last_beat`` failed. A stream    ``lane_valid`` holds the lanes' clock gate
                              stall of 12 or more idle cycles before beat     open for the edge after an operand edge.
                              255 gave a wrong s(0) in round 1, since the
                              lanes' clock gate dropped the edge after beat
                              255's operand edge.
=======  ===================  ==============================================  ==============================================

Both changes were taken through the whole flow again from synthesis in run 9. From here on an RTL change needs a reason from a report, a review or a failing test.

The outline is frozen with the RTL and did not change.

=====  ===================  =============
Area   Width x height (um)  Area (um2)
=====  ===================  =============
Die    207.954 x 218.160    45,367.2
Core   205.794 x 216.000    44,451.5
=====  ===================  =============

Coefficient index ECO
---------------------

In the frozen crossbar each lane's challenge coefficient index, ``2'(c - int'(lane_step[c]))``, keeps the sign of its ``int`` operand. For half the lane and step pairs it then reads outside ``challenge[3:0]``, and a four-state simulator gives X for every result after round 1. Yosys filled that arm of the select with the in-range word when it synthesized the signed-off netlist, and two-state simulators read the index's bit pattern. The ECO forms the index as the unsigned ``2'(c) - lane_step[c]``, which is the select (c - t) mod 4 of Products and sums.

The change is an ECO on the signed-off layout, so ``rtl/`` keeps the frozen RTL and make rebuilds the signed-off database from it. ``eco/coefficient_index.patch`` holds the RTL change, and ``eco/four_state_slices.patch`` adds the four-state runs of whole slices, which fail without it. ``make rtl-eco`` applies both to a copy of the sources in ``build/rtl_eco/source`` and writes the ECO's database. The signed-off netlist already makes the in-range select, so the ECO changes no cell or wire. Its sign-off configuration, ``signoff/sce_eco.toml``, has the block's limits. It judges the patched RTL, proves the signed-off netlist equal to it, and holds the layout to the signed-off one in its frozen table. The RTL of the block is therefore ``rtl/`` with the ECO's patch applied.

The core sits 1.08 um inside the die on every side.
