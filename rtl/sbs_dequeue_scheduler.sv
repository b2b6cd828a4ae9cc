module sbs_dequeue_scheduler
  import sbs_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // queue state, cycle 3
  input  logic [VAULTS-1:0]                            nonempty,
  input  logic [VAULTS-1:0]                            deep,
  input  logic [VAULTS-1:0][BANKS-1:0]                 head_bank,
  input  logic [VAULTS-1:0][INDEX_BITS-1:0]            head_index,
  input  logic [BANKS-1:0]                             write_bank_mask,
  output logic [VAULTS-1:0]                            dequeued,

  // pointer SRAM reads, cycle 3
  output logic [BANKS-1:0]                             read_valid,
  output logic [BANKS-1:0][INDEX_BITS-1:0]             read_index,

  // bank data, cycles 4 and 5
  output logic [BANKS-1:0]                             read_cancel,
  output logic [BANKS-1:0][INDEX_BITS-1:0]             flit_read_index,
  input  logic [BANKS-1:0][POINTER_BITS-1:0]           pointer_rdata,
  input  logic [BANKS-1:0][FLIT_BITS-1:0]              flit_rdata,

  // staging, cycle 7, a copy of the lanes for each half of the east strip
  input  logic [VAULTS-1:0]                                  credit_return,
  output logic [1:0][VAULTS/2-1:0][DEQUEUE_LANES-1:0]        lane_hit,
  output logic [1:0][DEQUEUE_LANES-1:0][FLIT_BITS-1:0]       lane_data,
  output logic [1:0][DEQUEUE_LANES-1:0][PORT_TAG_BITS-1:0]   lane_tag,
  output logic [1:0][DEQUEUE_LANES-1:0]                      lane_last
);

  localparam int CREDIT_BITS = $clog2(STAGING_ENTRIES + 2);
  localparam int RANK_BITS = $clog2(BANKS);
  localparam int HALF = BANKS / 2;
  localparam int LAST_BIT = SLOT_BITS;
  localparam int TAG_LSB = SLOT_BITS + 1;

  function automatic logic [2*VAULTS-1:0] lowest_set(input logic [2*VAULTS-1:0] value);
    logic [2*VAULTS-1:0] below;
    below = value;
    for (int shift = 1; shift < 2 * VAULTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return value & ~(below << 1);
  endfunction

  // every bit at or above the lowest set bit
  function automatic logic [VAULTS-1:0] at_or_above(input logic [VAULTS-1:0] value);
    logic [VAULTS-1:0] result;
    result = value;
    for (int shift = 1; shift < VAULTS; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  // every bit above the highest set bit
  function automatic logic [VAULTS-1:0] above_highest(input logic [VAULTS-1:0] value);
    logic [VAULTS-1:0] at_or_below;
    at_or_below = value;
    for (int shift = 1; shift < VAULTS; shift = shift * 2) begin
      at_or_below = at_or_below | (at_or_below >> shift);
    end
    return ~at_or_below;
  endfunction

  // four or more of eight, as two thermometers of four
  function automatic logic lanes_full(input logic [BANKS-1:0] ahead);
    logic [1:0][DEQUEUE_LANES:0] at_least;
    for (int h = 0; h < 2; h++) begin
      logic [HALF-1:0] part;
      part = ahead[h*HALF +: HALF];
      at_least[h][0] = 1'b1;
      at_least[h][1] = |part;
      at_least[h][2] = (part[0] & part[1]) | (part[0] & part[2]) | (part[0] & part[3]) | (part[1] & part[2]) | (part[1] & part[3]) | (part[2] & part[3]);
      at_least[h][3] = (part[0] & part[1] & part[2]) | (part[0] & part[1] & part[3]) | (part[0] & part[2] & part[3]) | (part[1] & part[2] & part[3]);
      at_least[h][4] = &part;
    end
    lanes_full = 1'b0;
    for (int low = 0; low <= DEQUEUE_LANES; low++) begin
      lanes_full = lanes_full | (at_least[0][low] & at_least[1][DEQUEUE_LANES - low]);
    end
  endfunction

  logic [VAULTS-1:0][CREDIT_BITS-1:0]           credits;
  logic [VAULTS-1:0][CREDIT_BITS-1:0]           credits_next;
  logic [VAULTS-1:0]                            picked;
  logic [VAULTS-1:0]                            credit_ok;
  logic [VAULTS-1:0]                            pick_ok;
  logic [VAULTS-1:0]                            no_credit;
  logic [VAULTS-1:0]                            cancel;
  logic [3:0][VAULTS-1:0]                       dequeue_history;
  logic [VAULTS-1:0]                            vault_first;
  logic [VAULTS-1:0]                            vault_first_next;
  logic [VAULTS-1:0]                            picked_ahead;
  logic [BANKS-1:0][VAULTS-1:0]                 bank_first;
  logic [BANKS-1:0][VAULTS-1:0]                 bank_first_next;
  logic [BANKS-1:0][VAULTS-1:0]                 urgent;
  logic [BANKS-1:0][VAULTS-1:0]                 urgent_above;
  logic [BANKS-1:0][VAULTS-1:0]                 urgent_any;
  logic [BANK_BITS-1:0]                         bank_pointer;
  logic [BANK_BITS-1:0]                         bank_pointer_next;
  logic [BANKS-1:0][BANKS-1:0]                  bank_ahead;

  logic [VAULTS-1:0]                            eligible;
  logic [BANKS-1:0][VAULTS-1:0]                 request;
  logic [BANKS-1:0][VAULTS-1:0]                 grant;
  logic [BANKS-1:0][2*VAULTS-1:0]               grant_rotated;
  logic [BANKS-1:0]                             available;
  logic [BANKS-1:0]                             selected;
  logic [VAULTS-1:0]                            picked_next;
  logic [BANKS-1:0][VAULT_BITS-1:0]             pick_vault_next;

  logic [BANKS-1:0]                             pick_valid;
  logic [BANKS-1:0][VAULT_BITS-1:0]             pick_vault;
  logic [BANKS-1:0][VAULTS-1:0]                 pick_grant;
  logic [BANKS-1:0][RANK_BITS:0]                pick_rank;
  logic [DEQUEUE_LANES-1:0][BANKS-1:0]          pick_lane;

  logic [DEQUEUE_LANES-1:0]                     meta_valid_next;
  logic [DEQUEUE_LANES-1:0][VAULT_BITS-1:0]     meta_vault_next;
  logic [DEQUEUE_LANES-1:0][PORT_TAG_BITS-1:0]  meta_tag_next;
  logic [DEQUEUE_LANES-1:0]                     meta_last_next;
  logic [DEQUEUE_LANES-1:0]                     meta_valid;
  logic [DEQUEUE_LANES-1:0][BANKS-1:0]          meta_bank;
  logic [DEQUEUE_LANES-1:0][VAULT_BITS-1:0]     meta_vault;
  logic [DEQUEUE_LANES-1:0][PORT_TAG_BITS-1:0]  meta_tag;
  logic [DEQUEUE_LANES-1:0]                     meta_last;

  logic [DEQUEUE_LANES-1:0][FLIT_BITS-1:0]      dequeue_data_next;
  logic [BANKS-1:0]                             meta_cancel;
  logic [DEQUEUE_LANES-1:0]                     dequeue_valid;
  logic [DEQUEUE_LANES-1:0]                     dequeue_valid_next;

  // eligible vaults
  always_comb begin
    for (int v = 0; v < VAULTS; v++) begin
      eligible[v] = nonempty[v] & ~picked[v] & pick_ok[v];
    end
  end

  // one head per bank, rotating priority among the vaults
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int v = 0; v < VAULTS; v++) begin
        request[b][v] = eligible[v] & head_bank[v][b];
      end
      grant_rotated[b] = lowest_set({request[b], request[b] & bank_first[b]});
      grant[b] = grant_rotated[b][2*VAULTS-1:VAULTS] | grant_rotated[b][VAULTS-1:0];
      available[b] = (|request[b]) & ~write_bank_mask[b];
    end
  end

  // at most one bank per lane, rotating priority among the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      selected[b] = available[b] & ~lanes_full(available & bank_ahead[b]);
    end
  end

  // pointer SRAM read address
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_valid[b] = selected[b];
      read_index[b] = '0;
      for (int v = 0; v < VAULTS; v++) begin
        read_index[b] = read_index[b] | ({INDEX_BITS{grant[b][v]}} & head_index[v]);
      end
    end
  end

  // pick registers
  always_comb begin
    picked_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      picked_next = picked_next | ({VAULTS{selected[b]}} & grant[b]);
      pick_vault_next[b] = '0;
      for (int v = 0; v < VAULTS; v++) begin
        pick_vault_next[b] = pick_vault_next[b] | ({VAULT_BITS{grant[b][v]}} & VAULT_BITS'(v));
      end
    end
  end

  assign bank_pointer_next = bank_pointer + 1'b1;

  // Round robin over the vaults. The start moves to the vault after the last one picked in rotation order,
  // taken from the registered picks to keep it off the pick path. A start mask of zero (vault 15 picked last)
  // gives the same grants as all ones.
  assign picked_ahead = picked & vault_first;

  always_comb begin
    if (picked_ahead != '0) begin
      vault_first_next = above_highest(picked_ahead);
    end else if (picked != '0) begin
      vault_first_next = above_highest(picked);
    end else begin
      vault_first_next = vault_first;
    end
  end

  // Deep queues go first in their head's bank. The priority is set a cycle ahead from registered state, so
  // a head that has just moved leaves a stale priority in its old bank for one cycle, which costs only order.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int v = 0; v < VAULTS; v++) begin
        urgent[b][v] = deep[v] & head_bank[v][b];
      end
      urgent_above[b] = at_or_above(urgent[b] & vault_first);
      urgent_any[b] = at_or_above(urgent[b]);
      if (urgent_above[b][VAULTS-1]) begin
        bank_first_next[b] = urgent_above[b];
      end else if (urgent_any[b][VAULTS-1]) begin
        bank_first_next[b] = urgent_any[b];
      end else begin
        bank_first_next[b] = vault_first;
      end
    end
  end

  // Staging credits cover the queue and the port register. A credit comes back the cycle after the vault
  // takes its flit, because the return is registered in the staging slot.
  // A vault without a credit may still be picked when its oldest flit is due to leave the port, which keeps
  // the two-cycle cadence of data flits with two staging entries. Such a pick is cancelled in cycle 4,
  // before the head, the count or the free slots change, if the credit did not come back in the pick cycle.
  assign no_credit = ~credit_ok & ~credit_return;
  assign dequeued = picked & ~cancel;

  // the bank's cancel is made in cycle 4 from the registered pick, off the pick path
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_cancel[b] = pick_valid[b] & ((pick_grant[b] & cancel) != '0);
    end
  end

  always_comb begin
    for (int v = 0; v < VAULTS; v++) begin
      credits_next[v] = credits[v] - CREDIT_BITS'(dequeued[v]) + CREDIT_BITS'(credit_return[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vault_first <= '1;
      bank_first <= '1;
      bank_pointer <= '0;
      for (int b = 0; b < BANKS; b++) begin
        for (int other = 0; other < BANKS; other++) begin
          bank_ahead[b][other] <= other < b;
        end
      end
      picked <= '0;
      pick_valid <= '0;
      credits <= {VAULTS{CREDIT_BITS'(STAGING_ENTRIES + 1)}};
      credit_ok <= '1;
      pick_ok <= '1;
      cancel <= '0;
      dequeue_history <= '0;
    end else begin
      vault_first <= vault_first_next;
      bank_first <= bank_first_next;
      bank_pointer <= bank_pointer_next;
      for (int b = 0; b < BANKS; b++) begin
        for (int other = 0; other < BANKS; other++) begin
          bank_ahead[b][other] <= BANK_BITS'(other) - bank_pointer_next < BANK_BITS'(b) - bank_pointer_next;
        end
      end
      picked <= picked_next;
      pick_valid <= selected;
      credits <= credits_next;
      cancel <= no_credit;
      dequeue_history <= {dequeue_history[2:0], dequeued};
      for (int v = 0; v < VAULTS; v++) begin
        credit_ok[v] <= credits_next[v] != '0;
        pick_ok[v] <= credits_next[v] != '0 || dequeue_history[3][v];
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_vault <= pick_vault_next;
    pick_grant <= grant;
  end

  // The flit SRAM address is made again in cycle 4 from the registered pick, because the pick ends too
  // late to reach the bank rows in cycle 3. The head indexes move only at the end of cycle 4.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      flit_read_index[b] = '0;
      for (int v = 0; v < VAULTS; v++) begin
        flit_read_index[b] = flit_read_index[b] | ({INDEX_BITS{pick_grant[b][v]}} & head_index[v]);
      end
    end
  end

  // cycle 4: lanes in bank order, then tag and last from the pointer word
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pick_rank[b] = '0;
      for (int other = 0; other < b; other++) begin
        pick_rank[b] = pick_rank[b] + (RANK_BITS + 1)'(pick_valid[other]);
      end
      for (int lane = 0; lane < DEQUEUE_LANES; lane++) begin
        pick_lane[lane][b] = pick_valid[b] & (pick_rank[b] == (RANK_BITS + 1)'(lane));
      end
    end
    for (int lane = 0; lane < DEQUEUE_LANES; lane++) begin
      meta_valid_next[lane] = |pick_lane[lane];
      meta_vault_next[lane] = '0;
      meta_tag_next[lane] = '0;
      meta_last_next[lane] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        meta_vault_next[lane] = meta_vault_next[lane] | ({VAULT_BITS{pick_lane[lane][b]}} & pick_vault[b]);
        meta_tag_next[lane] = meta_tag_next[lane] | ({PORT_TAG_BITS{pick_lane[lane][b]}} & pointer_rdata[b][TAG_LSB +: PORT_TAG_BITS]);
        meta_last_next[lane] = meta_last_next[lane] | (pick_lane[lane][b] & pointer_rdata[b][LAST_BIT]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= '0;
      meta_bank <= '0;
      meta_cancel <= '0;
    end else begin
      meta_valid <= meta_valid_next;
      meta_bank <= pick_lane;
      meta_cancel <= read_cancel;
    end
  end

  always_ff @(posedge clk) begin
    meta_vault <= meta_vault_next;
    meta_tag <= meta_tag_next;
    meta_last <= meta_last_next;
  end

  // cycle 5: flit data into the dequeue lanes, less the cancelled picks
  always_comb begin
    for (int lane = 0; lane < DEQUEUE_LANES; lane++) begin
      dequeue_valid_next[lane] = meta_valid[lane] & ~|(meta_bank[lane] & meta_cancel);
      dequeue_data_next[lane] = '0;
      for (int b = 0; b < BANKS; b++) begin
        dequeue_data_next[lane] = dequeue_data_next[lane] | ({FLIT_BITS{meta_bank[lane][b]}} & flit_rdata[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequeue_valid <= '0;
    end else begin
      dequeue_valid <= dequeue_valid_next;
    end
  end

  // cycles 5 and 6: lane registers, gated per lane and half
  for (genvar lane = 0; lane < DEQUEUE_LANES; lane++) begin : g_lane
    logic                     dequeue_clk;
    logic [VAULT_BITS-1:0]    dequeue_vault;
    logic [FLIT_BITS-1:0]     dequeue_data;
    logic [PORT_TAG_BITS-1:0] dequeue_tag;
    logic                     dequeue_last;

    sbs_clock_gate u_dequeue_gate (
      .clk        (clk),
      .enable     (meta_valid[lane]),
      .test_enable(scan_en),
      .clk_gated  (dequeue_clk)
    );

    always_ff @(posedge dequeue_clk) begin
      dequeue_vault <= meta_vault[lane];
      dequeue_data <= dequeue_data_next[lane];
      dequeue_tag <= meta_tag[lane];
      dequeue_last <= meta_last[lane];
    end

    // the north copy serves vaults 0 to 7, the south copy vaults 8 to 15
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic                     east_enable;
      logic                     east_clk;
      logic [FLIT_BITS-1:0]     east_data;
      logic [PORT_TAG_BITS-1:0] east_tag;
      logic                     east_last;

      assign east_enable = dequeue_valid[lane] & (dequeue_vault[VAULT_BITS-1] == 1'(half));

      sbs_clock_gate u_east_gate (
        .clk        (clk),
        .enable     (east_enable),
        .test_enable(scan_en),
        .clk_gated  (east_clk)
      );

      always_ff @(posedge east_clk) begin
        east_data <= dequeue_data;
        east_tag <= dequeue_tag;
        east_last <= dequeue_last;
      end

      // the target vault goes east decoded, so each staging queue sees its own flag per lane
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          for (int v = 0; v < VAULTS / 2; v++) begin
            lane_hit[half][v][lane] <= 1'b0;
          end
        end else begin
          for (int v = 0; v < VAULTS / 2; v++) begin
            lane_hit[half][v][lane] <= east_enable & (dequeue_vault[VAULT_BITS-2:0] == (VAULT_BITS - 1)'(v));
          end
        end
      end

      assign lane_data[half][lane] = east_data;
      assign lane_tag[half][lane] = east_tag;
      assign lane_last[half][lane] = east_last;
    end
  end

endmodule
