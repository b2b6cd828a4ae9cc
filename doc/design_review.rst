Design review
=============

The plan was reviewed before design work by reading concrete cases through it. Each finding below gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their plusargs (for example ``test=latency``). Findings R17 to R20 came from a second reading of the plan, and R21 to R25 from the reading of the functional change of release 1.2 (tails of cut responses).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4-flit packet into an idle vault: the pointer chase spaces dequeues two cycles apart, so data flits reach the port at cycles 10, 12 and 14, beyond the 9-cycle limit.
     - serious
     - The limit applies to the header flit. Data flits follow at a fixed cadence of one every second cycle, stated in the interface.
     - ``test=latency`` checks the header latency and the cadence and prints req_latency_cycles.
   * - R2
     - The dequeue pick waits on the enqueue grant of the same cycle, a path through arbitration, write mask, pick and address mux.
     - serious
     - Arbitration and next-tail allocation in cycle 1, registered; the pick reads a registered write-bank mask.
     - Placed timing at SS of the trial netlist, with the two paths named in the run record.
   * - R3
     - A 2-flit packet into an empty queue whose next tail lands in the bank being written slips its header's pick by a cycle.
     - minor
     - A vault's next tail is never in the bank that it writes in the same cycle.
     - ``test=latency`` with 2-flit packets into empty queues and queues holding one flit.
   * - R4
     - With one staging entry a slot is held 5 cycles, capping a vault at 0.2 flits per cycle against 0.17 of demand.
     - minor
     - STAGING_ENTRIES set within 2 to 5, confirmed by the workload run.
     - ``test=workload``, req_flits_per_cycle at least 2.7.
   * - R5
     - After a core reset a new request reuses tag {0,5} while vault 9 still returns the old {0,5} response.
     - serious
     - Vault controllers are reset with rst_core_n; a response whose tag is not outstanding is dropped and counted.
     - ``test=reset_core`` with the vault models reset alongside; ``test=errors`` with responses for tags not outstanding.
   * - R6
     - A link reset empties the FIFO after a packet's header has locked vault 7; the last flit never comes and vault 7 stays locked.
     - serious
     - The core side finishes a packet that it has started, so the reset takes effect at a packet boundary.
     - ``test=reset_link`` at each phase of a packet's transfer between clocks.
   * - R7
     - A core reset tears packets: ingress passes a later data flit as a packet, egress leaves a response half sent.
     - serious
     - Ingress drops an open packet's tail after the flush; egress completes a partly sent response with an errored last flit.
     - ``test=reset_core`` in mid-packet on ingress and egress, checking every packet at the ports.
   * - R8
     - A core reset alone reverts the vault map, and the next read goes to another vault.
     - serious
     - Register contents are reset only by rst_reg_n, synchronized into clk_core.
     - ``test=reset_core`` checks the map and limits are kept; ``test=reset_reg`` checks their reset values.
   * - R9
     - Capture on functional clocks needs test_mode to toggle around each pattern, switching the root muxes between running clocks.
     - serious
     - test_mode stays 1 for the whole test; capture is one clk_shift pulse; shift constraints hold test_mode and leave scan_en free.
     - Sign-off timing of mode shift; the scan shift simulation with a capture pulse.
   * - R10
     - The clk_reg tree is left out of the shift-mode match, so the register handshake sees about 300 ps of skew in test.
     - minor
     - clk_link and clk_reg trees are matched to clk_core within 60 ps, and the clk_shift domain meets the 60 ps skew limit across all three trees.
     - The own clock check at every corner and mode, with the three trees as one domain in mode shift.
   * - R11
     - A packet without a last flag never completes in the FIFO, so no packet starts and no credit returns.
     - minor
     - A packet ends at 4 flits, the error is counted, and flits up to the next last flag are dropped.
     - ``test=errors`` with a missing last flag.
   * - R12
     - The macros do not fit: a bank row needs 86.9 um plus halos against 85, and four stacked pointer SRAMs need 168 um against 150.
     - serious
     - Strips narrowed; pointer SRAMs in two stacks of a mirrored pair on each side of the column; floorplan redrawn with halos.
     - The floorplan script's placement and picture, and the floorplan check in CI.
   * - R13
     - The pointer SRAM was clocked early on the half of the chase that has time to spare.
     - serious
     - First plan +40 ps (late) on the pointer SRAMs; values set from the trial netlist's two halves.
     - The offset table with both halves' slack from the placed trial netlist.
   * - R14
     - Request cycle 2 cannot close with 170 um of wire from the north link slot plus arbitration.
     - serious
     - The decode output is registered at the central column in cycle 0, so arbitration starts there.
     - Placed timing at SS of the trial netlist.
   * - R15
     - Crossbar arbitration and data mux in one cycle along the east strip take about 702 ps.
     - serious
     - Arbitration in cycle 1 with registered grants, data in cycle 2.
     - Placed timing at SS; ``test=latency`` prints rsp_latency_cycles.
   * - R16
     - One planned value per offset holds at one corner only, because buffer delay at FF is about half that at SS.
     - serious
     - Each offset is planned and measured at SS, TT and FF, within 15 ps; hold repair at FF is sized from the FF values.
     - The offset script at SS, TT and FF in make signoff.
   * - R17
     - A core reset frees every tag while the link layer waits for answers to requests that it sent; the next response is taken for the oldest lost request and all later ones shift.
     - serious
     - Each link keeps its count of accepted, unanswered requests in clk_link and answers each with a single-flit errored response, in order, before any new response.
     - ``test=reset_core``, step with reads A and B of link 0 held at their vaults through a core reset, then read C (run record Review cases).
   * - R18
     - Link credits have no start value: after a link reset alone the link layer may hold 22 credits against a 16-entry FIFO, or none.
     - serious
     - rst_link_n resets the link layer's credit logic too; both senders start at zero; each receiver pulses one credit per free entry once both FIFO halves are ready.
     - ``test=reset_link``, step with a link reset behind 10 flits in the ingress buffer of link 0, 6 request credits and response credits held (run record Review cases).
   * - R19
     - An idle link during a core reset: the flush drops flits up to the next last flag, so the first whole packet after the reset is lost, and packets sent during the reset too.
     - serious
     - Flush once; drop a tail only if a packet was open at the flush; keep later flits for the core.
     - ``test=reset_core``, step with link 0 idle with 16 credits through a core reset, one packet in the reset and one after it (run record Review cases).
   * - R20
     - A 4-flit packet in banks 0, 1, 2, 1: flit 3's write in cycle 5 meets flit 1's read of bank 1, so flit 1 leaves at cycle 11, not 10.
     - minor
     - The next tail also avoids the bank of the previous flit of the same packet.
     - Assertion ``sbs_next_tail_check``, bound into sbs_enqueue in all 12 RTL runs of the simulator (``make sim``), checks both exclusions at every allocation. With the exclusion removed, ``test=workload`` and ``test=backpressure`` reach the 0, 1, 2, 1 case itself and ``test=latency`` only shorter repeats. The ports alone cannot show it (run record Review cases).
   * - R21
     - A vault cuts a response and never sends its tail. If the cut tag were held back until its tail came, every later request of the link would wait, because tags are allocated in ring order.
     - serious
     - The tag is never held. The vault port drops the tail where it arrives, so a tail that never comes stops nothing.
     - ``test=errors``, step R21, R23: 64 more requests on each link after the cut, with each cut tag reused twice (run record Review cases).
   * - R22
     - A link reset while a cut response's tail is still to come. If the reset cleared the port's drop state, the tail would be written as the response of a request that reuses the tag after the reset.
     - serious
     - Only a core reset clears the port's drop state. The crossbar is in clk_core and rst_link_n does not reach it.
     - ``test=errors``, step R22: a link reset with two tails to come, 31 requests and a request on each cut tag, then the tails (run record Review cases).
   * - R23
     - The cutting vault abandons the tail and answers another request. A drop state that ended only at last would take that response as the tail.
     - serious
     - A flit of another tag ends dropping and is taken as usual.
     - ``test=errors``, step R21, R23: each cutting vault's next response, of another tag, must arrive whole (run record Review cases).
   * - R24
     - A tail flit counted twice in RSP_UNEXPECTED, once where it is dropped and once as a flit whose tag is not outstanding, or not at all.
     - minor
     - The port only marks the flit. It crosses the crossbar, loses its valid at the wire register, and the link's reorder buffer counts it once, in the same register bit as a flit whose tag is not outstanding. The cut flit itself is delivered with error and last and is not counted.
     - ``test=errors``, steps R25 and R22, which read RSP_UNEXPECTED against the number of tail flits sent (7 and 3) (run record Review cases).
   * - R25
     - A vault cuts a response and holds its tail while 31 further requests of the link are answered by other vaults, then sends it. Release 1.1 writes the tail as the response of the request that now holds the tag.
     - serious
     - The vault port drops the tail whenever it comes (Interface of the SBS switch, Errors).
     - ``test=errors``, step R25, which fails on release 1.1's RTL and passes on release 1.2's (run record Review cases).
