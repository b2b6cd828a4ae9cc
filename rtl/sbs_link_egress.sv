module sbs_link_egress
  import sbs_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          clk_link,
  input  logic                          core_rst_n,
  input  logic                          link_rst_n,
  input  logic                          scan_en,

  // peer resets as seen in the own clock
  input  logic                          core_up,
  input  logic                          link_up,
  input  logic                          link_lost,

  // core side, from the reorder read-out
  input  logic                          pick_write,
  output logic                          pick_ready,
  input  logic                          read_valid,
  input  logic [FLIT_BITS-1:0]          read_data,
  input  logic                          read_last,
  input  logic                          read_error,
  output logic                          running,

  // link side
  input  logic                          header_written,
  output logic                          errors_pending,
  output logic                          tx_valid,
  output logic [FLIT_BITS-1:0]          tx_data,
  output logic [SIDE_BITS-1:0]          tx_side,
  input  logic                          tx_credit
);

  localparam int FIFO_POINTER_BITS = $clog2(EGRESS_DEPTH) + 1;
  localparam int ENTRY_BITS = FLIT_BITS + 2;
  localparam int ENTRY_LAST = FLIT_BITS;
  localparam int ENTRY_ERROR = FLIT_BITS + 1;
  localparam int COUNT_BITS = 7;

  logic                         write_enable;
  logic                         write_flush;
  logic                         write_ready;
  logic [FIFO_POINTER_BITS-1:0] write_pointer;
  logic [FIFO_POINTER_BITS-1:0] write_peer_pointer;
  logic                         write_peer_ready;
  logic                         read_enable;
  logic                         read_flush;
  logic                         read_ready;
  logic                         read_available;
  logic [ENTRY_BITS-1:0]        head;
  logic                         head_last;
  logic                         read_peer_ready;

  sbs_cdc_fifo #(
    .WIDTH    (ENTRY_BITS),
    .DEPTH    (EGRESS_DEPTH),
    .LOOKAHEAD(1),
    .MARK_BIT (ENTRY_LAST)
  ) u_fifo (
    .scan_en           (scan_en),
    .clk_write         (clk_core),
    .write_rst_n       (core_rst_n),
    .write_enable      (write_enable),
    .write_flush       (write_flush),
    .write_data        ({read_error, read_last, read_data}),
    .write_ready       (write_ready),
    .write_pointer     (write_pointer),
    .write_peer_pointer(write_peer_pointer),
    .write_peer_ready  (write_peer_ready),
    .clk_read          (clk_link),
    .read_rst_n        (link_rst_n),
    .read_enable       (read_enable),
    .read_release      (read_enable),
    .read_flush        (read_flush),
    .read_ready        (read_ready),
    .read_available    (read_available),
    .read_data         (head),
    .read_marks        (head_last),
    .read_peer_ready   (read_peer_ready)
  );

  // core side: flush on a link reset
  logic core_running;

  assign write_flush = link_lost;
  assign write_enable = read_valid && !link_lost;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= link_up;
    end
  end

  assign core_running = write_ready && write_peer_ready && link_up;
  assign running = core_running;

  // core side: room for a pick, counting the one in the read stage
  logic [FIFO_POINTER_BITS-1:0] used_after;
  logic                         room;

  assign used_after = write_pointer + FIFO_POINTER_BITS'(write_enable) - write_peer_pointer;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      room <= 1'b0;
    end else if (pick_write) begin
      room <= used_after < FIFO_POINTER_BITS'(EGRESS_DEPTH - 1);
    end else begin
      room <= used_after < FIFO_POINTER_BITS'(EGRESS_DEPTH);
    end
  end

  assign pick_ready = room && core_running;

  // link side: flush on a core reset
  logic link_running;

  sbs_flush_handshake u_flush (
    .clk       (clk_link),
    .rst_n     (link_rst_n),
    .core_up   (core_up),
    .peer_ready(read_peer_ready),
    .flush     (read_flush),
    .ready     (read_ready),
    .running   (link_running)
  );

  // link side: credits
  logic [1:0]                    tx_credit_delay;
  logic                          credit_in;
  logic [EGRESS_CREDIT_BITS-1:0] credits;
  logic                          send;

  // a credit may come in the first cycle after rst_link_n rises, while the synchronized reset still
  // holds the counter. the input flops have no reset and keep such a pulse until the counter counts it.
  always_ff @(posedge clk_link) begin
    tx_credit_delay <= {tx_credit_delay[0], tx_credit};
  end

  assign credit_in = tx_credit_delay[1];

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      credits <= '0;
    end else if (credit_in && !send && credits != '1) begin
      credits <= credits + 1'b1;
    end else if (send && !credit_in) begin
      credits <= credits - 1'b1;
    end
  end

  // link side: responses owed after a core reset
  logic                  response_open;
  logic                  close_pending;
  logic [COUNT_BITS-1:0] unanswered;
  logic [COUNT_BITS-1:0] errors_owed;
  logic                  send_close;
  logic                  send_error;
  logic                  send_flit;
  logic                  sent_last;

  assign send = !read_flush && credits != '0 && (close_pending || errors_owed != '0 || (link_running && read_available));
  assign send_close = send && close_pending;
  assign send_error = send && !close_pending && errors_owed != '0;
  assign send_flit = send && !close_pending && errors_owed == '0;
  assign sent_last = send_close || send_error || (send_flit && head_last);
  assign read_enable = send_flit;
  assign errors_pending = close_pending || errors_owed != '0;

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      response_open <= 1'b0;
      close_pending <= 1'b0;
      unanswered <= '0;
      errors_owed <= '0;
    end else begin
      unanswered <= unanswered + COUNT_BITS'(header_written) - COUNT_BITS'(sent_last);

      // a partly sent response is closed with one errored flit, and every other request accepted
      // before the flush is answered with a single errored flit.
      if (read_flush) begin
        close_pending <= close_pending || response_open;
        response_open <= 1'b0;
        errors_owed <= unanswered - COUNT_BITS'(close_pending || response_open);
      end else begin
        if (send_close) begin
          close_pending <= 1'b0;
        end
        if (send_error) begin
          errors_owed <= errors_owed - 1'b1;
        end
        if (send_flit) begin
          response_open <= !head_last;
        end
      end
    end
  end

  // link side: output register
  logic tx_clk;
  logic tx_last;
  logic tx_parity;
  logic tx_error;

  sbs_clock_gate u_tx_clock_gate (
    .clk        (clk_link),
    .enable     (send),
    .test_enable(scan_en),
    .clk_gated  (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_data <= send_flit ? head[FLIT_BITS-1:0] : '0;
  end

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      tx_parity <= 1'b0;
      tx_error <= 1'b0;
    end else begin
      tx_valid <= send;
      if (send) begin
        tx_last <= sent_last;
        tx_parity <= send_flit && ^head[FLIT_BITS-1:0];
        tx_error <= !send_flit || head[ENTRY_ERROR];
      end
    end
  end

  always_comb begin
    tx_side = '0;
    tx_side[SIDE_LAST] = tx_last;
    tx_side[SIDE_PARITY] = tx_parity;
    tx_side[SIDE_ERROR] = tx_error;
  end

endmodule
