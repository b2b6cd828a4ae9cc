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
  logic [FLIT_BITS-1:0]                flit_wdata;
  logic                                flit_data_clk;
  logic                                pointer_read;

  logic [SLOTS-1:0]                    free_bitmap;
  logic [SLOTS-1:0]                    freed;
  logic [SLOTS-1:0]                    taken;
  logic [GROUPS-1:0]                   group_free;
  logic [GROUPS-1:0]                   group_first;
  logic [GROUPS-1:0][GROUP-1:0]        slot_first;
  logic [GROUP-1:0]                    found_in_group;
  logic                                found;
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
    flit_addr <= pointer_addr;
  end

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

  // pointer parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= pointer_read & ~read_cancel & (^pointer_rdata[POINTER_USED-1:0]);
    end
  end

  // find-first free slot, in groups of 16
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = |free_bitmap[g*GROUP +: GROUP];
      slot_first[g] = lowest_set(free_bitmap[g*GROUP +: GROUP]);
    end
    group_first = lowest_set(group_free);
    found = |group_free;
    found_in_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      found_in_group = found_in_group | ({GROUP{group_first[g]}} & slot_first[g]);
    end
    found_index = {encode(group_first), encode(found_in_group)};
  end

  // prefetch entries fill lowest link first
  always_comb begin
    empty_entry = ~prefetch_valid;
    for (int l = 0; l < LINKS; l++) begin
      fill[l] = found & empty_entry[l];
      for (int other = 0; other < l; other++) begin
        fill[l] = fill[l] & ~empty_entry[other];
      end
    end
  end

  // bitmap update: the slot read in cycle 4 comes free
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      freed[i] = flit_ce & ~flit_we & ~read_cancel & (flit_addr == INDEX_BITS'(i));
    end
    for (int g = 0; g < GROUPS; g++) begin
      taken[g*GROUP +: GROUP] = {GROUP{group_first[g] & (|empty_entry)}} & slot_first[g];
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
        prefetch_index[l] <= found_index;
      end
    end
  end

endmodule
