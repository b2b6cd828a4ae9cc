Models of the SBS switch
========================

The link protocol and the shared buffer are checked with two Murphi models, and the port behaviour is predicted by a transaction-level reference model in Python. The messages model covers credits, tags, tag limits, in-order responses and the resets of one domain as Interface of the SBS switch, Resets, defines them. The buffer model runs the request pipeline of the shared buffer cycle by cycle with its tables, stalls and bypasses. The reference model gives the testbench the expected vault requests, link responses, register contents and counters for a sequence of port events.

Both Murphi models are checked with rumur. Each run must finish within 5 minutes on 4 threads, so each model is held at the smallest size at which requests collide, and a run that did not fit was cut down as described below.

Messages model
--------------

The model holds the link layers, the link and core sides of the ingress and egress buffers, the tag pool and reorder slots of each link, the vault locks and the vault controllers. Each rule is one message or one step of one side, so every interleaving of the two clock domains is explored. A message that its receiver does not expect stops the run with an assertion. A flit is moved to its receiver in the step that sends it, and a credit pulse reaches the sender in the step that gives it.

The vault controllers take request flits whenever the core offers them and answer pending requests in any order with 1 or 2 flits. Software writes any tag limit at any time. Either reset can be asserted at any time and is released only after every synchronizer that it must reach has seen it, which is what the minimum reset length guarantees. The vault controllers are reset with the core and the link layers with the link sides.

The order of responses is checked without sequence numbers. The link layer marks one request at a time and counts the requests that it sent before the marked one, so a response that overtakes another, or a second response to one request, arrives at the wrong count.

The model runs in two configurations, because the full feature set with two links did not finish.

=========================== ====================== ======================
Size                        One-link run           Two-link run
=========================== ====================== ======================
links                       1                      2
vaults                      2                      2
tags per link               2                      1
ingress buffer              2 flits                2 flits
egress buffer               2 flits                1 flit
link layer receive buffer   1 flit                 1 flit
request packets             1 or 2 flits           1 or 2 flits
over-long packets           3 flits                none
packet length limit         2 flits                2 flits
responses                   1 or 2 flits           1 flit
tag limit writes            any value, any time    none
order marks                 yes                    no
=========================== ====================== ======================

A packet length limit of 2 stands for the 4 flits of the design, so an over-long packet of 3 flits is ended at its second flit and its third flit is dropped.

The model leaves out parity, the vault address map (a header picks its vault freely, which covers any map and any map write), the register port, the shared buffer between decode and vault port (covered by the buffer model), vault controllers that break their protocol, responses longer than the limit, and the crossing delay of the ingress buffer's read pointer. The two-link run leaves out tag limits, order marks, multi-flit responses and over-long packets, which the one-link run covers for one link. The runs never check more than 8 outstanding requests per link, and an assertion stops a run that would go past that.

===================== ============ ==================================================================================
Property              Kind         Condition
===================== ============ ==================================================================================
no unexpected message assertions   No request flit arrives without a free entry and no response flit without a
                                   credit. No response comes for a tag that is not outstanding, and no second
                                   response for one request. No data flit is decoded as a header, no header is taken
                                   inside a packet, and every errored flit has last.
ownership             invariant    Each tag of a link is held by at most one vault, and only while it is allocated
                                   and unanswered. Allocation asserts that the tag is free.
order                 assertions   The link layer checks the marked request as described above, and the link side
                      invariant    count of unanswered requests equals the link layer count.
request credits       invariant    Credits held by the link layer plus ingress occupancy never exceed the ingress
                                   buffer.
response credits      invariant    Credits held by the block plus the occupancy of the link layer's receive buffer
                                   never exceed that buffer.
vault lock            invariant    A locked vault is locked by the packet in progress of its link.
deadlock freedom      liveness     From every reachable state the model can drain without a further reset.
===================== ============ ==================================================================================

Deadlock freedom needs care because a reset empties everything, so a liveness property that allowed resets would hold even with a stuck link. A rule named traffic stops can fire in any state and then forbids resets and new requests. Every reachable state therefore has a twin in which the drain must succeed with no reset, and the liveness check covers that twin.

Buffer model
------------

The model is one rule per clk_core cycle. In that rule every pipeline register advances, and the inputs of the cycle are chosen freely. The inputs are a new header on each link, with its vault and length, the ready of each vault port, and the winner of the enqueue arbitration when both links offer a flit. The model follows the request path of the specification.

============== ==========================================================================================
Cycle          Work in the model
============== ==========================================================================================
g              enqueue arbitration and next-tail allocation for the flits offered, result registered
g + 1          pointer SRAM write at the old tail, queue count incremented
g + 2          flit SRAM write at the same slot, earliest pick of that slot
p              pick and pointer SRAM read, for heads outside the registered write-bank mask
p + 1          head register takes the next pointer, flit SRAM read, slot freed in the bitmap
p + 2          dequeue register
p + 3          staging queue, from which the vault port takes the flit when ready
============== ==========================================================================================

Each vault keeps a pre-allocated tail. A flit is written at the tail, and a new tail is taken from the prefetch entry of another bank. The new tail is never in the bank written in the same cycle, nor in the bank of the previous flit of the same packet. Among the banks that remain, the model takes the first in rotation after the written bank whose prefetch entry is valid and not taken by the other link in the same cycle. An empty prefetch entry is refilled with the lowest free slot of the bitmap as it stood at the start of the cycle. A vault can be picked only in every second cycle, because its head register takes the next pointer in the cycle after the pick. Up to 2 heads are picked per cycle, at most one per bank, none in a bank whose pointer SRAM is written in that cycle, and only into staging with a free or reserved entry. Picks start from the vault after the last one picked. A vault is locked to one link from a header to its last flit, and one flit per vault is granted per cycle.

============================== =========================================
Size                           Value
============================== =========================================
links                          2
vaults                         2
banks                          3, of 3 slots each
tags per link                  1, freed when the last flit reaches the vault
packets                        1, 2 or 4 flits, 2 packets per link in a run
staging                        2 entries per vault
picks per cycle                2
============================== =========================================

With 2 pre-allocated tails and 3 prefetch entries, 4 of the 9 slots are left for queued flits, so the enqueue stalls on a full buffer in the model, while the design holds at most 528 of 2,048 slots.

The model leaves out the decode cycle, the second cycle of the flit SRAM read, the wire stages, the staging bypass and the vault port register, because they add delay without a choice. It leaves out pointer parity, resets, throughput and the free choice of the tail allocator, which took the state space past the time limit. With one tag per link a link never has two packets in the buffer, so the order of two packets of one link at one vault is not exercised, although the check is in place. The limit of 2 packets per link was needed to fit the time limit. A run without it was stopped after 400 s with its queue of unexplored states still growing.

===================== ============ ==================================================================================
Property              Kind         Condition
===================== ============ ==================================================================================
ownership             invariant    Every slot is free, in a prefetch entry, a tail, being written, queued in exactly
                                   one vault list, or being read. Each list, followed from its head for its count,
                                   holds only slots queued for that vault.
data                  assertions   At the vault port each flit is the next one written for that vault, and packets
                                   are whole with their flits in order.
no read before write  assertions   A pick reads only a pointer word already written, and a flit read finds the flit
                                   written.
bank conflicts        assertions   Each pointer SRAM and each flit SRAM has at most one access per cycle.
cadence               invariant    A 4-flit packet that enters an idle switch and meets no other traffic and no vault
                      assertion    stall is picked 2 cycles after its grant and then every second cycle, counted
                                   with a small cycle counter.
progress              invariant    A queued head that could be picked (not picked in the last cycle, with staging
                                   room) waits at most 2 cycles.
deadlock freedom      stuttering   Every state that is not drained has a cycle that changes it. A drained state gets
                      check        a move of its own so that it is not reported.
===================== ============ ==================================================================================

The buffer model uses the progress invariant and the stuttering check instead of a liveness property, because the liveness pass of rumur took 250 s on this model, past the time limit together with the search.

Results
-------

The runs below were measured with rumur 2025.02.02 on 4 threads, with the C verifier compiled at -O2 with -mcx16, on a machine that other jobs shared (load about 8 on 15 cores).

=================== ========== =========== ========== ======
Run                 States     Rules fired Run time   Result
=================== ========== =========== ========== ======
messages, one link  1,436,748  9,942,265   67 s       pass
messages, two links 1,025,342  6,115,493   64 s       pass
buffer              1,349,218  8,273,654   59 s       pass
=================== ========== =========== ========== ======

In the messages runs the search takes about 12 s and the liveness pass the rest.

Each counterexample below is kept as a variant of its model. The variant sets one constant, and the variant run must fail. All 8 variants failed as expected.

Decisions
---------

These rules were needed to write the models. The first is now stated in Interface of the SBS switch, Resets, and the round robin of the dequeue scheduler in Specification of the SBS switch, Request pipeline. The others are choices of the models that the interface leaves open.

* A request is counted as accepted at the first flit after a last flag (or after a reset), so a packet longer than 4 flits counts once. The link side keeps this count for the errored responses after a core reset.
* The count of discarded responses after a link reset is the number of allocated tags of the link when the core side sees the reset, including a packet being finished.
* The link side returns request credits after a link reset only when the core side has finished its started packet and emptied the buffer.
* Tags are allocated in order from 0 after a core reset and wrap at 32, whatever the limit. The limit compares the count of allocated tags, including tags whose responses will be discarded after a link reset.
* A partly sent response is completed with one errored flit, and that flit answers the partly sent request. The single-flit errored responses cover the other unanswered requests.
* The dequeue scheduler picks in round-robin order over the vaults.
* A slot returns to the free-slot bitmap in the cycle of its flit read, and the prefetch entry takes it from the bitmap no earlier than the next cycle.

Counterexamples
---------------

The first five counterexamples were faults or gaps of Interface of the SBS switch. Their rules are now stated in its Resets section, and the status of the RTL is given with each. The last three remove a rule that the specification already has, to show that the checks find the fault. Traces are told in design terms, with the model's limit of 2 flits read as 4.

Second core reset without a flush
  A 2-flit packet arrives during a core reset and is kept. The reset ends, and the core takes the header. Before the link side has seen the end of the reset, a second core reset begins. The link side still sees its synchronized reset as asserted, so it does not flush again, and after the second reset the data flit left in the ingress buffer is decoded as a header.

  The decision is that every assertion of rst_core_n requests its own flush, and the core stays in reset until every link side has flushed for that assertion.

  The RTL already followed this. The link side flushes at every core reset that it sees, and the core side of a link starts only when it sees the link side's ready level, which falls with the flush.

  The directed test sends a 2-flit packet on link 0 during a core reset of the minimum length 20 ns and asserts a second core reset 1 to 8 clk_core cycles after the first one ends, one run for each gap. The testbench checks that no vault port shows a packet without its header and that link 0 receives exactly one response for the packet, from the vault or errored.

Unbounded count of unanswered requests
  The link layer holds back its response credits. A core reset makes the link side owe errored responses, the flush returns request credits, and the link layer sends new requests with them. A second and third core reset repeat this, and the count of accepted, unanswered requests passes any bound, so a counter of fixed width overflows.

  The decision is that the link side returns no request credit while it owes errored responses for a core reset. The count then stays at most 16 + 32 + 8 + 16 = 72 per link (ingress entries, tags, egress entries, and credits held at the flush), which fits 7 bits.

  The RTL returned credits as soon as the core was out of reset. It now holds them while the egress owes errored flits, and Specification of the SBS switch, Resets, gives the bound.

  The directed test holds tx_credit at 0, sends 4 requests on link 1, asserts the core reset and then sends requests with the credits that the link layer still holds. The testbench checks that no rx_credit pulse comes until tx_credit resumes and every errored response has been sent.

Tail drop after a flush stops at the 4th flit
  The link layer sends a 6-flit packet with last on its 6th flit. After its 2nd flit a core reset flushes the ingress buffer. The link side drops flits up to the packet's 4th flit, as first specified, and keeps the 5th and 6th. After the reset the core decodes the 5th flit as a header.

  The decision is that after a flush the link side drops flits up to and including the next last flag, whatever their count, as the length error does without a reset.

  The RTL stopped the drop at the 4th flit and now drops up to the next last flag.

  The directed test sends the 6-flit packet above on link 2 with the core reset after its 2nd flit, and then a 1-flit packet. The testbench checks that only the 1-flit packet reaches a vault and that link 2 receives one errored response for the long packet and one response for the short one.

Request count at the length limit
  If the link side ended a packet at its 4th flit as the core does, the 5th flit of a 6-flit packet would be counted as a new request. The link side would then owe one errored response more than the link layer expects after a core reset.

  The decision is that the link side counts requests by last flags only, as stated under Decisions.

  The RTL counts a request when a flit is written after a last flag. A length cut is followed by a drop to the next last flag, and after the fix of the previous counterexample the drop after a flush is as well. The RTL therefore counts by last flags alone.

  The directed test sends a 6-flit packet on link 3 and asserts a core reset before its response. The testbench checks exactly one errored response on link 3.

A finished packet starts a tail drop after a link reset
  A link reset reaches the core side after the core has started a packet whose 4th flit has no last flag. The core finishes the packet at its 4th flit and, following the length error rule, waits to drop flits up to the next last flag. The link layer was reset and starts with a header, which is dropped as a tail, and the link side never gets its ready from the core side, so the link receives no credits. Only a core reset recovers.

  The decision is that a packet finished after a link reset that ends at its 4th flit without a last flag is not followed by a tail drop.

  The RTL already followed this, because the tail drop is kept by the link side, which the link reset clears.

  The directed test sends 4 flits without a last flag on link 0 and asserts rst_link_n once the header has appeared on the vault port. The testbench checks that the vault receives 4 flits with req_last on the 4th, that link 0 receives 16 credits after the reset, and that a 1-flit packet sent with them reaches its vault.

Next tail in the written bank
  Without the rule that a new tail avoids the bank written in the same cycle, a lone 4-flit packet into an idle switch on link 1 places its next tail in the bank of its header. The pointer word of its first data flit is then written in that bank in the cycle in which the header would be picked, so the pick slips and the cadence invariant fails.

  No change is needed, since the specification has the rule. The variant shows that the cadence check works.

  The latency run of the testbench, which checks the header latency and the data-flit cadence, covers this case.

No tail bank rule for the previous flit
  Without the rule that a new tail avoids the bank of the previous flit of its packet, a 4-flit packet on link 1 writes banks 1, 0, 1 and 2, because the prefetch entry of bank 2 is empty when the header is granted and the next tail after bank 0 is then taken in bank 1. The head of vault 0, queued in bank 1, is then held off by writes for 3 cycles in a row.

  No change is needed, since the specification has the rule. The variant shows that the rule bounds how long writes hold off a head. With the rotating allocator of the model the cadence holds even without this rule, because in an idle switch every prefetch entry is valid and the rotation never returns to the bank of the previous flit.

  The latency run of the testbench, with 2-flit packets into empty queues and into queues holding one flit, covers this case.

Pick without the write-bank mask
  Link 1 sends a 4-flit packet to vault 0, whose first data flit is written to bank 1. Link 0 then sends a 1-flit packet to vault 1, whose tail is also in bank 1. The first data flit of vault 0 is picked in the cycle in which the pointer word of link 0's header is written to bank 1, which is two accesses to one pointer SRAM.

  No change is needed, since the specification registers the write-bank mask. The variant shows that the bank conflict check works.

The buffer model found no fault of the specification. In the model a head that could go waits at most 2 cycles for writes to other slots of its bank, because a run with a limit of 1 cycle failed. With 4 links writing every cycle and writes taking priority, a head could wait longer in the design. The model does not cover that case.

Reference model
---------------

The reference model applies port events in order and gives what the ports and registers must show. Between two events everything that can move has moved, because the vault controllers take every request flit at once and the link layers grant response credits at once. Its outputs are the vault requests in the order the block sends them (vault, tag and flits), the response flits of each link in order with their sideband, the register contents and the counters.

The events are register writes and reads, request flits at a link port, response flits at a vault port, a register reset, and the assertion and release of a core reset or a link reset. The model raises an error for an event that no port can take, such as a request flit while rst_link_n is low or a vault response while rst_core_n is low.

The reference model makes these choices where the interface leaves one open.

* Parity errors and length cuts of request flits are counted at the load that Interface of the SBS switch, Errors, gives. The model takes the two loaded flits as the first two flits of the packets that wait for a tag, and loads the other flits of a packet when it gets its tag. Flits that a tail drop or an overflow drops are never stored, so never counted.
* VAULT_MAP and TAG_LIMIT read back the field as written, so a limit above 32 reads back as written and acts as 32. Bits outside the fields read as 0.
* An errored response made by the block carries data 0 and has even parity bit 0.
* A core reset while rst_link_n is low makes no errored responses, because the link layer is in reset too.
* The ingress buffer overflows when a flit arrives while the flits of packets waiting for a tag, plus those of an open packet, fill its 16 entries.

The model also reads a trace of events, one per line, and prints the expected requests, responses and read data. The trace for a core reset in mid-traffic is kept with the test cases.

================================= =======================================================
Trace line                        Event
================================= =======================================================
reg_write ADDRESS DATA            register write
reg_read ADDRESS                  register read, printed with its data
flit LINK DATA SIDE               one request flit
packet LINK ADDRESS FLITS         a packet with correct parity and last on its final flit
response VAULT TAG FLITS          a response of that many flits
core_reset [begin or end]         rst_core_n asserted, released, or both
link_reset [begin or end]         rst_link_n asserted, released, or both
reg_reset                         rst_reg_n pulse
================================= =======================================================

Its unit tests cover decode with map shifts, tag order, tag limits including a lowered limit and a limit of 0, length errors and parity errors with the moment they are counted, unexpected responses, 5-flit responses, saturating counters, core resets with errored responses, partly sent responses and open packets, link resets with discarded responses, register resets, the trace reader, and the rules of the five reset counterexamples that the reference model can show (all but the credit hold, since it has no credits). The tests were seen to fail against versions of the model without the tag limit, the tail drop after a core reset, the partial-response completion, the link reset discard or the 4-flit response limit, and against versions without a flush at a second core reset, with a drop after a flush that ends at the 4th flit, without the drop after a length cut, with a drop that outlasts a link reset, with parity counted as a flit arrives, with the length cut counted as the 4th flit arrives, or with no flit counted before its packet gets a tag.

Running the models
------------------

``make model`` (with model/model.mk included, or ``make -f model/model.mk model`` alone) builds and runs the three Murphi runs and prints their state counts, and ``make -f model/model.mk model-counterexamples`` runs the 8 variants, each of which must fail. Rumur is installed from its Debian package if it is missing. A run that reports an error, that cannot be built or that runs past its time limit fails. The models are not run in CI. The reference model tests run with ``python3 -m unittest discover -s model``.

The models were run as listed under Results. The buffer model with a free choice of tail bank, the messages model with two links and all features, and the liveness property on the buffer model were tried and did not finish within the time limit, so they are not part of the runs.
