Review cases R17 to R25
=======================

Findings R17 to R19 of the design review are checked by directed steps in the testbench, at the ports only, so the same files run on the netlists. R20 is checked by an assertion inside the design, described below. Each step was run on the RTL as it stands and then on a scratch copy of the RTL with one planted fault that breaks the rule of the step. The faults in the copies of R17, R18 (ingress) and R19 are armed only from a time just before the step, because each of them breaks every core or link reset, and the earlier episodes of the run would otherwise reach the error limit before the step.

The link-layer model also checks its receive buffer now: a response flit that finds every entry full fails the run. Credits granted before a run lowers the model's depth stay valid, so the check uses the largest depth since the last link reset.

R20 is checked inside the design rather than at the ports, by the assertion module ``tb/sbs_next_tail_check.sv``, which is bound into sbs_enqueue. At every grant it takes the granted vault, the bank that the flit writes (the vault's tail bank) and the new next-tail bank, and reports with ``$error`` when the next tail lies in the written bank, or, for a flit after the header, in the bank of the previous flit of the packet. It also fails a next tail that is not exactly one bank, so that neither exclusion can pass on an empty mask. The previous flit's bank is tracked per vault in the check itself, not read from the allocator. A run prints ``next-tail check active in sbs_tb.dut.u_enqueue.u_next_tail_check`` at time 0 and the number of allocations checked at every power of ten from 100.

The check is listed only in the simulator's RTL runs (``SIM_CHECKS`` in ``tools/sim.mk``) and not in the bench list of design.json. The sign-off tool also runs that bench on the flat gate-level netlists, where sbs_enqueue no longer exists, so the bind would have no target there. The file also runs in Verilator: a build of the bench with it passes ``test=latency`` after the same 100 allocations, and with the previous-flit exclusion removed it stops at the first violation, at the same time and with the same message as the simulator.

A port-level step was not used. The allocator in sbs_enqueue takes the first bank with a ready prefetch entry, starting from a free-running counter plus twice the link number, and does not weigh free slots. The case of the finding then needs the link's prefetch entries to be empty in almost every other bank while its packet is written, which happens only when several links burst at once. A step with bursts of links 0 to 2 into held vaults around a 4-flit packet of link 3 was tried, and the unmodified design then slips the cadence by one or two cycles in most trials, because the other links' writes meet the packet's reads. Such a step cannot tell the fault from contention.

With the check compiled in, all 12 runs pass (``make sim SIM_DIR=build/tb_r20``) without a violation, for example ``next-tail check: 10001 allocations checked, 6023 after a previous flit of the packet, at 2671.421 ns`` in ``test=workload``. Each exclusion was then removed in its own copy of the RTL (``build/tb_r20_bad/previous`` and ``build/tb_r20_bad/write``, the allowed-bank line of sbs_enqueue), and ``test=workload``, ``test=backpressure`` and ``test=latency`` were run against each. The check fires in all six runs. Without the previous-flit exclusion the case of the finding (flit 3 in the bank of flit 1, counted at the grant of flit 2) occurs 6 times in ``test=workload`` and 4 times in ``test=backpressure``, as the earlier probe found, and not in ``test=latency``. The shorter repeats that the rule also forbids (flit 2 in the bank of the header, and the next tail after a last flit in the bank of the flit before it) occur in all three runs, ``test=latency`` included. The bench itself passes all three runs with this fault. Without the write-bank exclusion the bench also fails ``test=latency`` (``4-flit packet 13 from link 0 to vault 9 into an empty queue: request latency 10 cycles, expected 9``, the case of R3), but passes the other two.

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 46

   * - Planted fault
     - Run
     - Violations (bench verdict)
     - Message
   * - previous-flit bank exclusion removed
     - ``test=workload``
     - 2,380 of 58,276 allocations, 6 at flit 2 (BENCH PASS)
     - ``next-tail check: vault 10 (link 3) flit 2 got its next tail in bank 6, the bank of the previous flit (banks 6, 5, 6) at 448.937 ns``
   * - previous-flit bank exclusion removed
     - ``test=backpressure``
     - 467 of 15,839, 4 at flit 2 (BENCH PASS)
     - ``next-tail check: vault 13 (link 3) flit 2 got its next tail in bank 2, the bank of the previous flit (banks 2, 1, 2) at 1655.777 ns``
   * - previous-flit bank exclusion removed
     - ``test=latency``
     - 40 of 668, none at flit 2 (BENCH PASS)
     - ``next-tail check: vault 5 (link 3) flit 1 got its next tail in bank 5, the bank of the previous flit (banks 5, 4, 5) at 578.435 ns``
   * - write-bank exclusion removed
     - ``test=workload``
     - 2,676 of 58,276 (BENCH PASS)
     - ``next-tail check: vault 13 (link 1) flit 0 got its next tail in bank 5, the bank it writes in this cycle at 174.347 ns``
   * - write-bank exclusion removed
     - ``test=backpressure``
     - 580 of 16,205 (BENCH PASS)
     - ``next-tail check: vault 9 (link 1) flit 0 got its next tail in bank 1, the bank it writes in this cycle at 171.635 ns``
   * - write-bank exclusion removed
     - ``test=latency``
     - 35 of 668 (BENCH FAIL: 26 errors)
     - ``next-tail check: vault 12 (link 0) flit 0, last got its next tail in bank 4, the bank it writes in this cycle at 169.601 ns``

Every faulty run exits 1, and its log ends in a count such as ``next-tail check: 2380 violations in 58276 allocations: write bank 0, previous flit 1548 at flit 1, 6 at flit 2 and 826 at a last flit, not one bank 0, the first 10 of each reported``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 20 22

   * - Id
     - Step
     - Result on the design
     - Planted fault
     - Failing message
   * - R17
     - ``test=reset_core``, reads A and B of link 0 held at their vaults through a core reset, then read C
     - pass: ``link 0 after the core reset: 3 responses, 2 errored; read A answer 3532 error 1, read B answer 3533 error 1, read C answer 3534 error 0``
     - sbs_link_egress: no errored responses owed after the flush (errors_owed cleared)
     - ``link 0: reads 12226 and 12227 held at their vaults through a core reset and read 12228 after it gave 1 responses (0 errored), expected errored A, errored B, then C``
   * - R18
     - ``test=reset_link``, a link reset with 10 flits in the ingress buffer of link 0, 6 request credits and response credits held
     - pass: ``link 0 before the link reset: 6 request credits held, 8 response credits granted`` and ``link 0 after the link reset: 16 request credits received``; STATUS reads 0x0F0
     - sbs_link_ingress: credits_held kept through rst_link_n
     - ``link 0 received 10 request credits after a link reset with 10 flits in the buffer and 6 credits held, expected 16``
   * - R18
     - the same step, egress half
     - pass: no response flit before the first response credit
     - sbs_link_egress: response credit count kept through rst_link_n
     - ``link 0: tx flit without a response credit`` and ``link 0: 1 response flits sent after the link reset before any response credit (packet 16157 delivered 1)``
   * - R19
     - ``test=reset_core``, link 0 idle with 16 credits through a core reset: one packet in the reset and one after it
     - pass: ``link 0 idle through a core reset: packet 12229 sent in the reset delivered 1 error 0, packet 12230 sent after it delivered 1 error 0, 2 responses``
     - sbs_link_ingress: the flush drops up to the next last flag with no packet open
     - ``link 0: packets 12229 (in the core reset) and 12230 (after it) on an idle link gave 1 responses (0 errored), expected 2 normal responses``
   * - R20
     - assertion ``sbs_next_tail_check`` at every allocation, all 12 runs
     - pass: ``next-tail check: 10001 allocations checked, 6023 after a previous flit of the packet, at 2671.421 ns`` in ``test=workload``
     - sbs_enqueue: previous-flit bank exclusion removed
     - ``next-tail check: vault 10 (link 3) flit 2 got its next tail in bank 6, the bank of the previous flit (banks 6, 5, 6) at 448.937 ns`` in ``test=workload``
   * - R20
     - the same check
     - pass, as above
     - sbs_enqueue: write-bank exclusion removed
     - ``next-tail check: vault 13 (link 1) flit 0 got its next tail in bank 5, the bank it writes in this cycle at 174.347 ns`` in ``test=workload``

Bench runs
----------

All 12 runs pass in the simulator (``make sim SIM_DIR=build/tb_cases``). With Verilator, ``signoff run signoff/sbs.toml --only bench`` passed 18 of 18 items in 45.7 s on 4 cores, for all 12 runs together with the build. Before the change ``test=reset_core`` and ``test=reset_link`` took 2.3 s and 1.9 s in the simulator, and the new steps add about 1,000 and 2,000 core cycles to them.

Review cases R21 to R25
-----------------------

Findings R21 to R25 come from the functional change of release 1.2, in which a vault response port drops the tail of a response that was cut at its 4th flit (Interface of the SBS switch, Errors). Their steps are part of ``test=errors`` in the testbench of the ECO (eco/tb.patch), at the ports only, and the bench's scoreboard and the reference model follow the new rule. Before the steps, each vault that still drops a tail from the earlier steps of the run answers a request of another tag, so that no drop is left over. Each step sets the tag limits back to 32.

* R25: each link has a response cut by its vault (5 to 7 flits, with or without last) whose tail the vault holds. 31 further requests of the link are answered by eight other vaults, and the 32nd request, which holds the cut tag again, is held at its vault until the tails have been sent one at a time. That request must be answered whole, and RSP_UNEXPECTED must count the 7 tail flits. On link 0 the new request goes to the cutting vault itself, after a tail that ends with last. The step runs four times, with the cuts at vaults 9 to 12, 0 to 3, 4 to 7 and 13, 14, 15 and 8, so that every vault port cuts once. The first version cut at vaults 9 to 12 only, and mutant 30 of the draw on release 1.2's RTL (checked_last of vault port 1 stuck at 1) survived it.
* R21 and R23: the tails are abandoned, once for a response of exactly 4 flits without last. 64 more requests run on each link, and each cut tag must be reused at least twice. Then each cutting vault's next response, of another tag, must arrive whole. On vault 11 that response comes from another link with the same 5-bit tag number.
* R22: a link reset while two tails are still to come, then 31 requests and a request on each cut tag, then the tails, which must be dropped and counted (3).
* R24 is read in the R25 and R22 steps, which compare RSP_UNEXPECTED with the number of tail flits sent.
* A last step checks that a core reset ends dropping: a tag cut at vault 9, a core reset, and a later request of the same tag at vault 9 must be answered.

On release 1.1's RTL the new bench fails ``test=errors`` with 30 errors and passes the other 11 runs. The first errors are those of R25, for example ``link 0: response flit 0 of packet 563 sent before vault 9 returned it`` and ``link 0: the request that holds the cut tag again, packet 563 (tag 0000000e, vault 9), was not answered whole: answered 1 errored 0, 1 of 4 flits``, and RSP_UNEXPECTED reads 8 against 7. R22 fails the same way (``link 0: the request that holds the cut tag after the link reset, packet 926 (tag 00000012, vault 13), was not answered whole``). On release 1.2's RTL all 12 runs pass, with ``R25: 7 tail flits sent after 31 further requests of each link; expected RSP_UNEXPECTED 7``, ``R21, R23: cut tags 00000010 0000002d 0000004d reused 2 2 2 times; next responses of vaults 9 to 11 (tags 00000011 0000002e 0000006d) taken whole`` and ``R22: 3 tail flits sent after the link reset and 31 further requests; expected RSP_UNEXPECTED 3``. The 12 runs took 12.9 s in Verilator against 11.6 s before, the error run 0.89 s against 0.63 s, with the R25 step run once.

Five faults were planted in scratch copies of release 1.2's RTL, one at a time: dropping that does not end at a flit of another tag, a core reset that does not clear it, a tag compared on 5 bits instead of 7, a tail flit with last that does not end dropping, and tail flits that are not counted. Each fails ``test=errors``. The 5-bit compare and the first fault are caught by the earlier step in which every tag is answered with 4, 5 and 6 flits, not by the new steps.

The model's own tests (``python3 -m pytest model/test_sbs_model.py``) gain nine tests of the three cases and their edges, 52 in all, and six of them fail against the model of release 1.1.
