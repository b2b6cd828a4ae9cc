module sbs_queue_manager
  import sbs_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // enqueue grant, cycle 1
  input  logic [LINKS-1:0]                        grant,
  input  logic [LINKS-1:0][VAULTS-1:0]            grant_vault,
  input  logic [LINKS-1:0][BANKS-1:0]             grant_next_bank,
  output logic [VAULTS-1:0][BANKS-1:0]            tail_bank,

  // enqueue lanes, cycle 2
  input  logic [LINKS-1:0]                        write_valid,
  input  logic [LINKS-1:0][VAULTS-1:0]            write_vault,
  input  logic [LINKS-1:0][INDEX_BITS-1:0]        write_next_index,
  output logic [VAULTS-1:0][INDEX_BITS-1:0]       tail_index,

  // dequeue, cycle 4
  input  logic [VAULTS-1:0]                       dequeued,
  input  logic [BANKS-1:0][POINTER_BITS-1:0]      pointer_rdata,
  output logic [VAULTS-1:0]                       nonempty,
  output logic [VAULTS-1:0]                       deep,
  output logic [VAULTS-1:0][BANKS-1:0]            head_bank,
  output logic [VAULTS-1:0][INDEX_BITS-1:0]       head_index
);

  localparam int COUNT_BITS = $clog2(LINKS * TAGS * MAX_FLITS + 1);

  logic [VAULTS-1:0]                 granted;
  logic [VAULTS-1:0][BANKS-1:0]      granted_bank;
  logic [VAULTS-1:0][BANKS-1:0]      tail_bank_next;
  logic [VAULTS-1:0][INDEX_BITS-1:0] stored_tail_index;
  logic [VAULTS-1:0]                 written;
  logic [VAULTS-1:0][INDEX_BITS-1:0] written_index;
  logic [VAULTS-1:0][COUNT_BITS-1:0] count;
  logic [VAULTS-1:0][COUNT_BITS-1:0] count_next;
  logic [VAULTS-1:0]                 single;
  logic [VAULTS-1:0]                 enqueued;
  logic [VAULTS-1:0][COUNT_BITS-1:0] count_up;
  logic [VAULTS-1:0][COUNT_BITS-1:0] count_down;
  logic [VAULTS-1:0][SLOT_BITS-1:0]  next_slot;
  logic [VAULTS-1:0][BANKS-1:0]      head_bank_next;
  logic [VAULTS-1:0][INDEX_BITS-1:0] head_index_next;

  // The tail bank moves at the grant because it closes the enqueue loop. The index addresses only the
  // next write, so it moves a cycle later from the lanes and is passed to the arbitration meanwhile.
  always_comb begin
    for (int v = 0; v < VAULTS; v++) begin
      granted[v] = 1'b0;
      granted_bank[v] = '0;
      written[v] = 1'b0;
      written_index[v] = '0;
      for (int l = 0; l < LINKS; l++) begin
        granted[v] = granted[v] | (grant[l] & grant_vault[l][v]);
        granted_bank[v] = granted_bank[v] | ({BANKS{grant[l] & grant_vault[l][v]}} & grant_next_bank[l]);
        written[v] = written[v] | (write_valid[l] & write_vault[l][v]);
        written_index[v] = written_index[v] | ({INDEX_BITS{write_valid[l] & write_vault[l][v]}} & write_next_index[l]);
      end
      tail_bank_next[v] = granted[v] ? granted_bank[v] : tail_bank[v];
      tail_index[v] = written[v] ? written_index[v] : stored_tail_index[v];
    end
  end

  // head update from the pointer word
  always_comb begin
    for (int v = 0; v < VAULTS; v++) begin
      next_slot[v] = '0;
      for (int b = 0; b < BANKS; b++) begin
        next_slot[v] = next_slot[v] | ({SLOT_BITS{head_bank[v][b]}} & pointer_rdata[b][SLOT_BITS-1:0]);
      end
      head_index_next[v] = dequeued[v] ? next_slot[v][INDEX_BITS-1:0] : head_index[v];
      for (int b = 0; b < BANKS; b++) begin
        head_bank_next[v][b] = dequeued[v] ? (next_slot[v][SLOT_BITS-1:INDEX_BITS] == BANK_BITS'(b)) : head_bank[v][b];
      end
    end
  end

  // counts, with the late write and dequeue only as selects
  always_comb begin
    for (int v = 0; v < VAULTS; v++) begin
      single[v] = count[v] == COUNT_BITS'(1);
      count_up[v] = count[v] + 1'b1;
      count_down[v] = count[v] - 1'b1;
      count_next[v] = ({COUNT_BITS{enqueued[v] & ~dequeued[v]}} & count_up[v])
                    | ({COUNT_BITS{dequeued[v] & ~enqueued[v]}} & count_down[v])
                    | ({COUNT_BITS{enqueued[v] ~^ dequeued[v]}} & count[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VAULTS; v++) begin
        tail_bank[v] <= BANKS'(1) << (v % BANKS);
        stored_tail_index[v] <= INDEX_BITS'(v / BANKS);
        head_bank[v] <= BANKS'(1) << (v % BANKS);
        head_index[v] <= INDEX_BITS'(v / BANKS);
      end
      count <= '0;
      enqueued <= '0;
      nonempty <= '0;
      deep <= '0;
    end else begin
      tail_bank <= tail_bank_next;
      stored_tail_index <= tail_index;
      head_bank <= head_bank_next;
      head_index <= head_index_next;
      count <= count_next;
      // the grants of cycle 1 are the writes of cycle 2, and this copy keeps the lanes off the count
      enqueued <= granted;
      for (int v = 0; v < VAULTS; v++) begin
        nonempty[v] <= enqueued[v] | (nonempty[v] & ~(single[v] & dequeued[v]));
        deep[v] <= count[v] >= COUNT_BITS'(DEEP_FLITS);
      end
    end
  end

endmodule
