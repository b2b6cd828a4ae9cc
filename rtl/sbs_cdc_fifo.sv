module sbs_cdc_fifo #(
  parameter int WIDTH = 136,
  parameter int DEPTH = 16,
  parameter int LOOKAHEAD = 1,
  parameter int MARK_BIT = 0
) (
  input  logic                              scan_en,

  input  logic                              clk_write,
  input  logic                              write_rst_n,
  input  logic                              write_enable,
  input  logic                              write_flush,
  input  logic [WIDTH-1:0]                  write_data,
  input  logic                              write_ready,
  output logic [$clog2(DEPTH):0]            write_pointer,
  output logic [$clog2(DEPTH):0]            write_peer_pointer,
  output logic                              write_peer_ready,

  input  logic                              clk_read,
  input  logic                              read_rst_n,
  input  logic                              read_enable,
  input  logic                              read_release,
  input  logic                              read_flush,
  input  logic                              read_ready,
  output logic [LOOKAHEAD-1:0]              read_available,
  output logic [WIDTH-1:0]                  read_data,
  output logic [LOOKAHEAD-1:0]              read_marks,
  output logic                              read_peer_ready
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [POINTER_BITS-1:0] write_base;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [2:0]              write_reset_delay;
  logic [POINTER_BITS-1:0] read_gray_view;
  logic [POINTER_BITS-1:0] write_gray_view;

  logic [POINTER_BITS-1:0]              read_pointer;
  logic [POINTER_BITS-1:0]              read_next;
  logic [POINTER_BITS-1:0]              release_pointer;
  logic [POINTER_BITS-1:0]              release_next;
  logic [POINTER_BITS-1:0]              read_gray_export;
  logic [2:0]                           read_reset_delay;
  logic [DEPTH-1:0]                     read_select;
  logic [DEPTH-1:0]                     read_select_next;
  logic [LOOKAHEAD:0][POINTER_BITS-1:0] read_gray_ahead;
  logic [LOOKAHEAD:0][POINTER_BITS-1:0] read_gray_ahead_next;

  // write pointer
  assign write_base = write_flush ? '0 : write_pointer;
  assign write_next = write_base + POINTER_BITS'(write_enable);

  always_ff @(posedge clk_write) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_next;
    end
  end

  // the exported pointer drops to zero three cycles into a reset. the peer sees the reset itself
  // first, so it never samples the multi-bit jump while it still trusts the pointer.
  always_ff @(posedge clk_write) begin
    write_reset_delay <= {write_reset_delay[1:0], write_rst_n};
  end

  always_ff @(posedge clk_write) begin
    if (!write_rst_n) begin
      if (!write_reset_delay[2]) begin
        write_gray <= '0;
      end
    end else begin
      write_gray <= to_gray(write_next);
    end
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    sbs_clock_gate u_clock_gate (
      .clk        (clk_write),
      .enable     (write_enable && write_base[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .test_enable(scan_en),
      .clk_gated  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign storage[entry] = value;
  end

  // writer view of the read side
  sbs_sync #(.WIDTH(POINTER_BITS)) u_sync_read_pointer (
    .clk  (clk_write),
    .rst_n(write_rst_n),
    .d    (read_gray_export),
    .q    (read_gray_view)
  );

  sbs_sync u_sync_read_ready (
    .clk  (clk_write),
    .rst_n(write_rst_n),
    .d    (read_ready),
    .q    (write_peer_ready)
  );

  assign write_peer_pointer = from_gray(read_gray_view);

  // read_enable comes late in the cycle, so it only selects between values made from registers
  always_comb begin
    if (read_flush) begin
      read_next = POINTER_BITS'(read_enable);
      read_select_next = read_enable ? DEPTH'(2) : DEPTH'(1);
      for (int ahead = 0; ahead <= LOOKAHEAD; ahead++) begin
        read_gray_ahead_next[ahead] = to_gray(POINTER_BITS'(ahead) + POINTER_BITS'(read_enable));
      end
    end else if (read_enable) begin
      read_next = read_pointer + 1'b1;
      read_select_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      for (int ahead = 0; ahead < LOOKAHEAD; ahead++) begin
        read_gray_ahead_next[ahead] = read_gray_ahead[ahead+1];
      end
      read_gray_ahead_next[LOOKAHEAD] = to_gray(read_pointer + POINTER_BITS'(LOOKAHEAD + 1));
    end else begin
      read_next = read_pointer;
      read_select_next = read_select;
      read_gray_ahead_next = read_gray_ahead;
    end
  end

  always_ff @(posedge clk_read) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_select <= DEPTH'(1);
      for (int ahead = 0; ahead <= LOOKAHEAD; ahead++) begin
        read_gray_ahead[ahead] <= to_gray(POINTER_BITS'(ahead));
      end
    end else begin
      read_pointer <= read_next;
      read_select <= read_select_next;
      read_gray_ahead <= read_gray_ahead_next;
    end
  end

  // the writer sees entries as free only when the reader releases them, which may be later than the read.
  assign release_next = (read_flush ? '0 : release_pointer) + POINTER_BITS'(read_release);

  always_ff @(posedge clk_read) begin
    if (!read_rst_n) begin
      release_pointer <= '0;
    end else begin
      release_pointer <= release_next;
    end
  end

  always_ff @(posedge clk_read) begin
    read_reset_delay <= {read_reset_delay[1:0], read_rst_n};
  end

  always_ff @(posedge clk_read) begin
    if (!read_rst_n) begin
      if (!read_reset_delay[2]) begin
        read_gray_export <= '0;
      end
    end else begin
      read_gray_export <= to_gray(release_next);
    end
  end

  // reader view of the write side
  sbs_sync #(.WIDTH(POINTER_BITS)) u_sync_write_pointer (
    .clk  (clk_read),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_view)
  );

  sbs_sync u_sync_write_ready (
    .clk  (clk_read),
    .rst_n(read_rst_n),
    .d    (write_ready),
    .q    (read_peer_ready)
  );

  // fill and read-out
  always_comb begin
    logic empty_so_far;
    empty_so_far = 1'b0;
    for (int ahead = 0; ahead < LOOKAHEAD; ahead++) begin
      empty_so_far = empty_so_far || write_gray_view == read_gray_ahead[ahead];
      read_available[ahead] = !empty_so_far;
    end
  end

  // entries beyond the fill level may be changing in the other clock. their bits are masked by the
  // select or by read_available, never used to load a register on their own.
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (storage[entry] & {WIDTH{read_select[entry]}});
    end
  end

  always_comb begin
    for (int ahead = 0; ahead < LOOKAHEAD; ahead++) begin
      read_marks[ahead] = 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        read_marks[ahead] = read_marks[ahead] | (storage[(entry + ahead) % DEPTH][MARK_BIT] & read_select[entry]);
      end
    end
  end

endmodule
