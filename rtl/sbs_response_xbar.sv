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

  function automatic logic [VAULTS-1:0] first_set(input logic [VAULTS-1:0] bits);
    logic [VAULTS-1:0] result;
    for (int vault = 0; vault < VAULTS; vault++) begin
      result[vault] = bits[vault] && (bits & ((VAULTS'(1) << vault) - 1'b1)) == '0;
    end
    return result;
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

  function automatic logic [ENTRY_BITS-1:0] slot_read(input logic [PORT_ENTRIES-1:0][ENTRY_BITS-1:0] entries,
                                                      input logic [1:0] slot);
    return slot == 2'd0 ? entries[0] : slot == 2'd1 ? entries[1] : entries[2];
  endfunction

  // registered grants, cycle 1
  logic [LINKS-1:0][VAULTS-1:0] grant;
  logic [LINKS-1:0][VAULTS-1:0] grant_next;

  // port state per vault
  logic [VAULTS-1:0]                 request;
  logic [VAULTS-1:0][LINK_BITS-1:0]  request_link;
  logic [VAULTS-1:0]                 granted_now;
  logic [VAULTS-1:0]                 popped;
  logic [VAULTS-1:0][ENTRY_BITS-1:0] head_entry;

  always_comb begin
    granted_now = '0;
    popped = '0;
    for (int link = 0; link < LINKS; link++) begin
      granted_now = granted_now | grant_next[link];
      popped = popped | grant[link];
    end
  end

  // vault response ports, cycle 0
  for (genvar vault = 0; vault < VAULTS; vault++) begin : g_port
    logic [PORT_ENTRIES-1:0][ENTRY_BITS-1:0] entries;
    logic [1:0]                              write_slot;
    logic [1:0]                              grant_slot;
    logic [1:0]                              grant_slot_next;
    logic [1:0]                              mux_slot;
    logic [1:0]                              count;
    logic [1:0]                              count_next;
    logic [1:0]                              ungranted;
    logic                                    arrive;
    logic [LINK_BITS-1:0]                    link_if_kept;
    logic [LINK_BITS-1:0]                    link_if_granted;

    // a slot stays taken from the flit's arrival until the end of its crossbar cycle, three cycles.
    // the third slot and the grant in the ready term keep one flit per cycle without contention.
    assign arrive = vault_rsp_valid[vault] && vault_rsp_ready[vault];
    assign count_next = count + 2'(arrive) - 2'(popped[vault]);
    assign ungranted = count - 2'(popped[vault]) - 2'(granted_now[vault]);
    assign grant_slot_next = granted_now[vault] ? next_slot(grant_slot) : grant_slot;

    for (genvar slot = 0; slot < PORT_ENTRIES; slot++) begin : g_slot
      logic                  slot_clk;
      logic [ENTRY_BITS-1:0] value;

      sbs_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (arrive && write_slot == 2'(slot)),
        .test_enable(scan_en),
        .clk_gated  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= {vault_rsp_last[vault], vault_rsp_tag[vault], vault_rsp_data[vault]};
      end

      assign entries[slot] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= '0;
        grant_slot <= '0;
        mux_slot <= '0;
        count <= '0;
        request[vault] <= 1'b0;
        vault_rsp_ready[vault] <= 1'b0;
      end else begin
        if (arrive) begin
          write_slot <= next_slot(write_slot);
        end
        if (granted_now[vault]) begin
          mux_slot <= grant_slot;
        end
        grant_slot <= grant_slot_next;
        count <= count_next;
        request[vault] <= ungranted != 2'd0;
        vault_rsp_ready[vault] <= count_next - 2'(granted_now[vault]) != 2'd3;
      end
    end

    // the grant comes late, so both candidates for the next request are read ahead
    assign link_if_kept = slot_read(entries, grant_slot)[FLIT_BITS + TAG_BITS +: LINK_BITS];
    assign link_if_granted = slot_read(entries, next_slot(grant_slot))[FLIT_BITS + TAG_BITS +: LINK_BITS];

    always_ff @(posedge clk) begin
      request_link[vault] <= granted_now[vault] ? link_if_granted : link_if_kept;
    end

    assign head_entry[vault] = slot_read(entries, mux_slot);
  end

  // per-link round robin, cycle 1
  for (genvar link = 0; link < LINKS; link++) begin : g_arbiter
    logic [VAULTS-1:0] requests;
    logic [VAULTS-1:0] above;
    logic [VAULTS-1:0] masked;

    always_comb begin
      for (int vault = 0; vault < VAULTS; vault++) begin
        requests[vault] = request[vault] && request_link[vault] == LINK_BITS'(link);
      end
    end

    assign masked = requests & above;
    assign grant_next[link] = masked != '0 ? first_set(masked) : first_set(requests);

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

  // crossbar data, cycle 2, and wire stage west, cycle 3
  for (genvar link = 0; link < LINKS; link++) begin : g_output
    logic                  mux_valid;
    logic [ENTRY_BITS-1:0] mux_entry;
    logic [ENTRY_BITS-1:0] selected;
    logic                  mux_clk;
    logic                  wire_valid;
    logic [ENTRY_BITS-1:0] wire_entry;
    logic                  wire_clk;

    always_comb begin
      selected = '0;
      for (int vault = 0; vault < VAULTS; vault++) begin
        selected = selected | (head_entry[vault] & {ENTRY_BITS{grant[link][vault]}});
      end
    end

    sbs_clock_gate u_mux_clock_gate (
      .clk        (clk),
      .enable     (grant[link] != '0),
      .test_enable(scan_en),
      .clk_gated  (mux_clk)
    );

    sbs_clock_gate u_wire_clock_gate (
      .clk        (clk),
      .enable     (mux_valid),
      .test_enable(scan_en),
      .clk_gated  (wire_clk)
    );

    always_ff @(posedge mux_clk) begin
      mux_entry <= selected;
    end

    always_ff @(posedge wire_clk) begin
      wire_entry <= mux_entry;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mux_valid <= 1'b0;
        wire_valid <= 1'b0;
      end else begin
        mux_valid <= grant[link] != '0;
        wire_valid <= mux_valid;
      end
    end

    assign link_rsp_valid[link] = wire_valid;
    assign link_rsp_data[link] = wire_entry[FLIT_BITS-1:0];
    assign link_rsp_tag[link] = wire_entry[FLIT_BITS +: TAG_BITS];
    assign link_rsp_last[link] = wire_entry[ENTRY_BITS-1];
  end

endmodule
