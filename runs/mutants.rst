Mutants
=======

The mutant and coverage checks of the sign-off command (``--only mutants,coverage``) were run on 4 to 6 cores, in 8 to 13 minutes each. The bar is 26 of 30 general mutants and 14 of 20 in control logic. The draw follows the RTL, so it changed with the flush handshake of commit 61b987f, and the last four rows below share one draw. Those rows were run on the RTL of 61b987f (unchanged up to commit 3190429) with the bench of the working tree at each stage.

====================================================== ============ ============ ====================================
Run                                                    General      Control      Coverage
====================================================== ============ ============ ====================================
8896072, eleven runs                                   23 of 30     16 of 20     passes
ea7d73d, twelve runs                                   24 of 30     17 of 20     99.8% of lines, 99.3% of branches
61b987f, directed reset tests                          24 of 30     17 of 20     99.8% of lines, 99.2% of branches
61b987f, link resets in test mode                      25 of 30     17 of 20     99.8% of lines, 99.2% of branches
61b987f, final bench                                   25 of 30     17 of 20     99.8% of lines, 99.2% of branches
3190429, survivors traced, bench unchanged             25 of 30     17 of 20     99.8% of lines, 99.2% of branches
11651e6, drain check in the simulator runs only        25 of 30     17 of 20     99.8% of lines, 99.2% of branches
====================================================== ============ ============ ====================================

The twelve bench runs took 15.2 s together on a lightly loaded machine and 18.7 s at a load of about 10, against the limit of 40 s. At commit 3190429 they took 20.1 s at a load of about 6 (``--only bench,mutants -j 4``, coverage run on its own).

Bench changes
-------------

Each counterexample of the messages model (Models of the SBS switch, Counterexamples) has its directed test, and each follows a rule of Interface of the SBS switch, Resets.

====================== ========== ===========================================================================
Test                   Run        Stimulus and check
====================== ========== ===========================================================================
second core reset      reset_core A 2-flit packet on link 0 during a core reset, and a second reset 1 to 8 core
                                  cycles after it. No vault port shows a packet that starts with a data flit,
                                  and link 0 receives exactly one response for the packet (repeated core
                                  resets).
credit hold            reset_core Link 1 holds its response credits through two core resets. No rx_credit pulse
                                  comes until all 20 errored responses have been sent (request credits).
cut by a flush         reset_core A 6-flit packet on link 2 cut by a core reset after its 2nd flit, then a
                                  1-flit packet. The long packet reaches no vault and gets one errored
                                  response, and the short one gets its vault response (ingress).
request count          reset_core A 6-flit packet on link 3, cut at its 4th flit, and a core reset before its
                                  response. Link 3 receives exactly one response, errored (request count).
finished packet        reset_link 4 flits without a last flag on link 0 and a link reset once the header is on
                                  the vault port. The vault receives 4 flits with req_last on the 4th, link 0
                                  receives 16 credits, and a 1-flit packet sent with them reaches its vault
                                  (link reset, ingress).
====================== ========== ===========================================================================

The eight gaps of the second core reset run one after another in the reset_core run, because the bench is held to twelve runs. At every gap the link side saw both resets and the kept packet got an errored response, so the case in which two resets merge and the packet is delivered did not occur. The packet cut by a flush is not counted in RX_LENGTH_ERRORS, since the block does not end it at its 4th flit, while the packet finished after a link reset is counted once.

Two checks became stricter for every run. A packet accepted in the window of a core reset and lost to the flush must get an errored response, where the bench used to accept one such packet per reset without a response. Responses are counted per link at the port, from every flit with last, so an extra errored response is seen even when no request waits for it.

The scan run gained 12 link resets of the minimum 20 ns, swept over the end of a 4-flit packet. With every domain on clk_shift such a reset lasts 4 cycles, which is shorter than the ingress needs to finish a packet that the core has started. This caught the mutant of link 2's ingress start (core side running without the ready levels), which the last draw had left as a survivor.

The reset-state checks of the link, vault and register models, and the reset pulses and packet-end sweeps of the reset runs, now go through common tasks.

Survivors
---------

General draw. The mutant list of the sign-off (mutants/mutants.csv) gives the exact change of each survivor, and it shows that the earlier reading of the free-slot mutants was wrong: each changes the comparator of one slot, not an index bit of every slot. Each survivor was traced over all twelve runs on the unmodified RTL, with probes on a copy of the bench outside the repository.

====== ============================================================ ==============================================
Mutant Change                                                       Reached in the runs
====== ============================================================ ==============================================
5      bank 7: freed[96] never set (freed_index[2] stuck at 1 in    slot 96 freed 3 times (backpressure)
       the compare with 96)
25     bank 2: taken[143] set by index 135 (bit 3 of the constant   slot 135 never taken
       inverted)
29     link 3: head_at_end[0] compares the head with discard_end    discard running for 1,954 (reset_link), 1,143
       with bit 1 set                                               (mixed), 585 (scan) and 2 (reset_all) core
                                                                    cycles; the two compares never differed
7      link 2: read_gray_export goes to 4'b1000 instead of 0, three every link reset
       cycles into a held link reset
11     link 0: the STATUS ready bit follows the egress half alone   one clk_shift cycle early at 2 of the 12
                                                                    test-mode link resets
====== ============================================================ ==============================================

Free slots. In bank 7 slot 96 is never returned to the bitmap once used. In bank 2 the take of slot 135 also clears slot 143, and slot 143 cannot be given out before that, because the search gives the lowest free slot of its group and the reset bitmap of bank 2 marks only slots 0 and 1 as used. Both mutants therefore lose one slot until the next core reset and never give a slot twice. The enqueue unit chooses banks by their prefetch entries alone, so a lost slot is seen only when its bank runs out of free slots, which needs about 250 flits in one bank, while the buffer holds at most 528 in legal operation. Short of that, a lost slot can delay the refill of a prefetch entry by a cycle at most, and only when the other groups of the bank are full or sit out, which is deep contention, where the interface fixes no latency.

Discard end. head_at_end[0] is used only while a discard runs and no tag is released in the cycle. A discard starts with 1 to 32 tags between the head and discard_end, and it stops at the release of the last of them through head_at_end[1], which the mutant does not touch. While it runs without a release, the head is 1 to 32 tags short of discard_end, so it equals neither discard_end nor discard_end with bit 1 set, which would lie 2 tags beyond it. The mutant is equivalent from every core reset on, but the proof of the sign-off does not find this bound within its time limit.

Egress read pointer. While the link reset is held, the core side of link 2's egress sees a read pointer of 15 instead of 0. That view sets only the room for the read-out, which counts only while the core side runs, and a discard ignores it. The core side runs again only after the link side's ready level has crossed back, several cycles after the pointer has returned to 0 in the first clk_link cycle after the reset, so no pick sees the wrong value.

Ready level of link 0. With clk_link at 1 ns the ingress finishes a started packet well within the 20 ns of rst_link_n, so both halves start together and the mutant changes nothing. Under clk_shift it raises STATUS[4] one cycle early after 2 of the 12 link resets, in the cycle in which the bench takes link 0's first rx_credit after the reset. The design raises it one cycle later. The interface ties STATUS[7:4] to the credit logic running, which holds in both cycles, and gives no time at which a read samples STATUS, so no check that follows it can tell the two apart.

None of the five can therefore be caught by the bench under Interface of the SBS switch. Four change no port in legal operation, and the fifth changes STATUS only where the interface leaves it free. The bar of 26 of 30 is out of reach of the bench on this draw, and no bench change was made for it.

Control draw:

* Two mutants of the dequeue scheduler (a term of the selected pick and one bit of the bank pointer). They change which vault a bank serves first under contention. The interface fixes no such order, only the latency without contention and the throughput, and the workload run gave 2.710 request flits per cycle with each of them, as without them. The round robin of the dequeue pick is stated only in Specification of the SBS switch, Request pipeline, so the bench has no check of the pick order.
* One term of the register read-data path. Every read value and the hold of reg_rdata while reg_ack is high were right with it, so it can change reg_rdata only where the interface leaves it free.

Checks seen to fail
-------------------

The bench was built against the RTL before commit 61b987f. There the credit check failed (rx_credit pulses on link 1 with all 4 errored responses still owed), and the flush test failed with the 5th flit of the cut packet decoded as a header at a vault port. Both pass on the RTL of 61b987f. The other three directed tests also passed on the older RTL, which already followed their rules. They were seen to fail on a copy of the bench with a fault at the ports, outside the repository: errored responses of link 0 dropped during the second-reset test, an extra errored flit on link 3 during the request-count test, and the first rx flit of link 0 after the link reset dropped. The first of these faults also showed the stricter check of packets lost to a flush. The check of a packet without its header failed in 14 mutant runs of the first draw, in 4 of them as the first error.

No check was added at commit 3190429, so none was to be seen failing. The check stays open in signoff/pending.

Drain check
-----------

A buffer manager's testbench is expected to find every slot and every tag free once traffic has drained, which is where the free-slot survivors (5 and 25) would show. The check ``tb/sbs_drain_check.sv`` is bound into ``sbs``. Whenever every vault list is empty and no bank has moved a slot for 8 core cycles (no read, write, take or free in flight, every prefetch entry and candidate register full), it requires each of the 2,048 slots to have exactly one holder: the bank's free bitmap, a prefetch entry, the candidate register or a vault tail. At the end of a run it repeats the slot check and requires every tag of every link to be free. A failure is reported with ``$error``, so the simulator exits 1 and the log no longer ends in BENCH PASS.

The check runs in the 12 RTL runs of the simulator (``make sim``), beside the next-tail check, and all 12 pass with it in 15 s. It cannot run in the sign-off's bench, coverage or mutants groups, for three reasons:

* The design check rejects a bind or a reference into ``dut`` anywhere in the bench. With the check added to the bench files of a copy of ``design.json``, it failed with ``bench/inside: 1 places where the bench reaches inside the design: tb/sbs_drain_check.sv:143 bind sbs``.
* The bench's file list and defines are the same for every model that the sign-off simulates, and a plusarg cannot take a bound instance out of an elaborated netlist, so nothing switches the check off for the gatesim group alone.
* The mutants group does not simulate the RTL hierarchy. It simulates one flat module written by Yosys (``mutants/mutated.v``), in which only macro and clock-gate instances keep their paths and every other net is renamed (``_17012_``). The free bitmaps and tag pools are as absent there as in a gate netlist, and an ``[[extra_bench]]`` is built on the same module and does not count at a release.

A check at the ports cannot replace it. Each mutant loses one slot of one bank until the next core reset, which shows only when that bank has no other free slot. Within a packet the next-tail rule puts any three flits in a row into distinct banks, and the header that follows a last flit avoids the banks of the last two flits, so two packets of a vault in a row hold at most 3 flits in one bank. With at most 128 requests in the buffer, one bank holds at most 200 flits, or 221 slots with 16 tails, 4 prefetch entries and its candidate, against the 255 that the mutant leaves it. Filling the buffer to its legal 528 slots after a drain therefore accepts every flit with either mutant.

The exact change of mutant 5 was taken from ``mutants.csv`` of the run below (``freed_index[2] stuck at 1`` in the compare of bank 7 with slot 96, ``{_17012_[7:3], _23093_, _17012_[1:0]} == 7'h60`` in ``mutated.v``) and applied by hand to a copy of the RTL outside the repository. Mutant 25 was applied the same way (index 135 also clears slot 143 of bank 2). The tag check was tried on a third copy, in which every reorder unit keeps tag 31 outstanding after its release.

============= ================ ==========================================================================
RTL           Simulator runs   First report
============= ================ ==========================================================================
design        12 of 12 pass
mutant 5      backpressure     ``drain check: bank 7 slot 96 is held by nothing after the drain (246 free
              fails, 11 pass   in the bitmap) at 22562.585 ns``, 8 violations in 19 checks
mutant 25     12 of 12 pass    none, slot 135 of bank 2 is never taken in the runs
tag 31 kept   11 fail,         ``drain check: link 0 holds tags at the end of the run (outstanding
              reset_core       80000000, ring 15 to 15)`` in the workload run, with BENCH PASS from the
              passes           bench itself
============= ================ ==========================================================================

The sign-off's inputs are unchanged by the check, so its scores stay at 25 of 30 general and 17 of 20 control mutants, below the bar of 26. The same five general and three control mutants survive. The run below (lock not applicable, design, bench and coverage passed, mutants open) took 18.9 s of bench time for the twelve runs, at a load of about 10 to 15, with 99.8% of lines and 99.2% of branches covered. Gatesim was not run, because it needs the synthesized and final netlists and this tree holds no layout. The sign-off's bench files are unchanged since commit 25be9f5, so the netlist runs are untouched by the check.

::

    signoff run signoff/sbs.toml --only lock,design,bench,coverage,mutants -j 4

``make sim`` catches mutant 5, which the sign-off's runs cannot see. Mutant 25 needs a run that takes slot 135 of bank 2, which the current runs do not reach.


Release 1.2
-----------

The draw follows the RTL, so it moved with the change of release 1.2 (eco/rtl.patch). It was run with ``make eco-bench`` (``signoff run signoff/sbs_eco.toml --only lock,design,bench,coverage,mutants -j 6``) on the patched RTL and bench.

================================================ ============ ============ ========
Bench                                            General      Control      Coverage
================================================ ============ ============ ========
release 1.2, R25 step with cuts at vaults 9 to 12 25 of 30     17 of 20     pass
release 1.2, R25 step at every vault port        26 of 30     17 of 20     pass
================================================ ============ ============ ========

The first run's survivors were general mutants 5, 7, 11, 26 and 30 and control mutants 99, 105 and 107. Mutants 5, 7 and 11 are those of release 1.1 above, and 26 is the comparator of a free slot of bank 2, like 25 before. Mutant 30 is new: checked_last of vault port 1 stuck at 1, so that the port never sees a response reach 4 flits without last. Only a tail that comes after its tag has been allocated again tells it apart, and the R25 step cut at vaults 9 to 12 only. The step now runs four times, so that every vault port cuts once, and mutant 30 is caught. The general score, 26 of 30 (86.7%), meets the bar, and the row of signoff/pending is removed. The base's draw on release 1.1's RTL and bench, which are frozen, stays at 25 of 30 and runs only in ``make bench-base``.
