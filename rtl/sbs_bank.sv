module sbs_bank
  import sbs_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // enqueue write, cycle 2
  input  logic                                write_valid,
  input  logic [INDEX_BITS-1:0]               write_index,
  input  logic [POINTER_BITS-1:0]             write_word,
  input  logic [FLIT_BITS-1:0]                write_data,

  // dequeue read, cycle 3
  input  logic                                read_valid,
  input  logic [INDEX_BITS-1:0]               read_index,
  input  logic                                read_cancel,
  input  logic [INDEX_BITS-1:0]               flit_read_index,
  output logic [POINTER_BITS-1:0]             pointer_rdata,
  output logic [FLIT_BITS-1:0]                flit_rdata,
  output logic                                parity_error,

  // free slots for next tails, one entry per link
  output logic [LINKS-1:0]                    prefetch_valid,
  output logic [LINKS-1:0][INDEX_BITS-1:0]    prefetch_index,
  input  logic [LINKS-1:0]                    prefetch_pop
);

  localparam int GROUP_BITS = 4;
  localparam int GROUP = 1 << GROUP_BITS;
  localparam int GROUPS = SLOTS / GROUP;

  function automatic logic [GROUP-1:0] lowest_set(input logic [GROUP-1:0] value);
    logic [GROUP-1:0] below;
    below = value;
    for (int shift = 1; shift < GROUP; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return value & ~(below << 1);
  endfunction

  function automatic logic [GROUP_BITS-1:0] encode(input logic [GROUP-1:0] onehot);
    logic [GROUP_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < GROUP; i++) begin
      index = index | ({GROUP_BITS{onehot[i]}} & GROUP_BITS'(i));
    end
    return index;
  endfunction

  // the vault tails placed here at reset
  function automatic logic [SLOTS-1:0] reset_bitmap();
    logic [SLOTS-1:0] bitmap;
    bitmap = '1;
    for (int v = 0; v < VAULTS; v++) begin
      if (v % BANKS == BANK) begin
        bitmap[v / BANKS] = 1'b0;
      end
    end
    return bitmap;
  endfunction

  logic                                pointer_ce;
  logic [INDEX_BITS-1:0]               pointer_addr;
  logic                                flit_ce;
  logic                                flit_we;
  logic [INDEX_BITS-1:0]               flit_addr;
  logic [INDEX_BITS-1:0]               flit_write_index;
  logic [FLIT_BITS-1:0]                flit_wdata;
  logic                                flit_data_clk;
  logic                                pointer_read;

  logic [SLOTS-1:0]                    free_bitmap;
  logic [SLOTS-1:0]                    freed;
  logic [SLOTS-1:0]                    taken;
  logic [GROUPS-1:0]                   group_free;
  logic [GROUPS-1:0][GROUP_BITS-1:0]   group_index;
  logic [GROUPS-1:0]                   group_taken;
  logic [GROUPS-1:0]                   group_taken_before;
  logic                                take_done;
  logic [INDEX_BITS-1:0]               taken_index;
  logic                                candidate_valid;
  logic [INDEX_BITS-1:0]               candidate_index;
  logic                                read_done;
  logic [INDEX_BITS-1:0]               read_done_index;
  logic                                freed_valid;
  logic [INDEX_BITS-1:0]               freed_index;
  logic [GROUPS-1:0]                   group_usable;
  logic [GROUPS-1:0]                   group_first;
  logic [GROUP_BITS-1:0]               found_in_group;
  logic                                found;
  logic                                take;
  logic [INDEX_BITS-1:0]               found_index;
  logic [LINKS-1:0]                    empty_entry;
  logic [LINKS-1:0]                    fill;

  // pointer SRAM, writes have priority
  assign pointer_ce = write_valid | read_valid;
  assign pointer_addr = write_valid ? write_index : read_index;

  sbs_sram_pointer u_sram_pointer (
    .clk  (clk),
    .ce   (pointer_ce),
    .we   (write_valid),
    .addr (pointer_addr),
    .wdata(write_word),
    .rdata(pointer_rdata)
  );

  // flit SRAM, one cycle behind the pointer SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_ce <= 1'b0;
      flit_we <= 1'b0;
      pointer_read <= 1'b0;
    end else begin
      flit_ce <= pointer_ce;
      flit_we <= write_valid;
      pointer_read <= read_valid & ~write_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_write_index <= write_index;
  end

  assign flit_addr = flit_we ? flit_write_index : flit_read_index;

  sbs_clock_gate u_flit_data_gate (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(scan_en),
    .clk_gated  (flit_data_clk)
  );

  always_ff @(posedge flit_data_clk) begin
    flit_wdata <= write_data;
  end

  sbs_sram_flit u_sram_flit (
    .clk  (clk),
    .ce   (flit_ce),
    .we   (flit_we),
    .addr (flit_addr),
    .wdata(flit_wdata),
    .rdata(flit_rdata)
  );

  // pointer parity, checked a cycle after the read so that the check sits by the macro
  logic word_odd;
  logic word_checked;

  always_ff @(posedge clk) begin
    word_odd <= ^pointer_rdata[POINTER_USED-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_checked <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      word_checked <= pointer_read & ~read_cancel;
      parity_error <= word_checked & word_odd;
    end
  end

  // Find-first free slot, in groups of 16, over two cycles. Each group's first free slot is registered,
  // and the slot taken is cleared from the bitmap a cycle later, away from the prefetch entries. A group
  // that gave a slot in either of the last two cycles sits out, because its registered entry is stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_free <= '0;
      group_taken <= '0;
      group_taken_before <= '0;
      take_done <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_free[g] <= |free_bitmap[g*GROUP +: GROUP];
      end
      group_taken <= {GROUPS{take}} & group_first;
      group_taken_before <= group_taken;
      take_done <= take;
    end
  end

  always_ff @(posedge clk) begin
    taken_index <= found_index;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_index[g] <= encode(lowest_set(free_bitmap[g*GROUP +: GROUP]));
    end
  end

  always_comb begin
    group_usable = group_free & ~group_taken & ~group_taken_before;
    group_first = lowest_set(group_usable);
    found = |group_usable;
    found_in_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      found_in_group = found_in_group | ({GROUP_BITS{group_first[g]}} & group_index[g]);
    end
    found_index = {encode(group_first), found_in_group};
  end

  // The search result waits in a candidate register, so the search does not run to the prefetch entries,
  // which sit by the enqueue unit. Prefetch entries fill lowest link first.
  always_comb begin
    empty_entry = ~prefetch_valid;
    take = found & (~candidate_valid | (|empty_entry));
    for (int l = 0; l < LINKS; l++) begin
      fill[l] = candidate_valid & empty_entry[l];
      for (int other = 0; other < l; other++) begin
        fill[l] = fill[l] & ~empty_entry[other];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= found | (candidate_valid & ~(|empty_entry));
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      candidate_index <= found_index;
    end
  end

  // Bitmap update: the slot read in cycle 4 passes two registers and comes free two cycles later, because
  // the read address comes from the centre and the bitmap's decode is wide.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      freed_valid <= 1'b0;
    end else begin
      read_done <= flit_ce & ~flit_we & ~read_cancel;
      freed_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    read_done_index <= flit_addr;
    freed_index <= read_done_index;
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      freed[i] = freed_valid & (freed_index == INDEX_BITS'(i));
    end
    for (int i = 0; i < SLOTS; i++) begin
      taken[i] = take_done & (taken_index == INDEX_BITS'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_bitmap <= reset_bitmap();
      prefetch_valid <= '0;
    end else begin
      free_bitmap <= (free_bitmap & ~taken) | freed;
      prefetch_valid <= (prefetch_valid & ~prefetch_pop) | fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      if (fill[l]) begin
        prefetch_index[l] <= candidate_index;
      end
    end
  end

endmodule
