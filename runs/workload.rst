Workload throughput
===================

Run: the bench's workload run (``test=workload``: four links at full rate, uniform vault addresses, packets of 1 to 4 flits, vaults always ready with a latency of 4 to 12 cycles, responses as long as the requests), in the simulator, seeds 1 to 5, at commit a2da6d4 (before) and d24a1e9 (after).

Before the change the run failed at 2.645 to 2.671 flits per core cycle with STAGING_ENTRIES 4, and 2.583 to 2.611 with 2, against the limit of 2.7 (the link rate is 2.712)::

    error: request throughput 2.585 flits per core cycle, below 2.7
    error: response throughput 2.586 flits per core cycle, below 2.7

Diagnosis. A probe bound into a copy of the RTL followed every request through the block. The link egress idled when the reorder head waited for a response, and the requests that caused those waits had spent 90.2 cycles on average between enqueue and the vault port, against 15.6 for all requests. They sat at the back of deep vault lists: the pick rotated over vaults without regard to depth, so a backlogged vault was served about once every 3.2 cycles like any other. With two staging entries the staging credit loop (a credit used at the pick and free again six cycles later) added a second limit of 0.33 flits per cycle per vault, and the latency run's data-flit cadence failed too.

Fix. Each bank's arbitration starts at the first deep vault (8 flits or more) whose head it holds; staging credits count the port register as well; and a vault whose oldest flit is due to leave may be picked ahead of its credit and cancelled in cycle 4 if the credit did not return.

============ ============== ============== ============== ==============
Seed         S=2 before     S=2 after      S=4 before     S=4 after
============ ============== ============== ============== ==============
1            2.585 / 2.586  2.710 / 2.709  2.671 / 2.672  2.710 / 2.709
2            2.595 / 2.595  2.711 / 2.710  2.663 / 2.662  2.711 / 2.710
3            2.611 / 2.611  2.710 / 2.710  2.671 / 2.672  2.710 / 2.710
4            2.583 / 2.581  2.710 / 2.710  2.645 / 2.647  2.710 / 2.710
5            2.584 / 2.584  2.710 / 2.710  2.648 / 2.649  2.710 / 2.710
============ ============== ============== ============== ==============

Figures are request / response flits per core cycle. After the fix, requests of 100 cycles or more fell from 152 to 4 in the window, and the whole bench passed at both sizes in the simulator. STAGING_ENTRIES 1 gives 2.700 and fails at 2.699 responses. The synthesis estimate of the clock miss moved from 30 to 26 ps; no layout timing was run for this change.
