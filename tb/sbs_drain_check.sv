module sbs_drain_check
  import sbs_pkg::*;
(
  input logic                                clk,
  input logic                                rst_n,
  input logic [VAULTS-1:0]                   nonempty,
  input logic [VAULTS-1:0][BANKS-1:0]        tail_bank,
  input logic [VAULTS-1:0][INDEX_BITS-1:0]   tail_index,
  input logic [BANKS-1:0]                    write_valid,
  input logic [BANKS-1:0]                    read_valid,
  input logic [BANKS-1:0][LINKS-1:0]         prefetch_valid,
  input logic [BANKS-1:0][LINKS-1:0][INDEX_BITS-1:0] prefetch_index,
  input logic [BANKS-1:0][SLOTS-1:0]         free_bitmap,
  input logic [BANKS-1:0]                    candidate_valid,
  input logic [BANKS-1:0][INDEX_BITS-1:0]    candidate_index,
  input logic [BANKS-1:0]                    take_done,
  input logic [BANKS-1:0]                    read_done,
  input logic [BANKS-1:0]                    freed_valid,
  input logic [LINKS-1:0][TAGS-1:0]          tag_outstanding,
  input logic [LINKS-1:0][TAG_BITS:0]        tag_allocate_pointer,
  input logic [LINKS-1:0][TAG_BITS:0]        tag_head_pointer
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUIET_CYCLES = 8;
  localparam int REPORT_LIMIT = 10;

  int     quiet;
  longint checks;
  longint violations;
  longint next_report;

  // no list holds a flit, and no bank moves a slot
  function automatic bit settled();
    if (!rst_n || nonempty != '0 || write_valid != '0 || read_valid != '0) begin
      return 1'b0;
    end
    if (take_done != '0 || read_done != '0 || freed_valid != '0) begin
      return 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (!candidate_valid[b] || !(&prefetch_valid[b])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report(input string message);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $error("drain check: %s at %0.3f ns", message, $realtime);
    end
  endfunction

  // Every slot must have exactly one holder: the free bitmap, a prefetch entry, the candidate
  // register or a vault tail. A slot with none has leaked, and one with two can be given twice.
  function automatic void check_slots();
    int holders [BANKS][SLOTS];
    int free_count;

    checks++;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        holders[b][s] = int'(free_bitmap[b][s]);
      end
      for (int l = 0; l < LINKS; l++) begin
        holders[b][prefetch_index[b][l]]++;
      end
      holders[b][candidate_index[b]]++;
    end
    for (int v = 0; v < VAULTS; v++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (tail_bank[v][b]) begin
          holders[b][tail_index[v]]++;
        end
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      free_count = $countones(free_bitmap[b]);
      for (int s = 0; s < SLOTS; s++) begin
        if (holders[b][s] == 0) begin
          report($sformatf("bank %0d slot %0d is held by nothing after the drain (%0d free in the bitmap)",
                           b, s, free_count));
        end else if (holders[b][s] > 1) begin
          report($sformatf("bank %0d slot %0d has %0d holders after the drain", b, s, holders[b][s]));
        end
      end
    end
  endfunction

  function automatic void check_tags();
    for (int l = 0; l < LINKS; l++) begin
      if (tag_outstanding[l] != '0 || tag_allocate_pointer[l] != tag_head_pointer[l]) begin
        report($sformatf("link %0d holds tags at the end of the run (outstanding %h, ring %0d to %0d)",
                         l, tag_outstanding[l], tag_head_pointer[l], tag_allocate_pointer[l]));
      end
    end
  endfunction

  initial begin
    quiet = 0;
    checks = 0;
    violations = 0;
    next_report = 1;
    $display("drain check active in %m");
  end

  // once per quiet stretch
  always @(posedge clk) begin
    if (settled()) begin
      quiet <= quiet + 1;
      if (quiet == QUIET_CYCLES) begin
        check_slots();
        if (checks >= next_report) begin
          $display("drain check: %0d checks of every slot at a drained buffer, at %0.3f ns", checks, $realtime);
          next_report = next_report * 10;
        end
      end
    end else begin
      quiet <= 0;
    end
  end

  // only a failing run prints here, because a passing run must end on the bench's verdict line
  final begin
    if (!settled()) begin
      report("the buffer has not settled at the end of the run");
    end else begin
      check_slots();
    end
    check_tags();
    if (violations != 0) begin
      $display("drain check: %0d violations in %0d checks, the first %0d reported", violations, checks, REPORT_LIMIT);
    end
  end

endmodule

bind sbs sbs_drain_check u_drain_check (
  .clk                 (clk_core_root),
  .rst_n               (core_rst_n),
  .nonempty            (nonempty),
  .tail_bank           (tail_bank),
  .tail_index          (tail_index),
  .write_valid         (write_bank_mask),
  .read_valid          (read_valid),
  .prefetch_valid      (prefetch_valid),
  .prefetch_index      (prefetch_index),
  .free_bitmap         ({g_bank[7].u_bank.free_bitmap, g_bank[6].u_bank.free_bitmap,
                         g_bank[5].u_bank.free_bitmap, g_bank[4].u_bank.free_bitmap,
                         g_bank[3].u_bank.free_bitmap, g_bank[2].u_bank.free_bitmap,
                         g_bank[1].u_bank.free_bitmap, g_bank[0].u_bank.free_bitmap}),
  .candidate_valid     ({g_bank[7].u_bank.candidate_valid, g_bank[6].u_bank.candidate_valid,
                         g_bank[5].u_bank.candidate_valid, g_bank[4].u_bank.candidate_valid,
                         g_bank[3].u_bank.candidate_valid, g_bank[2].u_bank.candidate_valid,
                         g_bank[1].u_bank.candidate_valid, g_bank[0].u_bank.candidate_valid}),
  .candidate_index     ({g_bank[7].u_bank.candidate_index, g_bank[6].u_bank.candidate_index,
                         g_bank[5].u_bank.candidate_index, g_bank[4].u_bank.candidate_index,
                         g_bank[3].u_bank.candidate_index, g_bank[2].u_bank.candidate_index,
                         g_bank[1].u_bank.candidate_index, g_bank[0].u_bank.candidate_index}),
  .take_done           ({g_bank[7].u_bank.take_done, g_bank[6].u_bank.take_done,
                         g_bank[5].u_bank.take_done, g_bank[4].u_bank.take_done,
                         g_bank[3].u_bank.take_done, g_bank[2].u_bank.take_done,
                         g_bank[1].u_bank.take_done, g_bank[0].u_bank.take_done}),
  .read_done           ({g_bank[7].u_bank.read_done, g_bank[6].u_bank.read_done,
                         g_bank[5].u_bank.read_done, g_bank[4].u_bank.read_done,
                         g_bank[3].u_bank.read_done, g_bank[2].u_bank.read_done,
                         g_bank[1].u_bank.read_done, g_bank[0].u_bank.read_done}),
  .freed_valid         ({g_bank[7].u_bank.freed_valid, g_bank[6].u_bank.freed_valid,
                         g_bank[5].u_bank.freed_valid, g_bank[4].u_bank.freed_valid,
                         g_bank[3].u_bank.freed_valid, g_bank[2].u_bank.freed_valid,
                         g_bank[1].u_bank.freed_valid, g_bank[0].u_bank.freed_valid}),
  .tag_outstanding     ({g_link[3].u_link.u_reorder.outstanding, g_link[2].u_link.u_reorder.outstanding,
                         g_link[1].u_link.u_reorder.outstanding, g_link[0].u_link.u_reorder.outstanding}),
  .tag_allocate_pointer({g_link[3].u_link.u_reorder.allocate_pointer, g_link[2].u_link.u_reorder.allocate_pointer,
                         g_link[1].u_link.u_reorder.allocate_pointer, g_link[0].u_link.u_reorder.allocate_pointer}),
  .tag_head_pointer    ({g_link[3].u_link.u_reorder.head_pointer, g_link[2].u_link.u_reorder.head_pointer,
                         g_link[1].u_link.u_reorder.head_pointer, g_link[0].u_link.u_reorder.head_pointer})
);
