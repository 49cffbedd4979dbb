Hesdin-SCE integration notes
============================

Each ``sce`` engine is one flat ASAP7 block of 207.954 x 218.160 um that runs at 1.125 GHz and holds eight ``fakeram_256x128`` SRAMs. These notes give what the die needs to place the block, clock it, power it and time it. The engine's ports and registers are specified in the Hesdin-SCE interface specification.

Every figure below names the run that made it. Run 14 is the whole sign-off of the block rebuilt from a clean checkout, recorded in the run record Closure of slew, clock trees and hold, section Run 14. Figures marked "run 14 hand-off" come from ``make handoff`` on run 14's final layout. Release 1.1 is run 14's layout. Its release run, run 15, built it again from a clean clone and gave the same layout at every stage as DEF, the same views and the same sign-off figures, recorded in the same run record, section Release 1.1, run 15. Run 17 built it once more, on another machine, for the coefficient index ECO, which changes no cell or wire, and gave the same views and sign-off figures (run record Coefficient index ECO, section Run 17). A few comparisons were made only on run 9's layout, recorded in the run record First full pass to GDS, and say so.

Outline and pins
----------------

The outline is 207.954 x 218.160 um (45,367.2 um2), with its origin at the lower left. Every signal pin sits on the edge of the outline, on M5 on the north and south edges and on M4 or M6 on the east and west edges. Buses on the east and west edges take M4 and M6 in turn. The LEF abstract gives each pin's place along its edge. The table comes from the abstract of the run 14 hand-off, which equals those of runs 11 to 13.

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

Six outputs, ``axil_bresp[0]``, ``axil_rresp[0]`` and bit 31 of each result coefficient (``res_data[31]``, ``[63]``, ``[95]`` and ``[127]``), are 0 whenever their valid is high, and synthesis ties them low, so they have no timing arcs in the models. In RTL simulation the two response bits are unknown until the first cfg reset, and the result bits until the first result beat.

Keep-out
--------

The southeast corner of the outline holds a 20 x 20 um keep-out for the die's voltage and thermal monitor. The block has no rows, cells or macros there and draws no M1 to M4 shapes, and its own rows stop 2 um further out. In run 9's final layout only VDD and VSS straps crossed the keep-out, on M5, M6 and M7, and the M7 straps there are part of the block's supply pins. No signal wire of the block crossed it on any layer. In runs 11 and 12 the floorplan check found no cell, shape or wire of M1 to M4 there. The abstract therefore obstructs M1 to M4 everywhere but in the keep-out, and M5 to M7 over the whole outline.

Clocks
------

core_clk runs at 1.125 GHz (888.9 ps). cfg_clk is core_clk divided by two, made by a synchronous divider on the die, and must rise with every second rising edge of core_clk. The block's constraints declare cfg_clk a generated clock of core_clk at the cfg_clk port, and every path between the two domains is timed as a single-cycle path of 888.9 ps. There is no synchronizer between them.

The table gives the insertion delay from each clock port to the block's registers. The range is the latest arrival at each register's clock pin, from run 14's clock report. The mean arrival lies midway between early and late, and the port budgets count from it. The port-register skew is the largest distance of a register on a port path from that mean. The mean and the skew come from run 14's sign-off, which holds the skew to 5% of the clock's period (44.4 ps for core_clk, 88.9 ps for cfg_clk). In all of these a BUFx4 of the kit drives each clock port.

========  ======  =========  ==============  ============  ==============  =================
Clock     Corner  Registers  Late insertion  Mean arrival  Port registers  Port-register skew
========  ======  =========  ==============  ============  ==============  =================
core_clk  SS      9,667      336 to 379 ps   334.3 ps      697             19.2 ps
core_clk  FF      9,667      207 to 239 ps   207.9 ps      697             11.4 ps
cfg_clk   SS      139        350 to 364 ps   335.1 ps      103             7.9 ps
cfg_clk   FF      139        222 to 233 ps   213.3 ps      103             6.0 ps
========  ======  =========  ==============  ============  ==============  =================

The SRAMs are clocked 29.9 ps after the core_clk register mean at SS and 26.0 ps after it at FF, reading both late (run 14 clock report), within the 30 +- 15 ps that the specification sets at SS. The cfg_clk register mean lies 1.8 ps before the core_clk mean at SS and 4.5 ps after it at FF. The core_clk port register farthest from the mean at SS is ``u_status.slice_first_taken``, 19.2 ps late.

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

A core reset abandons the slice in progress. The stream source, the challenge source and the result consumer must be reset with the engine, since a transfer completed before the reset window or at its first edge belongs to the abandoned slice. A cfg reset abandons the AXI4-Lite transaction in progress without a response, so the AXI4-Lite manager must be reset with it. A reset of one domain does not disturb the other.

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
core_clk  func   358.7 ps             194.0 ps
cfg_clk   func   356.7 ps             199.9 ps
core_clk  shift  355.7 ps             193.2 ps
cfg_clk   shift  356.7 ps             199.9 ps
========  =====  ===================  ===================

These are run 14 hand-off figures. With them the standalone constraints time setup at SS and hold at FF as the block's own constraints do, which a comparison on run 9's hand-off showed to 0.05 ps on every port endpoint. At the other corner each figure is off by the change in clock arrival between the corners, which was 114 to 122 ps on the minimums at SS and 130 to 143 ps on the maximums at FF in run 9. There inputs read worse and outputs better than under the block's own constraints, so the die should time setup with them at SS and hold at FF.

Power
-----

The block's VDD and VSS pins are its M7 straps. The die's M8 and M9 grid lands on them. The block uses no M8 or M9.

=========================================  ===================  ================
Figure                                     Value                Source
=========================================  ===================  ================
Static IR drop, worst rail, from M7 pins   5.18 mV (0.74%)      run 14 sign-off
Power on the workload, at TT               87.7 mW              run 14 sign-off
of which the SRAMs                         45.3 mW              run 14 sign-off
of which the clock trees                   12.7 mW              run 14 sign-off
Leakage, at TT                             1.1 mW               run 14 sign-off
=========================================  ===================  ================

The drop is static, at 0.7 V, with each SRAM taken as 2.5 mW, and its limit is 3% per rail. The die's own grid adds its drop on top of the block's. The power comes from the bench's workload run on the final netlist, 77.4 us long.

Other block figures
-------------------

===========================  ==========================================  ================
Figure                       Value                                       Source
===========================  ==========================================  ================
``slice_cycles``             9,681 for every test slice, limit 11,000     run 14 sign-off
SLVT share of placed cells   6.91% (5,417 of 78,375), limit 25%          run 14 sign-off
Setup slack, SS              +21.9 ps                                    run 14 sign-off
Hold slack, FF               +10.7 ps                                    run 14 sign-off
===========================  ==========================================  ================

Hand-off views
--------------

``make handoff`` builds the views from the final layout into ``build/sce/handoff`` and then reads them back. Each timing view comes from an openroad session of its own at one corner, since with both corners loaded the fast view would take the slow corner's delays. ``make views`` copies the abstract, the models and the constraints into ``views/``. The GDS, the netlist and the SPEF stay in the build. The ECO's sign-off proved the netlist equal to the RTL with the coefficient index ECO at 31,806 of 31,826 compare points in run 17, and the other 20, bit 31 of words that hold values below p, rest on random cycles.

======================  =================================================================
File                    View
======================  =================================================================
``sce.gds``             layout, with the SRAMs as empty cells of their own name
``sce_merge.txt``       what the die's stream-out must merge into the GDS
``sce.lef``             abstract
``sce.v``               netlist of the final layout, without fill and tap cells, equal to the RTL with the coefficient index ECO
``sce.spef``            parasitics of the final layout
``sce_SS_late.lib``     timing model in func mode for late analysis at SS, 0.63 V, 100 C
``sce_SS_early.lib``    timing model in func mode for early analysis at SS
``sce_FF_late.lib``     timing model in func mode for late analysis at FF, 0.77 V, 0 C
``sce_FF_early.lib``    timing model in func mode for early analysis at FF
``sce.func.sdc``        standalone constraints in func mode
``sce.shift.sdc``       standalone constraints in shift mode
======================  =================================================================

The die reads the late model of a corner with ``read_liberty -max`` and the early one with ``read_liberty -min``. Both models carry the same setup and hold at every input. They differ in the clock-to-output arcs, which give the latest output in the late model and the earliest in the early one, so the die's hold check on paths from our outputs reads an arc of its own. The models are calibrated for the ports' neighbours that ``sce.func.sdc`` assumes, a BUFx4 driving every input and 4 fF on every output, and for its 5% derates.

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, which covers each layer that the block uses as a whole. Without that option the writer draws about 82,000 wire and implant rectangles as obstructions and leaves gaps between them that the die's router could use. The bloated abstract covers the keep-out as well and carries the implant layers, so the hand-off script cuts the keep-out out of M1 to M4 and keeps only M1 to M7.

The platform's extraction rules have one RC corner, so there is one SPEF, and every timing corner reads it. The constraints hold no path of the build machine and call no helper.

The models begin as ``write_timing_model`` output at one corner, written without the port drivers of the constraints because the writer would count the clock port's driving cell into every arc. The writer gives the area of the instances, 21,491.7 um2 for run 9, and the supplies as plain inputs, so the script sets the area to the outline's and makes VDD and VSS power pins. The written arcs have the right shape but carry none of the 5% derates, and each output has only one clock-to-output arc, from the late paths. We therefore calibrate them. ``make handoff`` times every port of the final layout and of the written model under the die's drivers and derates, and moves each port's arcs by the difference between the two and 0.5 ps more towards the safe side. A setup or hold arc moves by exactly that. A clock-to-output arc is a cell delay that the die derates, so its move is divided by 1.05 in the late model and by 0.95 in the early one. The table gives the moves in run 14's hand-off.

=============  ========================  ========================
Arcs           SS, ps                    FF, ps
=============  ========================  ========================
Setup          +22.3 to +35.6            +13.6 to +20.1
Hold           +21.6 to +27.7            +12.9 to +16.5
Late output    -7.6 to -4.8              -3.4 to -2.8
Early output   -33.3 to -20.2            -16.9 to -11.6
=============  ========================  ========================

Timing models against the block
-------------------------------

``make handoff-check`` reads the abstract, the four models and a top with one ``sce`` instance in a session that knows nothing of the build, and checks every port for its pin, its direction and its arcs. It then times the models with every budget at zero under the die's drivers and derates, which are the BUFx4 driving cell on every input, the 4 fF load on every output and the 5% derates of ``sce.func.sdc``. It compares them port by port with the final layout's own figures, timed with ``sce.func.sdc`` itself at both corners. Setup and hold are those of the inputs against the clock edge at the clock port, and the outputs' figures are clock to output.

A model must not read the block better than it is at any port bit, so its setup and hold must be no smaller than the block's, its late output no earlier and its early output no later. It must also be no more than 10 ps worse. The check fails with a line that names the port, the corner and the figure wherever a model breaks either rule, and it prints the worst port of each interface. The table gives those figures for run 14's layout.

===========  ======  ===============  ===============  ===============  ================
Interface    Corner  Setup, ps        Hold, ps         Late output, ps  Early output, ps
                     model / block    model / block    model / block    model / block
===========  ======  ===============  ===============  ===============  ================
Stream       SS      38.4 / 37.9      247.4 / 246.9    679.8 / 679.3    590.1 / 590.6
Challenge    SS      77.4 / 76.9      232.4 / 231.9    626.8 / 626.3    543.5 / 544.0
Result       SS      28.7 / 28.2      260.0 / 259.5    610.5 / 610.0    411.9 / 412.4
AXI4-Lite    SS      95.2 / 94.7      257.3 / 256.8    525.4 / 524.9    408.3 / 408.8
Scan         SS      -72.1 / -72.6    268.3 / 267.8    646.4 / 645.9    441.6 / 442.1
Stream       FF      -3.6 / -4.1      159.7 / 159.2    409.0 / 408.5    354.5 / 355.0
Challenge    FF      4.1 / 3.6        163.5 / 163.0    362.7 / 362.2    313.3 / 313.8
Result       FF      9.1 / 8.6        164.2 / 163.7    344.0 / 343.5    245.0 / 245.5
AXI4-Lite    FF      -1.8 / -2.3      179.6 / 179.1    310.2 / 309.7    248.4 / 248.9
Scan         FF      -82.3 / -82.8    172.3 / 171.8    367.5 / 367.0    261.4 / 261.9
===========  ======  ===============  ===============  ===============  ================

All 2,604 figures of the 651 timed ports at the two corners lie 0.5 ps on the safe side of the block's, which is the calibration's margin, so no port is optimistic and none is more than 0.5 ps pessimistic. The reset pins have setup arcs in the models, while the block bounds them by a maximum delay of one core period with no hold check, so the check has no block figure to hold them against and lists them apart.

Two more reads must fail, or ``make handoff-check`` fails. One reads an abstract without ``res_last``. The other reads a copy of the SS late model in which ``res_valid``'s clock-to-output arc is 20 ps short, and it stops with ``FAIL res_valid late output at SS: model 589.5 ps, block 610.0 ps, 20.50 ps optimistic`` in run 14's hand-off. The whole check takes about three and a half minutes, most of it in timing the final layout at both corners side by side. It writes every port's figures to ``build/sce/handoff/check/port_figures.txt``.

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

The coordinates are the lower left corner of each placed outline in run 14's final layout, the same as in run 9, since the floorplan places the SRAMs.

Estimates on the typical-only SRAM view
---------------------------------------

The SRAM has only a typical timing and power view. The block's constraints derate its delays by 10% both ways at every corner, so every timing figure of a path that starts or ends at an SRAM is an estimate. The SRAM share of the power, 45.3 of the 87.2 mW, comes from the same view, and the IR drop takes each SRAM as 2.5 mW rather than a measured figure. The SRAMs' clock arrival above is an estimate too, since the load of the SRAM's clock pin comes from that view.

No port path reaches an SRAM, since every port goes straight to or from a register at its edge. The models' port figures, the port budgets and the port-register skew are therefore not estimates. The worst setup path under Other block figures runs from ``u_fold_buffer.incoming[15]`` to a fold buffer entry register and is not an estimate either. The worst hold path at FF in run 14 ends at an SRAM, from ``u_sequencer.bank_address[61]`` to bank 7's address input, so its +10.7 ps is an estimate on the SRAM's view.
