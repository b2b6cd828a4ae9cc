Runs
====

================== ============================== =========== ============ ========== ========== ========== ====== ============
Run                Stage reached                  Commit      WNS (ps)     TNS (ps)   Hold (ps)  Overflow   DRC    Area (um2)
================== ============================== =========== ============ ========== ========== ========== ====== ============
sizing             synthesis, S = 1 to 5          a2da6d4     see record   n/a        n/a        n/a        n/a    33,842-37,227
workload           bench, workload run            d24a1e9     n/a          n/a        n/a        n/a        n/a    n/a
placement          placement, SS, ideal clocks    4eef337     -67.2        -2,602     n/a        n/a        n/a    24,962 (first)
mutants            bench, mutants and coverage    ea7d73d     n/a          n/a        n/a        n/a        n/a    n/a
clock_route        detailed route, not clean      1abc76b     -70.3 (grt)  n/a        +5.0 (FF)  3 edges    3,093  see record
clock_route r5     GDS, routed clean              3190429     -1.6 (gate)  n/a        +2.5 (FF)  1 edge     0      26,887
clock_route r6     GDS, route with setup repair   cbef548     +4.2 (SS)    0          +2.5 (FF)  1 edge     0      26,888
clock_route r8     GDS, after sign-off fixes      b45e0ca     -2.4 (SS)    n/a        +6.7 (FF)  3 edges    0      26,613
clock_route r9     GDS, setup-aware hold repair   a9e6098     -1.1 (SS)    n/a        +6.7 (FF)  3 edges    0      26,614
clock_route r11    GDS, SRAM taps set after route 32f72f6     -1.1 (SS)    n/a        +6.4 (FF)  3 edges    0      26,617
signoff r5         whole sign-off run, stopped    12011a6     see record   n/a        record     n/a        n/a    n/a
signoff r8         whole sign-off run             c119462     -0.7 (SS)    -0.7       record     n/a        record n/a
signoff r9         whole sign-off run, partial    a9e6098     pass         n/a        pass       n/a        open   n/a
signoff r11        three runs on one layout       32f72f6     +2.8 (SS)    n/a        +6.5 (FF)  n/a        pass   n/a
signoff r11b       whole run, FAIL (audit time)   8a87b33     +2.8 (SS)    n/a        +6.5 (FF)  n/a        pass   26,617
clock_route t2     GDS, trial fronts and leaves   draft       -0.0 (SS)    n/a        +14.5 (FF) 4 edges    0      27,237
clock_route t6     GDS, trial CLOCK_FRONTS = 1    d94cf52     -0.5 (SS)    n/a        +11.3 (FF) 4 edges    0      27,240
clock_route t7     GDS, trial CLOCK_FRONTS = 1    e3c1f1b     +0.7 (SS)    n/a        +12.7 (FF) 7 edges    0      27,242
clock_route r12    GDS, default trees             a40b43e     +0.6 (SS)    n/a        +6.2 (FF)  3 edges    0      26,723
clock_route r13    GDS, port register window      16f1008     +4.8 (gate)  n/a        +3.5 gate  3 edges    0      26,723
signoff r12        whole run, FAIL (port skew)    9af427e     +3.1 (SS)    n/a        +0.9 (FF)  n/a        pass   26,723
signoff r13        whole run, SIGNOFF OPEN        16f1008     +2.9 (SS)    n/a        +0.9 (FF)  n/a        pass   26,723
handoff r12        views written and read back    57f9369     +0.6 (SS)    n/a        see record n/a        n/a    n/a
handoff r13        views written and read back    16f1008     +0.6 (SS)    n/a        see record n/a        n/a    n/a
clock_route r14    GDS, routed hold margin 7 ps   7e57d87     +4.8 (gate)  n/a        +9.0 gate  3 edges    0      26,726
handoff r14        views written and read back    7e57d87     +0.6 (SS)    n/a        see record n/a        n/a    n/a
signoff rel 1.0    --release run, FAIL (mutants)  af61aaf     +2.9 (SS)    n/a        +0.9 (FF)  n/a        pass   26,723
signoff r14        --release run, FAIL (mutants)  fcd15d4     +2.9 (SS)    n/a        +5.9 (FF)  n/a        pass   26,726
eco b1 to b7       ECO trials, see record         draft       see record   n/a        see record n/a        0      n/a
eco e1 (b8)        ECO, GDS, trial sign-off       3bbce35     +1.9 (SS)    n/a        +5.8 (FF)  n/a        0      27,025
handoff e1         views written and read back    a453edd     -2.0 (views) n/a        +6.7 (FF)  n/a        n/a    n/a
eco e2             ECO with clk_shift step, GDS   cef2fa5     +0.7 (gate)  n/a        +7.3 gate  n/a        0      27,025
signoff e2         --release run, FAIL (goal)     cef2fa5     +1.9 (SS)    n/a        +5.8 (FF)  n/a        pass   27,025
handoff e2         views written and read back    cef2fa5     -2.0 (views) n/a        +6.9 (FF)  n/a        n/a    n/a
================== ============================== =========== ============ ========== ========== ========== ====== ============

Records: Sizing (sizing.rst), Workload throughput (workload.rst), Placement of the trial netlist (placement.rst), Mutants (mutants.rst), Review cases R17 to R25 (review_cases.rst), Clock trees, routing and finishing (clock_route.rst), Sign-off (signoff.rst), Hand-off views of r12, r13, r14 and e1 (handoff.rst), Functional ECO of release 1.2 (eco.rst).
