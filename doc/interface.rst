Interface of the SBS switch
===========================

The block ``sbs`` connects 4 serial-link layers to 16 vault controllers of a stacked DRAM cube. Request packets from a link are decoded to a vault and leave on that vault's request port. Responses from the vaults return to the link that sent the request, in the order in which that link sent its requests. This document gives everything that is seen at the ports and registers. The specification (Specification of the SBS switch) describes how it is built.

Clocks
------

=========== ========= ============================================================= ======================
Clock       Period    Source                                                        Ports timed on it
=========== ========= ============================================================= ======================
clk_core    678 ps    logic-die PLL                                                 vault*
clk_link    1,000 ps  link-layer SerDes PLL, asynchronous to clk_core               link*
clk_reg     10 ns     management controller, asynchronous                           reg_*
clk_shift   5 ns      tester, used only while test_mode is 1, ignored while it is 0 every port, in test
=========== ========= ============================================================= ======================

Every clock must run while any reset is asserted. Ports are sampled and driven on the rising edge of their clock.

Ports
-----

Link ports, for each link i from 0 to 3, on clk_link:

==================== ===== ===== ==========================================================
Port                 Dir   Bits  Meaning
==================== ===== ===== ==========================================================
link{i}_rx_valid     in    1     a request flit is on rx_data and rx_side this cycle
link{i}_rx_data      in    128   request flit
link{i}_rx_side      in    8     request sideband (see Flits)
link{i}_rx_credit    out   1     one-cycle pulse: the link layer gains one request credit
link{i}_tx_valid     out   1     a response flit is on tx_data and tx_side this cycle
link{i}_tx_data      out   128   response flit
link{i}_tx_side      out   8     response sideband
link{i}_tx_credit    in    1     one-cycle pulse: the block gains one response credit
==================== ===== ===== ==========================================================

Vault ports, for each vault j from 0 to 15, on clk_core:

==================== ===== ===== ==========================================================
Port                 Dir   Bits  Meaning
==================== ===== ===== ==========================================================
vault{j}_req_valid   out   1     a request flit is offered
vault{j}_req_data    out   128   request flit, as received from the link
vault{j}_req_tag     out   7     request tag {link[1:0], tag[4:0]}, equal on every flit of a packet
vault{j}_req_last    out   1     last flit of the packet
vault{j}_req_ready   in    1     the vault controller takes the offered flit
vault{j}_rsp_valid   in    1     a response flit is offered
vault{j}_rsp_data    in    128   response flit
vault{j}_rsp_tag     in    7     tag of the request that this response answers
vault{j}_rsp_last    in    1     last flit of the response
vault{j}_rsp_ready   out   1     the block takes the offered flit
==================== ===== ===== ==========================================================

Register port, on clk_reg:

=========== ===== ===== ===========================================================
Port        Dir   Bits  Meaning
=========== ===== ===== ===========================================================
reg_req     in    1     access request, held until reg_ack rises
reg_write   in    1     1 for a write, 0 for a read, stable while reg_req is high
reg_addr    in    16    byte address, stable while reg_req is high
reg_wdata   in    32    write data, stable while reg_req is high
reg_ack     out   1     access done, held until reg_req falls
reg_rdata   out   32    read data, valid while reg_ack is high after a read
=========== ===== ===== ===========================================================

Clocks, resets and test:

=============== ===== ===== ============================================================
Port            Dir   Bits  Meaning
=============== ===== ===== ============================================================
clk_core        in    1     core clock
clk_link        in    1     link clock
clk_reg         in    1     register-port clock
clk_shift       in    1     scan clock
rst_core_n      in    1     asynchronous core reset, active low
rst_link_n      in    1     asynchronous link reset, active low
rst_reg_n       in    1     asynchronous register reset, active low
test_mode       in    1     1 for the whole of a scan test, else 0; static
scan_en         in    1     1 to shift the scan chains; 0 in functional operation
scan_in         in    K     scan chain inputs, K = SCAN_CHAINS of the package
scan_out        out   K     scan chain outputs
=============== ===== ===== ============================================================

Flits
-----

A request packet is a header flit followed by up to 3 data flits. The block decodes only the header's address field and passes every flit unchanged to the vault. The header fields are:

============ ========= ==============================================
Bits         Field     Use in the block
============ ========= ==============================================
[127:64]     upper     passed through
[63:32]      address   byte address; the vault number is taken from it
[31:0]       command   passed through
============ ========= ==============================================

The vault number is ``address[SHIFT+3:SHIFT]``, where SHIFT is the field of the VAULT_MAP register (reset value 7). SHIFT values above 28 are taken as 28.

Request sideband ``rx_side``:

===== ========= ==========================================================================
Bit   Name      Meaning
===== ========= ==========================================================================
0     last      last flit of the packet
1     parity    even parity: the XOR of rx_data[127:0] and this bit is 0
7:2   unused    ignored
===== ========= ==========================================================================

Response sideband ``tx_side``:

===== ========= ==========================================================================
Bit   Name      Meaning
===== ========= ==========================================================================
0     last      last flit of the response
1     parity    even parity over tx_data, computed by the block
2     error     the response is in error (see Errors and Resets); a flit that the block makes up carries data 0
7:3   unused    0
===== ========= ==========================================================================

A response is 1 to 4 flits, all with the tag of the request that it answers. Its length is the vault controller's choice.

Link protocol
-------------

Both directions use credits. A sender holds a count of credits, starts at zero after its reset, spends one for each flit that it sends, and gains one for each one-cycle pulse of the matching credit signal. It never sends without a credit. Credit pulses come at most one per cycle.

Requests (rx). The block's ingress buffer holds 16 flits, counted up to and including the core-side output register. Once both the link side and the core side of link i are out of reset, the block pulses ``link{i}_rx_credit`` once for each free entry that the link layer does not already hold a credit for, so after a reset the link layer receives exactly 16 credits. A flit returns its credit when it leaves the output register for the enqueue unit, so a header that waits there (for a tag, say) holds its entry, and the link layer never holds more than 16 credits and flits in the buffer together. The link layer may send one flit per cycle. The core starts a packet only when all of its flits are in the buffer, so a packet leaves on a vault port without gaps caused by the link. Full rate needs a link layer that uses each credit at most 2 clk_link cycles after the edge at which it samples the pulse.

Responses (tx). The block sends a response flit only while it holds a response credit. The link layer pulses ``link{i}_tx_credit`` once for each free entry of its own receive buffer. The block counts up to 31 credits, and a link layer must not grant more. Full rate needs at least 5 credits in circulation with a link layer that pulses tx_credit in the cycle after it takes the flit, and one more for each further cycle of its turnaround.

Every request packet that the block accepts at a link port gets exactly one response packet on the same link, in the order in which the requests were accepted, from the vault or, after a core reset, from the block as an errored response (see Resets). The link layer may therefore match responses to requests by order alone.

Vault protocol
--------------

Both vault ports use valid and ready. A flit moves in a cycle in which valid and ready are both 1 at the rising edge of clk_core. A valid flit, once offered, stays with the same data, tag and last until it moves. Ready may change at any time and does not wait for valid.

On a request port, the flits of one packet leave in order and without flits of another packet between them. Without contention they leave one every second cycle behind the header (see Latency). A vault controller sees at most 32 outstanding requests from each link.

On a response port, rsp_ready may be 0 in any cycle, because the crossbar's links are shared. A vault controller sends the flits of one response in order and without flits of another response between them, and ends it with last. Idle cycles may come between them. A vault controller may start a response once it has taken the request's header. Responses of different requests may come back in any order and on any vault port. A vault controller must answer each request exactly once.

Vault controllers are reset by rst_core_n together with the block. This is an integration requirement: no response from before a core reset may reach the block after it.

Ordering
--------

=============================================== ===========================================================
Case                                            Outcome
=============================================== ===========================================================
packets of one link to one vault                leave on the vault port in the order they were received
packets of one link to different vaults         no order between vaults
packets of two links to one vault               each packet leaves whole; their order is free
responses on one link                           in request order, always
responses of one request                        flits in the order the vault sent them
two responses for one link in the same cycle    both are taken; order on the link is request order
map write during traffic                        each packet is decoded wholly with the old or the new map
                                                (see Registers)
tag limit lowered during traffic                outstanding requests complete; new ones wait (see Registers)
=============================================== ===========================================================

Latency
-------

Both latencies are fixed when there is no contention, because the vault controllers' queue model counts on them. They are counted in clk_core cycles and measured at the ports as follows. The edges of clk_core and clk_link never coincide in the testbench, so every count below is exact.

Request latency. Let L be the rising clk_link edge at which the last flit of a packet is sampled on ``link{i}_rx_*``. The flit is written into the ingress buffer at the next clk_link edge, L + 1,000 ps. The header is in the buffer's core-side output register from the third rising clk_core edge after that write; call it E0. If E8 is the clk_core edge at which the header first appears on ``vault{j}_req_*`` (valid high after the edge), the request latency is the number of clk_core edges from E0 to E8, both counted, which equals the smallest whole number of cycles not less than (E8 - L - 1,000 ps) / 678 ps, less 2. The limit is 9 cycles and the design gives exactly 9 without contention. Without contention means that no other request packet is between the ingress buffers' output registers and the vault ports while the packet passes, because all links share the buffer's banks.

Data-flit cadence. Without contention, data flit k (k = 1 to 3) of a packet appears on the vault port 2k cycles after the header, provided the vault takes each flit in the cycle that it appears. With the header in pipeline cycle 8, the data flits are in cycles 10, 12 and 14, which are 11, 13 and 15 in the latency count above.

Response latency. Let E0 be the clk_core edge at which a response flit moves on ``vault{j}_rsp_*``, and T the clk_link edge at which that flit first appears on ``link{i}_tx_*``. The flit is written into the egress buffer at the seventh clk_core edge after E0, and reaches the link port at the third clk_link edge after that write, provided the block holds a response credit and no earlier flit waits. The crossing is counted at its longest, 3 clk_link cycles, so the response latency is 1 plus the smallest whole number of cycles not less than (T - E0 - 3,000 ps) / 678 ps. The limit is 8 cycles. The design gives 8 when the crossing takes nearly its longest and 7 otherwise, so the largest figure over many flits is 8.

Throughput. With all four links sending at one flit per clk_link cycle and vault addresses uniform over the 16 vaults, the block carries at least 2.7 request flits per clk_core cycle to the vault ports and 2.7 response flits per clk_core cycle to the link ports, with packets of 1 to 4 flits in equal shares, when the vault controllers take every offered flit and return responses as long as the requests, within 30 clk_core cycles of a request's last flit. The link rate itself is 4 x 678 / 1,000 = 2.712 flits per clk_core cycle.

Registers
---------

Accesses use a four-phase handshake on clk_reg. The controller raises reg_req with reg_write, reg_addr and reg_wdata; the block raises reg_ack when the access is done and, for a read, drives reg_rdata; the controller lowers reg_req; the block lowers reg_ack. A new access starts only after reg_ack has fallen. A write has taken effect in the core when reg_ack rises. Reads of an address that is not in the map return 0, and writes to it or to a read-only register are ignored. Only word addresses are decoded (reg_addr[1:0] is ignored).

============ ============================ ======= ============= ==============================================================
Address      Name                         Access  Reset         Fields
============ ============================ ======= ============= ==============================================================
0x0000       ID                           RO      0x5B55_0001   block identifier
0x0004       VAULT_MAP                    RW      0x0000_0007   [4:0] SHIFT, the lowest address bit of the vault number
0x0008       STATUS                       RO      see text      [3:0] link i has overflowed; [7:4] link i is ready; [8] core reset active
0x0010+4i    TAG_LIMIT (link i, 0 to 3)   RW      0x0000_0020   [5:0] LIMIT, the most outstanding requests of link i
0x0020       RX_PARITY_ERRORS             RW1C    0             [15:0] flits received with bad parity, all links
0x0024       RX_LENGTH_ERRORS             RW1C    0             [15:0] packets ended at 4 flits without a last flag
0x0028       RSP_UNEXPECTED               RW1C    0             [15:0] response flits dropped: tag not outstanding, or tail of a cut response
0x002C       POINTER_PARITY_ERRORS        RW1C    0             [15:0] buffer pointer words read with bad parity
============ ============================ ======= ============= ==============================================================

Counters saturate at 0xFFFF. A write to a counter clears it whatever the data (RW1C here means any write clears). A count that occurs in the cycle of the clear is lost.

STATUS[3:0] are set when a flit arrives on a link whose ingress buffer is full, and are cleared only by rst_link_n. STATUS[7:4] are 1 while both halves of link i are out of reset and both its buffers run, also while the link sends the errored responses of a core reset, whatever its tag limit. STATUS[8] is 1 while the core is in reset.

Register fields read back as written (all 5 bits of SHIFT and all 6 bits of LIMIT, also values above 28 and 32), and unused bits read 0.

VAULT_MAP during traffic. Each packet is decoded once, from its header, with the map in force in the clk_core cycle in which the header leaves the ingress buffer, so all its flits go to one vault. A packet whose last flit is accepted at the link port after reg_ack of the write has risen uses the new map. A packet whose header left on a vault port before reg_req rose used the old map. For the others either map is correct.

TAG_LIMIT. A LIMIT of 0 stops new requests on the link, and values above 32 are taken as 32. Tags are allocated in order, so the limit bounds the count of outstanding requests, from the header's entry into the core until the last flit of its response has been read out. When the limit is lowered below the current count, the outstanding requests complete normally, and the next request waits until the count has fallen below the new limit. Requests are never lost or reordered by a limit change. A waiting header holds its link's ingress buffer, which then returns no credits until it moves.

Errors
------

================================================ ==========================================================================
Case                                             Outcome
================================================ ==========================================================================
rx flit with bad parity                          counted in RX_PARITY_ERRORS; the flit is passed on unchanged
packet reaches 4 flits without a last flag       the 4th flit ends it (req_last 1 at the vault); counted in RX_LENGTH_ERRORS;
                                                 later flits up to and including the next last flag are dropped, and their
                                                 credits are returned
rx flit while the ingress buffer is full         dropped, no credit returned for it, STATUS overflow bit set; a protocol
                                                 fault of the link layer, after which the packets of that link are not
                                                 defined until rst_link_n
response flit whose tag is not outstanding       taken (ready stays high), dropped, counted in RSP_UNEXPECTED
response flit for a tag whose response is done   as above
response reaches 4 flits without last            the 4th flit ends it and is sent with error and last set and its data;
                                                 the vault port then drops that vault's flits of the same tag up to and
                                                 including the next flit with last, whenever they come (taken, ready as
                                                 usual, each counted once in RSP_UNEXPECTED); dropping ends at a flit of
                                                 another tag, which is taken as usual, and at a core reset, and goes on
                                                 through a link reset
pointer word with bad parity                     counted in POINTER_PARITY_ERRORS; the buffer goes on with the word as read
================================================ ==========================================================================

The block checks a request flit, for parity and, at the 4th flit, for a missing last flag, when the core side loads it into its output register or the register behind it, which hold the two oldest flits of the ingress buffer. A header that waits for a tag is therefore counted with the flit behind it even if a reset then drops them, and a flit that a reset drops further back is not counted.

Each vault port counts the flits of the response that it is receiving. A vault controller sends the flits of one response without flits of another response between them, so the port's count is the response's length, and the port sees a response reach 4 flits without last when the link's reorder buffer cuts it. The tail of a cut response is therefore never taken as another request's response, however many requests of the link have been answered before it comes. The tag is not held back, because tags are allocated in request order and holding one would stop every later request of the link, so a tail that never comes stops nothing. A vault that abandons a tail and whose next response answers a new request with the same tag, on the same vault, has that response dropped as the tail, and the link then waits for it.

Resets
------

Each clock domain has its own asynchronous active-low reset, synchronized inside the block. A reset must be held low for at least its minimum length, with every clock running.

=========== =============== ====================================================================================
Reset       Minimum length  Clears
=========== =============== ====================================================================================
rst_core_n  20 ns           all core state except the registers: every buffer slot and tag free, every queue,
                            staging entry and port register empty. The vault controllers are reset with it.
rst_link_n  20 ns           the link halves of the 8 link buffers, both credit counts and the count of
                            unanswered requests. The link layers are reset with it (integration requirement).
rst_reg_n   60 ns           the register-port handshake and the register contents, including the counters
=========== =============== ====================================================================================

The minimum lengths cover the synchronizers into each domain that the reset must reach (two or three cycles of each clock), the flush of the link buffers described below, and a margin. A port enters its reset state within 4 cycles of its own clock after its reset input falls, and within 8 clk_link cycles for the link ports under rst_core_n, which crosses two synchronizers. A packet whose last flit arrives in that window may be delivered or lost to the flush, and if it is lost it gets an errored response. After a reset ends, the first access on every port may come in the next cycle of its clock. The next cycle begins at the first rising edge of the port's clock after the reset input rises, so the first access is sampled at the second edge. The block holds the port in its reset state until it can take it.

Core reset alone (rst_core_n):

* Registers keep their contents.
* Ingress. When the link side of link i sees the core reset, it flushes the ingress buffer once and returns a credit for every flit that it drops when request credits resume (see below). If the last flit that it received before the flush left a packet open, it also drops the flits up to and including that packet's last flag, however many there are. Such a packet was accepted with its header, so it is answered with one errored response like every other request that the flush loses. Flits that arrive during the reset are otherwise kept in the buffer and are decoded once the core is out of reset.
* Egress. The link side flushes the egress buffer. A response that is partly sent on the link is completed with one flit with last and error set. Then, for every request that the link accepted before the flush and that has not been answered, the link side sends one single-flit response with last and error set, in request order, before any response from the core. The block keeps the count of accepted, unanswered requests of each link in clk_link for this.
* Request count. A request is accepted with the first flit after a last flag or after rst_link_n. Requests are counted by last flags alone, so a packet that is cut at its 4th flit is one request and gets one response.
* Request credits. No new credits are given while the core is in reset. They resume when the link side sees the core out of reset and has sent the completing flit and every errored response that it owes. A link layer that holds back its response credits therefore cannot add requests at every core reset, and the count of unanswered requests stays bounded.
* Repeated core resets. A core reset that begins a few cycles after an earlier one has ended flushes both buffers of every link again. The core side of a link starts only after its link side has flushed for the latest core reset that it has seen, so no flit kept from before that flush is decoded. A gap of 3 ns or more always gives a second reset. A shorter one may make the two one, and the core does not start within it.
* Vault ports: req_valid and rsp_ready are 0 while the core is in reset.

Link reset alone (rst_link_n):

* The link sides of all 4 links are cleared. rx_credit and tx_valid are 0 during the reset.
* Ingress. A packet that the core has started (its header has left the ingress buffer with a tag) is finished, because all its flits are already in the buffer, so no vault stays locked. The rest of the buffer is dropped, a header that waits for a tag included. A finished packet that ends at its 4th flit without a last flag is not followed by a tail drop, and the first flit after the link reset is taken as a header.
* Egress. The core goes on reading out responses owed to requests accepted before the link reset and discards them, so every tag comes free. Responses to requests accepted after the reset follow in order.
* After the reset, each link receives 16 request credits once its core side is ready, and the block waits for the link layer's response credits.

Register reset alone (rst_reg_n):

* The register contents return to their reset values in clk_core, through a synchronizer, and the handshake is cleared. An access in progress is abandoned and reg_ack is 0.
* Traffic goes on. Packets decoded after the reset has reached the core use the reset map and tag limits.

Port states during reset:

============================ ===================== ===================== =====================
Port                         rst_core_n low        rst_link_n low        rst_reg_n low
============================ ===================== ===================== =====================
link{i}_rx_credit            0 (no new credits)    0                     as in operation
link{i}_tx_valid             errored responses     0                     as in operation
vault{j}_req_valid           0                     as in operation       as in operation
vault{j}_rsp_ready           0                     as in operation       as in operation
reg_ack                      as in operation       as in operation       0
============================ ===================== ===================== =====================

All resets together (power-up) leave the block empty, with no credits given until rst_core_n and rst_link_n have ended and 16 request credits per link given after that. rst_reg_n does not hold the link ports. A tx_credit pulse in the first clk_link cycle after rst_link_n ends is counted.

Test
----

test_mode is 1 for a whole scan test, and 0 otherwise; it never changes while clocks run. In test every flop is clocked by clk_shift. The chains shift with scan_en at 1, and one clk_shift pulse with scan_en at 0 captures. Chain k runs from scan_in[k] to scan_out[k], lies inside one clock domain, and holds at most 1,200 flops. The scan flops have an inverting output, so a chain may invert the data that it shifts. The chain list is written by the layout flow. With test_mode at 0, scan_out[k] follows the last flop of chain k, so it toggles with the design and may be unknown after reset where that flop has no reset. It carries no meaning outside test, and the states of the ports during reset do not cover it.
