First placements
================

Run 2: the first placement
--------------------------

The first run through detailed placement used the synthesis of run 1 on the floorplan derived from it (die 207.954 x 218.160 um). Global placement ended at a WNS of -179 ps, and repair and detailed placement left::

    tns max -10091.91
    wns max -98.78
    Design area 21571 um^2 49% utilization.

The worst endpoint was a lane's operand register (``g_lane[3].u_lane.multiplicand[15]``), fed by the operand selection after R2, and the failing endpoints (1,384 before repair) were spread over the lanes' operand, times-11 and accumulator stages. Those were the stages that the RTL packed most logic into. The RTL was then reworked: the three accumulators of a lane share one adder, the times-11 step became one three-input adder, the reduction below p after a difference got cheaper, and the fold buffer stores the differences that the leading product needs instead of the odd fold results.

The layout picture of this run also showed the banks' R1 registers pulled from the channels to the centre, so the long wire sat in the SRAM read cycle instead of the R1 to R2 cycle.

Run 3: the reworked RTL
-----------------------

The RTL of 82046d9 on the same floorplan gave::

    tns max -1.63
    wns max -1.22
    Design area 21115 um^2 48% utilization.

Run 4: R1 fenced into the channels
----------------------------------

Each SRAM pair's R1 registers, their clock gate and the write-select drivers now sit in an exclusive region over the pair's channel, found through the SRAM pins (514 cells per channel). Tie cells and buffers that the flow drops into a channel join that region before legalisation, since without it detailed placement stopped with DPL-0036 on cells it could not move past the SRAMs. The result::

    tns max 0.00
    wns max 0.00
    Design area 21244 um^2 48% utilization.

Worst setup slack by path class in run 4, with ideal clocks:

==========================================  =================
Class                                       Worst slack (ps)
==========================================  =================
port ``res_ready`` to the sequencer         +15.3
port ``strm_valid`` to the sequencer        +33.9
fold buffer                                 +16.6
sequencer to the lanes' operand registers   +17.0
lane accumulators                           +18.0
lanes to the sum tree                       +18.6
multiplier to the times-11 stage            +19.6
reducer stage                               +21.7
inside the multiplier                       +33.4
write data into the SRAMs                   +194
R1 to R2, long wire and 8:1 select          +428
SRAM read to R1                             +590
==========================================  =================

The run placed 67,466 standard cells plus 6,388 taps and end caps, 47.8% utilization, with 4,575 SLVT cells (6.8%). Hold repair waits for the clock tree, and the figures above will move once the tree and its latencies are in. Nothing beyond placement was run in these runs.
