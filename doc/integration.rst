Hesdin-SCE integration notes
============================

These notes give what the die must provide around each ``sce`` engine. The engine's ports and registers are in the Hesdin-SCE interface specification.

Clocks
------

core_clk runs at 1.125 GHz (0.8889 ns). cfg_clk is core_clk divided by two, made by a synchronous divider on the die, and must rise with every second rising edge of core_clk. The block's constraints declare cfg_clk a generated clock of core_clk at the cfg_clk port, and every path between the two domains is timed as a single-cycle path of 0.8889 ns. There is no synchronizer between them.

The skew between the core_clk and cfg_clk ports must stay within 15 ps, early or late, at every corner. The block's sign-off adds those 15 ps to its setup and hold uncertainty between the two clocks in both directions. The block's timing views do not contain its internal paths between the two clocks, so the die's timing run cannot see them. The die checks the port skew instead, and a skew above 15 ps can break hold inside the block whatever the clock period.

In scan shift the die must bypass its divider, so that cfg_clk is the same 200 MHz clock as core_clk and in phase with it. With the divider still in place a chain that passes through cfg_clk flops would shift them at half rate and lose bits.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and may be asserted and released at any time. Each is synchronized inside the block in two stages. The minimum lengths at the pin are 4 core_clk cycles for ``core_rst_n`` and 4 cfg_clk cycles for ``cfg_rst_n``.

A core reset abandons the slice in progress. The stream source, the challenge source and the result consumer must be reset with the engine, since a transfer completed before the reset window belongs to the abandoned slice. A cfg reset abandons the AXI4-Lite transaction in progress without a response, so the AXI4-Lite manager must be reset with it. A reset of one domain does not disturb the other.

In test mode (``test_mode`` high) the synchronized resets are held inactive.

Neighbours
----------

==============  =====  =================================================  ==========
Interface       Edge   Neighbour                                          Budget
==============  =====  =================================================  ==========
Stream          west   HBM controller, one block away                     400 ps
Challenge       east   transcript hash, adjacent                          355 ps
Result          east   fabric, two blocks away                            445 ps
AXI4-Lite       south  configuration fabric                               890 ps
==============  =====  =================================================  ==========

Each budget counts from the mean clock arrival at the block's port registers, in both directions. The block assumes that each input is driven by a BUFx4 of the kit and that each output drives 4 fF.

Power
-----

The block's VDD and VSS pins are its M7 straps. The die's M8 and M9 grid lands on them. The block uses no M8 or M9. Its static IR drop is measured from its M7 pins with each SRAM taken as 2.5 mW, and its limit is 3% per rail. The die's own grid adds its drop on top of the block's, so the die's budget must take the block's measured figure from the README's table of results.

Keep-out
--------

The southeast corner of the block holds a 20 x 20 um keep-out for the die's voltage and thermal monitor. The block places no cells or macros and draws no M1 to M4 shapes there. The block's M5 to M7 straps do cross it.

Hand-off views
--------------

``make handoff`` writes the views of the final block into ``build/sce/handoff``. Each timing view is written in an openroad session of its own, since with both corners loaded the fast view would take the slow corner's delays. The views leave out the port driver of the constraints, because the timing model writer would count the clock port's driving cell into every arc.

======================  ================================================
File                    View
======================  ================================================
``sce.gds``             layout, with the SRAMs as empty cells
``sce.lef``             abstract
``sce.v``               netlist of the final layout
``sce.spef``            parasitics of the final layout, one set of rules
``sce_SS.lib``          timing model at SS, 0.63 V, 100 C
``sce_FF.lib``          timing model at FF
``sce.func.sdc``        constraints in func mode
``sce.shift.sdc``       constraints in shift mode
======================  ================================================

The platform ships no layout for the SRAM, so the GDS carries it as an empty cell of the right name, and the die's stream-out must merge the SRAM layout in. The SRAM's own timing view is typical-only, so the timing models are estimates on every path through an SRAM.
