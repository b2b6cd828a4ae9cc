Scheduled clock offsets
=======================

The SRAM clock pins are taken off the clock tree before it is built and hung on the clk_core or clk_link tree afterwards at taps of chosen delay. Each offset moves slack between the paths into a group of SRAMs and the paths out of it. The planned values come from the worst placed slack into and out of each group at SS (the placed trial netlist of commit 4eef337 and the flow's SRAM path report): an offset brings the weaker half to 60 ps, the margin kept for the tree and the wires, where the other half can spare it, and otherwise makes the halves equal. The values at TT and FF are 0.74 and 0.57 of the SS value, the ratio of a buffer's delay at those corners to SS, because an offset is made of buffer delay (design review R16). Offsets are measured against the mean clk_core arrival at the registers, and a positive value is late. The layout flow reads the same table (flow/offsets.tcl).

============== ====================================== ======== ======== ======== ==========================================================
Offset         Sinks                                  SS (ps)  TT (ps)  FF (ps)  Reason
============== ====================================== ======== ======== ======== ==========================================================
pointer        clk of the 8 pointer SRAMs             +5       +4       +3       pointer chase: the pick and address mux into the SRAM
                                                                                 against the bank mux back to the head registers
flit           clk of the 8 flit SRAMs                -45      -33      -26      read data from the bank rows through the 8-way mux to the
                                                                                 dequeue lane registers
reorder_read   rclk of the 8 reorder SRAMs            0        0        0        read data to the egress FIFO storage, which has slack
                                                                                 enough without an offset
reorder_write  wclk of the 8 reorder SRAMs            0        0        0        a late clock would cost hold on every write input; setup of
                                                                                 the write port is left to repair
============== ====================================== ======== ======== ======== ==========================================================

The plan's first values (+40 ps on the pointer SRAMs, -60 ps on the flit SRAMs, -40 ps on the reorder read clocks) were set before any path was placed. After the RTL changes of commit 4eef337 the pointer chase's first half has 22.4 ps and its second half 52.7 ps at placement, so the pointer offset is small; the loop registers (head, free-slot and reorder-valid registers) stay at zero offset because every loop has positive slack with ideal clocks.

The taps are hung after the tree by estimate, and hung again on the routed layout from extracted latencies at SS and FF (flow/route_taps.tcl), because repair and routing move them by up to 24 ps. Achieved values are measured by the layout flow's clock report at each corner. Each must lie within 15 ps of its plan.
