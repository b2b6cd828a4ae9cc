Hand-off views of r12, r13, r14 and e1
======================================

The hand-off views of the SBS switch were written from routed layout r12 (flow of commit a40b43e, 158,327 cells, 24 SRAMs, die 181.44 x 362.88 um) by ``make handoff`` at commit 57f6d85, and each view was read back once by ``make handoff-readback`` at commit 57f9369, as a parent's team would read it. The layout's build folder was only read. The views were written into a folder of their own, given as ``HANDOFF``.

.. code-block:: sh

   make -n handoff FLOW_BUILD=BUILD HANDOFF=VIEWS CHECK_THREADS=4
   nice -n 10 make handoff FLOW_BUILD=BUILD HANDOFF=VIEWS CHECK_THREADS=4
   nice -n 10 make handoff-readback FLOW_BUILD=BUILD HANDOFF=VIEWS CHECK_THREADS=4
   nice -n 10 make handoff-readback-cases FLOW_BUILD=BUILD HANDOFF=VIEWS CHECK_THREADS=4

``make -n`` showed no stage of the flow, because the hand-off target names none as a prerequisite. Every session ran with 4 threads, one at a time, beside a sign-off run on the same layout.

Views written
-------------

==================== ========== ============================================================
View                 Size       Note
==================== ========== ============================================================
sbs.gds              235 MB     copy of the flow's final GDS
sbs.lef              8.2 MB     written from the SS session
sbs_<corner>.lib     14 MB      mode func, one session a corner (SS, TT and FF)
sbs.v                21 MB      copy of the flow's final netlist
sbs_<corner>.spef    280 MB     one extraction a corner
sbs_<mode>.sdc       2.6 MB     resolved in an SS session, 17,090 lines (func) and 17,097
                                (shift)
==================== ========== ============================================================

The extraction took the layout clean at every corner (``parasitics at ss: clean``, and the same at TT and FF). The timing models leave out the path exceptions that are given with ``-through`` or ``-to``, so they may be tighter than the block.

Read-back
---------

Every check of the read-back passed, 41 PASS lines and no FAIL.

=================== ====== ==================================================================================
View                Result Figures
=================== ====== ==================================================================================
sbs.lef             pass   macro sbs, 181.44 x 362.88 um, 5,692 signal pins, as the die and the PINS section
                           of the final DEF (5,694 pins less VDD and VSS)
sbs_<corner>.lib    pass   at SS, TT and FF: 5,692 pins, clock pins clk_core, clk_link and clk_reg, 11,155
                           timing arc sets. In a top with the block alone, 5,575 ends are timed for setup
                           and 5,574 for hold.
sbs.v               pass   158,351 instances (158,327 cells and the 24 SRAMs) linked with the kit's cells and
                           the SRAM views, 5,692 ports
sbs_<corner>.spef   pass   read at each corner
sbs_<mode>.sdc      pass   clocks clk_core, clk_link and clk_reg in mode func, clk_shift in mode shift
sbs.gds             pass   one top cell, sbs, outline (0, 0) to (181.44, 362.88) um. The cells of
                           fakeram_256x128, fakeram7_256x32 and fakeregfile_128x64 (8 instances each) are
                           empty, as GDS_ALLOW_EMPTY allows.
=================== ====== ==================================================================================

The 114 pins without timing groups in the Liberty views are those the interface leaves without a path in mode func: clk_shift, test_mode, the 40 scan inputs, the 20 response sideband bits that are driven 0, and the 24 request sideband bits, 2 of reg_addr and 26 of reg_wdata that are not read. The top's 5,575 setup ends are the 5,692 pins less these and the three clock pins.

Worst slack of the netlist, SPEF and SDC timed flat, in ps:

======= ======= ========= ========= ========
Mode    Corner  Clock     Setup     Hold
======= ======= ========= ========= ========
func    SS      clk_core  +0.6      +25.8
func    SS      clk_link  +104.9    +34.1
func    SS      clk_reg   +4,245.4  +40.3
func    TT      clk_core  +101.9    +16.6
func    TT      clk_link  +373.2    +19.4
func    TT      clk_reg   +4,395.0  +23.1
func    FF      clk_core  +144.6    +9.0
func    FF      clk_link  +439.7    +12.2
func    FF      clk_reg   +4,474.3  +15.2
shift   SS      clk_shift +253.0    +4.4
shift   TT      clk_shift +1,096.0  +3.8
shift   FF      clk_shift +1,564.3  +0.7
======= ======= ========= ========= ========

Against the routed figures
--------------------------

At SS the views give the route report's figures exactly. At FF they do not, and the same session timed with the flow's constraints resolved at FF (``constraints/sbs_func.sdc``, sourced as the flow sources it) gives the route report's figures again. The two constraint sets differ only in the reference pins of the port budgets (22,414 lines), which the hand-off SDC takes from the SS session. The 2.8 ps on clk_core hold at FF therefore comes from those reference pins, on a path into a response register's D pin.

================================= ============= =============== ================== ==========
Figure (ps)                       Route report  Own routed gate Views, hand-off    Views, SDC
                                                                SDC                resolved at FF
================================= ============= =============== ================== ==========
setup clk_core, SS                +0.6          +4.8            +0.6               n/a
hold clk_core, SS                 +25.8         n/a             +25.8              n/a
setup clk_core, FF                +145.0        n/a             +144.6             +145.0
hold clk_core, FF                 +6.2          n/a             +9.0               +6.2
hold clk_link, FF                 +12.2         n/a             +12.2              +12.2
hold clk_core, worst corner       +6.2          +3.5            +9.0               n/a
================================= ============= =============== ================== ==========

The own routed gate times both corners in one session and reads clk_core setup 4.2 ps above the route report and hold 2.7 ps below it. That difference is older than the views (README, Known weaknesses) and was not traced here. A parent that times the block flat at TT or FF should resolve the port budgets at that corner, or allow for the 2.8 ps seen here on hold at the ports.

Bad cases
---------

``make handoff-readback-cases`` made a LEF cut after 2,000 lines, a GDS cut after 1,000,000 bytes and a folder without SPEF, beside links to the other views, and the read-back failed on each with the view named:

.. code-block:: text

   FAIL lef sbs.lef: not read
   FAIL spef sbs_ss.spef: not read
   FAIL gds sbs.gds: not read (Unexpected end-of-file (position=999998, record number=78439, cell=AOI221x1_ASAP7_75t_R), ...)

A SPEF cut at 150 MB also failed the timing session, with a syntax error at its end.

Not read or not checked
-----------------------

* The Liberty views rest on the SRAM views of the kit, which are typical at every corner, so every figure that involves an SRAM is an estimate. The models hold mode func alone.
* The top's port delays of 0 against clk_core make no budget, so the top shows that each model loads and times its ports. Its slack was not judged.
* The GDS was opened and measured, not checked for design rules or against the netlist. The SRAM cells inside it are empty.
* The SPEF is the layout tool's extraction, not a sign-off extraction.
* The SDC of each mode was read and timed at every corner, and its reference pins were chosen at SS.
* The scan chain list is not a view and was not read.
* The sign-off command was not run on these views or on layout r12 for this record.

Views of r13
------------

Layout r13 (runs/clock_route.rst, "Port registers within the port skew's window") differs from r12 by one register moved to another clock leaf and its two leaf nets routed again. Its views were written and read back by the same three targets, with the hand-off rules of commit 16f1008 (unchanged since 57f9369), 4 threads a session, at low priority beside the whole sign-off run on r13. The extraction took the layout clean at SS, TT and FF, and the read-back gave 41 PASS lines and no FAIL. Every figure of the tables above came out the same on r13: the sizes of the views, the pins, arc sets and timed ends of the models, the instance count of the netlist, the GDS's top cell and outline, and the worst slack of every mode, corner and clock of the flat timing (setup +0.6 ps on clk_core at SS, hold +9.0 ps on clk_core at FF and +0.7 ps in mode shift at FF). The bad cases failed as above, each with its view named. The sign-off command was not run on the views.

Views of r14
------------

Layout r14 (runs/clock_route.rst, "Routed hold margin") is r13 with the routed hold repair's margin raised from 0.5 to 7 ps: 35 more cells, 158,362 in all. Its views were written by ``make handoff`` and read back by ``make handoff-readback`` and ``make handoff-readback-cases`` with the hand-off rules of commit 7e57d87 (unchanged since 57f9369), 4 threads a session, beside the release run of release 1.0. The extraction took the layout clean at SS, TT and FF, and the read-back gave 41 PASS lines and no FAIL. The netlist has 158,386 instances (158,362 cells and the 24 SRAMs); the sizes of the abstract, the pins, arc sets and timed ends of the models, and the GDS's top cell and outline are those of r13. The flat timing of the views gives setup +0.6 ps on clk_core at SS as on r13, hold +9.0 ps on clk_core at FF (raddr_in[5] of g_link[3]'s low reorder SRAM) and +6.7 ps in mode shift at FF, where r13 gave +0.7 ps. The bad cases failed as above, each with its view named. The sign-off command was not run on the views.

Views of e1
-----------

Layout e1 is release 1.2's ECO on r14 (runs/eco.rst), 160,830 cells. Its views were written by ``make handoff`` and read back by ``make handoff-readback`` with the hand-off rules of commit a453edd (unchanged since 57f9369), from the trial build of the ECO on the same scripts (b8), beside the release run of release 1.2. The extraction took the layout clean at SS, TT and FF, and the read-back gave no FAIL line. The netlist has 160,854 instances (160,830 cells and the 24 SRAMs). The abstract keeps r14's size and 5,692 signal pins, the models keep their 11,155 arc sets and 5,575 and 5,574 timed ends, and the GDS keeps its top cell and outline. The bad cases were not run again, because the read-back rules did not change.

======= ======= ========= ========= ========
Mode    Corner  Clock     Setup     Hold
======= ======= ========= ========= ========
func    SS      clk_core  -2.0      +27.1
func    SS      clk_link  +104.9    +34.1
func    SS      clk_reg   +4,245.5  +40.3
func    TT      clk_core  +87.3     +17.0
func    TT      clk_link  +373.2    +19.4
func    TT      clk_reg   +4,395.1  +23.1
func    FF      clk_core  +128.3    +9.0
func    FF      clk_link  +439.3    +12.2
func    FF      clk_reg   +4,474.3  +15.2
shift   SS      clk_shift +226.8    +23.5
shift   TT      clk_shift +1,081.0  +16.0
shift   FF      clk_shift +1,555.1  +6.7
======= ======= ========= ========= ========

The flat timing of the views, which uses the flow's extraction, reads -2.0 ps of setup on clk_core at SS, at u_response_xbar.g_port[3].g_slot[0].value[57] (a vault response input into a port slot, the path that was the worst in release 1.1 too), where r14's views read +0.6 ps. The sign-off command reads +1.9 ps on the same layout (runs/eco.rst), and the flow's extraction reads such ends about 3 ps lower than the command's (Integration of the SBS switch, Timing of the flow and of the sign-off command). A parent that times the views flat with the flow's extraction sees this miss, and one that uses the command's parasitics does not. Hold at FF is +9.0 ps on clk_core and +6.7 ps in mode shift, as on r14.

Views of e2
-----------

Layout e2 is release 1.3, e1 with the clk_shift buffer ahead of the clk_reg mux and one hold buffer (runs/eco.rst, clk_shift domain). Its views were written by ``make handoff FLOW_BUILD=build/eco`` and read back by ``make handoff-readback FLOW_BUILD=build/eco`` with the hand-off rules of commit cef2fa5 (unchanged since 57f9369), in the main build, whose ECO layout the release run's clone and the CI run rebuilt byte for byte. The extraction took the layout clean at SS, TT and FF, and the read-back gave no FAIL line. The netlist has 160,856 instances, two more than e1's, and the abstract, the arc sets and the GDS's outline are those of e1. The bad cases were not run again, because the read-back rules did not change.

Mode func reads as on e1 at every corner (setup -2.0 ps on clk_core at SS, hold +9.0 ps at FF). Mode shift reads setup +226.9 ps at SS, and hold +23.7 ps at SS, +16.3 ps at TT and +6.9 ps at FF, against +23.5, +16.0 and +6.7 ps on e1.

