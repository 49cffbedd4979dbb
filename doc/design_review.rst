Hesdin-SCE design review
========================

The plan was reviewed against the requirements before design work began, and read again later. Each row gives the failing case found, its severity, the fix, and the test or run that covers it. The fixes are in the specification.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One write bus for the unpacker halves round 1's rate: a beat brings an f word and a g word, so round 1 took 512 cycles.
     - serious
     - Bus 0 carries the beat's f word and bus 1 its g word in round 1. From round 2 on bus 0 carries the reducer's output.
     - Workload run: ``strm_ready`` stays high for all 256 beats of every slice. The bank-conflict assertion runs through round 1.
   * - R2
     - Sum products issued right after their own folds cost 17 and 27 cycles per pair, about 11,800 cycles a slice.
     - serious
     - Sums of pair j run in the slots between the folds of pair j+1, with a two-pair buffer of fold results.
     - Workload run: ``slice_cycles`` at most 11,000, with a breakdown by round beside the model's prediction.
   * - R3
     - The Montgomery constant had the wrong sign. S = 1 gave 1,069,547,521 instead of 943,718,400.
     - serious
     - m = S x 0x77FFFFFF mod 2^32, with p = 2^31 - 2^27 + 1.
     - Reducer unit bench with S = 0, 1, p, 2^64 - 1, 2^78 - 1 and random sums. Slice 2 carries S = 1 to the result port.
   * - R4
     - After the reset pin falls, ready and valid outputs stay high for three more edges and transfers are accepted.
     - serious
     - Each domain's reset window starts at the edge where the synchronized reset acts, with ready and valid low through it. Minimum lengths count from the pin.
     - Bench runs ``core_reset``, ``cfg_reset`` and ``reset_sweep``.
   * - R5
     - A one-cycle core event is missed by cfg_clk half the time, and a one-cycle cfg strobe acts on two core edges.
     - serious
     - The core tracks the cfg phase. Counters count on core_clk, and a cfg strobe acts in one core cycle.
     - Bench run ``axil``: clears on both phases, back-to-back clears, a clear meeting an increment.
   * - R6
     - A divided cfg_clk in shift loses bits in mixed chains.
     - serious
     - The die bypasses its divider in shift, and the shift constraints declare one 5.0 ns clock.
     - Integration notes and shift constraints. The chain flush simulation comes with stitching.
   * - R7
     - Scan outputs and reset pins are unconstrained in func mode.
     - minor
     - Resets bounded as asynchronous inputs, scan ports given delays in both modes.
     - CI's run through global placement and ``signoff run --early`` in both modes.
   * - R8
     - The die's grid adds its drop to the block's 3%.
     - minor
     - None to the limit, since the block is the only level and the 3% is its requirement. The measured figure goes to the die.
     - Integration notes, and sign-off's ir check at 3% with each SRAM at 2.5 mW.
   * - R9
     - A plain 1.10 derate on the SRAM also credits hold with 44 ps it does not have.
     - minor
     - Late 1.10 and early 0.90 on the SRAM cell.
     - Sign-off's sdc check, and hold at FF on the SRAM-to-R1 paths.
   * - R10
     - A challenge register that is ready whenever empty would take about 9,000 working cycles out of the count.
     - minor
     - ``chal_ready`` rises after the round's second result beat and falls when a challenge is taken.
     - Bench run ``challenge`` (``+test=challenge +seed=3``), which runs one slice without and one with random challenge delays and fails unless both give the same ``slice_cycles``, and the bench's check of ``chal_ready`` against the expected wait state on every cycle.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - With ready inputs only registered, ``res_valid`` stays up one edge after a transfer and the beat is taken twice. The AXI B and R channels have the same fault, and ``strm_ready`` cannot fall right after beat 255.
     - serious
     - Each ready input acts on the next state of its valid register, each valid input on its ready register. Data pins stay registered.
     - Bench runs ``stalls`` and ``axil`` hold ``res_ready``, ``axil_bready`` and ``axil_rready`` low and check every beat once. The workload run offers a 257th beat.
   * - S2
     - The skew between the two clock ports is limited nowhere, so a core-to-cfg path signed off at 0 ps of hold slack fails on silicon when cfg_clk comes 20 ps late.
     - serious
     - The die keeps the port skew within 15 ps, and the constraints add 15 ps to the uncertainty between the clocks both ways.
     - Sign-off's timing of the paths between the clocks at SS and FF. The integration notes give the rule.
   * - S3
     - "Canonical" results can be read as plain integers or as Montgomery words, wrong by a factor of 2^32.
     - serious
     - The specification states that results are canonical Montgomery words, with an example.
     - Every bench run compares results with the model, which produces Montgomery words.
   * - S4
     - A cfg reset alone holds the cfg toggle, so every core cycle looks as if it ended on a cfg edge.
     - serious
     - The phase lives in a core flop that alternates every cycle and is realigned only when the sampled toggle changes.
     - Bench run ``reset_sweep``: a cfg reset alone with a clear and counting on either side of it.
