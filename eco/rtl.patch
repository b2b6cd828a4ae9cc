--- a/rtl/sbs.sv
+++ b/rtl/sbs.sv
@@ -269,6 +269,7 @@
   logic [LINKS-1:0][FLIT_BITS-1:0]                 link_rsp_data;
   logic [LINKS-1:0][TAG_BITS-1:0]                  link_rsp_tag;
   logic [LINKS-1:0]                                link_rsp_last;
+  logic [LINKS-1:0]                                link_rsp_dropped;
 
   // shared buffer
   logic [VAULTS-1:0][BANKS-1:0]                    tail_bank;
@@ -620,6 +621,7 @@
       .rsp_data           (link_rsp_data[i]),
       .rsp_tag            (link_rsp_tag[i]),
       .rsp_last           (link_rsp_last[i]),
+      .rsp_dropped        (link_rsp_dropped[i]),
       .parity_error       (parity_error[i]),
       .length_error       (length_error[i]),
       .unexpected_response(unexpected_response[i]),
@@ -754,7 +756,8 @@
     .link_rsp_valid (link_rsp_valid),
     .link_rsp_data  (link_rsp_data),
     .link_rsp_tag   (link_rsp_tag),
-    .link_rsp_last  (link_rsp_last)
+    .link_rsp_last  (link_rsp_last),
+    .link_rsp_dropped(link_rsp_dropped)
   );
 
   // chains are stitched by the layout flow
--- a/rtl/sbs_link.sv
+++ b/rtl/sbs_link.sv
@@ -34,6 +34,7 @@
   input  logic [FLIT_BITS-1:0]  rsp_data,
   input  logic [TAG_BITS-1:0]   rsp_tag,
   input  logic                  rsp_last,
+  input  logic                  rsp_dropped,
 
   output logic                  parity_error,
   output logic                  length_error,
@@ -131,6 +132,7 @@
     .rsp_data           (rsp_data),
     .rsp_tag            (rsp_tag),
     .rsp_last           (rsp_last),
+    .rsp_dropped        (rsp_dropped),
     .unexpected_response(unexpected_response),
     .discard_start      (link_lost),
     .pick_ready         (pick_ready),
--- a/rtl/sbs_reorder.sv
+++ b/rtl/sbs_reorder.sv
@@ -15,6 +15,7 @@
   input  logic [FLIT_BITS-1:0] rsp_data,
   input  logic [TAG_BITS-1:0]  rsp_tag,
   input  logic                 rsp_last,
+  input  logic                 rsp_dropped,
   output logic                 unexpected_response,
 
   // in-order read-out
@@ -244,7 +245,7 @@
       read_valid <= pick_write;
       read_last <= head_last;
       read_error <= head_last && (cut & head_select) != '0;
-      unexpected_response <= rsp_valid && !accept;
+      unexpected_response <= (rsp_valid && !accept) || rsp_dropped;
     end
   end
 
--- a/rtl/sbs_response_xbar.sv
+++ b/rtl/sbs_response_xbar.sv
@@ -14,7 +14,8 @@
   output logic [LINKS-1:0]                       link_rsp_valid,
   output logic [LINKS-1:0][FLIT_BITS-1:0]        link_rsp_data,
   output logic [LINKS-1:0][TAG_BITS-1:0]         link_rsp_tag,
-  output logic [LINKS-1:0]                       link_rsp_last
+  output logic [LINKS-1:0]                       link_rsp_last,
+  output logic [LINKS-1:0]                       link_rsp_dropped
 );
 
   localparam int ENTRY_BITS = 1 + PORT_TAG_BITS + FLIT_BITS;
@@ -57,6 +58,7 @@
   logic [VAULTS-1:0]                 granted_last;
   logic [VAULTS-1:0]                 popped;
   logic [VAULTS-1:0][ENTRY_BITS-1:0] head_entry;
+  logic [VAULTS-1:0]                 head_dropped;
 
   // A vault granted in the last cycle has its head flit in the data mux now. The ports keep their own copy
   // of this in popped, so that the arbiter's loop and the ports' bookkeeping each stay local.
@@ -84,6 +86,17 @@
     logic                                    arrived;
     logic [LINK_BITS-1:0]                    link_if_kept;
     logic [LINK_BITS-1:0]                    link_if_granted;
+    logic [PORT_ENTRIES-1:0]                 tail_mark;
+    logic                                    arrived_same;
+    logic                                    arrived_last;
+    logic                                    checked;
+    logic [1:0]                              checked_slot;
+    logic                                    checked_same;
+    logic                                    checked_last;
+    logic [BEAT_BITS-1:0]                    response_beats;
+    logic [BEAT_BITS-1:0]                    beats_before;
+    logic                                    dropping;
+    logic                                    tail;
 
     // The pins go straight into the slots, and the bookkeeping runs a cycle later from arrived. Every
     // cycle with ready high writes the capture slot, so the slot only advances behind a valid flit.
@@ -134,6 +147,60 @@
       end
     end
 
+    // Tail of a cut response. The port counts the flits of the response that it is receiving, so the pins and
+    // the slot enables see none of this. A vault sends one response's flits together, so the count here is
+    // the length that the reorder buffer cuts at. In cycle 1 the arrived flit's tag is compared with the tag
+    // of the flit before it, which lies in the slot before, because the slots are written in turn. In cycle
+    // 2 the flit is judged and its mark written, in time for the grant, which comes at the end of cycle 2 at
+    // the earliest and selects the flit in cycle 3.
+    always_comb begin
+      arrived_same = 1'b0;
+      arrived_last = 1'b0;
+      for (int slot = 0; slot < PORT_ENTRIES; slot++) begin
+        if (write_slot == 2'(slot)) begin
+          arrived_same = entries[slot][FLIT_BITS +: PORT_TAG_BITS]
+                         == entries[(slot + PORT_ENTRIES - 1) % PORT_ENTRIES][FLIT_BITS +: PORT_TAG_BITS];
+          arrived_last = entries[slot][ENTRY_BITS-1];
+        end
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      checked_slot <= write_slot;
+      checked_same <= arrived_same;
+      checked_last <= arrived_last;
+    end
+
+    assign tail = dropping && checked_same;
+    assign beats_before = checked_same ? response_beats : '0;
+
+    // a link reset leaves this alone, because the tail can still come after it
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        checked <= 1'b0;
+        response_beats <= '0;
+        dropping <= 1'b0;
+        tail_mark <= '0;
+      end else begin
+        checked <= arrived;
+        if (checked) begin
+          tail_mark[checked_slot] <= tail;
+          if (tail) begin
+            dropping <= !checked_last;
+          end else if (checked_last) begin
+            response_beats <= '0;
+            dropping <= 1'b0;
+          end else if (beats_before == BEAT_BITS'(MAX_FLITS - 1)) begin
+            response_beats <= '0;
+            dropping <= 1'b1;
+          end else begin
+            response_beats <= beats_before + 1'b1;
+            dropping <= 1'b0;
+          end
+        end
+      end
+    end
+
     // The slots follow the grants a cycle late, so oldest selects the flit in the data mux, and the next
     // request is made for both outcomes of this cycle's grant. The arbiter picks one with its own grant.
     assign first_ungranted = popped[vault] ? {oldest[PORT_ENTRIES-2:0], oldest[PORT_ENTRIES-1]} : oldest;
@@ -143,10 +210,12 @@
       link_if_kept = '0;
       link_if_granted = '0;
       head_entry[vault] = '0;
+      head_dropped[vault] = 1'b0;
       for (int slot = 0; slot < PORT_ENTRIES; slot++) begin
         link_if_kept = link_if_kept | ({LINK_BITS{first_ungranted[slot]}} & entries[slot][FLIT_BITS + TAG_BITS +: LINK_BITS]);
         link_if_granted = link_if_granted | ({LINK_BITS{second_ungranted[slot]}} & entries[slot][FLIT_BITS + TAG_BITS +: LINK_BITS]);
         head_entry[vault] = head_entry[vault] | ({ENTRY_BITS{oldest[slot]}} & entries[slot]);
+        head_dropped[vault] = head_dropped[vault] | (oldest[slot] && tail_mark[slot]);
       end
       for (int link = 0; link < LINKS; link++) begin
         request_kept_next[link][vault] = pending != 2'd0 && link_if_kept == LINK_BITS'(link);
@@ -201,14 +270,17 @@
   // strip to keep its wires short.
   for (genvar link = 0; link < LINKS; link++) begin : g_output
     logic [1:0]                 half_valid;
+    logic [1:0]                 half_dropped;
     logic [1:0][ENTRY_BITS-1:0] half_entry;
     logic [1:0]                 wire_from;
+    logic                       wire_dropped;
     logic [1:0][ENTRY_BITS-1:0] wire_half;
     logic                       wire_valid;
     logic [ENTRY_BITS-1:0]      wire_entry;
 
     for (genvar half = 0; half < 2; half++) begin : g_half
       logic                  half_granted;
+      logic                  selected_dropped;
       logic [ENTRY_BITS-1:0] selected;
       logic [ENTRY_BITS-1:0] mux_entry;
       logic                  mux_clk;
@@ -217,8 +289,10 @@
 
       always_comb begin
         selected = '0;
+        selected_dropped = 1'b0;
         for (int vault = half * HALF; vault < (half + 1) * HALF; vault++) begin
           selected = selected | (head_entry[vault] & {ENTRY_BITS{grant[link][vault]}});
+          selected_dropped = selected_dropped | (head_dropped[vault] && grant[link][vault]);
         end
       end
 
@@ -238,8 +312,10 @@
       always_ff @(posedge clk) begin
         if (!rst_n) begin
           half_valid[half] <= 1'b0;
+          half_dropped[half] <= 1'b0;
         end else begin
           half_valid[half] <= half_granted;
+          half_dropped[half] <= selected_dropped;
         end
       end
     end
@@ -263,11 +339,15 @@
       assign wire_half[half] = entry;
     end
 
+    // A tail flit crosses like any other, so the grants stay as they are, and loses its valid here. The
+    // link counts it with the unexpected flits.
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         wire_from <= '0;
+        wire_dropped <= 1'b0;
       end else begin
-        wire_from <= half_valid;
+        wire_from <= half_valid & ~half_dropped;
+        wire_dropped <= (half_valid & half_dropped) != '0;
       end
     end
 
@@ -278,6 +358,7 @@
     assign link_rsp_data[link] = wire_entry[FLIT_BITS-1:0];
     assign link_rsp_tag[link] = wire_entry[FLIT_BITS +: TAG_BITS];
     assign link_rsp_last[link] = wire_entry[ENTRY_BITS-1];
+    assign link_rsp_dropped[link] = wire_dropped;
   end
 
 endmodule
