Specification of the SBS switch
===============================

The SBS switch is the shared-buffer request switch and response reorder unit on the logic die of a stacked DRAM cube with 4 serial links and 16 vaults. Requests from the links are decoded to a vault, stored in a buffer of 8 single-port banks that all vaults share, and kept as one linked list per vault. A scheduler reads up to 4 vault heads per cycle into per-vault staging queues that feed the vault request ports. Vault responses cross a 16-to-4 crossbar into a tag-indexed buffer per link and leave in request order. The block is one flat level, ``sbs``, in ASAP7 at 1.475 GHz, with about 86,000 placed cells and 24 SRAM macros.

Everything that is seen at the ports and registers (formats, protocols, register map, latency definitions, error outcomes and reset behaviour) is given in Interface of the SBS switch and is not repeated here. This document gives the structure, the pipelines cycle by cycle, the sizes and margins and how they were derived, and the physical and clock plan.

Function
--------

Each link delivers one 128-bit flit per clk_link cycle (16 lanes at 8 Gb/s). The four links together offer 4 flits per nanosecond, which is 4 x 0.678 = 2.712 flits per clk_core cycle. The block must carry at least 2.7 of them per cycle in each direction under uniform vault addresses.

A request enters through its link's ingress buffer, a 16-entry dual-clock FIFO of 136-bit entries (flit and sideband). The core side starts a packet only when all its flits are present, decodes the vault from the header, allocates a tag from the link's pool of 32, and sends the flits to the enqueue unit. The enqueue unit writes up to 4 flits per cycle into the shared buffer, each at its vault's pre-allocated tail slot, together with a pointer word that names the vault's next tail. The dequeue scheduler follows each vault's list from its head and moves flits into that vault's staging queue, which feeds the vault request port.

A response enters at a vault response port, crosses the crossbar to the link named by its tag, and is written into the link's reorder buffer at the entry {tag, flit number}. The reorder buffer is read in tag order, which is request order, one flit at a time, into the link's 8-entry egress FIFO, and from there onto the link.

Units
-----

=========================== ===================== ======= ==============================================================================
Unit                        Module                Count   Contents
=========================== ===================== ======= ==============================================================================
Link slot                   sbs_link              4       ingress, egress and reorder of one link, in the link's slot of the west strip
Link ingress                sbs_link_ingress      4       input register, credit return, 16-entry FIFO, packet check, decode, parity check
Link egress                 sbs_link_egress       4       8-entry FIFO, response credit counter, errored responses after a core reset
Dual-clock FIFO             sbs_cdc_fifo          8       Gray pointers, storage in flops of the writer's clock
Flush handshake             sbs_flush_handshake   8       link side flush after a core reset and ready level, one per link FIFO
Reorder                     sbs_reorder           4       tag pool with limit, reorder buffer of two 128x64 macros, in-order read-out
Enqueue                     sbs_enqueue           1       input buffers, arbitration, vault lock, next-tail allocation
Bank                        sbs_bank              8       flit SRAM, pointer SRAM, free-slot bitmap, free-slot prefetch queue
Queue manager               sbs_queue_manager     1       head, tail and count of the 16 vault lists
Dequeue scheduler           sbs_dequeue_scheduler 1       pick of up to 4 heads, pointer chase, dequeue lanes
Staging                     sbs_staging           16      STAGING_ENTRIES-deep queue and vault request port register
Response crossbar           sbs_response_xbar     1       vault response port registers, per-link round robin, 16-to-4 data mux
Registers                   sbs_regs              1       register-port handshake, vault map, tag limits, status, counters
=========================== ===================== ======= ==============================================================================

Wrappers stand between the logic and every macro or special cell: sbs_sram_flit (fakeram_256x128), sbs_sram_pointer (fakeram7_256x32), sbs_sram_reorder (fakeregfile_128x64), sbs_clock_gate (integrated clock gate), sbs_clock_mux (test clock select at each root), sbs_sync (two-flop synchronizer) and sbs_reset_sync (reset synchronizer).

Request pipeline
----------------

Cycle 0 is the cycle in which the header sits in the ingress FIFO's core-side output register. The header reaches the vault port register in cycle 8, which is 9 cycles counted from both ends, the specification's limit.

======= =============================================================================================== ====================
Cycle   Work                                                                                            Place
======= =============================================================================================== ====================
0       core-side output register; vault decode; tag allocation; wire to the central column             west to centre
1       enqueue input buffer; arbitration; vault lock; next-tail allocation; registered                 centre, west side
2       pointer SRAM write at the tail slot; queue count and tail update                                centre
3       flit SRAM write at the same slot; dequeue pick; pointer SRAM read address                       banks, centre
4       pointer SRAM data; 8-way bank mux; head register; flit SRAM read address, or the pick cancelled centre
5       flit SRAM data; 8-way bank mux; dequeue lane register                                           centre, east side
6       wire stage east                                                                                 east
7       staging queue, bypassed when empty                                                              east
8       vault request port register                                                                     east edge
======= =============================================================================================== ====================

Every SRAM of a bank is accessed at most once per cycle. The flit SRAM is accessed exactly one cycle after the pointer SRAM, for writes and reads alike, so a schedule that is free of conflicts on the pointer SRAMs is free of them on the flit SRAMs, and the flit SRAMs can sit in the bank rows away from the queue manager. The writes of a cycle are decided and registered one cycle earlier, so the pick reads a registered write-bank mask and never waits on the enqueue grant of the same cycle. Writes have priority over reads. The staging port register loads only while it is empty, so that the vault's ready drives only the valid flop; a staging backlog therefore drains at one flit every second cycle, the rate of the pointer chase.

Linked lists. Each vault list has a head slot, a tail slot and a count. The tail is always a free slot that is already allocated to the vault. An enqueue writes the flit at the tail, writes the pointer word {next tail, last, tag, parity} at the same index of the same bank, and moves the tail to the next tail. A dequeue reads the pointer word at the head and moves the head to its next slot. A list is empty when its count is 0, and its head then equals its tail. At reset vault v owns the tail slot at index v / 8 of bank v mod 8.

Pointer word (32 bits):

======== ==============================================
Bits     Field
======== ==============================================
[10:0]   next slot {bank[2:0], index[7:0]}
[11]     last flit of the packet
[18:12]  tag {link[1:0], tag[4:0]}
[19]     even parity over bits [18:0]
[31:20]  0
======== ==============================================

Next-tail rule. The next tail of a vault is never in the bank that the vault writes in the same cycle, nor in the bank of the previous flit of the same packet. The first part keeps a packet from conflicting with its own header's read (design review R3). The second keeps a four-flit packet from blocking its own read: without it the banks 0, 1, 2, 1 are legal, flit 3's write in cycle 5 lands on flit 1's read of bank 1 in the same cycle, and flit 1 slips by a cycle. Within these exclusions, the allocator takes the first bank whose free-slot prefetch entry for the link is valid, counting upward from a start bank and wrapping from bank 7 to bank 0. The start bank is a free-running cycle counter plus twice the link number, modulo 8, and the number of free slots in a bank is not weighed.

Enqueue arbitration. Up to 4 flits move per cycle, one per link, into distinct vault queues and distinct banks. A vault is locked to a link from a header flit to its last flit, so packets stay whole in a vault's list. Links take turns by round robin. A flit waits when its vault is locked to another link, when another granted flit writes the same bank, or when its link had fewer than 4 free-slot prefetch entries ready over all banks in the cycle before (READY_SLOTS). Two banks at most are excluded, so a flit that is let through always finds a next tail among 4 ready entries.

Dequeue pick. Each cycle the scheduler picks up to 4 vaults, at most one per bank, none whose head lies in a bank being written, only vaults with a non-empty list and a staging credit, and never a vault picked in the previous cycle. Each bank arbitrates among the vaults whose head it holds. Its priority starts at the first deep vault (a list of DEEP_FLITS = 8 flits or more, registered one cycle behind the count), in rotation order, and otherwise at the start of the rotation. The rotation is a round robin over the vaults whose start moves to the vault after the last one picked, in rotation order. It is computed from the registered picks, so a pick moves the start of the picks three cycles later. Deep lists are served first because a request at the back of a deep list otherwise holds its link's reorder head and stops the link's responses (see Run records, workload). The priority masks are registered, so the pick path gains no gate.

Staging credits. A vault has STAGING_ENTRIES + 1 credits, one per staging entry and one for the port register. A credit is taken at the pick and returned in the cycle after the vault takes the flit. A vault without a credit may still be picked when it dequeued six cycles earlier, because its oldest flit is then due to leave the port. If the credit has not come back by the pick cycle, the pick is cancelled in cycle 4: head, count, credits and the slot stay as they were and the lane is dropped in cycle 5. This keeps the two-cycle data-flit cadence with two staging entries.

Data-flit cadence. The pointer chase (head register, pick, pointer SRAM address; pointer SRAM data, bank mux, head register) takes two cycles, so a vault dequeues at most every second cycle. Without contention the data flits of a packet reach the vault port at cycles 10, 12 and 14 (design review R1). One tail slot per queue is a requirement, so the chase is not widened.

Free slots. Each bank keeps a 256-bit bitmap of free slots in flops and, for each link, a prefetch entry of a free slot. The find-first search runs over two cycles: each group of the bitmap registers its first free slot, and a second stage picks among the groups into a candidate register; a group that gave a slot in the last two cycles sits out, so that a slot is never given twice. The search is thereby out of the enqueue cycle. A dequeued slot returns to the bitmap two cycles after the pick is confirmed in cycle 4, through two registers.

Buffer occupancy. Every flit in the buffer belongs to a request that holds a tag, and a request has at most 4 flits, so the buffer holds at most 4 x 32 x 4 = 512 flits plus 16 tails, which is 528 of its 2,048 slots. The buffer therefore never fills in legal operation, and enqueue never waits for space.

Response pipeline
-----------------

Cycle 0 is the cycle in which a response flit sits in its vault response port register. The flit is written into the egress FIFO at the edge that starts cycle 7, which is 8 cycles counted from both ends, the specification's limit.

======= ================================================================================== ====================
Cycle   Work                                                                               Place
======= ================================================================================== ====================
0       vault response port register                                                       east edge
1       per-link round-robin arbitration over the vaults whose head flit is for the link   middle of east strip
2       crossbar data mux with the registered select                                       east strip
3       wire stage west                                                                    centre
4       reorder SRAM write at {tag, beat}; valid bit                                       west strip
5       in-order pick of the head entry; reorder SRAM read address                         west strip
6       reorder SRAM read data                                                             west strip
7       egress FIFO entry and write pointer written                                        west strip
======= ================================================================================== ====================

Arbitration (cycle 1) and the data mux (cycle 2) take separate cycles because together they need about 700 ps along the east strip (design review R15). No backpressure comes from the reorder buffer: each outstanding tag has its 4 entries reserved. Flits of two responses for one link may interleave. Each lands in its own tag's entries.

Reorder buffer. Each link's buffer holds 32 tags of up to 4 flits in two 128x64 1R1W macros side by side (entry {tag[4:0], beat[1:0]}, 128 bits). Per entry it keeps a valid bit, per tag a write beat count and a done flag. Tags are allocated in ring order, so request order is tag order. The in-order read-out looks at the valid bit of the head entry, reads it, clears the bit and advances to the next beat, or to the next tag after a last flit, which frees the tag. The read-out never overruns the egress FIFO, because it counts the free entries less the reads in flight.

Tag pool. The pool bounds the outstanding requests of a link at min(TAG_LIMIT, 32). A response flit is taken as outstanding only if its tag lies between the head and the allocation pointer of the ring and its response is not done.

Tails of cut responses (release 1.2). Each vault response port follows the response that it is receiving, so that the flits after a cut at the 4th flit are dropped however late they come (Interface of the SBS switch, Errors). The port's three slots are written in turn, so the flit that arrived before the current one lies in the slot before it. In cycle 1 the port compares the tag of the slot just written with that of the slot before, and registers the result with the flit's last flag and slot number. In cycle 2 it counts the flit into the response (a 2-bit beat count, cleared at last or at a change of tag), sets its dropping flag when a flit arrives as the 4th without last, and writes the flit's slot mark: a flit is a tail when the flag is set and its tag is that of the flit before. A tail with last, or a flit of another tag, clears the flag, and only a core reset clears it otherwise. The mark is in time, because a flit is granted at the end of cycle 2 at the earliest and selected in cycle 3. A marked flit crosses the crossbar as any other, so the grants and the port's slot bookkeeping are unchanged, and loses its valid at the wire register, where a dropped flag tells the link's reorder buffer to count it in RSP_UNEXPECTED. The marks and the flag are 11 flops per port, and the pins, the slot enables and the data mux see none of this logic.

Link buffers and crossings
--------------------------

Each dual-clock FIFO stores its entries in flops of the writer's clock, with a clock gate per entry, and passes Gray-coded pointers through two-flop synchronizers. The ingress FIFO is written by clk_link and read by clk_core; the egress FIFO the other way round. The link side of the ingress samples rx_* into an input register and writes the FIFO one clk_link cycle later. The link side of the egress loads tx_* from the FIFO at the third clk_link edge after the entry was written. These fixed structures define the crossing times that the latency definitions of the interface use.

Credit loop, ingress. From the link layer's flit to the returned credit: port input register (1 clk_link cycle), FIFO write (1), pointer synchronizer into clk_core and the read (3 clk_core cycles, about 2 clk_link cycles), read pointer synchronizer back into clk_link (2 to 3), credit register (1) and the link layer's own turnaround (at least 1): about 9 clk_link cycles without load. Under load the core side's reads wait for banks and tags and lengthen the loop, so the 16 entries cover it at one flit per cycle, packet rule included (a packet starts only when all its flits are present), with about one entry to spare when the link layer uses each credit at most 2 clk_link cycles after sampling it.

Credit loop, egress. From the reorder pick to the returned free entry: pick and read (2 clk_core cycles), FIFO write, pointer synchronizer and output register (3 clk_link cycles, about 4.4 clk_core), read pointer synchronizer back (3 clk_core): about 10 clk_core cycles, in which the link drains 6.8 flits at full rate. The 8 entries cover it.

Tag loop. A link needs about 0.27 requests per clk_core cycle at full rate with packets of 2.5 flits on average. 32 tags cover a round trip of 32 / 0.27 = 118 cycles, of which the block alone uses about 9 + 3 + 8 + 6 = 26 (request pipeline, ingress crossing, response pipeline, read-out of a 4-flit response). Its share at full rate is far larger, because responses as long as the requests load the response link exactly to its own rate and leave in request order, so every late response leaves a backlog that holds tags until the tag limit holds back new requests. With packets of 1 to 4 flits the block keeps 2.7 flits per cycle when the vault controllers answer within about 30 cycles of a request's last flit, and single-flit packets need an answer within a few cycles.

Staging size. A credit is held from the pick (cycle 3) until the cycle after the vault takes the flit from the port register (cycle 9 with a ready vault), 6 cycles. With STAGING_ENTRIES = S a vault can take at most (S + 1) / 6 flits per cycle. The uniform demand is 2.712 / 16 = 0.17 flits per cycle per vault, but a vault that catches up on a deep list needs its full rate of 0.5 (one flit every second cycle). S = 2 gives 0.5, the most that the pointer chase allows. S = 1 gives 0.33, and the workload then falls to 2.699 with a late data flit in the cadence check (design review R4).

Bank load. At full rate 2.712 writes and 2.712 reads per cycle fall on 8 banks, which keeps each bank 68% busy. Bank conflicts therefore set the pace, and the allocator's rotating start bank spreads tails over the banks so that the scheduler has choices.

Registers and counters
----------------------

The register contents live in clk_core, in the register reset domain (rst_reg_n through a synchronizer into clk_core), so a core reset alone keeps them (design review R8). The register-port handshake runs in clk_reg. The request and the held address and data cross into clk_core qualified by the synchronized request level; done returns the same way. Error events are counted in clk_core. The overflow bits are detected in clk_link and cross as sticky levels.

Resets
------

Every flop uses a synchronous reset, because ASAP7 scan flops have none. Each asynchronous reset input is synchronized into its domain by a two-flop reset synchronizer, so a reset takes effect two clock edges after it is asserted and ends two edges after it is released. Every clock runs during reset.

Minimum lengths. rst_core_n must clear the core pipeline (2 clk_core edges of synchronizer, then one edge), be seen by each link side through a synchronizer of the synchronized core reset into clk_link (3 clk_link edges), let the link sides flush, and have the flushed pointers cross back (3 clk_core edges): about 2 x 0.678 + 3 x 1.0 + 3 x 0.678 = 6.4 ns. The minimum of 20 ns gives three times that. rst_link_n needs its own synchronizer (2 clk_link edges) and the view of the core sides (3 clk_core edges), about 4 ns, and has the same minimum of 20 ns. rst_reg_n needs the clk_reg synchronizer (2 edges, 20 ns) and the core-side copy (2 clk_core edges), so its minimum is 60 ns, three clk_reg cycles beyond the synchronizer. The core sides wait for the link sides' ready levels after any reset, so a reset longer than the minimum only delays the restart.

Core reset alone. The link sides of the FIFOs are not reset. Each link side sees the core reset through the synchronizer above, and ingress and egress of a link act in the same clk_link cycle. The flush is taken in the first clk_link cycle in which the synchronized core reset is seen, and it is armed again as soon as the core is seen out of reset, so every core reset that the link side sees flushes once. The link side's ready level falls with the flush and rises two cycles after the link side sees both the core out of reset and the core side's ready level, and the core side starts only when it sees this ready level. The ingress side moves its write pointer back to the state that the core side resets to and, if a packet is open, drops its flits up to the next last flag. The egress side moves its read pointer back likewise, takes the count of accepted, unanswered requests as the number of errored responses to send, and completes a partly sent response. While the core is in reset each core side holds its pointer at reset and ignores its synchronized view of the other side, so it never sees a stale pointer after the reset ends. Credits restart once the link side sees the core out of reset and the egress owes no errored flit. The count of accepted, unanswered requests is therefore at most 16 + 32 + 8 + 16 = 72 per link (ingress entries, tags, egress entries and credits held at the flush), which fits its 7-bit counter.

Link reset alone. The core sides see the link reset through a synchronizer. The ingress core side finishes a packet that it has started from the FIFO storage, which the link reset does not clear, then holds its read pointer at reset until it sees the link side ready. The tail drop after a packet cut at its 4th flit is kept by the link side, which the link reset clears, so a packet finished in this way is not followed by one. The egress core side flushes its FIFO and discards the responses of every request outstanding at that moment as the reorder buffer reads them out, so every tag comes free.

Register reset alone. The register contents return to their reset values in the clk_core cycle in which the synchronized reset arrives. The handshake in clk_reg is cleared and reg_ack is 0.

Resolved review cases
---------------------

Four cases found after the first review changed the plan. They are part of this specification and of Interface of the SBS switch.

* A core reset used to free every tag while the link layer still waited for the answers to requests that it had sent. The block now keeps each link's count of accepted, unanswered requests in clk_link and answers each one with a single-flit errored response, in order, before any new response.
* The link credits had no start value. Both senders now start at zero credits after their reset, the link layer is reset by rst_link_n, and each receiver pulses one credit per free entry once both halves of its FIFO are ready.
* A core reset used to drop flits up to the next last flag even when no packet was open, losing a whole packet, and to lose packets sent during the reset. The link side now flushes once, drops a tail only if a packet was open at the flush, and keeps later flits for the core.
* A four-flit packet could block its own read (next-tail rule above).

Sizing
------

The size moves with STAGING_ENTRIES, the depth of the 16 staging queues (each entry 136 bits, about 2,300 cells per step of S). It is set within 2 to 5 to come nearest to 86,000 placed cells, once the workload run confirms throughput at that value. The first synthesis gave 118,605 cells at S = 4 and between 106,036 (S = 1) and 121,261 (S = 5), all above the plan's estimate, so S = 2 is the nearest value in the range, and the workload run gives 2.710 flits per cycle at S = 2. The counts are recorded in the run records. The plan's estimate of 86,000 cells assumed about 32,000 flops; the RTL has about 38,700 at S = 2, mainly in the link FIFOs (13,000), the crossbar's port registers (7,900) and the staging queues.

Floorplan
---------

The outline is 1 wide by 2 tall, so the west and east edges are long enough for the link and vault pins. Utilization is (standard-cell area + macro area) / core area, taken on the scan netlist before placement, and starts at 62%. Macro area is 8 x 16.72 x 84.0 + 8 x 8.36 x 42.0 + 8 x 8.36 x 33.6 = 16,290 um2. The core size follows from the standard-cell area A of the scan netlist, in which every flop is counted as a scan flop: the core area is (A + macro area) / 0.62, with height twice the width, and the die adds a margin of 1.08 um on each side. The layout flow prints this derivation. The RTL is frozen at commit 61b987f, and the outline is fixed from that netlist (STAGING_ENTRIES 2, 42,941 flops) by the setting FROZEN_CORE_WIDTH, so later netlists keep it and the flow prints their utilization against it:

=============================== ======================
Figure                          Value
=============================== ======================
standard-cell area, scan        23,786.0 um2
macro area (Liberty)            16,292.0 um2
core area at 62%                64,642.0 um2
core, rounded up to the sites   179.28 x 360.72 um
die                             181.44 x 362.88 um
utilization                     61.97%
=============================== ======================

The plan's estimate (about 16,000 um2 of cells and a core of 162 x 324 um) assumed about 32,000 flops. The larger core leaves a west strip of 44 um and an east strip of 44 um beside the bank rows of 86.9 um, and a centre band of about 180 um between the rows.

================= =========================================================================================================
Region            Contents
================= =========================================================================================================
west strip        four link slots, link 0 to the north, each with its ingress and egress FIFOs and its pair of reorder macros;
                  the register port at the north-west corner
north bank row    flit SRAMs of banks 0 to 3, flush with the core edge, two mirrored pairs around shared pin channels
south bank row    flit SRAMs of banks 4 to 7, likewise
centre band       a central column with the enqueue logic (west side), queue manager and dequeue scheduler (middle) and the
                  dequeue lanes (east side); the pointer SRAMs on both sides of it, two stacks of a mirrored pair on each side,
                  pins toward the column, so that the pointer chase runs within about 50 um
east strip        16 vault slots, vault 0 to the north, each with its staging queue and port registers; the crossbar's per-link
                  muxes run along it
================= =========================================================================================================

Macro pins are on one long edge on M4, so macros face their logic and are placed in mirrored pairs around shared pin channels, with room for about five hold buffers per input pin. Each macro keeps a halo of 2 um. The reorder pair of a link is the exception: both macros face east, so the 10 um channel between them carries the pins of the outer macro alone, and a soft blockage keeps cells out of it.

Pins. The east edge carries 16 x 276 = 4,416 signal pins, the west edge 4 x 276 = 1,104 and the north edge about 150. A vault slot is one sixteenth of the core height (about 22.5 um), which holds about 470 tracks on M4 and 350 on M6. The slot's pins are dealt to M4 and M6 in turn and spread evenly over the whole slot, about 3.4 tracks apart on M4 and 2.5 on M6, because a centred group at the least pitch of 2 tracks left more nets than tracks beside it. Link pins stand in their link's slot, the register port at the north-west corner, and clk_core, clk_link and clk_shift in the middle of the west edge. The root muxes of all three functional clocks stand beside clk_shift, so that in mode shift every tree starts from the same point, as it does in function.

Power. Rails on M1 and M2, straps on M5 and M6 (macro grids on M5 over the SRAMs' M4 pins), M7 straps where vias need them, and wide M8 and M9 straps. Signal routing ends on M7. For static IR analysis each macro counts at its specification figure, active every cycle (256x128 3.0 mW, 256x32 1.2 mW, 128x64 1.5 mW, 45.6 mW in all), and the logic adds about 40 mW. Supplies enter from the parent's bumps, modelled as source points on the M9 straps at a 40 um pitch for each net. The static drop limit is 3% on VDD and on VSS.

Clocking
--------

========= ========== ==================================================================
Clock     Period     Setup uncertainty (3%), hold uncertainty 8 ps
========= ========== ==================================================================
clk_core  678 ps     20.34 ps
clk_link  1,000 ps   30 ps
clk_reg   10 ns      300 ps
clk_shift 5 ns       150 ps (mode shift only)
========= ========== ==================================================================

Each functional clock enters through a clock mux at its root that selects clk_shift when test_mode is 1. test_mode is static for a whole test, so the muxes never switch between running clocks. Clock gates are integrated clock gate cells behind sbs_clock_gate, with the test enable on scan_en. Setup is checked at SS (0.63 V, 100 C) with 5% OCV derates on cells and nets, and 10% on the SRAMs, whose views are typical only, so every SRAM figure is an estimate. Hold is checked at SS and FF.

Each root mux is a single OA222x2 cell, which synthesis maps from the select of sbs_clock_mux, with the inverted test_mode on A1 (Y = (A1 + A2)(B1 + B2)(C1 + C2)):

======== ============================ ===================== ====================
Root     Inputs (A1 A2, B1 B2, C1 C2) Function              Cell after the tree
======== ============================ ===================== ====================
clk_core !test_mode clk_shift,        test_mode ? clk_shift OA222x2_ASAP7_75t_SL
         test_mode clk_core,          : clk_core
         clk_shift clk_core
clk_link the same with clk_link       test_mode ? clk_shift OA222x2_ASAP7_75t_SL
                                      : clk_link
clk_reg  the same with clk_reg        test_mode ? clk_shift OA222x2_ASAP7_75t_SL
                                      : clk_reg
======== ============================ ===================== ====================

The cell is fit for a clock root because, with test_mode held by case analysis in each mode and the unused clock held as well, its output follows one clock through one non-inverting stage, and both edges are timed through it. The third term is the consensus of the other two, so the output does not glitch even if test_mode changed while both clocks were high. The tree stage gives it the SLVT threshold and places it beside clk_shift. Synthesis derives the cell from an assignment, so another synthesis run, library or RTL change could map the root differently, and the layout flow takes the first cell behind each clock port that is not a buffer as the root without checking its type. Instantiating the cell in sbs_clock_mux, as sbs_clock_gate does for the clock gate, would fix it. That is an RTL change after the freeze, so it waits for the next RTL release and stays on the open list.

Trees are built per domain from the mux at the root. Insertion delay is at most 380 ps on clk_core and clk_link, and skew within a domain at most 60 ps apart from scheduled offsets. The clk_link and clk_reg trees are matched to the clk_core insertion delay within 60 ps, because in mode shift all three run from clk_shift and the crossings become same-clock paths (design review R10). Every flop is then in the clk_shift domain, so the skew limit also holds across the three trees. A tree that widens that domain gets a buffer ahead of its mux's clk_shift input, which delays it in mode shift alone.

Port budgets. The link ports have 400 ps of the 1,000 ps outside, so the block's input and output registers stand at the pins, with about 570 ps inside less the tree's skew. The vault ports have 340 ps of 678 ps outside, leaving 318 ps after uncertainty, so the vault request port registers and response port registers stand at the east edge and drive or take the pins through at most a buffer. The register port has 5 ns each way of 10 ns.

Scheduled clock offsets are applied after the tree by moving sinks to taps of chosen delay. The SRAM clock pins are taken off the tree before it is built and hung on it at their planned taps. The offset table, with each offset's sinks, reason and planned value at SS, TT and FF, is frozen from the placed trial netlist's paths before the first clock tree.

Test
----

Full scan. Flops are swapped for scan flops after the floorplan and stitched by location after the first global placement. Each chain lies inside one clock domain, holds at most 1,200 flops and never ends on a synchronizer's first stage. The number of chains, SCAN_CHAINS in the package, is fixed at the trial netlist. test_mode is 1 for the whole test and capture is one clk_shift pulse at scan_en 0 (design review R9). The shift mode is timed at 200 MHz at both corners, with test_mode held at 1 and scan_en free.
