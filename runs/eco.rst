Functional ECO of release 1.2
=============================

Release 1.2 changes one rule of the interface: the tail of a response that was cut at its 4th flit is dropped at its vault response port whenever it comes (Interface of the SBS switch, Errors, and Specification of the SBS switch, Tails of cut responses). The change is made as an ECO on release 1.1's routed layout r14. rtl/ and tb/ stay as released, and make rebuilds r14 from the frozen flow in build/flow. The changed RTL and testbench are eco/rtl.patch and eco/tb.patch, which make applies to a copy in build/eco/src. The layout change is eco/eco.mk's stage on r14's final database, and signoff/sbs_eco.toml is its sign-off configuration, with the locked limits, a [frozen] table whose start is r14's final DEF, and goals for the disturbance.

Change in the RTL
-----------------

Four files change: sbs_response_xbar.sv (the port logic, a mark per slot, a dropped flag through the output stage), sbs_reorder.sv (the dropped flag counts in RSP_UNEXPECTED), and the wiring in sbs_link.sv and sbs.sv. The port logic is 11 flops per vault port. The output stage has a dropped flag per half and per link, and the valid of the wire register of a tail flit is cleared. So 188 registers are new, and 12 registers of the base change their next state: the 8 wire_from registers and the 4 unexpected_response registers.

The first version compared the arrived flit's tag with a registered tag after a 3:1 mux on the slot, and counted and marked the flit in the same cycle. Its cone was 11 to 14 gates deep, and placed next to the ports it missed by 800 ps on placement parasitics and by 100 ps after the repair on routed ones. The released version compares the slot's tag with the slot before in cycle 1 and judges the flit in cycle 2, which is in time for the grant (Specification of the SBS switch). It needs no register of the tag, and the repair closes it.

Method
------

Synthesis of the changed RTL gives 122,516 cells against 120,968. It restructures the design as a whole: 19,477 of the base's register, macro and port inputs come out of gates of another structure, although their function is unchanged. The resynthesized netlist therefore cannot replace the routed one, and the change is derived from the RTL change instead (eco/derive.py):

* Each new register is copied from the resynthesized netlist with the cone of gates in front of it, back to registers, macros and ports. Buffers of the cone are left out. Register names are the same in both netlists, so each leaf of a cone is found in the routed database by name.
* The 12 changed registers get a few gates in front of their D pin, written by hand in eco/patches.txt: an AND with the new dropped flag at wire_from, and an OR with the flag, outside a core reset, at unexpected_response.
* eco/eco.tcl adds 188 scan flops (the scan twins of the mapped flops), 1,321 gates and the 16 gates of the patches to r14's database, without its fill. Each new gate is placed at the mean of the leaves that drive it, or of its new neighbours, and legalized with every base cell locked. A leaf that drives a fanout tree of buffers is taken from the buffer of that tree that lies nearest. The new flops of one port follow a sibling register of the port (arrived, or half_valid of a link's output stage) in its scan chain, with a hold buffer (HB3xp67) at the end of the spliced run. Their clock is a new leaf buffer, a copy of the sibling's leaf buffer on the same parent net, placed beside them. The new nets are buffered and sized on placement parasitics, with the base's cells and other nets held, and routed incrementally.
* eco/repair.tcl then extracts the routed layout and repairs setup and hold of the new logic, with the base's cells and clock nets held and locked, and slew and load after that. A last pass may mend paths of the base that the rerouted neighbours slowed by threshold changes of base cells, which keep their size and place. With the base's cells locked it found no change to make on commit 3bbce35, and the flow's own timing ends at -1.7 ps on a vault response input (+1.9 ps in the sign-off command). The repair runs three rounds, each with its routing.
* eco/shift_match.tcl delays the clk_reg tree in mode shift alone, so that the clk_shift domain meets its skew limit (clk_shift domain, below).
* Fill, the final report, the DEF and the GDS are made by the frozen flow's own stages, and eco/scan_chains.py writes the chains with the new flops.

Equivalence of the result with the resynthesized RTL is proved by the sign-off command's equiv check and by the equivalence check of make eco-equivalence.

What went wrong on the way
--------------------------

* Sharing one inverter of the core reset with all 188 new flops put 225 loads on it and a hold buffer of the base in front of it (-2,900 ps). The nets of the copied cones are now repaired on placement parasitics before routing.
* A leaf of a cone was first taken from any buffer on the leaf's net, once a hold buffer of a scan link, which then drove a functional gate 40 um away (slew 0.41 ns at SS). Only buffers of fanout trees, with 4 loads or more and no scan input, are taken now.
* The spliced scan runs first ended directly at the next flop of the chain, behind a clock gate, and missed hold by 5.7 ps at FF in the sign-off command. The hold buffer at the end of each run mends that.
* The new flops were first created under their plain names, while the database keeps the brackets of flat register names escaped. The sign-off command's SPEF reader then matched none of their nets (473 nets without parasitics), which hid their wires from its timing. They are now created under escaped names.
* The new flops first joined their sibling's clock leaf. One leaf took the flops of three ports and came out at 381.1 ps (limit 380) with a skew of 67.7 ps. Nearby leaves of the same unit differ by up to 150 ps, so each sibling now gets a copy of its leaf buffer instead.
* The repairs' own legalization moved 13 base cells by a site. The base's cells are now locked through the repairs.

Disturbance
-----------

The goals were set in signoff/sbs_eco.toml before the first run of the ECO configuration. The figures are the [frozen] check's, on the layout of commit 3bbce35 (build folder of the trial run b8, signoff run --only frozen).

================ ====== ======= =========================================================================
Figure           Goal   Result  Note
================ ====== ======= =========================================================================
cells_added      2,600  2,468   188 flops, 1,321 copied gates, 16 patch gates, 20 leaf buffers, 20 hold
                                buffers of scan runs, 232 buffers of the placed repair and 671 of the
                                routed one
cells_removed    0      0
cells_resized    40     0
cells_moved      0      0
nets_rerouted    4,000  9,719   missed: the goal counted the nets with a new pin (about 2,400), and the
                                router also moves the wires of their neighbours; listed in signoff/pending
================ ====== ======= =========================================================================

The [frozen] table keeps ports, pins, pin order, outline, placement and the clock tree. Its exceptions are the 188 new flops, which are new sinks, and their 20 leaf buffers.

Scan chains and clock leaves
----------------------------

Each row gives the sibling register, the chain that it is on, the new flops that follow it, and the new leaf buffer with its parent net.

============================================== ===== ===== ================= ===================== ==========================
Sibling                                        Chain Flops Leaf buffer       Cell                  Parent net
============================================== ===== ===== ================= ===================== ==========================
u_response_xbar.g_output[0].half_valid[0]      13    3     eco_clock_leaf_1  BUFx8_ASAP7_75t_SL    clknet_7_7__f__056260_
u_response_xbar.g_output[1].half_valid[0]      13    3     eco_clock_leaf_2  BUFx4_ASAP7_75t_SL    clknet_6_18__f__056260_
u_response_xbar.g_output[2].half_valid[0]      15    3     eco_clock_leaf_3  BUFx4_ASAP7_75t_SL    clknet_7_28__f__056260_
u_response_xbar.g_output[3].half_valid[0]      14    3     eco_clock_leaf_4  BUFx4_ASAP7_75t_SL    clknet_7_28__f__056260_
u_response_xbar.g_port[0].arrived              13    11    eco_clock_leaf_5  BUFx4_ASAP7_75t_SL    clknet_6_18__f__056260_
u_response_xbar.g_port[1].arrived              13    11    eco_clock_leaf_12 BUFx4_ASAP7_75t_SL    clknet_6_18__f__056260_
u_response_xbar.g_port[2].arrived              14    11    eco_clock_leaf_13 BUFx8_ASAP7_75t_SL    clknet_6_18__f__056260_
u_response_xbar.g_port[3].arrived              14    11    eco_clock_leaf_14 BUFx4_ASAP7_75t_SL    clknet_6_18__f__056260_
u_response_xbar.g_port[4].arrived              14    11    eco_clock_leaf_15 BUFx8_ASAP7_75t_SL    clknet_6_18__f__056260_
u_response_xbar.g_port[5].arrived              14    11    eco_clock_leaf_16 BUFx4_ASAP7_75t_SL    clknet_6_18__f__056260_
u_response_xbar.g_port[6].arrived              13    11    eco_clock_leaf_17 BUFx4_ASAP7_75t_SL    clknet_7_28__f__056260_
u_response_xbar.g_port[7].arrived              14    11    eco_clock_leaf_18 BUFx4_ASAP7_75t_SL    clknet_7_28__f__056260_
u_response_xbar.g_port[8].arrived              16    11    eco_clock_leaf_19 BUFx4_ASAP7_75t_SL    clknet_7_28__f__056260_
u_response_xbar.g_port[9].arrived              18    11    eco_clock_leaf_20 BUFx4_ASAP7_75t_SL    clknet_7_27__f__056260_
u_response_xbar.g_port[10].arrived             26    11    eco_clock_leaf_6  BUFx4_ASAP7_75t_SL    clknet_7_15__f__056260_
u_response_xbar.g_port[11].arrived             26    11    eco_clock_leaf_7  BUFx4_ASAP7_75t_SL    clknet_7_15__f__056260_
u_response_xbar.g_port[12].arrived             26    11    eco_clock_leaf_8  BUFx4_ASAP7_75t_SL    clknet_7_15__f__056260_
u_response_xbar.g_port[13].arrived             27    11    eco_clock_leaf_9  BUFx4_ASAP7_75t_SL    clknet_7_14__f__056260_
u_response_xbar.g_port[14].arrived             28    11    eco_clock_leaf_10 BUFx8_ASAP7_75t_SL    clknet_7_14__f__056260_
u_response_xbar.g_port[15].arrived             28    11    eco_clock_leaf_11 BUFx4_ASAP7_75t_SL    clknet_7_14__f__056260_
============================================== ===== ===== ================= ===================== ==========================

The chains keep their scan inputs and outputs. Chains 13 and 14 take 39 and 58 flops more, the others at most 33.

Before and after
----------------

Release 1.1 is layout r14 in its whole sign-off run (runs/signoff.rst, "Ninth run"). The ECO figures are those of the trial run b8 on commit 3bbce35, which ran the sign-off command's frozen, slack, electrical and parasitics checks and the own checks (make eco-checks), and of the equivalence runs on the same scripts.

============================================= ================== ==================
Figure                                        Release 1.1 (r14)  ECO (b8)
============================================= ================== ==================
setup slack, func SS (sign-off)               +2.9 ps            +1.9 ps
hold slack, FF, both modes (sign-off)         +5.9 ps            +5.8 ps
setup slack, flow's routed timing             -0.1 ps            -1.7 ps before the last routing
clk_core insertion, func SS                   369.1 ps           371.5 ps
clk_core skew, func SS                        55.7 ps            58.0 ps
hold buffers                                  4.42%              4.37%
SLVT share                                    7.52%              8.05%
routed utilization                            66.9%              67.0%
equivalence with the synthesized RTL          pass               pass (equiv 6 of 6)
scan shift and reset simulations              pass               pass
============================================= ================== ==================

The release run of release 1.2 on a clean clone of a453edd rebuilt the same layout and gave the same figures (runs/signoff.rst, "Tenth run, e1, release 1.2"), with the port skew of clk_core at 30.1 ps at SS against 20.4 ps on r14, within its limit of 33.9 ps. The setup figure is the worst vault response input into a port slot, as in release 1.1, slowed by 1 ps by rerouted neighbours. The flow's own timing reads such paths about 3 ps lower than the sign-off command, for the reason given in Integration of the SBS switch, Timing of the flow and of the sign-off command.

clk_shift domain
----------------

In mode shift clk_shift drives all three trees through their root muxes, so every flop is in one domain, and the skew limit of 60 ps holds across it. The tree match of the base flow holds each tree's mean arrival within 60 ps of that of clk_core (design review R10), and the own clock check measured each tree alone, so neither showed that the 59 flops of the short clk_reg tree came 68.4 ps before the latest clk_core flop at SS on e1.

The ECO's last layout step before fill (eco/shift_match.tcl) reads clock reports of the repaired layout in mode shift at SS, TT and FF, made by checks/clock_report.tcl one session a corner. A tree that widens the domain beyond both the aim of 55 ps and the clk_core tree's own spread gets a buffer between clk_shift_root and the two clk_shift pins of its root mux. Each listed cell is timed at the three corners with its two nets unwired. On e1 every one keeps the domain at the clk_core tree's spread, and HB2xp67 puts the clk_reg tree nearest the middle of the clk_core tree's span, so it is kept (HB1xp67 would leave 1.7 ps at FF). In mode func the mux passes clk_reg, and the buffer is not on its path. The later tree made one hold path in mode shift, into a clk_reg flop, miss by 21.8 ps at FF, and the hold repair of the same session, with every other cell held, added one hold buffer there. Layout e2 is e1 with these two cells, and the frozen check names the buffer and the clk_reg root mux (_157823_) as exceptions of the clock tree.

The base flow's match is unchanged. The base is release 1.1's frozen r14, which make rebuilds byte for byte, and a change of its clock tree stage would rebuild it from that stage.

The routed gates time mode shift too, at SS and FF (flow/shift_checks.tcl). On r14 they read +22.8 ps of hold in mode shift at SS and +7.2 ps at FF, so the routed hold repair of the base keeps its scenes (mode func at SS and FF, mode shift at FF). The ECO's hold repairs load mode shift at SS as well.

Figures of the own clock check (ps; main build at commit cef2fa5, whose ECO layout the release run's clone rebuilt byte for byte):

=========== ======================= ======================= ==================== ====================
Corner      clk_reg flops, e1       clk_reg flops, e2       domain spread, e1    domain spread, e2
=========== ======================= ======================= ==================== ====================
SS          305.5 to 307.2          362.3 to 364.0          68.4                 58.0
TT          228.2 to 230.3          266.0 to 268.2          63.1                 48.7
FF          185.4 to 187.9          213.2 to 215.7          63.8                 49.4
=========== ======================= ======================= ==================== ====================

The spread at SS is the clk_core tree's own, from 315.1 to 373.1 ps. The routed gate reads hold in mode shift at +24.1 ps at SS and +7.3 ps at FF on e2, against +23.9 and +7.2 on e1, and setup unchanged.

