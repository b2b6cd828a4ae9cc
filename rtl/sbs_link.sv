module sbs_link
  import sbs_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                  clk_core,
  input  logic                  clk_link,
  input  logic                  core_rst_n,
  input  logic                  link_rst_n,
  input  logic                  scan_en,

  input  logic                  rx_valid,
  input  logic [FLIT_BITS-1:0]  rx_data,
  input  logic [SIDE_BITS-1:0]  rx_side,
  output logic                  rx_credit,

  output logic                  tx_valid,
  output logic [FLIT_BITS-1:0]  tx_data,
  output logic [SIDE_BITS-1:0]  tx_side,
  input  logic                  tx_credit,

  input  logic [4:0]            vault_shift,
  input  logic [5:0]            tag_limit,

  output logic                  req_valid,
  output logic [FLIT_BITS-1:0]  req_data,
  output logic                  req_last,
  output logic                  req_header,
  output logic [VAULT_BITS-1:0] req_vault,
  output logic [TAG_BITS-1:0]   req_tag,
  input  logic                  req_ready,

  input  logic                  rsp_valid,
  input  logic [FLIT_BITS-1:0]  rsp_data,
  input  logic [TAG_BITS-1:0]   rsp_tag,
  input  logic                  rsp_last,

  output logic                  parity_error,
  output logic                  length_error,
  output logic                  unexpected_response,
  output logic                  overflow,
  output logic                  ready
);

  // each half sees the reset of the other clock through one synchronizer, shared by both directions
  logic core_up;
  logic link_up;
  logic link_up_before;
  logic link_lost;

  sbs_sync u_sync_core_reset (
    .clk  (clk_link),
    .rst_n(link_rst_n),
    .d    (core_rst_n),
    .q    (core_up)
  );

  sbs_sync u_sync_link_reset (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (link_rst_n),
    .q    (link_up)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      link_up_before <= 1'b0;
    end else begin
      link_up_before <= link_up;
    end
  end

  assign link_lost = link_up_before && !link_up;

  // ingress
  logic                header_written;
  logic                errors_pending;
  logic                tag_allocate;
  logic                tag_available;
  logic [TAG_BITS-1:0] next_tag;
  logic                ingress_running;

  sbs_link_ingress u_ingress (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .core_rst_n    (core_rst_n),
    .link_rst_n    (link_rst_n),
    .scan_en       (scan_en),
    .core_up       (core_up),
    .link_up       (link_up),
    .link_lost     (link_lost),
    .errors_pending(errors_pending),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_side       (rx_side),
    .rx_credit     (rx_credit),
    .header_written(header_written),
    .vault_shift   (vault_shift),
    .tag_available (tag_available),
    .next_tag      (next_tag),
    .tag_allocate  (tag_allocate),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_last      (req_last),
    .req_header    (req_header),
    .req_vault     (req_vault),
    .req_tag       (req_tag),
    .req_ready     (req_ready),
    .parity_error  (parity_error),
    .length_error  (length_error),
    .overflow      (overflow),
    .running       (ingress_running)
  );

  // reorder
  logic                 pick_write;
  logic                 pick_ready;
  logic                 read_valid;
  logic [FLIT_BITS-1:0] read_data;
  logic                 read_last;
  logic                 read_error;

  sbs_reorder u_reorder (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .tag_limit          (tag_limit),
    .tag_allocate       (tag_allocate),
    .tag_available      (tag_available),
    .next_tag           (next_tag),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_tag            (rsp_tag),
    .rsp_last           (rsp_last),
    .unexpected_response(unexpected_response),
    .discard_start      (link_lost),
    .pick_ready         (pick_ready),
    .pick_write         (pick_write),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .read_last          (read_last),
    .read_error         (read_error)
  );

  // egress
  logic egress_running;

  sbs_link_egress u_egress (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .core_rst_n    (core_rst_n),
    .link_rst_n    (link_rst_n),
    .scan_en       (scan_en),
    .core_up       (core_up),
    .link_up       (link_up),
    .link_lost     (link_lost),
    .pick_write    (pick_write),
    .pick_ready    (pick_ready),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_last     (read_last),
    .read_error    (read_error),
    .running       (egress_running),
    .header_written(header_written),
    .errors_pending(errors_pending),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_side       (tx_side),
    .tx_credit     (tx_credit)
  );

  assign ready = ingress_running && egress_running;

endmodule
