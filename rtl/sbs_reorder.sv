module sbs_reorder
  import sbs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // tag pool
  input  logic [5:0]           tag_limit,
  input  logic                 tag_allocate,
  output logic                 tag_available,
  output logic [TAG_BITS-1:0]  next_tag,

  // responses from the crossbar
  input  logic                 rsp_valid,
  input  logic [FLIT_BITS-1:0] rsp_data,
  input  logic [TAG_BITS-1:0]  rsp_tag,
  input  logic                 rsp_last,
  output logic                 unexpected_response,

  // in-order read-out
  input  logic                 discard_start,
  input  logic                 pick_ready,
  output logic                 pick_write,
  output logic                 read_valid,
  output logic [FLIT_BITS-1:0] read_data,
  output logic                 read_last,
  output logic                 read_error
);

  localparam int RING_BITS = TAG_BITS + 1;
  localparam int ENTRY_INDEX_BITS = TAG_BITS + BEAT_BITS;
  localparam int ENTRIES = TAGS * MAX_FLITS;
  localparam int HALF_BITS = FLIT_BITS / 2;

  // per tag and per entry state
  logic [TAGS-1:0]                outstanding;
  logic [TAGS-1:0]                done;
  logic [TAGS-1:0]                cut;
  logic [TAGS-1:0][BEAT_BITS-1:0] beats;
  logic [ENTRIES-1:0]             valid;

  // ring pointers
  logic [RING_BITS-1:0] allocate_pointer;
  logic [RING_BITS-1:0] head_pointer;
  logic [BEAT_BITS-1:0] head_beat;

  // write, cycle 4
  logic [TAGS-1:0]             hit;
  logic                        accept;
  logic [BEAT_BITS-1:0]        write_beat;
  logic [ENTRY_INDEX_BITS-1:0] write_index;

  // each tag decides alone whether the flit is its own, so no wide mux stands before the valid bits
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      hit[tag] = rsp_valid && rsp_tag == TAG_BITS'(tag) && outstanding[tag] && !done[tag];
    end
  end

  assign accept = hit != '0;
  assign write_beat = beats[rsp_tag];
  assign write_index = {rsp_tag, write_beat};

  // pick, cycle 5
  logic [TAG_BITS-1:0]         head_tag;
  logic [ENTRY_INDEX_BITS-1:0] read_index;
  logic [TAGS-1:0]             head_select;
  logic [MAX_FLITS-1:0]        beat_select;
  logic [TAGS-1:0]             valid_here;
  logic [TAGS-1:0]             last_here;
  logic                        head_valid;
  logic                        head_last;
  logic                        discard;
  logic                        pick;
  logic                        release_tag;

  assign head_tag = head_pointer[TAG_BITS-1:0];
  assign read_index = {head_tag, head_beat};

  // one-hot copies of the head keep each tag's select local in the read-out loop
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      valid_here[tag] = (valid[tag*MAX_FLITS +: MAX_FLITS] & beat_select) != '0;
      last_here[tag] = done[tag] && beats[tag] == head_beat;
    end
  end

  assign head_valid = (valid_here & head_select) != '0;
  assign head_last = (last_here & head_select) != '0;
  assign pick = head_valid && (discard || pick_ready);
  assign pick_write = pick && !discard;
  assign release_tag = pick && head_last;

  // buffer, two macros side by side
  sbs_sram_reorder u_sram_low (
    .wclk (clk),
    .wen  (accept),
    .waddr(write_index),
    .wdata(rsp_data[HALF_BITS-1:0]),
    .rclk (clk),
    .ren  (pick_write),
    .raddr(read_index),
    .rdata(read_data[HALF_BITS-1:0])
  );

  sbs_sram_reorder u_sram_high (
    .wclk (clk),
    .wen  (accept),
    .waddr(write_index),
    .wdata(rsp_data[FLIT_BITS-1:HALF_BITS]),
    .rclk (clk),
    .ren  (pick_write),
    .raddr(read_index),
    .rdata(read_data[FLIT_BITS-1:HALF_BITS])
  );

  // entry valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (hit[entry / MAX_FLITS] && beats[entry / MAX_FLITS] == BEAT_BITS'(entry % MAX_FLITS)) begin
          valid[entry] <= 1'b1;
        end else if (pick && head_select[entry / MAX_FLITS] && beat_select[entry % MAX_FLITS]) begin
          valid[entry] <= 1'b0;
        end
      end
    end
  end

  // tag state. a tag that is written and a tag that is released in the same cycle always differ,
  // because a released tag is done and a done tag takes no more flits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      done <= '0;
      cut <= '0;
      beats <= '0;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (release_tag && head_select[tag]) begin
          outstanding[tag] <= 1'b0;
          done[tag] <= 1'b0;
          cut[tag] <= 1'b0;
          beats[tag] <= '0;
        end else if (hit[tag]) begin
          if (rsp_last || beats[tag] == BEAT_BITS'(MAX_FLITS - 1)) begin
            done[tag] <= 1'b1;
            cut[tag] <= !rsp_last;
          end else begin
            beats[tag] <= beats[tag] + 1'b1;
          end
        end

        if (tag_allocate && allocate_pointer[TAG_BITS-1:0] == TAG_BITS'(tag)) begin
          outstanding[tag] <= 1'b1;
        end
      end
    end
  end

  // ring pointers and the tag limit
  logic [RING_BITS-1:0] count;
  logic [RING_BITS-1:0] limit;
  logic [1:0][1:0]      below_limit;

  assign count = allocate_pointer - head_pointer;
  assign limit = tag_limit > 6'(TAGS) ? RING_BITS'(TAGS) : RING_BITS'(tag_limit);

  // the release is known late, so the four outcomes are compared ahead and selected
  always_comb begin
    for (int allocated = 0; allocated < 2; allocated++) begin
      for (int released = 0; released < 2; released++) begin
        below_limit[allocated][released] = count + RING_BITS'(allocated) - RING_BITS'(released) < limit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      head_pointer <= '0;
      head_select <= TAGS'(1);
      head_beat <= '0;
      beat_select <= MAX_FLITS'(1);
      tag_available <= 1'b0;
    end else begin
      allocate_pointer <= allocate_pointer + RING_BITS'(tag_allocate);
      if (release_tag) begin
        head_pointer <= head_pointer + 1'b1;
        head_select <= {head_select[TAGS-2:0], head_select[TAGS-1]};
        head_beat <= '0;
        beat_select <= MAX_FLITS'(1);
      end else if (pick) begin
        head_beat <= head_beat + 1'b1;
        beat_select <= {beat_select[MAX_FLITS-2:0], beat_select[MAX_FLITS-1]};
      end
      tag_available <= below_limit[tag_allocate][release_tag];
    end
  end

  assign next_tag = allocate_pointer[TAG_BITS-1:0];

  // after a link reset every request outstanding at that moment is read out without a write.
  logic [RING_BITS-1:0] discard_end;
  logic [RING_BITS-1:0] allocate_next;
  logic [1:0]           head_at_end;
  logic [1:0][1:0]      head_at_allocate;

  // the allocation and the release are known late, so the four outcomes are compared ahead
  assign allocate_next = allocate_pointer + RING_BITS'(tag_allocate);
  assign head_at_end[0] = head_pointer == discard_end;
  assign head_at_end[1] = head_pointer + 1'b1 == discard_end;

  always_comb begin
    for (int allocated = 0; allocated < 2; allocated++) begin
      for (int released = 0; released < 2; released++) begin
        head_at_allocate[allocated][released] = head_pointer + RING_BITS'(released) == allocate_pointer + RING_BITS'(allocated);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
      discard_end <= '0;
    end else if (discard_start) begin
      discard <= !head_at_allocate[tag_allocate][release_tag];
      discard_end <= allocate_next;
    end else if (discard) begin
      discard <= !head_at_end[release_tag];
    end
  end

  // read stage, cycle 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_error <= 1'b0;
      unexpected_response <= 1'b0;
    end else begin
      read_valid <= pick_write;
      read_last <= head_last;
      read_error <= head_last && (cut & head_select) != '0;
      unexpected_response <= rsp_valid && !accept;
    end
  end

endmodule
