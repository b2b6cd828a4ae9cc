module sbs_response_xbar
  import sbs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [VAULTS-1:0]                      vault_rsp_valid,
  input  logic [VAULTS-1:0][FLIT_BITS-1:0]       vault_rsp_data,
  input  logic [VAULTS-1:0][PORT_TAG_BITS-1:0]   vault_rsp_tag,
  input  logic [VAULTS-1:0]                      vault_rsp_last,
  output logic [VAULTS-1:0]                      vault_rsp_ready,

  output logic [LINKS-1:0]                       link_rsp_valid,
  output logic [LINKS-1:0][FLIT_BITS-1:0]        link_rsp_data,
  output logic [LINKS-1:0][TAG_BITS-1:0]         link_rsp_tag,
  output logic [LINKS-1:0]                       link_rsp_last
);

  localparam int ENTRY_BITS = 1 + PORT_TAG_BITS + FLIT_BITS;
  localparam int PORT_ENTRIES = 3;

  localparam int HALF = VAULTS / 2;

  function automatic logic [VAULTS-1:0] lowest_set(input logic [VAULTS-1:0] value);
    logic [VAULTS-1:0] below;
    below = value;
    for (int shift = 1; shift < VAULTS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return value & ~(below << 1);
  endfunction

  // bit i is set where a bit below i is set
  function automatic logic [VAULTS-1:0] any_below(input logic [VAULTS-1:0] bits);
    logic [VAULTS-1:0] result;
    for (int vault = 0; vault < VAULTS; vault++) begin
      result[vault] = (bits & ((VAULTS'(1) << vault) - 1'b1)) != '0;
    end
    return result;
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return slot == 2'(PORT_ENTRIES - 1) ? 2'd0 : slot + 2'd1;
  endfunction

  // registered grants, cycle 1
  logic [LINKS-1:0][VAULTS-1:0] grant;
  logic [LINKS-1:0][VAULTS-1:0] grant_next;

  // port state per vault
  logic [LINKS-1:0][VAULTS-1:0]      request_kept;
  logic [LINKS-1:0][VAULTS-1:0]      request_kept_next;
  logic [LINKS-1:0][VAULTS-1:0]      request_granted;
  logic [LINKS-1:0][VAULTS-1:0]      request_granted_next;
  logic [VAULTS-1:0]                 granted_now;
  logic [VAULTS-1:0]                 granted_last;
  logic [VAULTS-1:0]                 popped;
  logic [VAULTS-1:0][ENTRY_BITS-1:0] head_entry;

  // A vault granted in the last cycle has its head flit in the data mux now. The ports keep their own copy
  // of this in popped, so that the arbiter's loop and the ports' bookkeeping each stay local.
  always_comb begin
    granted_now = '0;
    granted_last = '0;
    for (int link = 0; link < LINKS; link++) begin
      granted_now = granted_now | grant_next[link];
      granted_last = granted_last | grant[link];
    end
  end

  // vault response ports, cycle 0
  for (genvar vault = 0; vault < VAULTS; vault++) begin : g_port
    logic [PORT_ENTRIES-1:0][ENTRY_BITS-1:0] entries;
    logic [PORT_ENTRIES-1:0]                 oldest;
    logic [PORT_ENTRIES-1:0]                 first_ungranted;
    logic [PORT_ENTRIES-1:0]                 second_ungranted;
    logic [1:0]                              write_slot;
    logic [1:0]                              capture_slot;
    logic [1:0]                              count;
    logic [1:0]                              held;
    logic [1:0]                              pending;
    logic [2:0]                              claimed;
    logic                                    arrived;
    logic [LINK_BITS-1:0]                    link_if_kept;
    logic [LINK_BITS-1:0]                    link_if_granted;

    // The pins go straight into the slots, and the bookkeeping runs a cycle later from arrived. Every
    // cycle with ready high writes the capture slot, so the slot only advances behind a valid flit.
    assign capture_slot = arrived ? next_slot(write_slot) : write_slot;
    assign held = count + 2'(arrived);
    assign pending = held - 2'(popped[vault]);

    for (genvar slot = 0; slot < PORT_ENTRIES; slot++) begin : g_slot
      logic                  slot_clk;
      logic [ENTRY_BITS-1:0] value;

      sbs_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (vault_rsp_ready[vault] && capture_slot == 2'(slot)),
        .test_enable(scan_en),
        .clk_gated  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= {vault_rsp_last[vault], vault_rsp_tag[vault], vault_rsp_data[vault]};
      end

      assign entries[slot] = value;
    end

    // A slot stays taken from the flit's arrival until the end of its crossbar cycle, three cycles. Ready
    // counts a flit at the next edge whenever ready is high, because the pin is not looked at, and the
    // grant of this cycle comes in last.
    assign claimed = 3'(pending) + 3'(vault_rsp_ready[vault]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived <= 1'b0;
        write_slot <= '0;
        oldest <= PORT_ENTRIES'(1);
        count <= '0;
        popped[vault] <= 1'b0;
        vault_rsp_ready[vault] <= 1'b0;
      end else begin
        arrived <= vault_rsp_valid[vault] && vault_rsp_ready[vault];
        write_slot <= capture_slot;
        if (popped[vault]) begin
          oldest <= {oldest[PORT_ENTRIES-2:0], oldest[PORT_ENTRIES-1]};
        end
        count <= pending;
        popped[vault] <= granted_now[vault];
        vault_rsp_ready[vault] <= granted_now[vault] ? claimed < 3'd4 : claimed < 3'd3;
      end
    end

    // The slots follow the grants a cycle late, so oldest selects the flit in the data mux, and the next
    // request is made for both outcomes of this cycle's grant. The arbiter picks one with its own grant.
    assign first_ungranted = popped[vault] ? {oldest[PORT_ENTRIES-2:0], oldest[PORT_ENTRIES-1]} : oldest;
    assign second_ungranted = {first_ungranted[PORT_ENTRIES-2:0], first_ungranted[PORT_ENTRIES-1]};

    always_comb begin
      link_if_kept = '0;
      link_if_granted = '0;
      head_entry[vault] = '0;
      for (int slot = 0; slot < PORT_ENTRIES; slot++) begin
        link_if_kept = link_if_kept | ({LINK_BITS{first_ungranted[slot]}} & entries[slot][FLIT_BITS + TAG_BITS +: LINK_BITS]);
        link_if_granted = link_if_granted | ({LINK_BITS{second_ungranted[slot]}} & entries[slot][FLIT_BITS + TAG_BITS +: LINK_BITS]);
        head_entry[vault] = head_entry[vault] | ({ENTRY_BITS{oldest[slot]}} & entries[slot]);
      end
      for (int link = 0; link < LINKS; link++) begin
        request_kept_next[link][vault] = pending != 2'd0 && link_if_kept == LINK_BITS'(link);
        request_granted_next[link][vault] = pending > 2'd1 && link_if_granted == LINK_BITS'(link);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_kept <= '0;
      request_granted <= '0;
    end else begin
      request_kept <= request_kept_next;
      request_granted <= request_granted_next;
    end
  end

  // per-link round robin, cycle 1
  for (genvar link = 0; link < LINKS; link++) begin : g_arbiter
    logic [VAULTS-1:0] requests;
    logic [VAULTS-1:0] above;
    logic [VAULTS-1:0] masked;

    always_comb begin
      for (int vault = 0; vault < VAULTS; vault++) begin
        requests[vault] = granted_last[vault] ? request_granted[link][vault] : request_kept[link][vault];
      end
    end

    // both searches run side by side and the mask's outcome selects one
    assign masked = requests & above;
    assign grant_next[link] = masked != '0 ? lowest_set(masked) : lowest_set(requests);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant[link] <= '0;
        above <= '0;
      end else begin
        grant[link] <= grant_next[link];
        // the vaults above the winner, made from the requests beside the pick rather than after it
        if (masked != '0) begin
          above <= any_below(masked);
        end else if (requests != '0) begin
          above <= any_below(requests);
        end
      end
    end
  end

  // Crossbar data, cycle 2, and wire stage west, cycle 3. The data mux is registered per half of the east
  // strip to keep its wires short.
  for (genvar link = 0; link < LINKS; link++) begin : g_output
    logic [1:0]                 half_valid;
    logic [1:0][ENTRY_BITS-1:0] half_entry;
    logic [1:0]                 wire_from;
    logic [1:0][ENTRY_BITS-1:0] wire_half;
    logic                       wire_valid;
    logic [ENTRY_BITS-1:0]      wire_entry;

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic                  half_granted;
      logic [ENTRY_BITS-1:0] selected;
      logic [ENTRY_BITS-1:0] mux_entry;
      logic                  mux_clk;

      assign half_granted = grant[link][half*HALF +: HALF] != '0;

      always_comb begin
        selected = '0;
        for (int vault = half * HALF; vault < (half + 1) * HALF; vault++) begin
          selected = selected | (head_entry[vault] & {ENTRY_BITS{grant[link][vault]}});
        end
      end

      sbs_clock_gate u_mux_clock_gate (
        .clk        (clk),
        .enable     (half_granted),
        .test_enable(scan_en),
        .clk_gated  (mux_clk)
      );

      always_ff @(posedge mux_clk) begin
        mux_entry <= selected;
      end

      assign half_entry[half] = mux_entry;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          half_valid[half] <= 1'b0;
        end else begin
          half_valid[half] <= half_granted;
        end
      end
    end

    // each half has its own wire register with nothing in front of it, and the half is chosen west
    for (genvar half = 0; half < 2; half++) begin : g_wire
      logic                  wire_clk;
      logic [ENTRY_BITS-1:0] entry;

      sbs_clock_gate u_wire_clock_gate (
        .clk        (clk),
        .enable     (half_valid[half]),
        .test_enable(scan_en),
        .clk_gated  (wire_clk)
      );

      always_ff @(posedge wire_clk) begin
        entry <= half_entry[half];
      end

      assign wire_half[half] = entry;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wire_from <= '0;
      end else begin
        wire_from <= half_valid;
      end
    end

    assign wire_valid = wire_from != '0;
    assign wire_entry = wire_from[0] ? wire_half[0] : wire_half[1];

    assign link_rsp_valid[link] = wire_valid;
    assign link_rsp_data[link] = wire_entry[FLIT_BITS-1:0];
    assign link_rsp_tag[link] = wire_entry[FLIT_BITS +: TAG_BITS];
    assign link_rsp_last[link] = wire_entry[ENTRY_BITS-1];
  end

endmodule
