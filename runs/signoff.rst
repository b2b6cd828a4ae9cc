Sign-off
========

The sign-off command is run whole on a routed layout (``signoff run signoff/sbs.toml -D build=BUILD -j 2 --out OUT``), from a checkout without the specification's lock folder, so the lock check passes or reads N/A there and is run in CI. Two jobs at a time keep a run within the machine's memory beside a layout run.

First run, r5
-------------

Layout of run r5 (runs/clock_route.rst, RTL of commit 61b987f, flow of commit 3190429), configuration of commit 12011a6. The run was stopped after 100 minutes, once the layout run r8 that answers its findings had finished and a second sign-off run needed the memory. Its routing, drc, gatesim and mutant groups had not reported by then; they are judged in the second run.

============ ========== ===================================================================================
Group        Verdict    Figures and findings
============ ========== ===================================================================================
size         pass       2 of 2
placement    pass       4 of 4
structure    pass       7 of 7, with 20 constant outputs and 52 unread inputs listed under [[allow]]
design       pass       14 of 14
equiv        pass       6 of 6, compared with scan_en and test_mode at 0 and the scan outputs left out
grid         pass       7 of 7
crossings    fail       10 of 11
power        pass       5 of 5, 277 mW in the block
lvs          pass       7 of 7, metal and vias traced to the cells' pins (no device extraction for ASAP7)
ir           fail       0 of 2, 6.00% on VDD and 7.02% on VSS against 3%
electrical   fail       12 of 13
parasitics   pass       3 of 3
macros       pass       15 of 15
slack        pass       36 of 36, setup and hold in both modes at the slow and fast corners
corners      pass       11 of 11
rtl          pass       6 of 6
bench        pass       18 of 18
coverage     pass       3 of 3
============ ========== ===================================================================================

Findings and fixes::

    FAIL  crossings    10 of 11 items passed
            fail qualified/g_link[*].u_link.u_ingress.u_fifo.g_entry[*].value: scan_out[31] takes
            g_link[*].u_link.u_ingress.u_fifo.g_entry[*].value with no select, enable or clock gate that
            follows from a listed synchroniser out of clk_link
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.999 % (at most 3), 42 mV at g_link[3].u_link.u_reorder.u_sram_low.u_macro
            fail drop/VSS: 7.0234 % (at most 3), 49.2 mV at g_link[3].u_link.u_reorder.u_sram_low.u_macro
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_shift, scan_in[39]

* Crossings. Chain 31 ends on an ingress FIFO word, and its scan output is timed against clk_core in mode func, so the check took that path for one of the FIFO's qualified crossings. The qualified entries now name their destinations inside their own unit, and the scan outputs stay under the entry for the scan ports (commit 600eb6c).
* Port buffers. Case analysis holds clk_shift in mode func, so the flow's port buffering passed it by and the pin drove the three root muxes directly. scan_in[39] had lost its buffer to a timing repair, which may remove a buffer it has not been told to keep. clk_shift now gets a buffer at its pin before the tree, and the scan port buffers are kept (commits 600eb6c and b45e0ca).
* Static drop. The average drop was already 21.7 mV (3.1%), and even the cells nearest a feed point dropped 10.9 mV, so the drop begins at the feed points and the upper grid rather than at one macro. The block draws 277 mW, about 4 W/mm2, where the plan assumed 86 mW. A bump was one point on one M9 strap. Each bump now feeds the M9 strap of its net under its 16 um pad at nine points 2 um apart, and the M8 and M9 straps, which carry no signals, stand at half their pitch (commit b45e0ca, feed points of commit c119462).

The power figure comes from the command's own activity run of the bench, with every macro at its specification figure (45.6 mW together).

Second run, r8
--------------

Layout of run r8 (flow of commit b45e0ca), configuration and feed points of commit c119462. The run was killed by the kernel for want of memory after 72 minutes (the command held 11.7 GB, with a second sign-off run and a CI run beside it), so its drc, routing, gatesim, mutant and goal groups did not report. Every group that did report passed but one:

============ ========== ===================================================================================
Group        Verdict    Figures and findings
============ ========== ===================================================================================
crossings    pass       11 of 11
electrical   pass       13 of 13; clk_shift and every scan input now meet a buffer
ir           pass       2 of 2, 2.03% on VDD and 2.48% on VSS (worst 14.2 and 17.4 mV, average 3.3 and 3.7 mV)
slack        fail       35 of 36
others       pass       size, structure, design, placement, equiv, grid, lvs, rtl, parasitics, corners,
                        macros, power, bench, coverage
============ ========== ===================================================================================

::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.000714 ns (at least 0), vault8_rsp_data[111] to
            u_response_xbar.g_port[8].g_slot[1].value[111]$_DFF_P_/D; 1 of 88065 endpoints miss,
            by 0.000714 ns in all

The drop fell from 6.0% and 7.0% to 2.0% and 2.5%, with the average from 21.7 to 3.3 mV, once the feed points covered each pad and M8 and M9 had twice the straps. The setup miss is the last of a group of vault response inputs into the crossbar port slots, whose input budget of 340 ps leaves the rest of the 678 ps period, less setup, uncertainty and the early clock of the capturing flops, for the wire and buffers inside the block; the routed hold repair had given back the setup margin there. Commit a9e6098 keeps the margin through hold repair (run r9, runs/clock_route.rst).

Third run, r9
-------------

Layout of run r9 (flow of commit a9e6098, routed ECO with the setup margin kept through hold repair), configuration of commit c119462. The run is recorded here as it stood after 130 minutes, when the work of this pass had to be handed in: its drc, mutant and goal groups were still running and have no verdict here, so the run has no final verdict either. Every group that reported passed:

============ ========== ===================================================================================
Group        Verdict    Figures and findings
============ ========== ===================================================================================
slack        pass       36 of 36, setup and hold in both modes at the slow and fast corners
electrical   pass       13 of 13
crossings    pass       11 of 11
ir           pass       2 of 2, 2.03% on VDD and 2.48% on VSS
gatesim      pass       24 of 24, the bench on the final netlist
routing      pass       6 of 6
lvs          pass       7 of 7, metal and vias traced to the cells' pins (no device extraction for ASAP7)
others       pass       lock (N/A here), size, design, structure, placement, equiv, grid, rtl, parasitics,
                        corners, macros, power, bench, coverage
drc          pass       3 of 3 after 10,878 s, on 141 of the die's 703 windows
mutants      not judged still running; 25 of 30 general at commit 3190429 with the same bench and RTL
goals        not judged still running
============ ========== ===================================================================================

Not signed off. The run went on after it was first recorded, and its drc group passed at 10,878 s, the first drc verdict on a layout of this design. The session ended before the mutant and goal groups reported, so the run has no final verdict. The mutant group was expected to stay below its bar (signoff/pending), which leaves the verdict at best SIGNOFF OPEN. The own checks of make signoff fail on clk_core insertion, skew and the SRAM offsets of this layout, as signoff/pending lists.

Fourth run, r11
---------------

Layout of run r11 (route stage of commit 32f72f6, with the SRAM clock taps set again on the routed layout), bench of commit de5c7be with the directed steps for review cases R17 to R19, configuration of commit c119462. The whole run was started with ``signoff run signoff/sbs.toml -D build=build/flow_r11 -j 3 --out build/signoff-r11``. Its drc and mutant groups run last and were far behind the rest at this point, so they were also run on the same layout and tree in a run of their own (``--only drc,mutants,goals -j 6 --out build/signoff-r11-rest``). The goal group reads the bench's figures and can't be judged in a run without the bench group (it reported ERROR there, "this run measured no figure"), so it was run with the bench group (``--only bench,goals --out build/signoff-r11-goals``).

============ ========== ===================================================================================
Group        Verdict    Figures and findings
============ ========== ===================================================================================
slack        pass       36 of 36, worst setup +2.8 ps (func, SS), worst hold +6.5 ps (func, FF), +7.0 ps
                        (shift, FF)
electrical   pass       13 of 13
crossings    pass       11 of 11
ir           pass       2 of 2, worst drop 14.2 mV on VDD and 17.4 mV on VSS (2.03% and 2.48%)
gatesim      pass       24 of 24, the bench on the final netlist
routing      pass       6 of 6
lvs          pass       7 of 7, metal and vias traced to the cells' pins (no device extraction for ASAP7)
bench        pass       18 of 18, with the new directed reset steps
drc          pass       3 of 3, on 141 of the die's 703 windows (run of its own, 1,443 s)
mutants      open       25 of 30 general (bar 26), 17 of 20 control (bar 14), as signoff/pending lists
goals        pass       4 of 4, 2.712 and 2.709 flits per cycle, latency 9 and 8 cycles
others       pass       lock, size, design, structure, placement, equiv, grid, rtl, parasitics, corners,
                        macros, power, coverage
audit        not judged sdc, constrained, exceptions, clocks, levels, faults and record. The timing audit on
                        the routed layout was at about port 350 of 5,692 after 110 minutes when the record
                        was written, and it had not ended on r9 either
============ ========== ===================================================================================

In the whole run, drc passed at 6,807 s and mutants reported OPEN at 7,393 s with the same figures as the runs of their own. The groups that read the command's timing audit of the SDC (sdc, constrained, exceptions, and the clocks, levels, faults and record groups that report after it) have no verdict on the routed layout. The audit walks the ports one at a time in a single thread, about 33 ports a minute on this layout. A run of only clocks, levels, faults and record was started as well and had not reported after 15 minutes. The sdc, constrained and exceptions groups pass on the placed layout in the early run that CI makes (commit 32f72f6).

::

    OPEN  mutants      1 of 2 items passed, 1334 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1443 s
            note: the deck ran on 141 of the die's 703 windows; --seed draws others
            note: 134894 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_req_flits_per_cycle=2.712 bench_rsp_flits_per_cycle=2.709 bench_req_latency_cycles=9 bench_rsp_latency_cycles=8

Not signed off. Every group that was judged passed, except mutants, which is on the open list, so r11 can reach SIGNOFF OPEN at best. No single run has yet reached its verdict line, because the audit groups were still running, and drc, mutants and goals were judged in runs of their own on the same layout and tree. The drc deck was run on a fifth of the die's windows, as the command draws them, and the markers of 14 rules that stock blocks also break were left unjudged by the command. The mutant survivors are the five of the earlier record (runs/mutants.rst), and the new reset steps catch none of them. The own checks of make signoff pass on r11 except clk_core insertion (408.0 ps at SS, limit 380) and skew (63.3 ps, limit 60), which signoff/pending lists.

Fifth run, r11, whole
---------------------

The same layout r11, bench and RTL as the fourth run, configuration of commit 8a87b33 (patience = 3), started with ``signoff run signoff/sbs.toml -D build=build/flow_r11 -j 4 --record --out build/signoff-r11b`` and run to its verdict line in 12,795 s. Trial layouts and a CI build ran beside it for part of the time (runs/clock_route.rst, "Fronts of the trees and late leaves").

::

    ERROR sdc          0 of 1 items passed, 12795 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 12795 s
    ERROR constrained  0 of 1 items passed, 12795 s
    ERROR clocks       0 of 1 items passed, 12795 s
            (each with the same error line)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sbs (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ ========== ===================================================================================
Group        Verdict    Figures and findings
============ ========== ===================================================================================
slack        pass       36 of 36, worst setup +2.8 ps (func, SS, vault9_rsp_data[76] into a crossbar slot),
                        worst hold +6.5 ps (func, FF)
ir           pass       2 of 2, 14.2 mV on VDD (2.03%), 17.4 mV on VSS (2.48%)
drc          pass       3 of 3 at 6,164 s, 141 of the die's 703 windows
mutants      open       25 of 30 general, 17 of 20 control, as signoff/pending lists
goals        pass       4 of 4, 2.712 and 2.709 flits per cycle, latency 9 and 8 cycles
passed       pass       lock, size, placement, design, structure, grid, bench (18 of 18), crossings, equiv,
                        coverage, lvs, macros, rtl, parasitics, electrical, corners, power, routing, gatesim
sdc,         error      the timing audit of mode func at SS did not end within 180 minutes; that of mode
constrained,            shift at SS ended
exceptions,
clocks
============ ========== ===================================================================================

Not signed off: SIGNOFF FAIL. The four groups that read the timing audit failed because its session for mode func at SS ran past the time-out, which counts as a failure. The audit traces every one of 5,575 ports from and to the registers, first without the SDC's exceptions and then with them, in a single thread. Its output file held 5,575 ports of the first pass and 5,388 of the second when it was stopped, so it needed a few more minutes. The first pass went at about 75 ports a minute and the second at about 52, while trial layouts and a CI build ran beside it. The configuration now has patience = 5 (300 minutes). Every other group that judges the layout passed, and mutants is open as listed. So r11 has no whole run with a verdict other than FAIL yet, and the audit groups have still not been judged on a routed layout. They pass on the placed layout in the early run that CI makes.

The run was made with --record, so it wrote its 13 main figures to runs/signoff.csv, the file that the record group compares later runs with. The command writes that file; it is committed as written. The own checks of make signoff on r11 fail where signoff/pending says: clk_core insertion and skew, and, since the match check was added, the clk_reg tree's match to clk_core in mode shift.

Sixth run, r12, whole
---------------------

Layout r12 built again from a clean clone of commit 9af427e (RTL of 61b987f; the flow's files are those of a40b43e, and the rebuilt layout has the same 158,327 cells, the same 3 global-route edges one track into the reserve and no router violation), configuration of the same commit (patience = 5). ``make signoff`` ran the sign-off command (``signoff run signoff/sbs.toml -D build=build/flow -j 4 --out build/flow/signoff``) with nothing else on the machine, and it reached its verdict line in 7,710 s. The timing audit went at about 117 ports a minute in its first pass and 85 in its second, and ended in about 110 minutes.

::

    PASS  slack        36 of 36 items passed, 1052 s
    PASS  ir           2 of 2 items passed, 2008 s
    PASS  drc          3 of 3 items passed, 3937 s
            note: the deck ran on 141 of the die's 703 windows; --seed draws others
            note: 135271 markers lie in 14 rules that stock blocks break too, and are not judged
    OPEN  mutants      1 of 2 items passed, 4423 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  exceptions   3 of 3 items passed, 7706 s
    FAIL  clocks       15 of 16 items passed, 7708 s
            fail port_skew/func/SS/clk_core: 0.035256 ns (at most 0.0339),
            g_vault[6].u_staging.credit_return$_SDFF_PP0_/CLK at 0.3456, mean 0.3103; 1 of 8768 port registers over
    PASS  constrained  19 of 19 items passed, 7708 s
    PASS  sdc          25 of 25 items passed, 7710 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
            exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL sbs (not signed off): 26 passed; failed: clocks, record; open: mutants; not applicable: frozen,
    antenna, rebuilt, levels, faults

============ ========== ===================================================================================
Group        Verdict    Figures and findings
============ ========== ===================================================================================
slack        pass       36 of 36; worst setup +3.1 ps (func, SS, vault3_rsp_data[57] into a crossbar slot),
                        worst hold +5.5 ps (func, FF, vault3_rsp_data[76] into a crossbar slot) and +0.9 ps
                        (shift, FF, an ingress FIFO word into its skid register in g_link[2]); shift TT +2.4 ps
ir           pass       2 of 2, 14.6 mV on VDD (2.08%) and 17.4 mV on VSS (2.48%)
power        pass       5 of 5, 275.2 mW in the block, 180.8 mW of it in the SRAMs' stated figures
drc          pass       3 of 3, 141 of the die's 703 windows
mutants      open       25 of 30 general, 17 of 20 control, as signoff/pending lists
goals        pass       6 of 6, 2.712 and 2.709 flits per cycle, latency 9 and 8 cycles
sdc,         pass       25, 19 and 3 items: the first judgement of the timing audit on a routed layout;
constrained,            224,953 timed endpoints, 17 exceptions over 4,190 endpoints
exceptions
clocks       fail       15 of 16: one port register of clk_core, 35.3 ps after the mean of the 8,768 port
                        registers at SS (limit 33.9 ps, 5% of the period); 32.8 ps at TT and 31.3 ps at FF,
                        within. clk_link 4.0 ps, clk_reg 1.0 ps, clock slew 30.1 ps against 60
record       fail       14 of 15: the figures of the timing audit are not in runs/signoff.csv, which run r11b
                        wrote when its audit timed out; every recorded figure is within its tolerance
passed       pass       lock, size, placement, structure, design, grid, crossings, equiv, lvs, rtl, coverage,
                        electrical, parasitics, corners, bench (18 of 18), macros, gatesim (24 of 24), routing
============ ========== ===================================================================================

Not signed off: SIGNOFF FAIL. The audit groups have their first verdict on a routed layout, and pass. The clocks group fails on one register, g_vault[6].u_staging.credit_return, whose D comes from the port vault6_req_ready. The placer put it among the central queue logic, and the leaf that clocks it there arrives 26 ps after the leaf of the rest of its staging unit, so it is 1.4 ps outside the port skew's window at SS. The own clock checks judge insertion and skew of all registers (55.7 ps against 60) and so could not see a window for the port registers alone. The record group fails because runs/signoff.csv holds the 13 figures of run r11b, whose audit did not end; a run with --record writes the four that are missing.

Against r11b, setup at SS rose from +2.8 to +3.1 ps and hold in mode func at FF fell from +6.5 to +5.5 ps; hold in mode shift at FF, which r11b did not give as a figure of its own, is +0.9 ps. The routed hold repair aims at 0.5 ps of margin, so this is as the flow intends, but it leaves less than the 4 to 6 ps that a parent's flat timing may take from a block's hold (Integration of the SBS switch lists it). The own checks of make signoff (make signoff-checks, scan-sim, reset-xsim) ran after the command and passed, with the figures of runs/clock_route.rst for r12.

Seventh run, r13, whole: SIGNOFF OPEN
-------------------------------------

Layout r13 (runs/clock_route.rst, "Port registers within the port skew's window"), configuration of commit 16f1008. The checkout was a clean clone of 16f1008. Its build folder was seeded with the build of r13, which the same scripts had made in another checkout from the tree stage onward on r12's synthesis, floorplan and placement, and the tracked files were dated before it, so ``make -n signoff`` showed no stage of the flow. ``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command (``signoff run signoff/sbs.toml -D build=build/flow -j 4 --record --out build/flow/signoff``), which reached its verdict line in 6,697 s, and then the own checks and the scan and reset simulations. The hand-off views, the offset table and the bad cases of the simulations were made from a copy of the layout at low priority beside the run's first hour (runs/handoff.rst); the timing audit ran alone after that, at about 123 ports a minute in its second pass.

::

    PASS  slack        36 of 36 items passed, 866 s
    PASS  ir           2 of 2 items passed, 1593 s
    PASS  drc          3 of 3 items passed, 3445 s
    OPEN  mutants      1 of 2 items passed, 3880 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  exceptions   3 of 3 items passed, 6694 s
    PASS  clocks       16 of 16 items passed, 6695 s
    PASS  constrained  19 of 19 items passed, 6695 s
    PASS  sdc          25 of 25 items passed, 6697 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sbs (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

============ ========== ===================================================================================
Group        Verdict    Figures and findings
============ ========== ===================================================================================
clocks       pass       16 of 16. Port skew of clk_core 20.4 ps at SS (g_vault[2].u_staging.credit_return),
                        17.9 ps at TT and 18.8 ps at FF, against 33.9; it was 35.3, 32.8 and 31.3 ps on r12.
                        clk_link 5.7 ps, clk_reg 1.6 ps, clk_shift 40.0 ps against 250, clock slew 30.1 ps
slack        pass       36 of 36; worst setup +2.9 ps (func, SS, vault3_rsp_data[57] into a crossbar slot),
                        worst hold +5.5 ps (func, FF) and +0.9 ps (shift, FF, an ingress FIFO word into its
                        skid register in g_link[2]); shift TT +3.0 ps
sdc,         pass       25, 19 and 3 items; 224,953 timed endpoints, 17 exceptions over 4,190 endpoints
constrained,
exceptions
ir           pass       2 of 2, 14.6 mV on VDD (2.08%) and 17.4 mV on VSS (2.48%)
power        pass       5 of 5, 275.2 mW at TT
drc          pass       3 of 3, 141 of the die's 703 windows; 135,269 markers of 14 rules that stock blocks
                        break too, not judged
mutants      open       25 of 30 general, 17 of 20 control, as signoff/pending lists
goals        pass       6 of 6, 2.712 and 2.709 flits per cycle, latency 9 and 8 cycles
record       n/a        the run wrote its 17 figures to runs/signoff.csv, which later runs compare with
passed       pass       lock, size, placement, structure, design, grid, crossings, equiv, lvs, rtl, coverage,
                        electrical, parasitics, corners, bench (18 of 18), macros, gatesim (24 of 24), routing
============ ========== ===================================================================================

Not signed off: SIGNOFF OPEN, with mutants the only open item, as signoff/pending lists it. This is the first whole run of the design that reaches a verdict other than FAIL. Against r12 the port skew of clk_core fell from 35.3 to 20.4 ps at SS, setup at SS from +3.1 to +2.9 ps, and every other figure stayed. The own checks of make signoff passed on r13 with r12's figures: insertion 369.1 ps (func) and 371.6 ps (shift) at SS, skew 55.7 ps, clk_reg 16.6 ps late in mode func and 32.2 ps early in mode shift at FF, clk_link within 14.3 ps, every offset within 12.5 ps of plan, hold buffers 4.41%, SLVT 7.52%, utilization 61.96% at the start and 66.52% routed; the scan shift and reset simulations passed. The runs/signoff.csv of this run is committed as the command wrote it.

Eighth run, release 1.0, --release: SIGNOFF FAIL on mutants
-----------------------------------------------------------

Release 1.0 is layout r13 with the flow of commit 16f1008. Its record, runs/signoff.csv as the seventh run wrote it, was committed after that commit, so the release run was made on a clean clone of commit af61aaf, which holds the same flow, constraints, RTL and configuration as 16f1008 and adds the record and documents. A first release run on a clean clone of 16f1008 was stopped after 13 minutes, before any verdict: at that commit runs/signoff.csv is still r11's record, which lacks the four audit figures whose absence failed the record group of the run on r12. The build folder was a copy of the seventh run's, with the tracked files dated before it, so no stage was run again. ``make signoff SIGNOFF_FLAGS=--release`` ran ``signoff run signoff/sbs.toml -D build=build/flow -j 4 --release --out build/flow/signoff``, which reached its verdict in 7,740 s, and then the own checks and the scan and reset simulations, which passed with the figures of the seventh run. The run shared the machine with the route, checks, hand-off views and CI run of layout r14 and, in its second hour, with the whole run on r14, so its audit was slower than the seventh run's.

::

    FAIL  mutants      1 of 2 items passed, 4617 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); [open: 25 of 30
            general mutants caught (83%, bar 85%); ...]
    PASS  exceptions   3 of 3 items passed, 7736 s
    PASS  clocks       16 of 16 items passed, 7737 s
    PASS  constrained  19 of 19 items passed, 7738 s
    PASS  sdc          25 of 25 items passed, 7740 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL sbs (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt,
    levels, faults

The release bars fail on the one open row of signoff/pending, the mutant score of the general draw (25 of 30 against 26, Mutants); a release takes an open row as a failure, where the seventh run gave SIGNOFF OPEN on the same row. Every other group passed, and the record group found all 19 of its figures within 2% of the seventh run's record. The figures are the seventh run's: setup +2.9 ps (func, SS), hold +5.5 ps (func, FF) and +0.9 ps (shift, FF), 275.2 mW at TT, 2.48% of static drop on VSS, port skew of clk_core 20.4 ps at SS against 33.9 (40.0 ps on clk_shift against 250), 224,953 timed endpoints. The same eight mutants survive (five general, three control). Release 1.0 is therefore not signed off.

Ninth run, r14, release 1.1: SIGNOFF FAIL on mutants
----------------------------------------------------

Layout r14 (runs/clock_route.rst, "Routed hold margin"), configuration of commit fcd15d4, which holds the flow of commit 7e57d87. The checkout was a clean clone of fcd15d4. Its build folder was a copy of the r14 build, which the same scripts had made in another checkout, and the tracked files were dated before it, so ``make -n signoff`` showed no stage of the flow; the CI run on a clean clone of the same commit rebuilt the block from scratch and gave the same final netlist. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3`` ran ``signoff run signoff/sbs.toml -D build=build/flow -j 3 --release --out build/flow/signoff``, which reached its verdict line in 14,795 s, and then the own checks and the scan and reset simulations. Three jobs at a time, against four in the other whole runs, kept the run within the memory that the release run of release 1.0 left beside it for its first 73 minutes. In this run the command ran the two audits one after the other (mode func from about 38 minutes into the run, mode shift from about 146 minutes), where the runs with four jobs ran them side by side, so it took about twice as long as the seventh run.

::

    FAIL  mutants      1 of 2 items passed, 4540 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); [open: 25 of 30
            general mutants caught (83%, bar 85%); ...]
    PASS  exceptions   3 of 3 items passed, 14791 s
    PASS  clocks       16 of 16 items passed, 14793 s
    PASS  constrained  19 of 19 items passed, 14793 s
    PASS  sdc          25 of 25 items passed, 14795 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL sbs (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt,
    levels, faults

============ ========== ===================================================================================
Group        Verdict    Figures and findings
============ ========== ===================================================================================
clocks       pass       16 of 16. Port skew of clk_core 20.4 ps at SS, 17.9 ps at TT and 18.8 ps at FF against
                        33.9, clk_link 5.7 ps, clk_shift 40.0 ps against 250, clock slew 30.1 ps, as on r13
slack        pass       36 of 36; worst setup +2.9 ps (func, SS, vault3_rsp_data[57] into a crossbar slot);
                        worst hold +5.9 ps at FF in both modes (raddr_in[5] of g_link[3]'s low reorder SRAM),
                        +17.5 ps at TT and +24.2 ps at SS in mode shift
sdc,         pass       25, 19 and 3 items; 224,953 timed endpoints, 17 exceptions over 4,190 endpoints
constrained,
exceptions
ir           pass       2 of 2, 14.6 mV on VDD (2.08%) and 17.4 mV on VSS (2.48%)
power        pass       5 of 5, 275.2 mW at TT
drc          pass       3 of 3, 141 of the die's 703 windows; 135,267 markers of 14 rules that stock blocks
                        break too, not judged
mutants      fail       25 of 30 general, 17 of 20 control, as signoff/pending lists; open rows fail a release
goals        pass       6 of 6, 2.712 and 2.709 flits per cycle, latency 9 and 8 cycles
record       pass       19 of 19 figures within 2% of the seventh run's record (runs/signoff.csv)
passed       pass       lock, size, placement, structure, design, grid, crossings, equiv, lvs, rtl, coverage,
                        electrical, parasitics, corners, bench (18 of 18), macros, gatesim (24 of 24), routing
============ ========== ===================================================================================

Not signed off: SIGNOFF FAIL under the release bars, with mutants, the one open row of signoff/pending, the only failure. Against release 1.0 (r13), hold at FF rose from +0.9 ps in mode shift and +5.5 ps in mode func to +5.9 ps in both, hold in mode shift at TT and SS from +3.0 and +5.3 ps to +17.5 and +24.2 ps, and the cell area from 26,723.4 to 26,725.6 um2 (158,362 cells); setup, power, drop, port skew and the audit's counts stayed. The own checks of make signoff passed on r14 with the figures of runs/clock_route.rst, "Routed hold margin": insertion 369.1 ps (func) and 371.6 ps (shift) at SS, skew 55.7 ps, clk_reg 16.6 ps late in mode func and 32.2 ps early in mode shift at FF, every offset within 12.5 ps of plan, hold buffers 4.42%, SLVT 7.52%, utilization 61.96% at the start and 66.52% routed; the scan shift and reset simulations passed. The run was made without --record, so runs/signoff.csv stays the seventh run's record.

Tenth run, e1, release 1.2: SIGNOFF FAIL on the ECO's goal and the record
--------------------------------------------------------------------------

Layout e1, the ECO of release 1.2 on r14 (runs/eco.rst), configuration signoff/sbs_eco.toml of commit a453edd. The checkout was a clean clone made at commit 3bbce35, whose ``make final`` built the base from scratch in 17 minutes, with a final DEF and netlist byte for byte r14's (MD5 a140a00f… and 3b8648ed…). It was then brought to a453edd, which changes no input of the base, so the content stamps kept the base. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` built the ECO and ran the command and the own checks, in 6,765 s in all.

::

    PASS  frozen       7 of 7 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  bench        18 of 18 items passed, 645 s
    PASS  slack        36 of 36 items passed, 818 s
    PASS  mutants      2 of 2 items passed, 3954 s
    PASS  sdc          25 of 25 items passed, 6405 s
    FAIL  goals        10 of 11 items passed, 0 s
            fail nets_rerouted: 9719 (at most 4000) [open: 9,719 nets of the ECO layout routed again, ...]
    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 1.8809e+06, recorded as 1.8075e+06 (within 3.62e+04)
    SIGNOFF FAIL sbs (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt,
    levels, faults

============ ========== ===================================================================================
Group        Verdict    Figures and findings
============ ========== ===================================================================================
frozen       pass       7 of 7; ports, pins, pin order, outline and placement unchanged, the clock tree with
                        the 188 new flops and 20 leaf buffers as its named exceptions; 2,468 cells added, 0
                        removed, resized or moved, 9,719 nets rerouted
equiv, rtl   pass       the ECO netlist against the resynthesized changed RTL, and against the RTL
bench,       pass       18 of 18 with the steps of R21 to R25; gate simulation 24 of 24; lines 99.8%,
gatesim,                branches 99.3%; mutants 26 of 30 general (bar 26) and 17 of 20 control
coverage,
mutants
slack        pass       36 of 36; worst setup +1.9 ps (func, SS, a vault response input into a port slot);
                        worst hold +5.8 ps at FF in both modes
clocks       pass       16 of 16; port skew of clk_core 30.1 ps at SS (limit 33.9, r14 20.4), at
                        u_response_xbar.g_port[5].arrived, whose leaf shares its parent net with a new leaf
                        buffer; clk_shift 39.5 ps against 250
power, ir    pass       277.0 mW (r14 275.2), of which 180.8 mW in the macros; drop 2.09% on VDD and 2.48%
                        on VSS
drc, lvs,    pass       as on r14
routing
goals        fail       nets_rerouted 9,719 against the ECO's own goal of 4,000, its open row
record       fail       wire length 1,880,936 um, 4.1% over release 1.0's recorded run, against 2%; the
                        other 18 figures within 2%
============ ========== ===================================================================================

The ECO adds 73,000 um of wire, for the new logic and the neighbours that the router moved, so the record's wire length no longer holds. The record's routing figures were renewed from this layout afterwards with ``signoff run signoff/sbs_eco.toml --only routing --record`` (runs/signoff.csv). The own checks of ``make signoff`` (``make eco-checks``) all pass on e1: utilization, the clock trees in both modes at SS, TT and FF (clk_core insertion 371.5 ps and skew 58.0 ps at SS), the scheduled offsets (worst 13.3 ps from plan), hold buffers 4.37%, SLVT 8.05%, clock-pin slew, the scan shift simulation through the new chains and the reset simulations.

Eleventh run, e2, release 1.3: SIGNOFF FAIL on the ECO's goal alone
--------------------------------------------------------------------

Layout e2 is e1 with a buffer ahead of the clk_reg mux's clk_shift input and one hold buffer (runs/eco.rst, clk_shift domain), configuration signoff/sbs_eco.toml of commit cef2fa5. The checkout was a clean clone of cef2fa5 with a copy of the main build, whose r14 and e2 came from the same scripts apart from one comment of eco/shift_match.tcl, so the content stamps kept r14 and e1's layout and redid the new step and everything after it. Its final DEF is byte for byte that of the main build and of the CI run on a clean clone of the same commit, which built everything from scratch beside it (MD5 d3f4acfc…). ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4`` took 9,539 s in all, with the CI run beside it for its first 40 minutes.

::

    PASS  frozen       7 of 7 items passed, 440 s
    PASS  equiv        6 of 6 items passed, 1124 s
    PASS  bench        18 of 18 items passed, 1386 s
    PASS  slack        36 of 36 items passed, 1594 s
    PASS  mutants      2 of 2 items passed, 5479 s
    PASS  clocks       16 of 16 items passed, 9241 s
    PASS  sdc          25 of 25 items passed, 9244 s
    FAIL  goals        10 of 11 items passed, 0 s
            fail nets_rerouted: 9723 (at most 4000) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL sbs (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels,
    faults

============ ========== ===================================================================================
Group        Verdict    Figures and findings
============ ========== ===================================================================================
frozen       pass       7 of 7; the clock tree with the new flops, their leaf buffers, the clk_shift buffer and
                        the clk_reg root mux as its named exceptions; 2,470 cells added, 0 removed, resized or
                        moved, 9,723 nets rerouted
slack        pass       36 of 36; worst setup +1.9 ps (func, SS, vault3_rsp_data[57] into a port slot); worst
                        hold +5.8 ps at FF in both modes (raddr_in[5] of g_link[3]'s low reorder SRAM); in
                        mode shift hold +25.5 ps at SS and +17.0 ps at TT, setup +290.6 ps at SS
clocks       pass       16 of 16; port skew of clk_core 30.1 ps at SS (limit 33.9), clk_shift 39.4 ps against
                        250
bench,       pass       18 of 18; gate simulation 24 of 24; lines 99.8%, branches 99.3%; mutants 26 of 30
gatesim,                general (bar 26) and 17 of 20 control
coverage,
mutants
power, ir    pass       277.0 mW; drop 2.09% on VDD and 2.48% on VSS
goals        fail       nets_rerouted 9,723 against the ECO's own goal of 4,000, its open row
record       pass       19 of 19 within 2% of runs/signoff.csv, whose wire length is e1's
passed       pass       lock, size, design, structure, grid, placement, crossings, lvs, equiv, rtl,
                        electrical, parasitics, corners, macros, routing, drc, sdc, constrained, exceptions
============ ========== ===================================================================================

The one failure is the listed row, so the release bars fail on nothing else. The own checks of ``make signoff`` all pass on e2: the clock trees in both modes at SS, TT and FF, with the clk_shift domain's spread over the three trees at 58.0, 48.7 and 49.4 ps (limit 60; on e1 68.4, 63.1 and 63.8), the scheduled offsets (worst 13.3 ps from plan), hold buffers 4.37%, SLVT 8.05%, utilization, clock-pin slew, the scan shift simulation and the reset simulations. The run was made without --record, so runs/signoff.csv stays as it was.

