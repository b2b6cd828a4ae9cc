Mutants
=======

The mutant and coverage checks of the sign-off command (``--only mutants,coverage``) were run on 4 to 6 cores, in 8 to 13 minutes each. The bar is 26 of 30 general mutants and 14 of 20 in control logic. The draw follows the RTL, so it changed with the flush handshake of commit 61b987f, and the last three rows below share one draw. Those rows were run on the RTL of 61b987f (unchanged up to commit 50d6335) with the bench of the working tree at each stage.

====================================================== ============ ============ ====================================
Run                                                    General      Control      Coverage
====================================================== ============ ============ ====================================
8896072, eleven runs                                   23 of 30     16 of 20     passes
ea7d73d, twelve runs                                   24 of 30     17 of 20     99.8% of lines, 99.3% of branches
61b987f, directed reset tests                          24 of 30     17 of 20     99.8% of lines, 99.2% of branches
61b987f, link resets in test mode                      25 of 30     17 of 20     99.8% of lines, 99.2% of branches
61b987f, final bench                                   25 of 30     17 of 20     99.8% of lines, 99.2% of branches
====================================================== ============ ============ ====================================

The twelve bench runs took 15.2 s together on a lightly loaded machine and 18.7 s at a load of about 10, against the limit of 40 s.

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

General draw:

* The ready level of link 0 with the ingress half stuck at running. It differs from the design only while the ingress finishes a started packet after a link reset and the egress is already running. The test-mode link resets did not catch it. A check that STATUS shows no link ready before its first request credit did not catch it either, because a STATUS read in test mode takes 75 ns, longer than that window, so the check was not kept.
* Two free-slot mutants, one bit of the freed index of bank 7 and one bit of the compared taken index of bank 2. Both touch low index bits, so they do not need a bank that nearly fills, as the last record assumed. No run changed a port with them, and neither did a trial step in the backpressure run that held 4-flit packets up to the tag limit of every link at every vault (about 512 flits in the buffer) and released the vaults one at a time. That step was not kept.
* The reset value of the read pointer that link 2's egress exports to the core side while its read-side reset is held. No run, the test-mode link resets included, showed a difference.
* One bit of the discard end of link 3's reorder buffer. The link resets with 20 requests outstanding and 10 more after them, and the 24 swept link resets, did not reach a case that it changes.

Control draw:

* Two mutants of the dequeue scheduler (a term of the selected pick and one bit of the bank pointer). They change which vault a bank serves first under contention. The interface fixes no such order, only the latency without contention and the throughput, and the workload run gave 2.710 request flits per cycle with each of them, as without them. The round robin of the dequeue pick is stated only in Specification of the SBS switch, Request pipeline, so the bench has no check of the pick order.
* One term of the register read-data path. Every read value and the hold of reg_rdata while reg_ack is high were right with it, so it can change reg_rdata only where the interface leaves it free.

Checks seen to fail
-------------------

The bench was built against the RTL before commit 61b987f. There the credit check failed (rx_credit pulses on link 1 with all 4 errored responses still owed), and the flush test failed with the 5th flit of the cut packet decoded as a header at a vault port. Both pass on the RTL of 61b987f. The other three directed tests also passed on the older RTL, which already followed their rules. They were seen to fail on a copy of the bench with a fault at the ports, outside the repository: errored responses of link 0 dropped during the second-reset test, an extra errored flit on link 3 during the request-count test, and the first rx flit of link 0 after the link reset dropped. The first of these faults also showed the stricter check of packets lost to a flush. The check of a packet without its header failed in 14 mutant runs of the first draw, in 4 of them as the first error.

The check stays open in signoff/pending.
