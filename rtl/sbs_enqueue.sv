module sbs_enqueue
  import sbs_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // links, cycle 0
  input  logic [LINKS-1:0]                              req_valid,
  input  logic [LINKS-1:0][FLIT_BITS-1:0]               req_data,
  input  logic [LINKS-1:0]                              req_last,
  input  logic [LINKS-1:0]                              req_header,
  input  logic [LINKS-1:0][VAULT_BITS-1:0]              req_vault,
  input  logic [LINKS-1:0][TAG_BITS-1:0]                req_tag,
  output logic [LINKS-1:0]                              req_ready,

  // vault tails
  input  logic [VAULTS-1:0][BANKS-1:0]                  tail_bank,
  input  logic [VAULTS-1:0][INDEX_BITS-1:0]             tail_index,
  output logic [LINKS-1:0]                              grant,
  output logic [LINKS-1:0][VAULTS-1:0]                  grant_vault,
  output logic [LINKS-1:0][BANKS-1:0]                   grant_next_bank,

  // prefetched free slots
  input  logic [BANKS-1:0][LINKS-1:0]                   prefetch_valid,
  input  logic [BANKS-1:0][LINKS-1:0][INDEX_BITS-1:0]   prefetch_index,
  output logic [BANKS-1:0][LINKS-1:0]                   prefetch_pop,

  // write lanes, cycle 2
  output logic [LINKS-1:0]                              write_valid,
  output logic [LINKS-1:0][VAULTS-1:0]                  write_vault,
  output logic [LINKS-1:0][INDEX_BITS-1:0]              write_next_index,
  output logic [BANKS-1:0]                              write_bank_mask,

  // bank writes, cycle 2
  output logic [BANKS-1:0][INDEX_BITS-1:0]              bank_write_index,
  output logic [BANKS-1:0][POINTER_BITS-1:0]            bank_write_word,
  output logic [BANKS-1:0][FLIT_BITS-1:0]               bank_write_data
);

  localparam int ENTRIES = 2;
  localparam int POSITION_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int READY_BITS = $clog2(BANKS + 1);

  // a link with this many slots ready keeps at least one after a pop and the two bank exclusions
  localparam int READY_SLOTS = 4;

  function automatic logic [2*BANKS-1:0] lowest_set(input logic [2*BANKS-1:0] value);
    logic [2*BANKS-1:0] below;
    below = value;
    for (int shift = 1; shift < 2 * BANKS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return value & ~(below << 1);
  endfunction

  function automatic logic [BANK_BITS-1:0] encode_bank(input logic [BANKS-1:0] onehot);
    logic [BANK_BITS-1:0] bank;
    bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank = bank | ({BANK_BITS{onehot[b]}} & BANK_BITS'(b));
    end
    return bank;
  endfunction

  // input buffers
  logic [LINKS-1:0][COUNT_BITS-1:0]              count;
  logic [LINKS-1:0][COUNT_BITS-1:0]              count_next;
  logic [LINKS-1:0][POSITION_BITS-1:0]           read_pointer;
  logic [LINKS-1:0][POSITION_BITS-1:0]           write_pointer;
  logic [LINKS-1:0][POSITION_BITS-1:0]           second_pointer;
  logic [LINKS-1:0]                              push;
  logic [LINKS-1:0][VAULTS-1:0]                  req_vault_onehot;
  logic [LINKS-1:0][ENTRIES-1:0][FLIT_BITS-1:0]  entry_data;
  logic [LINKS-1:0][ENTRIES-1:0][VAULTS-1:0]     entry_vault;
  logic [LINKS-1:0][ENTRIES-1:0][TAG_BITS-1:0]   entry_tag;
  logic [LINKS-1:0][ENTRIES-1:0]                 entry_last;
  logic [LINKS-1:0][ENTRIES-1:0]                 entry_header;

  logic [LINKS-1:0]                              head_valid;
  logic [LINKS-1:0][FLIT_BITS-1:0]               head_data;
  logic [LINKS-1:0][VAULTS-1:0]                  head_vault;
  logic [LINKS-1:0][VAULTS-1:0]                  head_lock_set;
  logic [LINKS-1:0][VAULTS-1:0]                  head_lock_clear;
  logic [LINKS-1:0][VAULTS-1:0]                  lock_set_next;
  logic [LINKS-1:0][VAULTS-1:0]                  lock_clear_next;
  logic [VAULTS-1:0]                             next_vault;
  logic                                          next_last;
  logic                                          next_header;
  logic [LINKS-1:0][TAG_BITS-1:0]                head_tag;
  logic [LINKS-1:0]                              head_last;
  logic [LINKS-1:0]                              head_header;
  logic [LINKS-1:0]                              head_load;
  logic [LINKS-1:0][VAULTS+TAG_BITS+1:0]         head_next;

  // arbitration
  logic [VAULTS-1:0]                             vault_lock;
  logic [VAULTS-1:0]                             vault_lock_set;
  logic [VAULTS-1:0]                             vault_lock_clear;
  logic [LINKS-1:0][BANKS-1:0]                   last_bank;
  logic [LINKS-1:0]                              slots_ready;
  logic [LINKS-1:0][READY_BITS-1:0]              slots_count;
  logic [LINK_BITS-1:0]                          link_pointer;
  logic [BANK_BITS-1:0]                          spread;
  logic [LINKS-1:0][BANKS-1:0]                   slot_bank;
  logic [LINKS-1:0][INDEX_BITS-1:0]              slot_index;
  logic [LINKS-1:0]                              locked;
  logic [LINKS-1:0]                              eligible;
  logic [LINKS-1:0][LINK_BITS-1:0]               order;
  logic [LINKS-1:0]                              beaten;
  logic [LINKS-1:0][BANKS-1:0]                   allowed;
  logic [LINKS-1:0][BANK_BITS-1:0]               start_bank;
  logic [LINKS-1:0][BANKS-1:0]                   first_bank;
  logic [LINKS-1:0][2*BANKS-1:0]                 next_rotated;
  logic [LINKS-1:0][BANKS-1:0]                   next_bank;
  logic [LINKS-1:0][INDEX_BITS-1:0]              next_index;
  logic [BANKS-1:0]                              write_bank_mask_next;

  // write lanes
  logic [LINKS-1:0][BANKS-1:0]                   write_bank;
  logic [LINKS-1:0][INDEX_BITS-1:0]              write_index;
  logic [LINKS-1:0][BANKS-1:0]                   write_next_bank;
  logic [LINKS-1:0]                              write_last;
  logic [LINKS-1:0][TAG_BITS-1:0]                write_tag;
  logic [LINKS-1:0][FLIT_BITS-1:0]               write_data;
  logic [LINKS-1:0][POINTER_USED-2:0]            lane_fields;
  logic [LINKS-1:0][POINTER_BITS-1:0]            lane_word;
  logic [BANKS-1:0][LINKS-1:0]                   bank_lane;

  // buffer control
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      push[l] = req_valid[l] & req_ready[l];
      count_next[l] = count[l] + COUNT_BITS'(push[l]) - COUNT_BITS'(grant[l]);
      for (int v = 0; v < VAULTS; v++) begin
        req_vault_onehot[l][v] = req_vault[l] == VAULT_BITS'(v);
      end
    end
  end

  // req_ready is a flop to keep the arbitration off the path back to the links, and a grant always
  // leaves room, so the grant enters it last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      req_ready <= '0;
    end else begin
      count <= count_next;
      for (int l = 0; l < LINKS; l++) begin
        read_pointer[l] <= read_pointer[l] + POSITION_BITS'(grant[l]);
        write_pointer[l] <= write_pointer[l] + POSITION_BITS'(push[l]);
        req_ready[l] <= grant[l] | (count[l] + COUNT_BITS'(push[l]) != COUNT_BITS'(ENTRIES));
      end
    end
  end

  // buffer entries, gated per entry
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic entry_clk;
      logic [FLIT_BITS-1:0] data;
      logic [VAULTS-1:0]    vault;
      logic [TAG_BITS-1:0]  tag;
      logic                 last;
      logic                 header;

      sbs_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (push[l] & (write_pointer[l] == POSITION_BITS'(e))),
        .test_enable(scan_en),
        .clk_gated  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= req_data[l];
        vault <= req_vault_onehot[l];
        tag <= req_tag[l];
        last <= req_last[l];
        header <= req_header[l];
      end

      assign entry_data[l][e] = data;
      assign entry_vault[l][e] = vault;
      assign entry_tag[l][e] = tag;
      assign entry_last[l][e] = last;
      assign entry_header[l][e] = header;
    end
  end

  // The head's control fields have a register of their own, so the arbitration does not start behind
  // the read pointer, which also selects the 128 data bits. The lock changes that a grant of the head
  // makes are registered beside it, which spares head_vault that load.
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      head_valid[l] = count[l] != '0;
      head_data[l] = entry_data[l][read_pointer[l]];
      head_load[l] = grant[l] | ~head_valid[l];
      second_pointer[l] = read_pointer[l] + 1'b1;
      if (grant[l] && count[l] > COUNT_BITS'(1)) begin
        head_next[l] = {entry_vault[l][second_pointer[l]], entry_tag[l][second_pointer[l]], entry_last[l][second_pointer[l]], entry_header[l][second_pointer[l]]};
      end else begin
        head_next[l] = {req_vault_onehot[l], req_tag[l], req_last[l], req_header[l]};
      end
      next_vault = head_next[l][TAG_BITS+2 +: VAULTS];
      next_last = head_next[l][1];
      next_header = head_next[l][0];
      lock_set_next[l] = next_vault & {VAULTS{next_header & ~next_last}};
      lock_clear_next[l] = next_vault & {VAULTS{next_last}};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      if (head_load[l]) begin
        {head_vault[l], head_tag[l], head_last[l], head_header[l]} <= head_next[l];
        head_lock_set[l] <= lock_set_next[l];
        head_lock_clear[l] <= lock_clear_next[l];
      end
    end
  end

  // tail slot and lock of each head's vault
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      slot_bank[l] = '0;
      slot_index[l] = '0;
      for (int v = 0; v < VAULTS; v++) begin
        slot_bank[l] = slot_bank[l] | ({BANKS{head_vault[l][v]}} & tail_bank[v]);
        slot_index[l] = slot_index[l] | ({INDEX_BITS{head_vault[l][v]}} & tail_index[v]);
      end
      locked[l] = |(head_vault[l] & vault_lock);
      eligible[l] = head_valid[l] & (~head_header[l] | ~locked[l]) & slots_ready[l];
      order[l] = LINK_BITS'(l) - link_pointer;
    end
  end

  // one winner per tail bank, which also covers two heads for one vault
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      beaten[l] = 1'b0;
      for (int other = 0; other < LINKS; other++) begin
        if (other != l) begin
          beaten[l] = beaten[l] | (eligible[other] & (|(slot_bank[other] & slot_bank[l])) & (order[other] < order[l]));
        end
      end
      grant[l] = eligible[l] & ~beaten[l];
    end
  end

  // next tail away from the bank written now and the previous flit of the packet
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      start_bank[l] = spread + BANK_BITS'(2 * l);
      for (int b = 0; b < BANKS; b++) begin
        allowed[l][b] = prefetch_valid[b][l] & ~slot_bank[l][b] & ~(~head_header[l] & last_bank[l][b]);
        first_bank[l][b] = BANK_BITS'(b) >= start_bank[l];
      end
      next_rotated[l] = lowest_set({allowed[l], allowed[l] & first_bank[l]});
      next_bank[l] = next_rotated[l][2*BANKS-1:BANKS] | next_rotated[l][BANKS-1:0];
      next_index[l] = '0;
      for (int b = 0; b < BANKS; b++) begin
        next_index[l] = next_index[l] | ({INDEX_BITS{next_bank[l][b]}} & prefetch_index[b][l]);
        prefetch_pop[b][l] = grant[l] & next_bank[l][b];
      end
    end
  end

  assign grant_vault = head_vault;
  assign grant_next_bank = next_bank;

  // vault locks and the write-bank mask
  always_comb begin
    vault_lock_set = '0;
    vault_lock_clear = '0;
    write_bank_mask_next = '0;
    for (int l = 0; l < LINKS; l++) begin
      vault_lock_set = vault_lock_set | ({VAULTS{grant[l]}} & head_lock_set[l]);
      vault_lock_clear = vault_lock_clear | ({VAULTS{grant[l]}} & head_lock_clear[l]);
      write_bank_mask_next = write_bank_mask_next | ({BANKS{grant[l]}} & slot_bank[l]);
    end
  end

  // ready slots, counted a cycle early
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      slots_count[l] = '0;
      for (int b = 0; b < BANKS; b++) begin
        slots_count[l] = slots_count[l] + READY_BITS'(prefetch_valid[b][l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vault_lock <= '0;
      last_bank <= '0;
      slots_ready <= '0;
      link_pointer <= '0;
      spread <= '0;
      write_valid <= '0;
      write_bank_mask <= '0;
    end else begin
      vault_lock <= (vault_lock | vault_lock_set) & ~vault_lock_clear;
      for (int l = 0; l < LINKS; l++) begin
        if (grant[l]) begin
          last_bank[l] <= slot_bank[l];
        end
        slots_ready[l] <= slots_count[l] >= READY_BITS'(READY_SLOTS);
      end
      link_pointer <= link_pointer + 1'b1;
      spread <= spread + 1'b1;
      write_valid <= grant;
      write_bank_mask <= write_bank_mask_next;
    end
  end

  // write lanes, gated per link
  for (genvar l = 0; l < LINKS; l++) begin : g_lane
    logic                  lane_clk;
    logic [VAULTS-1:0]     vault;
    logic [BANKS-1:0]      bank;
    logic [INDEX_BITS-1:0] index;
    logic [BANKS-1:0]      next_tail_bank;
    logic [INDEX_BITS-1:0] next_tail_index;
    logic                  last;
    logic [TAG_BITS-1:0]   tag;
    logic [FLIT_BITS-1:0]  data;

    sbs_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (head_valid[l]),
      .test_enable(scan_en),
      .clk_gated  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      vault <= head_vault[l];
      bank <= slot_bank[l];
      index <= slot_index[l];
      next_tail_bank <= next_bank[l];
      next_tail_index <= next_index[l];
      last <= head_last[l];
      tag <= head_tag[l];
      data <= head_data[l];
    end

    assign write_vault[l] = vault;
    assign write_bank[l] = bank;
    assign write_index[l] = index;
    assign write_next_bank[l] = next_tail_bank;
    assign write_next_index[l] = next_tail_index;
    assign write_last[l] = last;
    assign write_tag[l] = tag;
    assign write_data[l] = data;
  end

  // cycle 2: pointer words and the bank write ports
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      lane_fields[l] = {LINK_BITS'(l), write_tag[l], write_last[l], encode_bank(write_next_bank[l]), write_next_index[l]};
      lane_word[l] = {{(POINTER_BITS - POINTER_USED){1'b0}}, ^lane_fields[l], lane_fields[l]};
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_write_index[b] = '0;
      bank_write_word[b] = '0;
      bank_write_data[b] = '0;
      for (int l = 0; l < LINKS; l++) begin
        bank_lane[b][l] = write_valid[l] & write_bank[l][b];
        bank_write_index[b] = bank_write_index[b] | ({INDEX_BITS{bank_lane[b][l]}} & write_index[l]);
        bank_write_word[b] = bank_write_word[b] | ({POINTER_BITS{bank_lane[b][l]}} & lane_word[l]);
        bank_write_data[b] = bank_write_data[b] | ({FLIT_BITS{bank_lane[b][l]}} & write_data[l]);
      end
    end
  end

endmodule
