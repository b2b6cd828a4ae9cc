Sizing: first synthesis and STAGING_ENTRIES
===========================================

Run: synthesis at 678 ps, SS corner, of the RTL at commit a2da6d4 with STAGING_ENTRIES set to each value from 1 to 5 (the synthesis script of the flow, 8 threads). The figures are the synthesis tool's own summary lines.

================ ========= =========== ============= ===================================
STAGING_ENTRIES  Cells     Registers   Area (um2)    Estimated clk_core miss (ideal clock)
================ ========= =========== ============= ===================================
1                106,036   36,457      33,842        85 ps
2                110,405   38,665      34,675        151 ps
3                112,991   40,889      35,489        92 ps
4                118,605   43,217      36,427        25 ps
5                121,261   45,321      37,227        87 ps
================ ========= =========== ============= ===================================

Every value gives more than the plan's estimate of 86,000 placed cells. The plan assumed about 32,000 flops. The RTL has more, mainly in the link FIFOs (4 x (16 + 8) entries of about 130 bits), the crossbar's three-entry vault response port buffers and the staging queues. A step of STAGING_ENTRIES costs about 2,300 cells.

Decision: STAGING_ENTRIES = 2, the nearest value to 86,000 within the accepted range of 2 to 5. The workload run confirms the throughput at that value after the scheduler change recorded in Workload throughput (2.710 request and response flits per core cycle over five seeds). With S = 2 the synthesized netlist also stays near the sign-off command's one-level capacity on this machine (about 110,000 cells).

The estimated clock misses vary from run to run by tens of picoseconds on unchanged logic and were not used to choose the value.
