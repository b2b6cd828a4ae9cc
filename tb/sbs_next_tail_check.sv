module sbs_next_tail_check
  import sbs_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic [LINKS-1:0]             grant,
  input logic [LINKS-1:0][VAULTS-1:0] grant_vault,
  input logic [LINKS-1:0][BANKS-1:0]  grant_next_bank,
  input logic [VAULTS-1:0][BANKS-1:0] tail_bank,
  input logic [LINKS-1:0]             head_header,
  input logic [LINKS-1:0]             head_last
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint REPORT_LIMIT = 10;
  localparam int FLITS = 4;

  logic [VAULTS-1:0][BANKS-1:0] previous_bank;
  logic [VAULTS-1:0]            packet_open;
  int                           flit_number [VAULTS];
  longint                       checked;
  longint                       continued;
  longint                       violations;
  longint                       bad_count;
  longint                       write_count;
  longint                       previous_count [FLITS];
  longint                       previous_last_count;
  longint                       next_report;

  function automatic int bank_number(input logic [BANKS-1:0] onehot);
    for (int b = 0; b < BANKS; b++) begin
      if (onehot[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  function automatic int vault_number(input logic [VAULTS-1:0] onehot);
    for (int v = 0; v < VAULTS; v++) begin
      if (onehot[v]) begin
        return v;
      end
    end
    return -1;
  endfunction

  task automatic report(input longint count, input string message);
    violations++;
    if (count <= REPORT_LIMIT) begin
      $error("next-tail check: %s at %0.3f ns", message, $realtime);
    end
  endtask

  initial begin
    checked = 0;
    continued = 0;
    violations = 0;
    bad_count = 0;
    write_count = 0;
    previous_last_count = 0;
    foreach (previous_count[f]) begin
      previous_count[f] = 0;
    end
    next_report = 100;
    $display("next-tail check active in %m");
  end

  // The signals are sampled at the edge, before the enqueue unit's flops take their new values,
  // so every value below belongs to the grant cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= '0;
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        if (grant[l]) begin
          automatic int vault = vault_number(grant_vault[l]);
          automatic logic [BANKS-1:0] write_bank;
          automatic logic [BANKS-1:0] next_bank = grant_next_bank[l];
          automatic int flit;
          automatic string where;
          automatic longint count;

          if (vault < 0) begin
            bad_count++;
            report(bad_count, $sformatf("link %0d granted with no vault", l));
            continue;
          end

          write_bank = tail_bank[vault];
          flit = head_header[l] ? 0 : (flit_number[vault] < FLITS ? flit_number[vault] : FLITS - 1);
          where = $sformatf("vault %0d (link %0d) flit %0d%s", vault, l, flit, head_last[l] ? ", last" : "");
          checked++;

          if (!$onehot(next_bank)) begin
            bad_count++;
            report(bad_count, $sformatf("%s got next-tail bank mask %b, not exactly one bank", where, next_bank));
          end
          if ((next_bank & write_bank) != '0) begin
            write_count++;
            report(write_count, $sformatf("%s got its next tail in bank %0d, the bank it writes in this cycle",
                                          where, bank_number(next_bank)));
          end
          if (!head_header[l] && packet_open[vault]) begin
            continued++;
            if ((next_bank & previous_bank[vault]) != '0) begin
              if (head_last[l]) begin
                previous_last_count++;
                count = previous_last_count;
              end else begin
                previous_count[flit]++;
                count = previous_count[flit];
              end
              report(count, $sformatf("%s got its next tail in bank %0d, the bank of the previous flit (banks %0d, %0d, %0d)",
                                      where, bank_number(next_bank), bank_number(previous_bank[vault]),
                                      bank_number(write_bank), bank_number(next_bank)));
            end
          end

          previous_bank[vault] <= write_bank;
          packet_open[vault] <= !head_last[l];
          flit_number[vault] <= flit + 1;
        end
      end

      if (checked >= next_report) begin
        $display("next-tail check: %0d allocations checked, %0d after a previous flit of the packet, at %0.3f ns",
                 checked, continued, $realtime);
        next_report = next_report * 10;
      end
    end
  end

  // only a failing run prints here, because a passing run must end on the bench's verdict line
  final begin
    if (violations != 0) begin
      $display("next-tail check: %0d violations in %0d allocations: write bank %0d, previous flit %0d at flit 1, %0d at flit 2 and %0d at a last flit, not one bank %0d, the first %0d of each reported",
               violations, checked, write_count, previous_count[1], previous_count[2], previous_last_count, bad_count, REPORT_LIMIT);
    end
  end

endmodule

bind sbs_enqueue sbs_next_tail_check u_next_tail_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .grant          (grant),
  .grant_vault    (grant_vault),
  .grant_next_bank(grant_next_bank),
  .tail_bank      (tail_bank),
  .head_header    (head_header),
  .head_last      (head_last)
);
