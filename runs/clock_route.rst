Clock trees, routing and finishing, first pass
==============================================

Run: the stages after placement (``make cts cts-report grt route final routed-picture FLOW_BUILD=build/flow_cts``, 8 threads) on the placement of the RTL of commit 4eef337, with the scripts of commit 1abc76b. Figures are the flow's own reports with placement or global-route parasitics; no extracted timing and no sign-off run exist for this layout.

========= ======== ============
Stage     Wall     Peak memory
========= ======== ============
cts       19:31    2.6 GB
grt       0:50     2.6 GB
route     3:49     4.0 GB
finish    0:12     1.6 GB
GDS merge 0:24     1.3 GB
========= ======== ============

After the clock tree (placement parasitics):

================================== =========== =========== =========== ==============
Figure                             SS          TT          FF          Limit
================================== =========== =========== =========== ==============
clk_core mean / worst insertion    362.7/400.1 281.5/315.2 239.4/271.0 380 ps
clk_core skew                      60.9        53.6        49.3        60 ps
clk_link against clk_core          -16.1       -17.7       -19.5       60 ps
clk_reg against clk_core           -20.8       -34.8       -45.0       60 ps
pointer offset, range              -8.1/-5.6   -9.2/-8.1   -11.6/-9.6  plan +5/+4/+3
flit offset, range                 -46.8/-29.3 -35.9/-26.2 -31.4/-26.6 plan -45/-33/-26
reorder read offset, range         -3.4/+20.1  -1.9/+7.1   -10.3/+5.8  plan 0
reorder write offset, range        -2.7/+28.4  -1.2/+19.7  -3.8/+14.1  plan 0
worst setup, clk_core              -51.4       +26.7       +72.4       0
worst hold, clk_core               +19.9       +11.3       +6.5        0
================================== =========== =========== =========== ==============

Cells 153,103, SLVT 8.6%, hold buffers 19,317 (6.26% of cell area). The offset check fails at SS (three groups more than 15 ps from plan) and at TT (one): single taps that the last hold repair moved.

The root clock muxes had been placed about 156 um from their ports, which cost about 130 ps of insertion; the stage moves them to the ports. LVT and RVT trees reached 500 ps and more at SS, so the tree uses SLVT buffers.

Global route started with 7,500 gcell edges over capacity. Full capacity on M5 and M7, cleared reorder pin channels and padding near the east edge brought it to 3 edges, 3 tracks over. At global route: SS setup -70.3 ps (366 endpoints), hold +14.9 ps; FF setup +34.8 ps, hold +5.0 ps; hold buffers 7.12% of cell area (limit 7%); SS insertion 424 ps and skew 75.7 ps.

Detailed route was started with that residual overflow and ended after 4 rounds with 3,093 violations (about 33 opens), mostly at the east edge (x 160 to 177 um) and at the west reorder channel (x 10 to 20 um): more nets than tracks beside the pins. The vault pins stand 2 tracks apart on M4 and M6 as a centred group in each slot, and the reorder pairs stand flush against the west edge. The GDS merged (fakeram and fakeregfile cells empty), but extraction refused the faults, so there is no extracted timing.

Next: spread each slot's pins over its whole slot or use 3 tracks on M4, move the reorder pairs off the west edge, repair with a smaller hold margin at global route, re-hang the taps after the last hold repair, and measure the shift mode (not run).

Second pass, routed clean
-------------------------

Run r5: the whole flow from synthesis to GDS (``make flow final routed-picture FLOW_BUILD=build/flow_r5``, 8 threads, 22 minutes, 16 of them in the clock-tree stage) on the frozen RTL of commit 61b987f with the scripts of commit 3190429. Run r6 repeats its detailed route and finishing with the setup repair on the routed database of commit cbef548 (``make route final`` from r5's global route). Figures are the flow's own reports: placement parasitics up to global route, then extraction of the routed wires, one corner per session.

Changes since the first pass: the vault pins spread over each slot, both reorder macros of a pair facing east with their channel kept clear, a setup repair after placement, the clk_shift pin and the three root muxes at the middle of the west edge, clock wires on M5 and above with their own resistance, free delay cells for hold repair, scan chains kept together behind each clock gate, scan_en left free in the layout flow, hold repair in both modes after the tree, and setup and hold repair on the routed database.

==================================== ================ ================ =============== ========
Figure                               Placed           After the tree   Routed (r6)     Limit
==================================== ================ ================ =============== ========
clk_core worst setup, SS             +22.0            -12.0            +4.2            0
clk_core worst hold, FF              n/a              -0.6             +2.5            0
clk_core mean / worst insertion, SS  n/a              369.0/399.2      367.3/402.2     380 ps
clk_core skew, SS                    n/a              56.8             64.4            60 ps
clk_link against clk_core, SS        n/a              -10.5            -16.7           60 ps
clk_reg against clk_core, SS         n/a              -28.3            -40.4           60 ps
flit offset range, SS (plan -45)     n/a              -52.6/-19.0      -60.4/-29.7     15 ps
cells                                138,330          155,178          160,468         172,000
hold buffers, share of cell area     n/a              3.56%            4.85%           7%
SLVT share of cells                  n/a              6.2%             7.6%            28%
==================================== ================ ================ =============== ========

At FF the routed clk_core insertion is 240.4/265.1 ps with 50.9 ps of skew, and setup +115.0 ps. The pointer, reorder read and reorder write offsets lie within 15 ps of plan at SS and FF; the flit group does not (-41.1 to -26.6 ps at FF against a plan of -26).

The hold repair of mode shift after the tree mended 235 endpoints with 2,073 buffers (-51.4 to +4.0 ps) and left setup at -12.0 ps. Global route ended 1 edge over the adjusted capacity by 1 track, with no edge short of tracks. Detailed route closed without violations in 46 s. On the extracted layout the repair found 25 setup endpoints under its 10 ps margin, resized 15 cells and took them to +5.0 ps, then mended 52 hold endpoints with 538 buffers (-22.5 to +10.0 ps at FF); the route of those changes closed without violations. The routed gate of r6 reads clk_core +2.0 ps setup and +10.6 ps hold with both corners loaded, no unrouted net and no router violation. The scan shift simulation through all 40 chains and the four-state reset simulation pass on r5's final netlist.

The clock reports of the first pass and of run r2 timed the routed layout without its wires, because the extracted parasitics were never read back into timing. They gave 275 ps of clk_core insertion at SS where the tree has about 400, and the route stage's hold repair had been justified by that gap. Those figures are void; the reports now read the parasitics back and read the constraints after them.

Open. The clk_core insertion at SS is 22 ps over its limit and its skew 4 ps over, the flit offsets spread 30 ps across the eight banks, and the latest flops (east corners, 12 buffer levels from the west-edge root) set the insertion. The flit clock pins hang on taps that the estimate after the tree put 25 ps late for banks 2 and 3, and no later stage moves them.

Third pass, after the first sign-off run
----------------------------------------

The first whole sign-off run (r5, runs/signoff.rst) failed three checks on the layout: a port without a buffer (clk_shift, which the flow does not buffer because case analysis holds it in mode func, and scan_in[39], whose buffer a timing repair had removed), a crossing (scan_out[31] taken for a qualified FIFO crossing), and static drop (6.0% on VDD and 7.0% on VSS). Commit 600eb6c puts a buffer at the clk_shift pin before the tree and keeps the scan port buffers from repair. Run r7 stopped at scan stitching, because a cell that is kept takes no new connection (ODB-0369), and commit b45e0ca marks the buffers once their supply pins are joined. Commit b45e0ca also halves the pitch of the M8 and M9 straps, which carry no signals, and the feed points of the drop analysis now lie along the strap under each bump pad.

Run r8: the whole flow at commit b45e0ca (``make flow final routed-picture route-report gate-routed FLOW_BUILD=build/flow_r8``, 8 threads, 25 minutes with a sign-off run beside it).

==================================== ============ ============ ===========
Figure                               r6           r8           Limit
==================================== ============ ============ ===========
placed clk_core worst setup, SS      +22.0        +29.1        -34
routed clk_core setup, SS, report    +4.2         -2.4         0
routed clk_core setup, gate          +2.0         +0.4         0
routed clk_core hold, FF, report     +2.5         +6.7         0
clk_core worst insertion, SS         402.2        408.0        380 ps
clk_core skew, SS                    64.4         63.3         60 ps
offset groups off plan, SS           flit         three        none
global route, edges over             1            3            10
router violations                    0            0            0
cells after routing                  160,468      157,402      172,000
hold buffers, share of cell area     4.85%        4.03%        7%
==================================== ============ ============ ===========

The routed repair of r8 found 715 endpoints under its 10 ps setup margin (worst -15.3 ps), resized 212 cells, and then mended 57 hold endpoints with 638 buffers. The report and the gate time clk_core at SS 3 ps apart on the same layout: the report loads the slow corner alone, the gate both corners.

In r8 the three groups off plan are the pointer, reorder read and reorder write taps. The scheduled offsets move between the tree and the routed layout. At the end of the tree stage every SRAM clock pin of r8 lay within 13 ps of its plan by the estimate. Routed, the reorder read and write pins came out up to 24 ps early and the pointer pins 15.5 ps, where in r6 only the flit pins had moved. The offsets are hung once, by estimate, and nothing hangs them again on the routed wires; a tap change on the routed database is the next step for them.

The sign-off run on r8 missed setup by 0.7 ps at one endpoint (vault8_rsp_data[111] into a crossbar port slot), where the routed gate read +0.4 ps. On r8 the routed hold repair had resized 1,092 cells after the setup repair and given back most of its 10 ps margin. Commit a9e6098 holds the hold repair to the setup margin and runs the setup repair once more after it. Run r9 repeats r8's detailed route and finishing with it (``make route final`` from r8's global route): the routed gate reads clk_core setup +4.6 ps and hold +2.8 ps, against +0.4 and +2.8 on r8, with 639 hold buffers as before. The second setup pass changed nothing, also when allowed 20% more area for 1% of the period in a trial that was not kept (run r10). The clock trees and offsets of r9 are those of r8.

SRAM clock taps set again on the routed layout
----------------------------------------------

The offsets of r9 fail their check because the taps are chosen on estimated wires after the tree and every later stage moves them a little. Commit be7cc79 adds a second pass of the routed repair (flow/route_taps.tcl, run from flow/route_eco.tcl with ROUTE_TAPS = 1). It extracts the routed layout, measures each SRAM clock pin's latency at SS and FF against the mean clk_core latency over every 64th flop, and for a pin more than 8 ps off its plan tries the tap buffer in the other threshold voltages (same footprint, no new wires) and one more buffer in front of the pin (BUFx2 in SLVT, LVT, RVT or HB1xp67). Each try is timed and taken back, and the choice with the smallest worst miss at both corners is kept if it gains 3 ps. Setup and hold are then repaired again and the changes are routed.

Run r11 starts from the routed database of r9, which has had the first repair pass, and runs the tap pass of commit 32f72f6, then fill, finish and GDS. The pass's own measurement at SS read a mean clk_core latency of 367.4 ps, against 367.6 ps in the clock report. It added a buffer in front of 17 of the 32 pins, none by a change of threshold voltage, and hold repair then added 33 hold buffers. The router closed with 0 violations.

==================================== ============ ============ ===========
Figure                               r9           r11          Limit
==================================== ============ ============ ===========
pointer offsets, worst off plan      -15.5 (SS)   +8.2 (SS)    15 ps
flit offsets, worst off plan         -13.2 (FF)   -11.2 (FF)   15 ps
reorder read, worst off plan         -23.9 (SS)   +12.6 (SS)   15 ps
reorder write, worst off plan        -23.9 (SS)   -9.8 (FF)    15 ps
routed clk_core setup, SS, report    -1.1         -1.1         0
routed clk_core setup, gate          +4.6         +4.6         0
routed hold, gate                    +2.8         +2.8         0
clk_core worst insertion, SS         408.0        408.0        380 ps
clk_core skew, SS                    63.3         63.3         60 ps
cells after routing                  157,403      157,453      172,000
hold buffers, share of cell area     4.04%        4.04%        7%
==================================== ============ ============ ===========

Every offset group lies within 15 ps of its plan at SS, TT and FF on r11 (own check, make signoff-checks), and the clk_core insertion and skew are unchanged, since the taps carry no flop. A clean build runs the same steps in the same order (detailed route, first repair pass, tap pass). The CI run on a clean clone of 32f72f6 (.ci/run, 50 minutes) made the same 17 tap changes and 33 hold buffers, and its final netlist is byte for byte that of r11, so r11 rebuilds from the committed files.

Fronts of the trees and late leaves (trials)
--------------------------------------------

The clk_core tree of r11 was traced at SS on its extracted wires (the flow's route clock report parasitics), register by register. The reading in the pending list, east-corner flops 12 buffer levels from the root, was wrong: the paths are 8 to 10 cells deep, and the latest registers are those of the register block in the north-west corner.

* Ahead of the tree, 89.6 ps pass from the clk_core pin to the root mux output. The tree builder takes the mux's two clock inputs for sinks and builds a BUFx24 and two leaf buffers for them on the port's net, about 33 ps of that.
* The 34 latest registers (u_regs, x 1 to 5 um, y 356 to 359 um) hang on three BUFx4 leaves 35 to 70 um from their driver, 12 ps after every other register.
* The clk_link and clk_reg trees are matched to clk_core in mode func only. In mode shift, which is the reason for the match (design review R10), the clk_reg tree's mean arrival is 96.8 ps before clk_core's at SS, 75.4 at TT and 65.6 at FF, against 60. Its pin lies at the north corner, 180 um from its mux, and in mode func the front of that wire hides how early the tree is. The own check had only noted the mean arrivals; it now judges them (commit 744c2cb), and the item is in signoff/pending.

Commits 4f0a1d1 to e3c1f1b add these steps to the tree stage behind the switch CLOCK_FRONTS (flow/config.mk), which is off by default, so r11 still rebuilds as it was. The CI run on a clean clone of 7b9743d passed in 52 minutes, and its final netlist is byte for byte that of r11.

* One buffer between each clock port and its root mux: the leaf buffers on the port's net are taken out and the root buffer drives both mux inputs, as a BUFx6f on clk_core and clk_link (the earliest registers of five sizes on r11's tree) and a BUFx12f on clk_reg, whose long wire gave 68 ps of slew at the mux behind a BUFx6f. The clk_shift pin gets a BUFx6f in place of a BUFx4.
* The leaf that clocks the latest clk_core register, or the buffer that drives it, is sized again while the latest arrival falls by 0.5 ps or more.
* The clk_link and clk_reg root buffers go in until the mean of how early the tree is against clk_core in the two modes is under 15 ps, where in mode shift that is taken behind the root muxes; for clk_reg under -15 ps, since the routed tree came about 30 ps earlier against clk_core than the estimate in trial t6.

Each trial starts from the placement of r11 and runs the tree stage (4 threads) and, where the table has routed figures, global and detailed route with both repair passes, fill, the final DEF and GDS (8 threads), the routed gate and make signoff-checks. Trial t2 ran a draft of the same first two steps from a scratch copy of the scripts before they were committed, so its figures do not rebuild from the repository; t6 and the later trials ran the committed scripts. The trial build folders are not kept.

==================================== ========== ========== ========== ========== ========== ========== ========
Figure (SS unless named)             r11        t1 tree    t2 routed  t5 tree    t6 routed  t7 routed  Limit
==================================== ========== ========== ========== ========== ========== ========== ========
steps                                none       fronts     fronts and clk_reg    d94cf52    e3c1f1b
                                                           leaves     front
                                                           (draft)    kept
clk_core insertion, func             408.0      380.4      371.2      n/a        369.2      368.6      380 ps
clk_core insertion, shift            387.6      n/a        373.8      n/a        371.7      371.1      380 ps
clk_core skew, func and shift        63.3       63.9       57.6       n/a        55.8       55.2       60 ps
clk_reg early by, func               35.6       26.7       50.4       -64.8 est. 16.7       -16.7      60 ps
clk_reg early by, shift              96.8       n/a        101.3      38.1 est.  64.8       31.7       60 ps
clk_link early by, func and shift    17.9/11.7  5.5        12.4/12.5  n/a        11.9/12.0  11.7/11.8  60 ps
offsets within 15 ps, SS TT FF       yes        n/a        yes        n/a        yes        yes        yes
routed gate setup / hold, clk_core   +4.6/+2.8  n/a        +4.0/+13.4 n/a        +4.9/+11.3 +5.9/+10.9 0
hold buffers, share of cell area     4.04%      3.33% tree 6.24%      n/a        6.24%      6.22%      7%
cells after routing                  157,453    n/a        167,177    n/a        167,264    167,260    172,000
==================================== ========== ========== ========== ========== ========== ========== ========

"est." marks the tree stage's estimate; t1 and t5 were stopped after the tree stage. On the trees that reach routing, clk_core insertion falls by 36 to 39 ps and skew by 5.7 to 8.1 ps, and every offset group stays within 15 ps of plan at SS, TT and FF. t6 missed the clk_reg match in mode shift by 4.8 ps, which the -15 ps target of commit e3c1f1b is for. Trial t7 (commit e3c1f1b, CLOCK_FRONTS = 1) passes every check of make signoff-checks (utilization 67.32%, every offset within 11.8 ps of plan, clk_core insertion at most 371.1 ps and skew at most 55.2 ps in every mode and corner, every tree within 32.5 ps of clk_core's mean, hold buffers 6.22%, SLVT 7.0%) and the routed gate (0 router violations, 0 unrouted nets, setup +5.9 ps, hold +10.9 ps). Global route ended with 7 edges 7 tracks into the reserve, none short. The scan-shift and reset simulations and the sign-off command were not run on t7.

Cost and weakness. The routed layouts carry 9,900 more hold buffers than r11 (25,322 against 15,441, 6.24% of the cell area against 4.04%). Of the 8,973 that the two routed repair passes of t2 added, nearly all drive a scan input (SI) pin, one buffer each, and the repair's own worst hold slack was already positive when it added most of them (4,125 in one step of the first pass, with WNS +6.5 ps and no violating endpoint in its table). Their cause was not traced. The scan-shift hold paths of mode shift are the suspects, since SI pins are timed only there.

Default trees and routed hold repair (r12)
------------------------------------------

Hold buffers on scan inputs. The hold repair of each routed pass counts, besides the ends that miss its margin, every end that meets hold narrowly, and pads those against coupling and variation for up to 0.6% of the cell area per call. The sign-off command times no such margin. On t7 the two routed passes found 32 and 0 misses and still added 4,476 and 4,488 hold buffers, and the second pass counted 6,135 narrowly met ends against 54 on r11. Timed again at a margin of 0 on the final layouts, the repair counted 23,063 such ends on t7 and 15,151 on r11. That count was not split by mode and corner. On t2 nearly all the padded buffers drove a scan input, one each. Why the new trees leave more narrowly met ends than r11's was not traced. On r11 the repair after global route ended with its rows packed (it reported 1,178 hold fixes short of room) and added no padding there.

The routed passes now mend the ends that miss their margin of 0.5 ps and nothing else (commits fbcfc1c and c9894dd). The repair after global route is the flow's own stage and still pads. On r12 it mended its 531 misses with 1,304 buffers and then added about 2,700 more at ends that already met hold, which is most of the remaining gap to r11.

Default trees. The tree-stage steps of the trials are the default since commit 6ed1b0f, and the switch is gone. The root buffer at each clock port is chosen per run, as the size of five that gives the clock's flops the earliest mean arrival. r12 chose BUFx6f for clk_core and clk_link and BUFx12f for clk_reg, the sizes that the trials had fixed. The clk_link and clk_reg trees are matched in both modes at the tree stage with the same 15 ps aim, and again on the routed layout's extracted wires before the SRAM taps are set once more, in place of the -15 ps constant for clk_reg. On r12 the routed clk_reg tree came 32 ps earlier against clk_core in mode func than the tree stage's estimate (16.7 ps early in mode func and 58.0 ps in mode shift, taken behind the root muxes), and the routed match added one root buffer, which left it 17.1 ps late and 24.5 ps early. The own check, which times mode shift itself, reads 31.5 ps early in mode shift. The second setup repair of the first routed pass, which changed no cell, and the tap swap, which was never chosen, are gone, and the procedures that the tree stage and the tap pass shared are in flow/clock_tree.tcl.

Run r12 took the synthesis, floorplan and placement of r11, whose inputs are unchanged, and ran the tree stage onward with the scripts of commit a40b43e, 40 minutes on 8 threads. The tree stage's own clock report misses the reorder read offsets at TT and FF (up to 18.3 ps off at FF), and the report after global route misses 3 groups at SS and FF, before the tap pass sets them again, as on t7. The routed reports, the own checks of make signoff-checks, the routed gate and the scan and reset simulations pass.

==================================== ========== ========== ========== ========
Figure (SS unless named)             r11        t7         r12        Limit
==================================== ========== ========== ========== ========
clk_core insertion, func / shift     408.0      368.6      369.1      380 ps
                                     / 387.6    / 371.1    / 371.6
clk_core skew, func and shift        63.3       55.2       55.7       60 ps
clk_reg early by, func / shift       35.6/96.8  -16.7/31.7 -16.6/31.5 60 ps
clk_link early by, func / shift      17.9/11.7  11.7/11.8  11.9/12.0  60 ps
worst offset from plan, SS TT FF     12.6       11.8       12.5       15 ps
routed gate setup / hold, clk_core   +4.6/+2.8  +5.9/+10.9 +4.8/+3.5  0
hold buffers added by routed passes  682        8,967      22         n/a
hold buffers, share of cell area     4.04%      6.22%      4.41%      7%
SLVT share of cells                  7.90%      7.0%       7.52%      28%
global route edges into reserve      3          7          3          10
cells after routing                  157,453    167,260    158,327    172,000
==================================== ========== ========== ========== ========

The clk_reg and clk_link rows give how early the tree's mean flop arrival is against clk_core's, so a negative figure is late. The routed gate's hold on r12 (+3.5 ps) is lower than t7's, since t7's padding also raised the narrowest ends, and it is above the 2.8 ps of r11.

Port registers within the port skew's window (r13)
--------------------------------------------------

The whole sign-off run on r12 failed its clocks group on one register (Sign-off, Sixth run, r12, whole): g_vault[6].u_staging.credit_return, whose D comes from vault6_req_ready, sat 35.3 ps after the mean clock arrival of the 8,768 port registers of clk_core at SS, against a window of 5% of the period (33.9 ps). The placer had put it among the central queue logic, whose leaves are the latest of the tree, while the rest of its staging unit arrives near the mean. The own checks judge insertion and skew over all registers (55.7 ps against 60) and have no window of the port registers alone.

The routed taps pass now ends with a port register window (flow/route_taps.tcl, commit 16f1008): the registers that a data port reaches or that reach one, clock and test-control ports left out, are timed on the extracted layout, and each more than the window less 4 ps from their mean is moved to the nearest leaf within 40 um, under the same clock gate or root mux, whose registers arrive within half that from the mean. Only the two leaf nets are routed again. The move costs the register's own paths little: its D path from the port had 66 ps of setup at SS, and the hold of its scan successor 53 ps at FF, against the 20 to 25 ps that the move takes.

Run r13 is r12 with this step, built from the tree stage onward with the scripts of commit 16f1008 on r12's synthesis, floorplan and placement. Its tree, global and first detailed route gave the same database as r12's (the same checksum of 5_2_route.odb before the repair passes). The step found 8,800 port registers of clk_core with a mean of 333.9 ps at SS in the flow's own timing (the sign-off command reads 310.3 ps over its 8,768) and moved credit_return, 33.3 ps late, to a leaf 11.7 um away that arrives 13.0 ps after the mean. It also flagged g_link[2].u_link.u_ingress.shift_select[26], 33.4 ps late, and found no leaf within reach; the command does not count that register among the port registers. clk_link's 1,063 port registers lie within 5.1 ps. The router left no violation, and the routed gate reads setup +4.8 ps and hold +3.5 ps on clk_core, 0 unrouted nets, as on r12. The cell count is r12's (158,327).

Routed hold margin (r14)
------------------------

The whole sign-off run on r13 met hold by +0.9 ps in mode shift at FF (an ingress FIFO word of g_link[2] into its skid register, both on clk_shift) and by +5.5 ps in mode func at FF (vault3_rsp_data[76] into a crossbar slot). A parent that times the block flat may take 4 to 6 ps of a block's hold (Integration of the SBS switch, Port budgets). In the command's timing of r13, 56 ends lay below 8 ps of hold in mode shift at FF and 3 in mode func at FF; at SS and at TT one end of mode shift lay below 6 ps (+5.3 and +3.0 ps). The margin of the routed hold repair, which mends only the ends that miss it, was therefore raised from 0.5 to 7 ps (commit 7e57d87). No other input of the flow changed.

Run r14 took r13's synthesis, floorplan, placement, tree and global route, whose inputs are unchanged, and ran the route stage and the finish with the scripts of commit 7e57d87 (8 threads). A later make, started by a comment of flow/config.mk newer than the build, ran the floorplan and placement again before it was stopped, and gave databases byte for byte those of r13 (the same checksums of 2_floorplan.odb, 3_place.odb and 3_5_place_dp.def); the tree and later stages were not run again. The first routed pass found 78 ends below the margin (27 on r13) and mended them with 56 hold buffers and 17 resized cells (22 and 7 on r13); the second pass, after the SRAM taps were set again, found 1 end and added 1 buffer (none on r13). The port register window moved the same register as on r13 and flagged the same one. The router left no violation.

=================================== ========== ========== ==========
Figure                              r13        r14        Limit
=================================== ========== ========== ==========
sign-off hold, mode shift, FF       +0.9 ps    +5.9 ps    0
sign-off hold, mode func, FF        +5.5 ps    +5.9 ps    0
sign-off hold, mode shift, SS       +5.3 ps    +24.2 ps   0
sign-off hold, mode shift, TT       +3.0 ps    +17.5 ps   0
ends below 6 ps of hold, shift FF   38         1
sign-off setup, mode func, SS       +2.9 ps    +2.9 ps    0
routed gate, clk_core setup / hold  +4.8/+3.5  +4.8/+9.0
cells                               158,327    158,362
hold buffers (share of cell area)   4.41%      4.42%      under 7%
SLVT share of cells                 7.52%      7.52%      28%
routed utilization                  66.52%     66.52%
insertion clk_core, SS              369.1 ps   369.1 ps   380 ps
skew clk_core, SS                   55.7 ps    55.7 ps    60 ps
=================================== ========== ========== ==========

The sign-off figures of r14 are from the command's slack group alone (``signoff run signoff/sbs.toml -D build=build/flow -j 3 --only slack``, 697 s), run on the r14 build beside the release run of release 1.0; those of r13 are from its whole run. The worst hold end of r14 in the command is raddr_in[5] of g_link[3]'s low reorder SRAM, at +5.9 ps at FF in both modes, whose clock tap the second pass had moved later with a new buffer. The flow's own timing of the final layout reads +9.0 ps at the same pin (the routed gate and the flat timing of the hand-off views), so the two analyses differ by about 3 ps there, more than the 0.4 ps that they differed by at r13's worst end; the difference was not traced. The own checks of make signoff-checks, the scan shift and reset simulations, the offset table (Scheduled clock offsets, the same figures as on r13) and the hand-off views (runs/handoff.rst) pass on r14.
