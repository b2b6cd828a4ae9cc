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
