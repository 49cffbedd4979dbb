Hesdin-SCE integration notes
============================

Each ``sce`` engine is one flat ASAP7 block of 207.954 x 218.160 um that runs at 1.125 GHz and holds eight ``fakeram_256x128`` SRAMs. These notes give what the die needs to place the block, clock it, power it and time it. The engine's ports and registers are specified in the Hesdin-SCE interface specification.

Every figure below names the run that made it. Run 13 is the whole sign-off of the block rebuilt from a clean checkout, recorded in the run record Closure of slew, clock trees and hold, section Run 13. Figures marked "run 13 hand-off" come from ``make handoff`` on run 13's final layout. A few comparisons were made only on run 9's layout, recorded in the run record First full pass to GDS, and say so.

Outline and pins
----------------

The outline is 207.954 x 218.160 um (45,367.2 um2), with its origin at the lower left. Every signal pin sits on the edge of the outline, on M5 on the north and south edges and on M4 or M6 on the east and west edges. Buses on the east and west edges take M4 and M6 in turn. The LEF abstract gives each pin's place along its edge. The table comes from the abstract of the run 13 hand-off, which equals those of runs 11 and 12.

==================  =========  ======  =========
Port                Direction  Edge    Layer
==================  =========  ======  =========
core_clk            in         north   M5
cfg_clk             in         north   M5
core_rst_n          in         north   M5
cfg_rst_n           in         north   M5
scan_en             in         north   M5
test_mode           in         north   M5
scan_in[15:0]       in         north   M5
scan_out[15:0]      out        north   M5
strm_data[255:0]    in         west    M4, M6
strm_valid          in         west    M4
strm_ready          out        west    M6
chal_data[127:0]    in         east    M4, M6
chal_valid          in         east    M4
chal_ready          out        east    M6
res_data[127:0]     out        east    M4, M6
res_valid           out        east    M4
res_last            out        east    M6
res_ready           in         east    M4
axil_awaddr[11:0]   in         south   M5
axil_awvalid        in         south   M5
axil_awready        out        south   M5
axil_wdata[31:0]    in         south   M5
axil_wstrb[3:0]     in         south   M5
axil_wvalid         in         south   M5
axil_wready         out        south   M5
axil_bresp[1:0]     out        south   M5
axil_bvalid         out        south   M5
axil_bready         in         south   M5
axil_araddr[11:0]   in         south   M5
axil_arvalid        in         south   M5
axil_arready        out        south   M5
axil_rdata[31:0]    out        south   M5
axil_rresp[1:0]     out        south   M5
axil_rvalid         out        south   M5
axil_rready         in         south   M5
VDD, VSS            inout      inside  M7 straps
==================  =========  ======  =========

Six outputs are tied low inside the block, ``axil_bresp[0]``, ``axil_rresp[0]`` and bit 31 of each result coefficient (``res_data[31]``, ``[63]``, ``[95]`` and ``[127]``). They have no timing arcs in the models.

Keep-out
--------

The southeast corner of the outline holds a 20 x 20 um keep-out for the die's voltage and thermal monitor. The block has no rows, cells or macros there and draws no M1 to M4 shapes, and its own rows stop 2 um further out. In run 9's final layout only VDD and VSS straps crossed the keep-out, on M5, M6 and M7, and the M7 straps there are part of the block's supply pins. No signal wire of the block crossed it on any layer. In runs 11 and 12 the floorplan check found no cell, shape or wire of M1 to M4 there. The abstract therefore obstructs M1 to M4 everywhere but in the keep-out, and M5 to M7 over the whole outline.

Clocks
------

core_clk runs at 1.125 GHz (888.9 ps). cfg_clk is core_clk divided by two, made by a synchronous divider on the die, and must rise with every second rising edge of core_clk. The block's constraints declare cfg_clk a generated clock of core_clk at the cfg_clk port, and every path between the two domains is timed as a single-cycle path of 888.9 ps. There is no synchronizer between them.

The table gives the insertion delay from each clock port to the block's registers. The range is the latest arrival at each register's clock pin, from run 13's clock report. The mean arrival lies midway between early and late, and the port budgets count from it. The port-register skew is the largest distance of a register on a port path from that mean. The mean and the skew come from run 13's sign-off, which holds the skew to 5% of the clock's period (44.4 ps for core_clk, 88.9 ps for cfg_clk). In all of these a BUFx4 of the kit drives each clock port.

========  ======  =========  ==============  ============  ==============  =================
Clock     Corner  Registers  Late insertion  Mean arrival  Port registers  Port-register skew
========  ======  =========  ==============  ============  ==============  =================
core_clk  SS      9,667      334 to 375 ps   330.9 ps      697             20.9 ps
core_clk  FF      9,667      205 to 232 ps   205.1 ps      697             11.6 ps
cfg_clk   SS      139        350 to 363 ps   334.1 ps      103             7.7 ps
cfg_clk   FF      139        222 to 232 ps   212.5 ps      103             5.9 ps
========  ======  =========  ==============  ============  ==============  =================

The SRAMs are clocked 29.8 ps after the core_clk register mean at SS and 26.9 ps after it at FF, reading both late (run 13 clock report), within the 30 +- 15 ps that the specification sets at SS. The cfg_clk register mean lies 0.7 ps after the core_clk mean at SS and 6.6 ps after it at FF. The core_clk port register farthest from the mean at SS is ``u_status.slice_first_taken``, 20.9 ps late.

The skew between the core_clk and cfg_clk ports must stay within 15 ps, early or late, at every corner. The block's sign-off adds those 15 ps to its setup and hold uncertainty between the two clocks in both directions. The timing models do not contain the block's internal paths between the two clocks, so the die's timing run cannot see them. The die checks the port skew instead, and a skew above 15 ps can break hold inside the block whatever the clock period.

In scan shift the die must bypass its divider, so that cfg_clk is the same 200 MHz clock as core_clk and in phase with it. With the divider still in place a chain that passes through cfg_clk flops would shift them at half rate and lose bits.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and may be asserted and released at any time. Each is synchronized inside the block in two stages.

==============  ===========================================
Reset           Minimum length at the pin
==============  ===========================================
``core_rst_n``  4 core_clk cycles
``cfg_rst_n``   4 cfg_clk cycles, which are 8 core_clk cycles
==============  ===========================================

A core reset abandons the slice in progress. The stream source, the challenge source and the result consumer must be reset with the engine, since a transfer completed before the reset window belongs to the abandoned slice. A cfg reset abandons the AXI4-Lite transaction in progress without a response, so the AXI4-Lite manager must be reset with it. A reset of one domain does not disturb the other.

In test mode (``test_mode`` high) the synchronized resets are held inactive.

Neighbours and port budgets
---------------------------

==============  =====  =================================================  ==========
Interface       Edge   Neighbour                                          Budget
==============  =====  =================================================  ==========
Stream          west   HBM controller, one block away                     400 ps
Challenge       east   transcript hash, adjacent                          355 ps
Result          east   fabric, two blocks away                            445 ps
AXI4-Lite       south  configuration fabric                               890 ps
==============  =====  =================================================  ==========

Each budget counts from the mean clock arrival at the block's port registers, in both directions. The block assumes that each input is driven by a BUFx4 of the kit and that each output drives 4 fF. The scan ports get half a core period in func mode and half a shift period in shift mode.

The standalone constraints of the hand-off give each budget as a plain figure against the clock edge at the port. For that they count from the register that lies nearest the mean, the late arrival at SS for every maximum and the early arrival at FF for every minimum.

========  =====  ===================  ===================
Clock     Mode   Late arrival at SS   Early arrival at FF
========  =====  ===================  ===================
core_clk  func   353.2 ps             190.5 ps
cfg_clk   func   355.6 ps             199.1 ps
core_clk  shift  352.9 ps             191.7 ps
cfg_clk   shift  355.6 ps             199.1 ps
========  =====  ===================  ===================

These are run 13 hand-off figures. With them the standalone constraints time setup at SS and hold at FF as the block's own constraints do, which a comparison on run 9's hand-off showed to 0.05 ps on every port endpoint. At the other corner each figure is off by the change in clock arrival between the corners, which was 114 to 122 ps on the minimums at SS and 130 to 143 ps on the maximums at FF in run 9. There inputs read worse and outputs better than under the block's own constraints, so the die should time setup with them at SS and hold at FF.

Power
-----

The block's VDD and VSS pins are its M7 straps. The die's M8 and M9 grid lands on them. The block uses no M8 or M9.

=========================================  ===================  ================
Figure                                     Value                Source
=========================================  ===================  ================
Static IR drop, worst rail, from M7 pins   4.92 mV (0.70%)      run 13 sign-off
Power on the workload, at TT               87.2 mW              run 13 sign-off
of which the SRAMs                         45.3 mW              run 13 sign-off
of which the clock trees                   12.7 mW              run 13 sign-off
Leakage, at TT                             1.1 mW               run 13 sign-off
=========================================  ===================  ================

The drop is static, at 0.7 V, with each SRAM taken as 2.5 mW, and its limit is 3% per rail. The die's own grid adds its drop on top of the block's. The power comes from the bench's workload run on the final netlist, 77.4 us long.

Other block figures
-------------------

===========================  ==========================================  ================
Figure                       Value                                       Source
===========================  ==========================================  ================
``slice_cycles``             9,681 for every test slice, limit 11,000     run 13 sign-off
SLVT share of placed cells   7.39% (5,435 of 73,518), limit 25%          run 13 sign-off
Setup slack, SS              +16.9 ps                                    run 13 sign-off
Hold slack, FF               +9.1 ps                                     run 13 sign-off
===========================  ==========================================  ================

Hand-off views
--------------

``make handoff`` builds the views from the final layout into ``build/sce/handoff`` and then reads them back. Each timing view comes from an openroad session of its own at one corner, since with both corners loaded the fast view would take the slow corner's delays. ``make views`` copies the abstract, the models and the constraints into ``views/``. The GDS, the netlist and the SPEF stay in the build.

======================  =================================================================
File                    View
======================  =================================================================
``sce.gds``             layout, with the SRAMs as empty cells of their own name
``sce_merge.txt``       what the die's stream-out must merge into the GDS
``sce.lef``             abstract
``sce.v``               netlist of the final layout, without fill and tap cells
``sce.spef``            parasitics of the final layout
``sce_SS.lib``          timing model in func mode at SS, 0.63 V, 100 C
``sce_FF.lib``          timing model in func mode at FF, 0.77 V, 0 C
``sce.func.sdc``        standalone constraints in func mode
``sce.shift.sdc``       standalone constraints in shift mode
======================  =================================================================

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, which covers each layer that the block uses as a whole. Without that option the writer draws about 82,000 wire and implant rectangles as obstructions and leaves gaps between them that the die's router could use. The bloated abstract covers the keep-out as well and carries the implant layers, so the hand-off script cuts the keep-out out of M1 to M4 and keeps only M1 to M7.

The platform's extraction rules have one RC corner, so there is one SPEF, and every timing corner reads it. The models are written without the port drivers of the constraints, because the model writer would count the clock port's driving cell into every arc and the die would read the block's hold as better than it is. The writer gives the area of the instances, 21,491.7 um2 for run 9, and the supplies as plain inputs, so the script sets the area to the outline's and makes VDD and VSS power pins. The constraints hold no path of the build machine and call no helper.

Timing models against the block
-------------------------------

``make handoff-check`` reads the abstract, both models and a top with one ``sce`` instance in a session that knows nothing of the build, and checks every port for its pin, its direction and its arcs. It then sets every budget to zero and puts each model's port figures beside the final layout's own, timed with the same constraints as in sign-off. The table gives the worst port of each interface in run 13's hand-off. Setup and hold are those of the inputs against the clock edge at the clock port, and the clock-to-output figures are those of the outputs at 4 fF.

===========  ======  ===============  ===============  ===============  ================
Interface    Corner  Setup, ps        Hold, ps         Late output, ps  Early output, ps
                     model / block    model / block    model / block    model / block
===========  ======  ===============  ===============  ===============  ================
Stream       SS      5.4 / 43.8       225.5 / 242.4    640.3 / 668.3    633.1 / 579.3
Challenge    SS      26.5 / 57.7      232.5 / 254.4    602.8 / 629.6    601.1 / 546.7
Result       SS      1.4 / 31.5       232.5 / 254.8    576.0 / 602.2    452.5 / 408.6
AXI4-Lite    SS      62.1 / 96.2      234.6 / 259.1    505.3 / 526.0    446.7 / 408.5
Scan         SS      -134.3 / -109.0  243.2 / 267.4    604.9 / 632.3    484.8 / 439.5
Stream       FF      -19.9 / 1.1      153.9 / 168.0    381.8 / 398.9    378.7 / 346.7
Challenge    FF      -28.1 / -10.7    156.3 / 169.2    347.1 / 362.1    343.7 / 313.9
Result       FF      -6.4 / 12.8      147.3 / 160.6    325.1 / 339.3    268.3 / 243.3
AXI4-Lite    FF      -21.6 / -2.8     167.7 / 181.7    297.7 / 310.6    271.5 / 248.2
Scan         FF      -108.8 / -94.4   154.0 / 168.0    351.6 / 367.0    285.4 / 259.7
===========  ======  ===============  ===============  ===============  ================

The models read the block better than it is on every port. Port by port, they give input setup 21.4 to 38.5 ps and input hold 17.0 to 25.2 ps short at SS, and 12.6 to 21.0 ps and 12.5 to 15.9 ps at FF. They give the latest output 18.9 to 28.0 ps early and the earliest output 38.3 to 54.4 ps late at SS, and 11.8 to 17.2 ps and 23.1 to 32.0 ps at FF. Three things make the gap.

- The block's side has a BUFx4 driving every input, the clock ports too, and the models have none. The die's own drivers take that place in its timing run.
- The models carry none of the 5% derates of the constraints. With the drivers and the derates left out of the block's side as well (``make handoff-check VIEW_PLAIN=1``), every input figure of the models equalled the block's to 0.1 ps in run 9's hand-off. That comparison was not repeated for runs 11 to 13.
- Each output has one clock-to-output arc, from the late paths, and the die's hold check reads that arc too. Even without drivers and derates the block's earliest output came 23 to 36 ps before the arc at SS and 13 to 19 ps before it at FF in run 9's hand-off.

Until the models carry the derates and an early arc, the die keeps the gaps above as margin on the paths to and from the block, or times those paths with the block's own figures. The reset pins have setup arcs in the models, while the block bounds them by a maximum delay of one core period with no hold check.

SRAM layout
-----------

The platform ships no layout for the SRAM, so ``sce.gds`` carries ``fakeram_256x128`` as an empty cell of that name. The die's stream-out must merge the SRAM's own layout of 16.720 x 84.000 um into that cell, with its origin at the lower left, before the die's DRC and LVS. ``sce_merge.txt`` lists the eight instances. The GDS database unit is 0.00025 um.

======================================  =========  =========  ===========
Instance                                x, um      y, um      Orientation
======================================  =========  =========  ===========
``g_bank[0].u_bank.u_sram.u_macro``     1.080      133.056    MY
``g_bank[1].u_bank.u_sram.u_macro``     32.800     133.056    R0
``g_bank[2].u_bank.u_sram.u_macro``     158.434    133.056    MY
``g_bank[3].u_bank.u_sram.u_macro``     190.154    133.056    R0
``g_bank[4].u_bank.u_sram.u_macro``     137.514    1.080      R180
``g_bank[5].u_bank.u_sram.u_macro``     169.234    1.080      MX
``g_bank[6].u_bank.u_sram.u_macro``     1.080      1.080      R180
``g_bank[7].u_bank.u_sram.u_macro``     32.800     1.080      MX
======================================  =========  =========  ===========

The coordinates are the lower left corner of each placed outline in run 13's final layout, the same as in run 9, since the floorplan places the SRAMs.

Estimates on the typical-only SRAM view
---------------------------------------

The SRAM has only a typical timing and power view. The block's constraints derate its delays by 10% both ways at every corner, so every timing figure of a path that starts or ends at an SRAM is an estimate. The SRAM share of the power, 45.3 of the 87.2 mW, comes from the same view, and the IR drop takes each SRAM as 2.5 mW rather than a measured figure. The SRAMs' clock arrival above is an estimate too, since the load of the SRAM's clock pin comes from that view.

No port path reaches an SRAM, since every port goes straight to or from a register at its edge. The models' port figures, the port budgets and the port-register skew are therefore not estimates. The worst setup path under Other block figures runs from ``u_sequencer.extension_mode[0]`` to a lane's multiplicand register and is not an estimate either. The worst hold path at FF in run 13 ends at an SRAM, from ``u_sequencer.bank_address[44]`` to bank 5's address input, so its +9.1 ps is an estimate on the SRAM's view. In run 12 it ran between two registers at the same slack.
