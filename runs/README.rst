Runs
====

================== ============================== =========== ============ ========== ========= ========== ====== ============
Run                Stage reached                  Commit      WNS (ps)     TNS (ps)   Hold (ps) Overflow   DRC    Area (um2)
================== ============================== =========== ============ ========== ========= ========== ====== ============
sizing             synthesis, S = 1 to 5          a2da6d4     see record   n/a        n/a       n/a        n/a    33,842-37,227
workload           bench, workload run            d24a1e9     n/a          n/a        n/a       n/a        n/a    n/a
placement          placement, SS, ideal clocks    4eef337     -67.2        -2,602     n/a       n/a        n/a    24,962 (first)
mutants            bench, mutants and coverage    ea7d73d     n/a          n/a        n/a       n/a        n/a    n/a
clock_route        detailed route, not clean      1abc76b     -70.3 (grt)  n/a        +5.0 (FF) 3 edges    3,093  see record
================== ============================== =========== ============ ========== ========= ========== ====== ============

Records: Sizing (sizing.rst), Workload throughput (workload.rst), Placement of the trial netlist (placement.rst), Mutants (mutants.rst), Clock trees, routing and finishing (clock_route.rst).
