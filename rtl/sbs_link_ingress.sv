module sbs_link_ingress
  import sbs_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     clk_link,
  input  logic                     core_rst_n,
  input  logic                     link_rst_n,
  input  logic                     scan_en,

  // peer resets as seen in the own clock
  input  logic                     core_up,
  input  logic                     link_up,
  input  logic                     link_lost,
  input  logic                     errors_pending,

  // link side
  input  logic                     rx_valid,
  input  logic [FLIT_BITS-1:0]     rx_data,
  input  logic [SIDE_BITS-1:0]     rx_side,
  output logic                     rx_credit,
  output logic                     header_written,

  // core side
  input  logic [4:0]               vault_shift,
  input  logic                     tag_available,
  input  logic [TAG_BITS-1:0]      next_tag,
  output logic                     tag_allocate,
  output logic                     req_valid,
  output logic [FLIT_BITS-1:0]     req_data,
  output logic                     req_last,
  output logic                     req_header,
  output logic [VAULT_BITS-1:0]    req_vault,
  output logic [TAG_BITS-1:0]      req_tag,
  input  logic                     req_ready,
  output logic                     parity_error,
  output logic                     length_error,
  output logic                     overflow,
  output logic                     running
);

  localparam int FIFO_POINTER_BITS = $clog2(INGRESS_DEPTH) + 1;
  localparam int ENTRY_BITS = FLIT_BITS + 3;
  localparam int ENTRY_LAST = FLIT_BITS;
  localparam int ENTRY_PARITY_ERROR = FLIT_BITS + 1;
  localparam int ENTRY_LENGTH_ERROR = FLIT_BITS + 2;

  logic                         write_enable;
  logic                         write_flush;
  logic [ENTRY_BITS-1:0]        write_data;
  logic                         write_ready;
  logic [FIFO_POINTER_BITS-1:0] write_pointer;
  logic [FIFO_POINTER_BITS-1:0] write_peer_pointer;
  logic                         write_peer_ready;
  logic                         read_enable;
  logic                         read_flush;
  logic                         read_ready;
  logic [MAX_FLITS-1:0]         read_available;
  logic [ENTRY_BITS-1:0]        head;
  logic [MAX_FLITS-1:0]         read_marks;
  logic                         read_peer_ready;
  logic                         move;

  sbs_cdc_fifo #(
    .WIDTH    (ENTRY_BITS),
    .DEPTH    (INGRESS_DEPTH),
    .LOOKAHEAD(MAX_FLITS),
    .MARK_BIT (ENTRY_LAST)
  ) u_fifo (
    .scan_en           (scan_en),
    .clk_write         (clk_link),
    .write_rst_n       (link_rst_n),
    .write_enable      (write_enable),
    .write_flush       (write_flush),
    .write_data        (write_data),
    .write_ready       (write_ready),
    .write_pointer     (write_pointer),
    .write_peer_pointer(write_peer_pointer),
    .write_peer_ready  (write_peer_ready),
    .clk_read          (clk_core),
    .read_rst_n        (core_rst_n),
    .read_enable       (read_enable),
    .read_release      (move),
    .read_flush        (read_flush),
    .read_ready        (read_ready),
    .read_available    (read_available),
    .read_data         (head),
    .read_marks        (read_marks),
    .read_peer_ready   (read_peer_ready)
  );

  // link side: input register
  logic                 rx_valid_q;
  logic [FLIT_BITS-1:0] rx_data_q;
  logic                 rx_last_q;
  logic                 rx_parity_q;
  logic                 rx_clk;

  sbs_clock_gate u_rx_clock_gate (
    .clk        (clk_link),
    .enable     (rx_valid),
    .test_enable(scan_en),
    .clk_gated  (rx_clk)
  );

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_data_q <= rx_data;
    rx_last_q <= rx_side[SIDE_LAST];
    rx_parity_q <= rx_side[SIDE_PARITY];
  end

  // link side: flush on a core reset
  logic link_running;

  sbs_flush_handshake u_flush (
    .clk       (clk_link),
    .rst_n     (link_rst_n),
    .core_up   (core_up),
    .peer_ready(write_peer_ready),
    .flush     (write_flush),
    .ready     (write_ready),
    .running   (link_running)
  );

  // link side: packet framing
  logic [1:0]                   flit_index;
  logic                         drop_to_last;
  logic                         drop;
  logic                         packet_end;
  logic                         cut_at_four;
  logic [FIFO_POINTER_BITS-1:0] used;
  logic                         full;

  // a flush cuts a packet that is open. its remaining flits are dropped up to its last flag, however many
  // there are, so that the link side counts requests by last flags alone.
  assign drop = drop_to_last || (write_flush && flit_index != 2'd0);
  assign packet_end = rx_last_q || flit_index == 2'd3;
  assign cut_at_four = !rx_last_q && flit_index == 2'd3;

  // the read side stands at zero from a flush until both halves run again
  assign used = (write_flush ? '0 : write_pointer) - (link_running ? write_peer_pointer : '0);
  assign full = used == FIFO_POINTER_BITS'(INGRESS_DEPTH);

  assign write_enable = rx_valid_q && !drop && !full;
  assign write_data = {cut_at_four, ^{rx_data_q, rx_parity_q}, packet_end, rx_data_q};
  assign header_written = write_enable && flit_index == 2'd0;

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      flit_index <= 2'd0;
      drop_to_last <= 1'b0;
    end else if (drop) begin
      flit_index <= 2'd0;
      drop_to_last <= !(rx_valid_q && rx_last_q);
    end else if (write_enable) begin
      drop_to_last <= cut_at_four;
      flit_index <= packet_end ? 2'd0 : flit_index + 2'd1;
    end
  end

  // link side: overflow
  logic overflow_link;

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      overflow_link <= 1'b0;
    end else if (rx_valid_q && !drop && full) begin
      overflow_link <= 1'b1;
    end
  end

  sbs_sync u_sync_overflow (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (overflow_link),
    .q    (overflow)
  );

  // link side: credits
  logic [FIFO_POINTER_BITS-1:0] credits_held;
  logic                         credit_issue;
  logic [FIFO_POINTER_BITS:0]   committed;

  // No credit is given while the egress owes errored responses for a core reset. Otherwise a link layer
  // that holds back its response credits could add requests at every core reset without bound.
  assign committed = {1'b0, used} + {1'b0, credits_held};
  assign credit_issue = link_running && !errors_pending && committed < (FIFO_POINTER_BITS + 1)'(INGRESS_DEPTH);

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      credits_held <= '0;
      rx_credit <= 1'b0;
    end else begin
      rx_credit <= credit_issue;
      if (credit_issue && !rx_valid_q) begin
        credits_held <= credits_held + 1'b1;
      end else if (!credit_issue && rx_valid_q && credits_held != '0) begin
        credits_held <= credits_held - 1'b1;
      end
    end
  end

  // core side: handshake
  logic drain;
  logic core_running;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= link_up && !drain && !link_lost;
    end
  end

  assign core_running = read_ready && read_peer_ready && link_up;
  assign running = core_running;

  // core side: output register and skid register
  logic                 out_valid;
  logic                 out_header;
  logic                 out_last;
  logic [FLIT_BITS-1:0] out_data;
  logic                 out_clk;
  logic                 out_free;
  logic                 out_load;
  logic                 skid_valid;
  logic                 skid_header;
  logic                 skid_last;
  logic [FLIT_BITS-1:0] skid_data;
  logic                 skid_clk;
  logic                 skid_load;
  logic                 skid_drop;
  logic                 in_packet;
  logic                 packet_ready;
  logic                 load;
  logic                 abandon;

  // every packet ends within 4 entries, because the link side cuts it there
  assign packet_ready = (read_available & read_marks) != '0;

  assign req_valid = out_valid && (!out_header || tag_available);
  assign move = req_valid && req_ready;

  // The FIFO is read while the skid register is empty, so req_ready from the enqueue unit reaches only the
  // two registers and not the read pointers. A flit read while the output register stays full waits in the
  // skid register. No read starts while a header may be dropped below.
  assign load = !skid_valid && !(link_lost && out_valid && out_header) && (in_packet || (core_running && packet_ready));
  assign out_free = !out_valid || move;
  assign out_load = out_free && ((skid_valid && !skid_drop) || load);
  assign skid_load = load && !out_free;

  // A header that the enqueue unit has not taken when the link reset is seen is dropped, with the flit
  // behind it. A header still in the skid register is dropped at once, as it would be in the FIFO.
  assign abandon = link_lost && out_valid && out_header && !move;
  assign skid_drop = link_lost && skid_valid && skid_header;

  // a flit returns its credit when it leaves the output register, so a header waiting there for a tag
  // holds its entry. the flush waits until both registers are empty, so that no late release follows it.
  assign read_enable = load;
  assign read_flush = drain && !in_packet && !out_valid && !skid_valid;

  sbs_clock_gate u_out_clock_gate (
    .clk        (clk_core),
    .enable     (out_load),
    .test_enable(scan_en),
    .clk_gated  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : head[FLIT_BITS-1:0];
  end

  sbs_clock_gate u_skid_clock_gate (
    .clk        (clk_core),
    .enable     (skid_load),
    .test_enable(scan_en),
    .clk_gated  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head[FLIT_BITS-1:0];
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_header <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_header <= 1'b0;
      skid_last <= 1'b0;
      in_packet <= 1'b0;
      drain <= 1'b0;
      parity_error <= 1'b0;
      length_error <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= 1'b1;
        out_header <= skid_valid ? skid_header : !in_packet;
        out_last <= skid_valid ? skid_last : head[ENTRY_LAST];
      end else if (move || abandon) begin
        out_valid <= 1'b0;
      end

      if (skid_load) begin
        skid_valid <= 1'b1;
        skid_header <= !in_packet;
        skid_last <= head[ENTRY_LAST];
      end else if (out_free || abandon || skid_drop) begin
        skid_valid <= 1'b0;
      end

      if (abandon || skid_drop) begin
        in_packet <= 1'b0;
      end else if (load) begin
        in_packet <= !head[ENTRY_LAST];
      end

      if (link_lost) begin
        drain <= 1'b1;
      end else if (read_flush) begin
        drain <= 1'b0;
      end

      parity_error <= load && head[ENTRY_PARITY_ERROR];
      length_error <= load && head[ENTRY_LENGTH_ERROR];
    end
  end

  // core side: vault decode and tag
  localparam int SHIFTS = ADDRESS_BITS - VAULT_BITS + 1;

  logic [4:0]            shift;
  logic [SHIFTS-1:0]     shift_select;
  logic [VAULT_BITS-1:0] decoded;
  logic [VAULT_BITS-1:0] held_vault;
  logic [TAG_BITS-1:0]   held_tag;

  assign shift = vault_shift > 5'(SHIFTS - 1) ? 5'(SHIFTS - 1) : vault_shift;

  // The map is static during traffic, so its shift is kept decoded a cycle behind the register, and the
  // vault number is a one-hot select of address bits instead of a shifter.
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SHIFTS; s++) begin
      if (!core_rst_n) begin
        shift_select[s] <= VAULT_SHIFT_RESET == 5'(s);
      end else begin
        shift_select[s] <= shift == 5'(s);
      end
    end
  end

  always_comb begin
    decoded = '0;
    for (int s = 0; s < SHIFTS; s++) begin
      decoded = decoded | ({VAULT_BITS{shift_select[s]}} & out_data[ADDRESS_LSB + s +: VAULT_BITS]);
    end
  end

  assign tag_allocate = move && out_header;

  always_ff @(posedge clk_core) begin
    if (tag_allocate) begin
      held_vault <= decoded;
      held_tag <= next_tag;
    end
  end

  assign req_data = out_data;
  assign req_last = out_last;
  assign req_header = out_header;
  assign req_vault = out_header ? decoded : held_vault;
  assign req_tag = out_header ? next_tag : held_tag;

endmodule
