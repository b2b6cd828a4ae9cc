Integration of the SBS switch
=============================

The block ``sbs`` is the shared-buffer request switch and response reorder unit of the logic die, one flat level in ASAP7 at 1.475 GHz with 24 SRAM macros. Its link ports face the 4 link layers on the west edge and its vault ports face the 16 vault controllers on the east edge. The layout of release 1.1 is run r14, the flow of commit 7e57d87 on the RTL of commit 61b987f, with 158,362 cells after routing. It is run r13 (release 1.0, flow of commit 16f1008) with the routed hold repair's margin raised from 0.5 to 7 ps, which added 35 cells; r13 is run r12 (flow of commit a40b43e) with one port register of clk_core, g_vault[6].u_staging.credit_return, moved to an earlier clock leaf. The pins, grid, trees, offsets and every own-check figure that name r12 below therefore hold for r13 and r14 too, except the cell and hold-buffer counts. The power, drop and sign-off timing figures come from the whole sign-off run on r14 (Sign-off, Ninth run, r14, release 1.1). The block is not signed off: that run, made with the release bars, gives SIGNOFF FAIL, with the mutant score below its bar the only item that fails.

Release 1.2 is the ECO of release 1.1 that drops the tails of cut responses at their vault ports (Interface of the SBS switch, Errors). It keeps r14's outline, pins, power grid, placement and clock tree, and adds 2,468 cells to it (runs/eco.rst). A parent that has integrated release 1.1 must take in the following:

* Views. The netlist, GDS, SPEF and timing views change. The LEF abstract keeps its outline, pins and obstructions, because the ECO adds cells and wires inside the core only. The scan chains keep their ports and take 188 flops more (runs/eco.rst, Scan chains and clock leaves), so the test patterns change.
* Timing. The port budgets and the clock ports are unchanged. The clk_core tree gains 20 leaf buffers, its insertion delay at SS moves from 369.1 to 371.5 ps and its skew from 55.7 to 58.0 ps, and the means of arrival that the port budgets count from move by less than 1 ps. Setup at SS reads +1.9 ps and hold at FF +5.8 ps in the sign-off command.
* Registers. RSP_UNEXPECTED also counts the dropped tail flits of cut responses, each once. No register is added and no address moves.
* Behaviour. A vault controller that cuts a response and sends its tail late no longer corrupts the response of another request. A vault that abandons a tail and then answers a new request of the same tag on the same vault has that response dropped as the tail (Interface of the SBS switch, Errors).

Release 1.3 is layout e2, e1 with a buffer (HB2xp67) between clk_shift_root and the clk_shift input of the clk_reg tree's root mux, and one hold buffer (runs/eco.rst, clk_shift domain). A parent that has integrated release 1.2 must take in the following:

* Timing. In mode shift the clk_reg tree arrives 56.8 ps later at SS and 27.8 ps later at FF, inside the span of the clk_core tree, so the clk_shift domain meets its skew limit of 60 ps at every corner (Latency and insertion delay). Mode func does not change.
* Views. The netlist, SPEF and timing views change. The LEF abstract, the pins, the scan chains and the test patterns do not.


The settings quoted below (flow/config.mk, flow/pins.tcl, flow/pdn.tcl and the constraints) are those of commit a40b43e, which run r12 used. The pins, the power grid and the constraints are the same in layout r11.

Outline
-------

The outline is frozen with the RTL of commit 61b987f (setting FROZEN_CORE_WIDTH), so every later layout keeps it. The core was sized for a starting utilization of 62% with a height of twice the width, and the die adds a margin of 1.08 um on each side (Specification of the SBS switch, Floorplan). The block is one rectangle with its origin at the south-west corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run, commit
   * - die
     - 181.44 x 362.88 um, 65,840.9 um2
     - final DEF of run r12, a40b43e
   * - core
     - 179.28 x 360.72 um, 64,669.9 um2
     - run r12, a40b43e
   * - utilization at the start and after routing
     - 61.96% and 66.52%
     - own check of run r12, a40b43e
   * - cells after routing
     - 158,327 (26,723.4 um2), of which 16,384 hold buffers and 3,388 clock tree cells
     - routed clock report of run r12, a40b43e
   * - cells after routing, release 1.1
     - 158,362 (26,725.6 um2), of which 16,419 hold buffers
     - own check of run r14, 7e57d87
   * - SRAM macros
     - 8 fakeram_256x128 (flit), 8 fakeram7_256x32 (pointer), 8 fakeregfile_128x64 (reorder)
     - routed gate of run r12, a40b43e

The link slots and the reorder macros fill a west strip of 44 um, the vault slots an east strip of 44 um, and the flit SRAMs the north and south bank rows (Specification of the SBS switch, Floorplan). The parent should place the block with its west edge toward the link layers and its east edge toward the vault controllers.

Pins
----

Every signal pin stands on the die edge. On the west and east edges the pins of a group are dealt to M4 and M6 in turn and spread evenly over their slot, at least two tracks apart (PIN_PITCH_TRACKS). On the north edge they are dealt to M5 and M7 and run east from the west corner at two tracks. The south edge has no pins. The table counts the 5,692 signal pins of the final DEF of run r12 (commit a40b43e).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Arrangement
   * - west (x = 0)
     - link{i}_rx_*, link{i}_tx_*
     - 1,104
     - M4 and M6
     - four slots of 90.18 um, link 0 to the north, with the requests (rx) of a slot above its reorder macros and the responses (tx) below them
   * - west
     - clk_shift, clk_link, clk_core
     - 3
     - M4, M6, M4
     - at y = 180.44, 181.46 and 182.46 um, between the slots of links 1 and 2
   * - east (x = 181.44 um)
     - vault{j}_req_*, vault{j}_rsp_*
     - 4,416
     - M4 (2,208) and M6 (2,208)
     - 16 slots of 22.55 um, vault 0 to the north
   * - north (y = 362.88 um)
     - clk_reg, reg_*, rst_*, test_mode, scan_en, scan_in, scan_out
     - 169
     - M5 (85) and M7 (84)
     - from x = 1.10 to 11.73 um, in that order from the west corner

The pin shapes are 0.084 x 0.024 um on M4, 0.070 x 0.032 um on M6, 0.024 x 0.084 um on M5 and 0.032 x 0.070 um on M7 (final DEF of run r12). The ports themselves, their directions and widths are given in Interface of the SBS switch, Ports. Note that 20 bits of the response sideband are driven 0 and 24 bits of the request sideband, 2 of reg_addr and 26 of reg_wdata are not read, as the interface allows.

Routing layers and power grid
-----------------------------

Signals are routed on M2 to M7 (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER) and clock nets on M5 to M7 (MIN_CLK_ROUTING_LAYER). M8 and M9 carry the power grid and no signals (POWER_LAYERS), so a signal of the parent that crosses the block can use only the space between the M8 and M9 straps. The grid is defined in flow/pdn.tcl, unchanged since commit 8ad5dc1.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
     - Power shapes
   * - M1, M2
     - cell rails, signals on M2
     - rails 0.018 um wide at a pitch of 0.54 um
   * - M3, M4
     - signals, SRAM pins on M4, west and east pins
     - none
   * - M5
     - signals, clocks, north pins
     - straps 0.12 um wide at 5.4 um, and over each SRAM 0.12 um at 2.16 um
   * - M6
     - signals, clocks, west and east pins
     - straps 0.288 um wide at 5.4 um
   * - M7
     - signals, clocks, north pins
     - straps 0.544 um wide at 10.8 um
   * - M8
     - power only
     - straps 1.6 um wide, 1.0 um apart, at 10 um for each net
   * - M9
     - power only, supply pins
     - straps 1.6 um wide, 1.0 um apart, at 10 um for each net

The supply pins are the M9 straps. VDD has 18 of them at x = 6.18 + 10k um and VSS 18 at x = 3.58 + 10k um (k = 0 to 17), each running from y = 1.07 to 361.81 um (final DEF of run r12).

Feed points
~~~~~~~~~~~

The static drop analysis of sign-off takes the supply from the parent's bumps, modelled as feed points on the M9 straps (signoff/sbs.power.toml, written by signoff/power_sources.py, feed points of commit c119462). The bumps of each net stand 40 um apart, and the VSS array is offset from the VDD array in both directions. Each bump has a pad of 16 um that feeds the M9 strap of its net under the pad at nine points 2 um apart along the strap.

.. list-table::
   :header-rows: 1

   * - Net
     - Pad centres, x
     - Pad centres, y
     - Feed points
   * - VDD
     - 6.18, 46.18, 86.18, 126.18 and 166.18 um
     - 21.07 + 40j um, j = 0 to 8
     - 405
   * - VSS
     - 23.58, 63.58, 103.58, 143.58 and 173.58 um
     - 41.07 + 40j um, j = 0 to 7
     - 360

The fifth VSS column would fall at x = 183.58 um, outside the die, so the analysis feeds the nearest strap at 173.58 um instead. The drop figures below hold for these points with ideal sources. A parent whose bumps or grid connections lie elsewhere must run the drop analysis again with its own points.

Static drop
~~~~~~~~~~~

The limit of static drop is 3% on VDD and on VSS (Specification of the SBS switch, Floorplan). The sign-off run on r14 (Sign-off, Ninth run, r14, release 1.1) measured the figures below, as the runs on r12 and r13 did, which leave 0.92% of the budget on VDD and 0.52% on VSS for the drop ahead of the feed points.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of the 3% limit
     - Run, commit
   * - VDD
     - 14.6 mV, 2.08%
     - 69%
     - sign-off run on r14, fcd15d4
   * - VSS
     - 17.4 mV, 2.48%
     - 83%
     - sign-off run on r14, fcd15d4

Run r11b read 14.2 mV (2.03%) and 17.4 mV (2.48%) on layout r11, which has the same grid, pins and feed points. No dynamic drop was analysed.

Power
-----

The sign-off command takes its power from its own activity run of the bench. Each SRAM macro counts twice over: with the power that the macro's Liberty view gives at the run's activity, and with its specification figure, active every cycle, which signoff/sbs.toml adds to each instance (fakeram_256x128 3.0 mW, fakeram7_256x32 1.2 mW, fakeregfile_128x64 1.5 mW, 45.6 mW for the 24 macros). On r14 the Liberty views give 135.2 mW for the 24 macros (127.3 mW of it internal power on their clock pins: 4.0 mW for each flit and pointer macro, 7.9 mW for each reorder macro), so the command's macro group reads 135.2 + 45.6 = 180.8 mW of the 275.2 mW (power/instances.tsv and report.json of the run, Sign-off, Ninth run). The static drop analysis takes the same figure for each instance, so both the power figure and the drop count the macros at 180.8 mW. The SRAM views of the kit are typical-only abstracts, so the macro figure is an estimate, and a parent that has the macros' own power should count each macro once, at that figure, and subtract the 180.8 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run, commit
   * - power of the block
     - 277 mW, of which 45.6 mW in the macros, about 4 W/mm2
     - sign-off run r5, layout r5, flow of commit 3190429, configuration of commit 12011a6 (Sign-off, First run, r5)
   * - power of the block
     - 275.3 mW
     - sign-off run r11b, layout r11, 32f72f6, configuration of commit 8a87b33, as it recorded the figure in runs/signoff.csv
   * - power of the block, TT, mode func
     - 275.2 mW; by the command's groups 180.8 mW macros, 43.3 mW registers, 33.5 mW logic, 17.7 mW clock network; leakage 3.4 mW
     - sign-off run on r13, 16f1008 (Sign-off, Seventh run, r13, whole: SIGNOFF OPEN); the run on r12 gave the same
   * - power of the block, TT, mode func, release 1.1
     - 275.2 mW, as on r13
     - sign-off run on r14, fcd15d4 (Sign-off, Ninth run, r14, release 1.1)

The plan had assumed 86 mW, the macros at their specification figures and about 40 mW of logic, so the difference from the command's figure lies in the macros' Liberty power (135.2 mW) and in the logic being larger than planned. The power session of the sign-off command reads the TT Liberty and the TT extraction. No figure splits the power by clock domain or gives it in mode shift.

Clocks
------

Each functional clock enters through a root mux (OA222x2) that passes clk_shift while test_mode is 1. The three muxes stand beside the clk_shift pin at the middle of the west edge, so in mode shift every tree starts from the same point as in function (Specification of the SBS switch, Clocking).

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mode
     - Sinks (layout e2)
   * - clk_core
     - west, M4, y = 182.46 um
     - 678 ps
     - func
     - 33,204 flops and the clock pins of the 24 SRAMs
   * - clk_link
     - west, M6, y = 181.46 um
     - 1,000 ps
     - func
     - 9,866 flops
   * - clk_reg
     - north, M5, x = 1.12 um
     - 10 ns
     - func
     - 59 flops
   * - clk_shift
     - west, M4, y = 180.44 um
     - 5 ns
     - shift
     - all 43,129 flops and the SRAMs, through the three trees

Latency and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables give the arrival of each tree at its flop clock pins, from the clock pin, on the routed and extracted layout e2, with derates, as the project's own clock check measured it. The mean is the latency that the port budgets count from (Port budgets), so the parent balances each clock pin against the mean of its mode and corner. The latest arrival is the insertion delay, with a limit of 380 ps on clk_core and clk_link, and the skew within a domain has a limit of 60 ps. Figures are in ps.

Mode func:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
     - Skew
   * - clk_core
     - SS
     - 337.2
     - 313.5
     - 371.5
     - 58.0
   * - clk_core
     - TT
     - 259.5
     - 241.2
     - 289.8
     - 48.6
   * - clk_core
     - FF
     - 219.1
     - 201.9
     - 247.9
     - 46.0
   * - clk_link
     - SS
     - 323.9
     - 317.9
     - 329.0
     - 11.1
   * - clk_link
     - TT
     - 245.7
     - 241.1
     - 249.8
     - 8.7
   * - clk_link
     - FF
     - 204.0
     - 198.6
     - 208.3
     - 9.7
   * - clk_reg
     - SS
     - 352.4
     - 351.2
     - 352.8
     - 1.6
   * - clk_reg
     - TT
     - 268.0
     - 266.4
     - 268.5
     - 2.1
   * - clk_reg
     - FF
     - 222.5
     - 220.7
     - 223.2
     - 2.5

Mode shift, every tree from clk_shift:

.. list-table::
   :header-rows: 1

   * - Tree
     - Corner
     - Mean
     - Earliest
     - Latest
     - Skew
   * - clk_core
     - SS
     - 338.9
     - 315.1
     - 373.1
     - 58.0
   * - clk_core
     - TT
     - 260.5
     - 242.2
     - 290.7
     - 48.5
   * - clk_core
     - FF
     - 219.7
     - 202.6
     - 248.6
     - 46.0
   * - clk_link
     - SS
     - 325.5
     - 319.5
     - 330.6
     - 11.1
   * - clk_link
     - TT
     - 246.6
     - 242.0
     - 250.8
     - 8.8
   * - clk_link
     - FF
     - 204.6
     - 199.2
     - 208.9
     - 9.7
   * - clk_reg
     - SS
     - 363.5
     - 362.3
     - 364.0
     - 1.7
   * - clk_reg
     - TT
     - 267.6
     - 266.0
     - 268.2
     - 2.2
   * - clk_reg
     - FF
     - 215.1
     - 213.2
     - 215.7
     - 2.5

In mode shift all 43,129 flops are in the clk_shift domain. They arrive from 315.1 to 373.1 ps at SS, 242.0 to 290.7 ps at TT and 199.2 to 248.6 ps at FF, and their mean arrival is 335.9 ps at SS, 257.3 ps at TT and 216.2 ps at FF. A buffer (HB2xp67) ahead of the clk_reg mux's clk_shift input holds the short clk_reg tree inside the span of clk_core in this mode. The clk_link and clk_reg trees are matched to clk_core within 60 ps in both modes: clk_link arrives 13.3 to 15.1 ps before clk_core, and clk_reg between 24.6 ps after it (shift, SS) and 4.6 ps before it (shift, FF). The worst flop clock-pin slew is 43.0 ps, on clk_core at SS.

Scheduled offsets
~~~~~~~~~~~~~~~~~

The SRAM clock pins hang on the clk_core tree at taps of chosen delay, so that slack moves between the paths into and out of each group of SRAMs (Scheduled clock offsets). The offsets are inside the block and need nothing from the parent. They are measured against the mean clk_core arrival, and a positive offset is late. The achieved figures are those of the routed clock report of run r12 (flow of commit a40b43e), in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Plan at SS, TT, FF
     - r12 at SS, mean (range)
     - r12 at FF, mean (range)
   * - pointer
     - clk of the 8 pointer SRAMs
     - +5, +4, +3
     - +9.0 (-5.0 to +13.4)
     - -0.4 (-6.9 to +5.2)
   * - flit
     - clk of the 8 flit SRAMs
     - -45, -33, -26
     - -45.2 (-52.3 to -36.5)
     - -32.3 (-37.1 to -27.9)
   * - reorder_read
     - rclk of the 8 reorder SRAMs
     - 0, 0, 0
     - +1.6 (-7.7 to +10.6)
     - -7.4 (-12.4 to -3.4)
   * - reorder_write
     - wclk of the 8 reorder SRAMs
     - 0, 0, 0
     - -1.2 (-6.0 to +4.4)
     - -7.6 (-10.6 to -3.6)

Every pin lies within 15 ps of its plan at SS, TT and FF, and the worst is 12.5 ps off (reorder_read at FF, own check of run r12).

Port budgets
------------

Each interface is constrained in the mode and clock below (constraints/sbs_common.sdc, constraints/sbs_func.sdc and constraints/sbs_shift.sdc, unchanged since commit 50d6335). The input and output delays count from the mean arrival of the port's clock at the block's registers, and the SDC names the register clock pin nearest that mean as the reference. Every input is driven by a BUFx4_ASAP7_75t_R. Minimum delays are 0, so the parent's data must not change before the clock edge at the block's registers.

Mode func:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Output load
     - Left inside after uncertainty
   * - link
     - link{i}_*
     - clk_link, 1,000 ps
     - 400 ps
     - 400 ps
     - 4 fF
     - 570 ps less skew
   * - vault
     - vault{j}_*
     - clk_core, 678 ps
     - 340 ps
     - 340 ps
     - 10 fF
     - 318 ps
   * - register
     - reg_*
     - clk_reg, 10 ns
     - 5,000 ps
     - 5,000 ps
     - 10 fF
     - 4,700 ps

The link layer abuts the west edge, so its output load is lighter. The block's input and output registers stand at the link and vault pins, and the vault ports reach their registers through at most a buffer. The vault budget leaves the block no spare time. The worst setup slack of the sign-off runs on r13 and r14 is +2.9 ps, on vault3_rsp_data[57] into a crossbar slot (func, SS), and the routed clock report of run r12 reads +0.6 ps on clk_core at SS. The parent must therefore keep within 340 ps outside.

The other ports of mode func:

.. list-table::
   :header-rows: 1

   * - Ports
     - Constraint
   * - rst_core_n, rst_link_n, rst_reg_n
     - input delay 0 on clk_core, clk_link and clk_reg, at most 1,000 ps to the reset synchronizers, no hold check
   * - test_mode, clk_shift, scan_in
     - held at 0 by case analysis
   * - scan_en
     - held at 0 by case analysis in the sign-off command. The sessions of the layout tool, the hand-off views included, leave it free (SCAN_EN_FREE) with an input delay of 0 on clk_core and no setup check.
   * - scan_out
     - not timed, load 10 fF

The setup uncertainty is 20.34 ps on clk_core, 30 ps on clk_link, 300 ps on clk_reg and 150 ps on clk_shift, and the hold uncertainty 8 ps on every clock. Cells and nets are derated by 5% early and late, and the SRAMs by 10% because their views are typical only. The crossings inside the block are bounded without clock latency and have no hold check:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Maximum delay
   * - clk_link
     - clk_core
     - 1,000 ps
   * - clk_core
     - clk_link
     - 678 ps
   * - clk_reg
     - clk_core
     - 1,000 ps
   * - clk_core
     - clk_reg
     - 678 ps

Mode shift:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Output load
   * - link*, vault*, reg_*, rst_* and scan_* inputs, link*, vault*, reg_* and scan_* outputs
     - clk_shift, 5,000 ps
     - 2,000 ps
     - 2,000 ps
     - 10 fF

The tester strobes at 40% of the shift period. In this mode test_mode is held at 1, clk_core, clk_link and clk_reg are held at 0, and scan_en is free, so that shift and capture are both timed.

Hold inside the block keeps about 6 ps for the parent. The routed hold repair of release 1.1 mends every end below 7 ps in the layout tool's timing, and the sign-off run on r14 gives a worst hold slack of +5.9 ps at FF in both modes, at raddr_in[5] of g_link[3]'s low reorder SRAM, where the flow's own timing reads +9.0 ps. Release 1.0 (r13), repaired to 0.5 ps, gave +5.5 ps in mode func and +0.9 ps in mode shift at FF. A parent that times the block flat, with its own extraction and clock arrival at the pins, can read hold inside the block a few picoseconds worse than the block alone, so it must still time hold at FF in both modes on the flat netlist and repair any miss there.

Resets
------

Each clock domain has an asynchronous, active-low reset that a two-flop synchronizer takes into its domain, so a reset acts two clock edges after it is asserted and ends two edges after it is released. Every clock must run while any reset is asserted. The vault controllers must be reset by rst_core_n together with the block, and the link layers by rst_link_n. The minimum lengths are about three times the synchronizer and flush time that each reset needs (Specification of the SBS switch, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, it
   * - rst_core_n
     - 20 ns
     - empties the core, so that every buffer slot and tag is free and every queue, staging entry and port register is empty. The registers keep their contents. Each link flushes its buffers once, answers every accepted and unanswered request with a single-flit errored response in request order, and gives no request credits until that is done.
   * - rst_link_n
     - 20 ns
     - clears the link halves of all 8 link buffers, both credit counts and the count of unanswered requests. A packet that the core has started is finished, and the core reads out and discards the responses owed to earlier requests, so every tag comes free. Each link then receives 16 request credits.
   * - rst_reg_n
     - 60 ns
     - returns the register contents to their reset values and clears the register-port handshake. An access in progress is abandoned. Traffic goes on, and later packets use the reset vault map and tag limits.

A port enters its reset state within 4 cycles of its own clock after its reset falls, and within 8 clk_link cycles for the link ports under rst_core_n, which crosses two synchronizers. After a reset ends, the first access on every port may come in the next cycle of its clock. The next cycle begins at the first rising edge of the port's clock after the reset input rises, so the first access is sampled at the second edge.

.. list-table::
   :header-rows: 1

   * - Port
     - rst_core_n low
     - rst_link_n low
     - rst_reg_n low
   * - link{i}_rx_credit
     - 0
     - 0
     - as in operation
   * - link{i}_tx_valid
     - errored responses
     - 0
     - as in operation
   * - vault{j}_req_valid
     - 0
     - as in operation
     - as in operation
   * - vault{j}_rsp_ready
     - 0
     - as in operation
     - as in operation
   * - reg_ack
     - as in operation
     - as in operation
     - 0

At power-up all three resets are asserted together. No credits are given until rst_core_n and rst_link_n have both ended, and rst_reg_n does not hold the link ports. The full rules are in Interface of the SBS switch, Resets.

Test
----

The block has full scan. test_mode is 1 for the whole of a scan test and 0 otherwise, and it never changes while clocks run. With test_mode at 1 every flop and SRAM is clocked by clk_shift through the root muxes, at a period of 5 ns. The chains shift while scan_en is 1, and one clk_shift pulse with scan_en at 0 captures, so capture runs at the shift period. scan_en is also the test enable of the clock gates. Shift is timed at SS and FF.

Chain k runs from scan_in[k] to scan_out[k], lies inside one clock domain, never ends on a synchronizer's first stage and holds at most 1,200 flops (SCAN_MAX_LENGTH). The chains are stitched by location after the first global placement (flow/scan_stitch.tcl). The scan shift simulation of run r12 passes through all 40 chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
     - Flops
   * - 0 to 29
     - clk_core
     - 1,100 or 1,101
     - 33,016
   * - 30 to 38
     - clk_link
     - 1,096 or 1,097
     - 9,866
   * - 39
     - clk_reg
     - 59
     - 59
   * - 40 chains
     -
     - longest 1,101
     - 42,941

The chain list of run r12 (flow of commit a40b43e, with the placement and chains of r11) gives the figures above. A full load takes 1,101 shift cycles, 5.5 us at 5 ns. The scan flops have an inverting output only, so a chain with an odd number of flops returns its data inverted. These are chains 0, 2, 4, 6, 8, 10, 12, 14, 15, 17, 19, 21, 23, 25, 27, 29, 32, 36 and 39. The layout flow writes the chain list with the flops of each chain in order (scan_chains.toml in the flow's build folder), and it is not among the hand-off views. With test_mode at 0, scan_out follows the last flop of its chain, so it toggles with the design and may be unknown after reset.

Hand-off views
--------------

``make handoff`` writes the views of the routed layout in the flow's build folder (handoff/). It fails after writing them if the extraction refused the layout. The views of layouts r12, r13, r14, e1 and e2 were written and each read back with ``make handoff-readback`` (runs/handoff.rst). For the ECO layouts the folder is given as ``FLOW_BUILD=build/eco``. The sign-off command has not judged them.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contains
     - Leaves out
   * - GDS
     - sbs.gds
     - the final layout of the flow
     - the layouts of the 24 SRAMs, whose cells stay empty (GDS_ALLOW_EMPTY). fakeregfile_128x64 has no GDS, and the merge reads none for the two fakeram masters.
   * - LEF
     - sbs.lef
     - abstract of the outline, pins and obstructions, written from the SS session
     - timing
   * - Liberty
     - sbs_ss.lib, sbs_tt.lib, sbs_ff.lib
     - a timing model of mode func at each corner, with the trees propagated and the routed parasitics, so the arcs count from the clock pins
     - mode shift and clk_shift. The input drivers are left out, so that the parent's own drivers count. The SRAM views are typical at every corner, so every figure that involves an SRAM is an estimate.
   * - netlist
     - sbs.v
     - the routed netlist with scan chains, clock trees, hold buffers and the SRAM instances
     - the chain list
   * - SPEF
     - sbs_ss.spef, sbs_tt.spef, sbs_ff.spef, with parasitics_<corner>.txt
     - the parasitics of the routed layout from the layout tool's extraction, one file a corner, and whether the extraction took the layout clean
     - a sign-off extraction. Setup on clk_core at SS read 3 ps apart between the flow's clock report and its routed gate on one layout (README, Known weaknesses).
   * - SDC
     - sbs_func.sdc, sbs_shift.sdc
     - each mode's constraints as the routed layout resolves them at SS, with every port budget against its named reference pin
     - use without the flat netlist, because each reference pin is a register clock pin inside the block. The reference pins are chosen at SS, so at TT and FF a port path can give another slack than with the budgets resolved at that corner. On r12 hold on clk_core at FF read +9.0 ps with these files against +6.2 ps with the budgets resolved at FF.

The layout behind the views has had a drc check on 141 of the die's 703 windows, and markers of 14 rules that stock blocks also break were not judged (sign-off run r11, layout r11, commit 32f72f6). LVS traces metal and vias to the cells' pins, with no device extraction for ASAP7, and the antenna group was not applicable in sign-off run r11b.

Figures not available
---------------------

The repository and the reports of the runs named here do not give the following figures:

* the capacitance of the clock pins and the other input pins
* the power by clock domain or in mode shift
* the supply current per net and any electromigration limit of the supply pins
* dynamic drop on any layout
* the fault coverage and pattern count of the scan test
* antenna figures at the pins

Timing of the flow and of the sign-off command
----------------------------------------------

The flow's own timing and the sign-off command agree on constraints, derates (5% OCV, 10% on the SRAM cells), uncertainty and libraries, and they read the same routed layout. They differ in extraction. At the worst hold end of r14 at FF, g_link[3].u_link.u_reorder.u_sram_low.u_macro/raddr_in[5], the command reads +5.9 ps and the flow +9.0 ps. With the command's own SPEF loaded into a flow session the flow reads +5.94 ps, so the whole 3 ps lies in the parasitics. The flow's extraction gives less coupling capacitance: 11.06 fF against 10.15 fF on the data net behind the first inverter of the path (+1.7 ps on the data path), and Elmore delays 3 to 4.5% lower on the long M5 to M7 clock wires to the SRAM tap (-1.0 ps on the capture branch). Resistances, via resistances included, agree within 2%. Ends whose capture clock runs on long wires, such as the SRAM address and clock-tap ends, therefore read about 3 ps better in the flow than at sign-off. The routed hold repair's margin of 7 ps covers that, and no further margin was added in the ECO, which does not change those paths. Timing the routed repair on the command's extraction would remove the difference at its cause.
