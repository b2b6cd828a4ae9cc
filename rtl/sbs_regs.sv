module sbs_regs
  import sbs_pkg::*;
(
  input  logic                  clk_reg,
  input  logic                  reg_rst_n,
  input  logic                  clk_core,
  input  logic                  reg_core_rst_n,
  input  logic                  core_rst_n,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  output logic [4:0]            vault_shift,
  output logic [LINKS-1:0][5:0] tag_limit,

  input  logic [LINKS-1:0]      parity_error,
  input  logic [LINKS-1:0]      length_error,
  input  logic [LINKS-1:0]      unexpected_response,
  input  logic [BANKS-1:0]      pointer_parity_error,
  input  logic [LINKS-1:0]      link_overflow,
  input  logic [LINKS-1:0]      link_ready
);

  // register port side
  logic        request;
  logic        access_write;
  logic [13:0] access_word;
  logic [5:0]  access_data;
  logic        done_seen;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // held from the rise of the request until the acknowledge, so the core may read them
  always_ff @(posedge clk_reg) begin
    if (reg_req && !request) begin
      access_write <= reg_write;
      access_word <= reg_addr[15:2];
      access_data <= reg_wdata[5:0];
    end
  end

  // core side of the handshake
  logic        request_core;
  logic        done;
  logic        access;
  logic [31:0] read_value;
  logic [31:0] read_hold;

  sbs_sync u_sync_request (
    .clk  (clk_core),
    .rst_n(reg_core_rst_n),
    .d    (request),
    .q    (request_core)
  );

  assign access = request_core && !done;

  always_ff @(posedge clk_core) begin
    if (!reg_core_rst_n) begin
      done <= 1'b0;
    end else begin
      done <= request_core;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access) begin
      read_hold <= read_value;
    end
  end

  sbs_sync u_sync_done (
    .clk  (clk_reg),
    .rst_n(reg_rst_n),
    .d    (done),
    .q    (done_seen)
  );

  // the acknowledge falls with the returned done level, after the core has seen the request fall,
  // so that a new access never meets a stale done.
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= done_seen && (request || reg_ack);
      if (done_seen && request && !reg_ack) begin
        reg_rdata <= read_hold;
      end
    end
  end

  // address decode
  logic             write_access;
  logic             select_map;
  logic [LINKS-1:0] select_limit;
  logic [3:0]       select_counter;

  assign write_access = access && access_write;
  assign select_map = access_word == REG_VAULT_MAP[15:2];
  assign select_counter[0] = access_word == REG_RX_PARITY_ERRORS[15:2];
  assign select_counter[1] = access_word == REG_RX_LENGTH_ERRORS[15:2];
  assign select_counter[2] = access_word == REG_RSP_UNEXPECTED[15:2];
  assign select_counter[3] = access_word == REG_POINTER_PARITY_ERRORS[15:2];

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      select_limit[link] = access_word == REG_TAG_LIMIT0[15:2] + 14'(link);
    end
  end

  // configuration
  always_ff @(posedge clk_core) begin
    if (!reg_core_rst_n) begin
      vault_shift <= VAULT_SHIFT_RESET;
      tag_limit <= {LINKS{TAG_LIMIT_RESET}};
    end else if (write_access) begin
      if (select_map) begin
        vault_shift <= access_data[4:0];
      end
      for (int link = 0; link < LINKS; link++) begin
        if (select_limit[link]) begin
          tag_limit[link] <= access_data[5:0];
        end
      end
    end
  end

  // error counters
  logic [3:0][BANKS-1:0]        events;
  logic [3:0][3:0]              added;
  logic [3:0][COUNTER_BITS-1:0] counter;

  assign events[0] = BANKS'(parity_error);
  assign events[1] = BANKS'(length_error);
  assign events[2] = BANKS'(unexpected_response);
  assign events[3] = pointer_parity_error;

  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic [COUNTER_BITS:0] sum;
    logic [3:0]            event_count;

    always_comb begin
      event_count = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        event_count = event_count + 4'(events[index][bank]);
      end
    end

    assign sum = {1'b0, counter[index]} + (COUNTER_BITS + 1)'(added[index]);

    // the events of a cycle are summed one cycle ahead of the counter
    always_ff @(posedge clk_core) begin
      if (!reg_core_rst_n) begin
        added[index] <= '0;
        counter[index] <= '0;
      end else begin
        added[index] <= event_count;
        if (write_access && select_counter[index]) begin
          counter[index] <= '0;
        end else if (sum[COUNTER_BITS]) begin
          counter[index] <= '1;
        end else begin
          counter[index] <= sum[COUNTER_BITS-1:0];
        end
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (access_word == REG_ID[15:2]) begin
      read_value = ID_VALUE;
    end
    if (select_map) begin
      read_value[4:0] = vault_shift;
    end
    if (access_word == REG_STATUS[15:2]) begin
      read_value[LINKS-1:0] = link_overflow;
      read_value[2*LINKS-1:LINKS] = link_ready;
      read_value[2*LINKS] = !core_rst_n;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (select_limit[link]) begin
        read_value[5:0] = tag_limit[link];
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (select_counter[index]) begin
        read_value[COUNTER_BITS-1:0] = counter[index];
      end
    end
  end

endmodule
