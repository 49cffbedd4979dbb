Hesdin-SCE interface specification
==================================

This document gives what is seen at the ports and in the registers of ``sce``, fully enough to verify the block from its ports. Arithmetic, formats and the round schedule are in the Hesdin-SCE specification.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every input except the clocks and resets is sampled on the rising edge of its clock.

================  =====  =====  ========  ==============================================================
Port              Dir    Width  Clock     Meaning
================  =====  =====  ========  ==============================================================
core_clk          in     1                core clock, 1.125 GHz
cfg_clk           in     1                AXI4-Lite clock, core_clk divided by two, rising with every
                                          second rising edge of core_clk
core_rst_n        in     1      async     reset of the core_clk domain
cfg_rst_n         in     1      async     reset of the cfg_clk domain
scan_en           in     1                scan shift enable, 0 in func mode
test_mode         in     1                test mode, holds the synchronized resets inactive
scan_in           in     16     core_clk  scan chain inputs
scan_out          out    16     core_clk  scan chain outputs, low until the chains are stitched
strm_data         in     256    core_clk  stream beat
strm_valid        in     1      core_clk  stream beat valid
strm_ready        out    1      core_clk  engine takes a beat
chal_data         in     128    core_clk  challenge, one extension element
chal_valid        in     1      core_clk  challenge valid
chal_ready        out    1      core_clk  engine waits for a challenge
res_data          out    128    core_clk  result, one extension element
res_valid         out    1      core_clk  result valid
res_last          out    1      core_clk  the beat is g*, the last of the slice
res_ready         in     1      core_clk  consumer takes the result
axil_awaddr       in     12     cfg_clk   write address
axil_awvalid      in     1      cfg_clk
axil_awready      out    1      cfg_clk
axil_wdata        in     32     cfg_clk   write data
axil_wstrb        in     4      cfg_clk   write byte strobes
axil_wvalid       in     1      cfg_clk
axil_wready       out    1      cfg_clk
axil_bresp        out    2      cfg_clk   00 OKAY, 10 SLVERR
axil_bvalid       out    1      cfg_clk
axil_bready       in     1      cfg_clk
axil_araddr       in     12     cfg_clk   read address
axil_arvalid      in     1      cfg_clk
axil_arready      out    1      cfg_clk
axil_rdata        out    32     cfg_clk   read data
axil_rresp        out    2      cfg_clk   00 OKAY, 10 SLVERR
axil_rvalid       out    1      cfg_clk
axil_rready       in     1      cfg_clk
================  =====  =====  ========  ==============================================================

Handshakes
----------

Every valid/ready port transfers on a rising edge at which both valid and ready are high. Every ready and valid output comes from a register. A ready input acts on the next state of its valid register directly, and a valid input on the next state of its ready register, so a transfer is seen by the block at the same edge at which it happens and is never taken twice. On AXI4-Lite, ``axil_bready`` and ``axil_rready`` also act on the next state of their channels' ready registers, as described below.

Stream
~~~~~~

``strm_ready`` is high while the engine is in round 1 and has taken fewer than 256 beats of the slice. It falls at the edge that takes beat 255, so the 257th beat offered is not taken. It rises again in the cycle after g* of the slice is accepted on the result port, and at the edge that ends a core reset window. The stream may stall at any time by dropping ``strm_valid``. A beat offered while ``strm_ready`` is low, early or late, waits and is not taken.

Challenge
~~~~~~~~~

``chal_ready`` rises in the cycle after the second result beat of rounds 1 to 10 is accepted, and falls at the edge that takes the challenge. It is high exactly while the engine waits. A challenge offered early, while ``chal_ready`` is low, waits until ``chal_ready`` rises and is then taken at the first edge with both high. Coefficients at or above p are reduced on entry and counted.

Result
~~~~~~

The engine raises ``res_valid`` with a beat and holds the beat and ``res_valid`` until the edge at which ``res_ready`` is high. The next beat, if any, follows in the next cycle. Back-pressure on the result port only delays the engine. The consumer may hold ``res_ready`` high or low at any time.

====  ==============================  ========
Beat  Value                           res_last
====  ==============================  ========
2k-2  s_k(0) of round k, k = 1..10    0
2k-1  leading coefficient of round k  0
20    f*                              0
21    g*                              1
====  ==============================  ========

AXI4-Lite
~~~~~~~~~

The slave holds one write and one read at a time. ``axil_awready`` is high while no write address is held and no write response is pending, and ``axil_wready`` likewise for write data, so both rise in the cycle after the write response is taken. The address and the data may arrive in either order or together. The write takes effect at the first cfg edge after both have been taken, and ``axil_bvalid`` rises at that same edge. ``axil_arready`` is high while no read is held or pending, so it rises in the cycle after the read data is taken. ``axil_rvalid`` rises at the cfg edge after the read address is taken, with the data of that moment.

Every address bit is decoded. An address outside the map below, or with address bits 1:0 not zero, is answered with SLVERR (10), and a read then returns zero. A write to a read-only register is ignored and answered with OKAY.

Registers
---------

All registers are 32 bits wide. The counters count core_clk events in the core domain, and the cfg domain reads them as they stand at the edge at which ``axil_rvalid`` rises, that is with every event that joined them up to the core edge before.

Counter timing
~~~~~~~~~~~~~~

Events join the counters a fixed number of core edges after the edge that carries them at the ports.

======================================================  ===================================
Event, taken at core edge n                             Joins its counter at core edge
======================================================  ===================================
non-canonical words of a stream beat or a challenge     n + 2 (NONCANONICAL)
g* of a slice                                           n + 1 (SLICES and LAST_CYCLES)
======================================================  ===================================

A write to CLEAR takes effect at cfg edge W, as every write does, and the core applies the clear at the next cfg edge, C = W + 2 in core edges. At C the cleared counter takes exactly the events that join it at C, and every event that joined before C is gone.

======  ============  ======  ===========  ==================================================================
Offset  Name          Access  Reset        Contents
======  ============  ======  ===========  ==================================================================
0x000   ID            RO      0x5CE00100   block identifier and version
0x004   CONFIG        RO      0x00000004   bits 3:0 LANES
0x008   STATUS        RO      0x00000040   engine state, below
0x00C   NONCANONICAL  RO      0            words at or above p seen on the stream and challenge ports,
                                           saturating at 0xFFFFFFFF
0x010   SLICES        RO      0            slices completed, that is g* accepted, wrapping
0x014   LAST_CYCLES   RO      0            cycles of the last completed slice, below
0x018   CLEAR         WO      reads 0      bit 0 clears NONCANONICAL, bit 1 clears SLICES
0x01C   SCRATCH       RW      0            free for software, byte strobes honoured
======  ============  ======  ===========  ==================================================================

STATUS
~~~~~~

STATUS gives the state of the core cycle that ends at the edge at which ``axil_rvalid`` rises.

=====  ===========  =============================================================================
Bits   Field        Meaning
=====  ===========  =============================================================================
3:0    ROUND        0 before the first beat of a slice, k during round k's pass and its results,
                    11 during the final fold and its results. ROUND changes at the edges that
                    take beat 0, each challenge and g*, so it holds k while the engine waits
                    for r_k.
4      CHALLENGE    equal to ``chal_ready``
5      RESULT       equal to ``res_valid``
6      STREAM       equal to ``strm_ready``
31:7   reserved     read as zero
=====  ===========  =============================================================================

LAST_CYCLES
~~~~~~~~~~~

A slice's cycle count runs from the cycle whose closing edge takes beat 0 through the cycle whose closing edge takes g*, both counted, less the challenge waits in between. A challenge wait is a cycle with ``chal_ready`` high and ``chal_valid`` low. If beat 0 is taken at edge a and g* at edge b, with w waits, the count is b - a + 1 - w. This is the figure that the testbench reports as ``slice_cycles``.

Where requests meet
-------------------

=====================================================  ===================================================================
Case                                                   Outcome
=====================================================  ===================================================================
Read and write of one register take effect at one      The read returns the value before the write.
cfg edge
Read and write in flight together, different           Independent. Their order is free.
registers
Write to CLEAR bit 0 meets non-canonical words in the  The core applies the clear once, at the cfg edge C after the write
same core cycle                                        takes effect. NONCANONICAL is then the count of the words that join
                                                       it at C.
Two writes to CLEAR back to back                       Each clears once. Words counted between them stay counted.
Write to CLEAR during a core reset                     Lost. The counter is being reset anyway.
Write to CLEAR bit 1 meets the end of a slice          SLICES is 1 after C if g* joins it at C, and 0 if g* joined at C - 1.
Write with some strobes low                            Only the bytes with strobes high change (SCRATCH). CLEAR acts when
                                                       strobe 0 is high.
Address outside the map or unaligned                   SLVERR, nothing changes, reads return zero.
Stream beat offered while ``strm_ready`` is low        Not taken. It waits.
Challenge offered before ``chal_ready``                Not taken until ``chal_ready`` is high.
``res_ready`` low                                      The beat and ``res_valid`` are held. The engine waits.
Core reset in mid-slice                                The slice is abandoned. Ready and valid outputs of the core domain
                                                       are low from the third core edge after the pin falls until the
                                                       first edge after the synchronized reset releases, at which
                                                       ``strm_ready`` rises again.
cfg reset in mid-transaction                           The transaction is abandoned without a response. AXI4-Lite ready
                                                       and valid outputs are low through the window, and the ready
                                                       outputs rise again at the edge that ends it.
Transfer at the first edge of a reset window           Its ready and valid outputs still hold their values from before
                                                       the window, so it completes, and it belongs to the abandoned slice
                                                       or transaction.
=====================================================  ===================================================================
