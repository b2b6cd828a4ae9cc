--- a/tb/sbs_tb.sv
+++ b/tb/sbs_tb.sv
@@ -619,6 +619,7 @@
       end
     end
     record.response_length = length;
+    record.response_cut = length > MAX_FLITS || (state.omit_last && length == MAX_FLITS);
     response.due_cycle = core_cycle + longint'(sb.random.range(state.latency_min, state.latency_max));
     state.pending.push_back(response);
   endtask
@@ -734,10 +735,20 @@
       fail($sformatf("vault %0d: rsp_ready low for a response flit while the block is idle", vault));
     end
     if (state.driving && vault_rsp_ready[vault]) begin
-      sb.vault_move(state.current, state.current_index, now);
+      sb.vault_move(vault, state.current, state.current_index, now);
       state.current_index++;
       state.gap_left = sb.random.range(state.gap_min, state.gap_max);
-      if (state.current_index == state.current.flits.size()) begin
+      if (state.hold_tail && state.current.kind == RESPONSE_NORMAL && state.current_index == MAX_FLITS
+          && state.current.flits.size() > MAX_FLITS) begin
+        // the flits after the 4th are kept back until the test releases them (or abandons them)
+        state.held_tail = new(state.current.record, RESPONSE_TAIL, state.current.tag);
+        for (int index = MAX_FLITS; index < state.current.flits.size(); index++) begin
+          state.held_tail.flits.push_back(state.current.flits[index]);
+          state.held_tail.lasts.push_back(state.current.lasts[index]);
+        end
+        state.hold_tail = 1'b0;
+        state.current = null;
+      end else if (state.current_index == state.current.flits.size()) begin
         if (state.current.kind == RESPONSE_NORMAL && state.duplicate_flits > 0) begin
           duplicate = new(state.current.record, RESPONSE_DUPLICATE, state.current.tag);
           for (int index = 0; index < state.duplicate_flits; index++) begin
@@ -2108,6 +2119,335 @@
     drain(20000, 1'b1);
   endtask
 
+  // cut responses (release 1.2): a vault port that has cut a response drops that vault's later flits of the same
+  // tag up to the next flit with last, and stops dropping at a flit of another tag or at a core reset
+
+  task automatic wait_delivered(input request_record record, input int timeout_cycles);
+    int cycles;
+    cycles = 0;
+    while (!record.delivered && cycles < timeout_cycles) begin
+      @(posedge clk_core);
+      cycles++;
+    end
+    if (!record.delivered) begin
+      fail($sformatf("packet %0d of link %0d did not reach a vault within %0d core cycles", record.id, record.link,
+                     timeout_cycles));
+    end
+  endtask
+
+  // the response reached the link whole: every flit that the vault sent, last on the final one, no error
+  function automatic void check_whole(request_record record, string what);
+    if (!record.answered || record.errored || record.tx_index != record.response_length) begin
+      fail($sformatf("link %0d: %s, packet %0d (tag %h, vault %0d), was not answered whole: answered %b errored %b, %0d of %0d flits",
+                     record.link, what, record.id, record.tag, record.vault, record.answered, record.errored,
+                     record.tx_index, record.response_length));
+    end
+  endfunction
+
+  // the vault answers the next request that it gets with LENGTH flits, with or without last, and keeps back the
+  // flits after the 4th when HOLD is set
+  task automatic arm_cut(input int vault, input int length, input bit with_last, input bit hold);
+    vaults[vault].length_mode = LENGTH_FIXED;
+    vaults[vault].fixed_length = length;
+    vaults[vault].omit_last = !with_last;
+    vaults[vault].hold_tail = hold;
+  endtask
+
+  // sends the request that VAULT cuts and waits until its 4 flits have left on the link, the 4th with error and last
+  task automatic cut_request(input int link, input int vault, output request_record record);
+    record = send_packet(link, 1 + sb.random.below(2), vault, 0, 0);
+    wait_delivered(record, 1000);
+    vaults[vault].length_mode = LENGTH_SAME;
+    vaults[vault].omit_last = 1'b0;
+    wait_answered(record, 1000);
+    if (!record.truncated()) begin
+      fail($sformatf("bench: packet %0d was meant to be cut at vault %0d", record.id, vault));
+    end
+    if (vaults[vault].hold_tail) begin
+      fail($sformatf("vault %0d: the response to packet %0d was not cut at its 4th flit", vault, record.id));
+      vaults[vault].hold_tail = 1'b0;
+    end
+  endtask
+
+  // sends the kept tail of VAULT alone, with rsp_ready expected high, and returns the number of its flits
+  task automatic send_tail(input int vault, output int flits);
+    vault_response tail;
+    int cycles;
+    tail = vaults[vault].held_tail;
+    flits = 0;
+    if (tail == null) begin
+      fail($sformatf("bench: vault %0d has no tail to send", vault));
+      return;
+    end
+    vaults[vault].held_tail = null;
+    vaults[vault].expect_ready = 1'b1;
+    vaults[vault].inject.push_back(tail);
+    cycles = 0;
+    while (tail.moved < tail.flits.size() && cycles < 400) begin
+      @(posedge clk_core);
+      cycles++;
+    end
+    repeat (4) @(posedge clk_core);
+    vaults[vault].expect_ready = 1'b0;
+    if (tail.moved != tail.flits.size()) begin
+      fail($sformatf("vault %0d: %0d of the %0d tail flits of packet %0d were taken", vault, tail.moved,
+                     tail.flits.size(), tail.record.id));
+    end
+    flits = tail.flits.size();
+  endtask
+
+  // sends COUNT requests on each link in LINK_MASK to vaults FIRST_VAULT to FIRST_VAULT + 7, waits for their answers,
+  // and returns them
+  task automatic further_requests(input bit [LINKS-1:0] link_mask, input int count, ref request_record sent[$],
+                                  input int first_vault = 0);
+    request_record last_sent[LINKS];
+    for (int index = 0; index < count; index++) begin
+      for (int link = 0; link < LINKS; link++) begin
+        if (link_mask[link]) begin
+          last_sent[link] = send_packet(link, 1 + sb.random.below(MAX_FLITS), first_vault + sb.random.below(8), 0, 0);
+          sent.push_back(last_sent[link]);
+        end
+      end
+    end
+    for (int link = 0; link < LINKS; link++) begin
+      if (link_mask[link]) begin
+        wait_answered(last_sent[link], 20 * count + 2000);
+      end
+    end
+    foreach (sent[index]) begin
+      if (sent[index].answered) begin
+        check_whole(sent[index], "a request answered by another vault");
+      end
+    end
+  endtask
+
+  // a request of TAG on LINK to VAULT, whose response the vault holds until released; fails when the request gets
+  // another tag, because tags are allocated in order
+  task automatic holder_request(input int link, input int vault, input int tag, output request_record record);
+    vaults[vault].release_budget = 0;
+    record = send_packet(link, 1 + sb.random.below(MAX_FLITS), vault, 0, 0);
+    wait_delivered(record, 1000);
+    if (record.tag != tag) begin
+      fail($sformatf("link %0d: packet %0d got tag %h, expected the cut tag %h to come round again", link, record.id,
+                     record.tag, tag));
+    end
+  endtask
+
+  // one request of another tag on every vault port that still drops a tail: it ends the drop and is taken whole
+  task automatic end_drops(input string when);
+    request_record records[VAULTS];
+    int link;
+    for (int vault = 0; vault < VAULTS; vault++) begin
+      records[vault] = null;
+      if (sb.drop_tag[vault] >= 0) begin
+        link = ((sb.drop_tag[vault] >> TAG_BITS) + 1) % LINKS;
+        records[vault] = send_packet(link, 1 + sb.random.below(MAX_FLITS), vault, 0, 0);
+      end
+    end
+    for (int vault = 0; vault < VAULTS; vault++) begin
+      if (records[vault] != null) begin
+        wait_answered(records[vault], 2000);
+        check_whole(records[vault], $sformatf("the next response of vault %0d %s", vault, when));
+        if (sb.drop_tag[vault] >= 0) begin
+          fail($sformatf("bench: vault %0d still drops tag %h", vault, sb.drop_tag[vault]));
+        end
+      end
+    end
+  endtask
+
+  // R25: each link's cut tag comes round to a new request while the cutting vault still holds the tail; the tail
+  // then comes and must be dropped, and the new request gets its own response. Link 0's tail ends with last and the
+  // new request goes to the cutting vault itself. The step runs four times, so that every vault port cuts once.
+  task automatic cut_tail_after_tag_reuse(input int cut_vault[LINKS], input int holder_vault[LINKS],
+                                          input int further_vault);
+    int lengths[LINKS] = '{5, 6, 5, 7};
+    bit with_last[LINKS] = '{1'b1, 1'b1, 1'b0, 1'b0};
+    request_record cut[LINKS];
+    request_record holder[LINKS];
+    request_record further[$];
+    int flits;
+    int tails;
+    longint counted_before;
+    counted_before = sb.expected_unexpected;
+    for (int link = 0; link < LINKS; link++) begin
+      arm_cut(cut_vault[link], lengths[link], with_last[link], 1'b1);
+    end
+    for (int link = 0; link < LINKS; link++) begin
+      cut_request(link, cut_vault[link], cut[link]);
+      vaults[cut_vault[link]].release_budget = 0;
+    end
+    further_requests('1, TAGS - 1, further, further_vault);
+    for (int link = 0; link < LINKS; link++) begin
+      holder_request(link, holder_vault[link], cut[link].tag, holder[link]);
+    end
+    tails = 0;
+    for (int link = 0; link < LINKS; link++) begin
+      send_tail(cut_vault[link], flits);
+      tails += flits;
+    end
+    repeat (40) @(posedge clk_core);
+    for (int link = 0; link < LINKS; link++) begin
+      if (holder[link].response_moved != 0 || holder[link].tx_index != 0) begin
+        fail($sformatf("link %0d: packet %0d, which holds tag %h again, was answered before its vault released it",
+                       link, holder[link].id, holder[link].tag));
+      end
+    end
+    hold_responses(1'b0);
+    for (int link = 0; link < LINKS; link++) begin
+      wait_answered(holder[link], 1000);
+      check_whole(holder[link], "the request that holds the cut tag again");
+    end
+    if (sb.expected_unexpected - counted_before != tails) begin
+      fail($sformatf("bench: %0d flits counted as dropped for %0d tail flits", sb.expected_unexpected - counted_before,
+                     tails));
+    end
+    step($sformatf("R25: %0d tail flits sent after %0d further requests of each link; expected RSP_UNEXPECTED %0d",
+                   tails, TAGS - 1, sb.expected_unexpected));
+    end_drops("after a tail without last");
+  endtask
+
+  // R21, R23: the tails never come. Each link goes on with 64 requests to other vaults, so that its cut tag comes
+  // round twice, and then the cutting vault's next response, of another tag, must be taken whole. Vault 11's next
+  // response comes from link 3 with the same 5-bit tag as link 2's cut tag.
+  task automatic cut_tail_never_sent();
+    int lengths[3] = '{6, 4, 5};
+    bit with_last[3] = '{1'b1, 1'b0, 1'b0};
+    request_record cut[3];
+    request_record following[3];
+    request_record further[$];
+    request_record filler;
+    int reused[3];
+    int tag;
+    int last_tag;
+    for (int link = 0; link < 3; link++) begin
+      arm_cut(9 + link, lengths[link], with_last[link], lengths[link] > MAX_FLITS);
+    end
+    for (int link = 0; link < 3; link++) begin
+      cut_request(link, 9 + link, cut[link]);
+      // the vault abandons the tail
+      vaults[9 + link].held_tail = null;
+    end
+    further_requests(4'b1111, 2 * TAGS, further);
+    for (int link = 0; link < 3; link++) begin
+      reused[link] = 0;
+    end
+    last_tag = -1;
+    foreach (further[index]) begin
+      if (further[index].link < 3 && further[index].tag == cut[further[index].link].tag) begin
+        reused[further[index].link]++;
+      end
+      if (further[index].link == 3) begin
+        last_tag = further[index].tag & (TAGS - 1);
+      end
+    end
+    for (int link = 0; link < 3; link++) begin
+      if (reused[link] < 2) begin
+        fail($sformatf("link %0d: the cut tag %h was given to %0d of the 64 later requests, expected 2", link,
+                       cut[link].tag, reused[link]));
+      end
+    end
+
+    // link 3 goes on until its next tag has the number of link 2's cut tag
+    tag = cut[2].tag & (TAGS - 1);
+    while (last_tag >= 0 && (last_tag + 1) % TAGS != tag) begin
+      filler = send_packet(3, 1, sb.random.below(8), 0, 0);
+      wait_answered(filler, 1000);
+      last_tag = filler.tag & (TAGS - 1);
+    end
+    following[0] = send_packet(0, 1 + sb.random.below(MAX_FLITS), 9, 0, 0);
+    following[1] = send_packet(1, 1 + sb.random.below(MAX_FLITS), 10, 0, 0);
+    following[2] = send_packet(3, 1 + sb.random.below(MAX_FLITS), 11, 0, 0);
+    for (int index = 0; index < 3; index++) begin
+      wait_answered(following[index], 1000);
+      check_whole(following[index], $sformatf("the next response of cutting vault %0d", 9 + index));
+      if (following[index].tag == cut[index].tag) begin
+        fail($sformatf("bench: the next request to vault %0d has the cut tag %h", 9 + index, cut[index].tag));
+      end
+    end
+    if ((following[2].tag & (TAGS - 1)) != tag) begin
+      fail($sformatf("link 3: packet %0d got tag %h, expected tag number %0d", following[2].id, following[2].tag, tag));
+    end
+    step($sformatf("R21, R23: cut tags %h %h %h reused %0d %0d %0d times; next responses of vaults 9 to 11 (tags %h %h %h) taken whole",
+                   cut[0].tag, cut[1].tag, cut[2].tag, reused[0], reused[1], reused[2], following[0].tag, following[1].tag,
+                   following[2].tag));
+    end_drops("after abandoned tails");
+  endtask
+
+  // R22: a link reset while two cut responses' tails are still to come; the tags come round after it, and the tails
+  // that come after that must still be dropped and counted
+  task automatic cut_tail_across_link_reset();
+    request_record cut[2];
+    request_record holder[2];
+    request_record further[$];
+    int flits;
+    int tails;
+    longint counted_before;
+    counted_before = sb.expected_unexpected;
+    arm_cut(9, 6, 1'b1, 1'b1);
+    arm_cut(10, 5, 1'b0, 1'b1);
+    for (int link = 0; link < 2; link++) begin
+      cut_request(link, 9 + link, cut[link]);
+      vaults[9 + link].release_budget = 0;
+    end
+    reset_pulse(1'b0, 1'b1, 1'b0, 20_000);
+    wait_credits("after the link reset with tails to come");
+    further_requests(4'b0011, TAGS - 1, further);
+    holder_request(0, 13, cut[0].tag, holder[0]);
+    holder_request(1, 14, cut[1].tag, holder[1]);
+    tails = 0;
+    for (int link = 0; link < 2; link++) begin
+      send_tail(9 + link, flits);
+      tails += flits;
+    end
+    repeat (40) @(posedge clk_core);
+    hold_responses(1'b0);
+    for (int link = 0; link < 2; link++) begin
+      wait_answered(holder[link], 1000);
+      check_whole(holder[link], "the request that holds the cut tag after the link reset");
+    end
+    if (sb.expected_unexpected - counted_before != tails) begin
+      fail($sformatf("bench: %0d flits counted as dropped for %0d tail flits", sb.expected_unexpected - counted_before,
+                     tails));
+    end
+    step($sformatf("R22: %0d tail flits sent after the link reset and %0d further requests; expected RSP_UNEXPECTED %0d",
+                   tails, TAGS - 1, sb.expected_unexpected));
+    end_drops("after a tail across a link reset");
+  endtask
+
+  // a core reset ends dropping: vault 9 cuts a response of link 0 that has 4 flits without last, and after a core
+  // reset the next request of link 0 with the same tag goes to vault 9 and must be taken whole
+  task automatic cut_drop_ends_at_core_reset();
+    request_record cut;
+    request_record first;
+    request_record filler;
+    request_record reuse;
+    int count;
+    arm_cut(9, MAX_FLITS, 1'b0, 1'b0);
+    cut_request(0, 9, cut);
+    drain(4000, 1'b1);
+    if (sb.drop_tag[9] != cut.tag) begin
+      fail($sformatf("bench: vault 9 is not dropping tag %h", cut.tag));
+    end
+    reset_pulse(1'b1, 1'b0, 1'b0, 20_000);
+    repeat (100) @(posedge clk_core);
+
+    // tags are allocated in order, so the tag of the first request gives the number of requests to the cut tag
+    first = send_packet(0, 1, 0, 0, 0);
+    wait_answered(first, 1000);
+    count = ((cut.tag & (TAGS - 1)) - (first.tag & (TAGS - 1)) - 1 + TAGS) % TAGS;
+    for (int index = 0; index < count; index++) begin
+      filler = send_packet(0, 1 + sb.random.below(MAX_FLITS), sb.random.below(8), 0, 0);
+    end
+    reuse = send_packet(0, 1 + sb.random.below(MAX_FLITS), 9, 0, 0);
+    wait_answered(reuse, 20 * count + 1000);
+    check_whole(reuse, "the request of the cut tag on the cutting vault after a core reset");
+    if (reuse.tag != cut.tag) begin
+      fail($sformatf("link 0: packet %0d got tag %h, expected the cut tag %h", reuse.id, reuse.tag, cut.tag));
+    end
+    step($sformatf("tag %h cut at vault 9, a core reset, then %0d requests before tag %h at vault 9 again, answered %b",
+                   cut.tag, count + 1, reuse.tag, reuse.answered));
+  endtask
+
   task automatic test_errors();
     request_record record;
     int bad;
@@ -2241,6 +2581,38 @@
     end
     program_registers(int'(VAULT_SHIFT_RESET), 32, 32, 32, 32);
 
+    // release 1.2: the tail of a cut response is dropped at its vault port whenever it comes, with the tag limit
+    // at 32, so that the tag comes round to new requests before the tail
+    step("vaults that still drop a tail from the steps before answer a request of another tag");
+    end_drops("before the cut-tail steps");
+    drain(10000, 1'b1);
+    check_counters();
+
+    step("R25: a cut response's tail held while 31 further requests of its link are answered by other vaults, then sent after the tag comes round to a new request");
+    cut_tail_after_tag_reuse('{9, 10, 11, 12}, '{9, 13, 14, 15}, 0);
+    cut_tail_after_tag_reuse('{0, 1, 2, 3}, '{0, 4, 5, 6}, 8);
+    cut_tail_after_tag_reuse('{4, 5, 6, 7}, '{4, 0, 1, 2}, 8);
+    cut_tail_after_tag_reuse('{13, 14, 15, 8}, '{13, 9, 10, 11}, 0);
+    drain(10000, 1'b1);
+    check_counters();
+    register_write(REG_RSP_UNEXPECTED, 32'h0);
+
+    step("R21, R23: a cut response whose tail never comes; 64 more requests on its link, then the cutting vault's next response");
+    cut_tail_never_sent();
+    drain(10000, 1'b1);
+    check_counters();
+
+    step("R22: a link reset while a cut response's tail is still to come, then requests that reuse the tag, then the tail");
+    cut_tail_across_link_reset();
+    drain(10000, 1'b1);
+    check_counters();
+    register_write(REG_RSP_UNEXPECTED, 32'h0);
+
+    step("a core reset ends dropping: the cut tag's next request at the cutting vault after a core reset");
+    cut_drop_ends_at_core_reset();
+    drain(10000, 1'b1);
+    check_counters();
+
     step("an rx flit into a full ingress buffer sets the overflow bit until the link reset");
     register_write(limit_address(2), 32'h0);
     for (int index = 0; index < 4; index++) begin
--- a/tb/sbs_tb_pkg.sv
+++ b/tb/sbs_tb_pkg.sv
@@ -26,7 +26,8 @@
   typedef enum int {
     RESPONSE_NORMAL,
     RESPONSE_BOGUS,
-    RESPONSE_DUPLICATE
+    RESPONSE_DUPLICATE,
+    RESPONSE_TAIL
   } response_kind_t;
 
   typedef enum int {
@@ -130,6 +131,7 @@
     longint delivered_ps;
     longint appear_ps[$];
     int response_length;
+    bit response_cut;
     logic [127:0] response[$];
     longint move_ps[$];
     longint tx_ps[$];
@@ -163,6 +165,7 @@
       tag = -1;
       delivered_ps = 0;
       response_length = 0;
+      response_cut = 1'b0;
       response_moved = 0;
       response_final = 1'b0;
       answered = 1'b0;
@@ -182,8 +185,9 @@
       return (response_length > MAX_FLITS) ? MAX_FLITS - 1 : response_length - 1;
     endfunction
 
+    // cut at its 4th flit: longer than 4 flits, or 4 flits without last
     function bit truncated();
-      return response_length > MAX_FLITS;
+      return response_cut;
     endfunction
   endclass
 
@@ -324,6 +328,8 @@
     bit driving;
     vault_response release_inject;
     bit omit_last;
+    bit hold_tail;
+    vault_response held_tail;
     int duplicate_flits;
     bit expect_ready;
 
@@ -356,6 +362,8 @@
       driving = 1'b0;
       release_inject = null;
       omit_last = 1'b0;
+      hold_tail = 1'b0;
+      held_tail = null;
       duplicate_flits = 0;
       expect_ready = 1'b0;
     endfunction
@@ -372,11 +380,13 @@
       driving = 1'b0;
       burst_left = 0;
       burst_ready = 1'b1;
+      hold_tail = 1'b0;
+      held_tail = null;
     endfunction
 
     function bit busy();
       return assembly.size() != 0 || pending.size() != 0 || inject.size() != 0 || current != null
-             || release_inject != null;
+             || release_inject != null || held_tail != null;
     endfunction
   endclass
 
@@ -405,6 +415,13 @@
     int expected_parity_errors;
     int expected_length_errors;
     int expected_unexpected;
+    // each vault response port: flits and tag of the response being received, and the tag of a cut response
+    // whose tail it drops (-1 for none)
+    int port_count[VAULTS];
+    int port_response_tag[VAULTS];
+    int drop_tag[VAULTS];
+    longint tail_dropped;
+    longint cut_count;
     longint delivered_count;
     longint answered_count;
     longint errored_count;
@@ -427,6 +444,13 @@
       expected_parity_errors = 0;
       expected_length_errors = 0;
       expected_unexpected = 0;
+      tail_dropped = 0;
+      cut_count = 0;
+      for (int vault = 0; vault < VAULTS; vault++) begin
+        port_count[vault] = 0;
+        port_response_tag[vault] = -1;
+        drop_tag[vault] = -1;
+      end
       delivered_count = 0;
       answered_count = 0;
       errored_count = 0;
@@ -659,16 +683,63 @@
 
     // vault response port
 
-    function void vault_move(vault_response response, int index, longint time_ps);
+    // Release 1.2 rule (Interface, Errors): a response that reaches 4 flits without last is cut at its 4th flit, and
+    // the vault port then drops that vault's flits of the same tag up to and including the next flit with last,
+    // whenever they come, each counted once in RSP_UNEXPECTED. Dropping ends at a flit of another tag, which is taken
+    // as usual, and at a core reset, and goes on through a link reset.
+    function void vault_move(int vault, vault_response response, int index, longint time_ps);
       request_record record;
       int link;
+      bit last;
       response.moved++;
+      last = response.lasts[index];
+      if (drop_tag[vault] >= 0) begin
+        if (response.tag == drop_tag[vault]) begin
+          expected_unexpected++;
+          tail_dropped++;
+          if (last) begin
+            drop_tag[vault] = -1;
+          end
+          if (response.kind == RESPONSE_NORMAL && index < MAX_FLITS) begin
+            bench_log::fail($sformatf("vault %0d: flit %0d of the response to packet %0d (tag %h) follows a cut response of the same tag, so the block drops it as that tail and the link waits for it",
+                                      vault, index, response.record.id, response.tag));
+          end
+          return;
+        end
+        drop_tag[vault] = -1;
+      end
+
+      // the port counts the flits of the response that it receives, and a flit of another tag starts a new one
+      if (response.tag != port_response_tag[vault]) begin
+        port_count[vault] = 0;
+      end
+      port_response_tag[vault] = response.tag;
+      if (last) begin
+        port_count[vault] = 0;
+      end else begin
+        port_count[vault]++;
+        if (port_count[vault] == MAX_FLITS) begin
+          port_count[vault] = 0;
+          drop_tag[vault] = response.tag;
+          cut_count++;
+        end
+      end
+
+      if (response.kind == RESPONSE_TAIL) begin
+        // a tail after the port stopped dropping would be taken for whatever request holds the tag now
+        bench_log::fail($sformatf("vault %0d: tail flit %0d of packet %0d (tag %h) sent after the port stopped dropping; the bench must not do this",
+                                  vault, index, response.record.id, response.tag));
+        expected_unexpected++;
+        return;
+      end
       if (response.kind != RESPONSE_NORMAL) begin
         expected_unexpected++;
         return;
       end
       record = response.record;
       if (index >= MAX_FLITS) begin
+        bench_log::fail($sformatf("vault %0d: flit %0d of the response to packet %0d not dropped as a tail", vault,
+                                  index, record.id));
         expected_unexpected++;
         return;
       end
@@ -888,10 +959,16 @@
         outstanding[link] = 0;
         answered_unread[link] = 0;
       end
+      for (int vault = 0; vault < VAULTS; vault++) begin
+        port_count[vault] = 0;
+        port_response_tag[vault] = -1;
+        drop_tag[vault] = -1;
+      end
       window_active = 1'b1;
       window_end_ps = time_ps + window_ps;
     endfunction
 
+    // the vault ports go on dropping the tails of cut responses through a link reset (drop_tag is kept)
     function void link_reset();
       for (int link = 0; link < LINKS; link++) begin
         while (awaiting[link].size() != 0) begin
