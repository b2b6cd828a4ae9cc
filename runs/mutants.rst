Mutants
=======

Runs: the sign-off command's mutant and coverage checks (``--only mutants,coverage``, 4 to 6 cores, 8 to 12 minutes), at commit 8896072 and on the working tree that became commits 4eef337 and ea7d73d. The bar is 26 of 30 general mutants and 14 of 20 in control logic.

================================ ============ ============ =========
Run                              General      Control      Coverage
================================ ============ ============ =========
8896072, eleven runs             23 of 30     16 of 20     passes
ea7d73d, twelve runs             24 of 30     17 of 20     99.8% of lines, 99.3% of branches
================================ ============ ============ =========

The first run's survivors included the test clock of the root muxes (no run had test_mode at 1), a write enable of a reorder SRAM, the discard boundary after a link reset, the 4-flit cut of a response and STATUS's ready bits. The bench gained a run clocked wholly by clk_shift, a check of every register read for bits outside its fields, responses of 4, 5 and 6 flits on every tag, an uneven fill of the banks, a link reset with old and new responses mixed, and STATUS in every reset combination. The scan-clock run, the error run and the backpressure run each caught mutants that survived before.

Survivors left in the general draw, as read from the RTL (no run reaches them):

* two ingress ready mutants (links 0 and 2): the ingress and egress ready chains differ only while the ingress drain outlasts a link reset, and the minimum reset of 20 ns always outlasts it;
* two free-slot mutants (banks 2 and 7): a one-slot leak or a double allocation that shows only when one bank nearly fills, beyond the 512 flits that the tags allow in all;
* the reset value of an egress pointer copy, seen only while the core side is stopped;
* one bit of the reorder's discard end, which cannot matter while at most 32 tags are outstanding on a 64-entry ring.

The check stays open in signoff/pending. Unchecked: the new register-bits check was not seen to fail on a bad input.

Found on the way: with a tag limit of 32, the fifth flit of an over-long response was taken as the next request's response once its tag was allocated again. The interface now states this, and the error run sets a tag limit of 8 while it sends such responses.
