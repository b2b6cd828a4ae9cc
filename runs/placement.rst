Placement of the trial netlist
==============================

Runs: the flow's synthesis, floorplan and placement (``make synth floorplan place placed-timing``, 8 threads, about 1.5 minutes), timed at SS with the scan flops swapped in, clock gates, 5% derates (10% on the SRAMs), 3% setup uncertainty and ideal clocks. First run at commit 9059da7 (STAGING_ENTRIES 4), then STAGING_ENTRIES 2 from commit 8896072, and the RTL changes of commit 4eef337.

First placement: 136,513 cells (taps included), 24,962 um2, SLVT 12.7%; core 179.01 x 360.18 um at 61.95% utilization. The floorplan check passed all seven targets. clk_core missed by 163.3 ps::

    Startpoint: vault2_rsp_valid (input port clocked by clk_core)
    Endpoint: u_response_xbar.g_port[2].count[1]$_SDFF_PP0_
                      340.0  340.0 v input external delay
        ... 9 gates, 270 um of wire ...
                             778.8   data arrival time

Diagnosis. The vault response port fed its slot bookkeeping directly, so three to five gates stood between the pin and a register placed 270 um inside; the response crossbar's arbitration (13 gates, about 480 ps) and data mux each filled more than a cycle; the vault-shift decode, the lanes into staging and the free-slot search were 12 to 60 ps short.

Fix (commit 4eef337). Pins straight into the port slots with a registered ready, registered next requests in the arbiter, the data mux and wire stage split per half, staging port register loaded only when empty, the flit read address rebuilt from the registered pick, a two-cycle free-slot search, registered grants into the queue count, registered lock candidates, an ingress skid register, a pre-decoded vault shift.

=========== ================================================== ============ ============ =========
Run         Change                                             WNS (ps)     TNS (ps)     Failing
=========== ================================================== ============ ============ =========
baseline    STAGING_ENTRIES 2, before the changes              -150.7       -7,223.7     202
r1          crossbar port at the pins, per-half data mux       -66.0        -316.2       20
r7          exact ready, decoded lane targets, bitmap clear    -16.4        -200.9       34
r10         read cancel from the registered pick               +1.6         0            0
r13         enqueue lock changes registered                    -45.3        -388.3       19
r16         enqueue ready with grant last                      -114.8       -1,066.1     59
r17, final  wire stage west split per half                     -67.2        -2,602.4     73
=========== ================================================== ============ ============ =========

=========================== ============= ==========
Loop                        Baseline (ps) Final (ps)
=========================== ============= ==========
pointer chase, first half   -1.5          22.4
pointer chase, second half  42.3          52.7
slot allocation             -91.7         113.4
reorder valid               12.2          60.0
enqueue                     -3.8          12.9
=========================== ============= ==========

What is open. The target of -34 ps is not met. The worst slack moves by 50 to 100 ps between netlists that differ little, and the final run's worst paths lie in link 1's ingress FIFO, which these changes did not touch: the placer spreads the logic of one unit over 150 to 340 um between endpoints 5 to 30 um apart. The port registers of the vault ports are also placed away from their pins (vault*_rsp_ready, vault*_req_data, up to -31 ps). Both are placement matters (bounds for the port registers at the east edge, grouping of each link's FIFO logic); a first attempt with regions for whole staging and crossbar units made timing worse (-205 and -215 ps) and was removed. No second placement of one netlist was run to measure the spread alone.

Second placement
----------------

Run: ``make synth floorplan place placed-timing FLOW_BUILD=build/flow_r2 FLOW_THREADS=4`` on the RTL of commit 61b987f with the flow of commits b6e9ee0 and fd23ffe (about 2 minutes, synthesis included).

Three changes went in together. The vault pins of each slot are spread over the whole slot instead of a centred group at 2 tracks, both reorder macros of a pair face east so that the channel between them serves one macro, and that channel is kept free of cells with a soft blockage from the floorplan on. A setup repair then runs on the legal placement (``repair_timing -setup`` with a margin of 10 ps, and legalization again), because timing-driven placement alone leaves a few units spread far beyond their endpoints. The repair is ahead of the clock tree, with ideal clocks, so it cannot touch the scheduled offsets.

=================================== ============= ============= ===========
Figure                              r17 (before)  Before repair After repair
=================================== ============= ============= ===========
clk_core worst slack                -67.2 ps      -8.7 ps       +28.5 ps
clk_core failing endpoints          73            3             0
clk_link worst slack                +102.3 ps     n/a           +124.1 ps
cells (taps included)               139,383       n/a           139,200
SLVT share                          6.2%          n/a           6.3%
=================================== ============= ============= ===========

The repair removed 153 buffers, inserted 378 and resized 17 cells. Loops after the repair: pointer chase +42.8 and +55.5 ps, slot allocation +148.1 ps, reorder valid +61.4 ps, enqueue +28.8 ps. The earlier RTL (commit f7426f4) placed on the same flow at +21.4 ps, with -75.3 ps before the repair, so the floorplan change and the repair each carry part of the gain. As before, only one placement of each netlist was run, so the spread between near-identical netlists is not measured.

