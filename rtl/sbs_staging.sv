module sbs_staging
  import sbs_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // dequeue lanes, cycle 7
  input  logic [DEQUEUE_LANES-1:0]                     lane_hit,
  input  logic [DEQUEUE_LANES-1:0][FLIT_BITS-1:0]      lane_data,
  input  logic [DEQUEUE_LANES-1:0][PORT_TAG_BITS-1:0]  lane_tag,
  input  logic [DEQUEUE_LANES-1:0]                     lane_last,
  output logic                                         credit_return,

  // vault request port
  output logic                                         req_valid,
  output logic [FLIT_BITS-1:0]                         req_data,
  output logic [PORT_TAG_BITS-1:0]                     req_tag,
  output logic                                         req_last,
  input  logic                                         req_ready
);

  localparam int ENTRIES = STAGING_ENTRIES;
  localparam int ENTRY_BITS = FLIT_BITS + PORT_TAG_BITS + 1;
  localparam int POSITION_BITS = ENTRIES > 1 ? $clog2(ENTRIES) : 1;

  logic                                      arrive;
  logic [ENTRY_BITS-1:0]                     arriving;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]        entry;
  logic [POSITION_BITS-1:0]                  read_position;
  logic [POSITION_BITS-1:0]                  write_position;
  logic [ENTRIES-1:0]                        occupied;
  logic [ENTRIES-1:0]                        occupied_next;
  logic                                      empty;
  logic                                      load;
  logic                                      move;
  logic                                      push;
  logic                                      pop;
  logic [ENTRY_BITS-1:0]                     port_next;
  logic                                      port_clk;

  function automatic logic [POSITION_BITS-1:0] advance(input logic [POSITION_BITS-1:0] position);
    return position == POSITION_BITS'(ENTRIES - 1) ? '0 : position + 1'b1;
  endfunction

  // flit for this vault, at most one lane per cycle
  always_comb begin
    arriving = '0;
    for (int lane = 0; lane < DEQUEUE_LANES; lane++) begin
      arriving = arriving | ({ENTRY_BITS{lane_hit[lane]}} & {lane_data[lane], lane_tag[lane], lane_last[lane]});
    end
    arrive = |lane_hit;
  end

  // Queue bypassed when empty. The port register loads only while it is empty, so req_ready reaches no
  // more than the valid flop, and a vault still takes one flit every second cycle, the rate of its list.
  assign empty = ~|occupied;
  assign load = ~req_valid;
  assign move = load & (~empty | arrive);
  assign pop = load & ~empty;
  assign push = arrive & ~(empty & load);
  assign port_next = empty ? arriving : entry[read_position];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      occupied_next[e] = (occupied[e] & ~(pop & (read_position == POSITION_BITS'(e)))) | (push & (write_position == POSITION_BITS'(e)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      read_position <= '0;
      write_position <= '0;
      req_valid <= 1'b0;
    end else begin
      occupied <= occupied_next;
      if (pop) begin
        read_position <= advance(read_position);
      end
      if (push) begin
        write_position <= advance(write_position);
      end
      if (load) begin
        req_valid <= ~empty | arrive;
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end
    end
  end

  // no reset, because req_valid is low from the first cycle of reset and keeps this low behind it
  always_ff @(posedge clk) begin
    credit_return <= req_valid & req_ready;
  end

  // queue entries, gated per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    sbs_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push & (write_position == POSITION_BITS'(e))),
      .test_enable(scan_en),
      .clk_gated  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arriving;
    end

    assign entry[e] = stored;
  end

  // vault request port register
  sbs_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (move),
    .test_enable(scan_en),
    .clk_gated  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    {req_data, req_tag, req_last} <= port_next;
  end

endmodule
