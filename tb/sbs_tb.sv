// port indices are passed as integers, and the register decode ignores reg_addr[1:0] on purpose
/* verilator lint_off UNUSEDSIGNAL */
module sbs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sbs_pkg::*;
  import sbs_tb_pkg::*;

  localparam longint CORE_PHASE_PS = 101;
  localparam longint LINK_PHASE_PS = 600;
  localparam longint REG_PHASE_PS = 2250;
  localparam longint SHIFT_PHASE_PS = 3316;
  localparam longint SHIFT_PERIOD_PS = 5000;
  localparam int RESET_MARGIN = 4;
  localparam int CORE_RESET_LINK_MARGIN = 8;
  localparam int REGISTER_TIMEOUT = 64;
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_00F0;

  // clocks

  // the half periods come from +period_ns at run time, and the link and vault models take each reset edge at once
  // while the block synchronizes the same reset
  /* verilator lint_off ZERODLY */
  /* verilator lint_off SYNCASYNCNET */
  longint core_period_ps = 678;
  longint core_high_ps = 338;
  longint link_period_ps = LINK_PERIOD_PS;
  longint reg_period_ps = REG_PERIOD_PS;
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_shift = 1'b0;

  // the models run on clk_core, clk_link and clk_reg, and the block on these pins, set in the same step
  logic core_pin = 1'b0;
  logic link_pin = 1'b0;
  logic reg_pin = 1'b0;
  logic test_mode = 1'b0;

  function automatic bit scan_run();
    string name;
    return $value$plusargs("test=%s", name) && name == "scan";
  endfunction

  // test_mode is set before the first clock edge and kept for the whole run
  initial begin : test_setting
    if (scan_run()) begin
      test_mode = 1'b1;
      core_period_ps = SHIFT_PERIOD_PS;
      link_period_ps = SHIFT_PERIOD_PS;
      reg_period_ps = SHIFT_PERIOD_PS;
    end
  end

  initial begin : core_clock
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns) && !scan_run()) begin
      core_period_ps = longint'(period_ns * 1000.0);
    end
    // even high and low times keep every core edge on an odd picosecond and every other edge on an even one
    core_high_ps = (core_period_ps / 2) & ~1;
    #(CORE_PHASE_PS * 1ps);
    while (!scan_run()) begin
      clk_core = 1'b1;
      core_pin = 1'b1;
      #(core_high_ps * 1ps);
      clk_core = 1'b0;
      core_pin = 1'b0;
      #((core_period_ps - core_high_ps) * 1ps);
    end
  end

  initial begin : link_clock
    #(LINK_PHASE_PS * 1ps);
    while (!scan_run()) begin
      clk_link = 1'b1;
      link_pin = 1'b1;
      #((LINK_PERIOD_PS / 2) * 1ps);
      clk_link = 1'b0;
      link_pin = 1'b0;
      #((LINK_PERIOD_PS / 2) * 1ps);
    end
  end

  initial begin : reg_clock
    #(REG_PHASE_PS * 1ps);
    while (!scan_run()) begin
      clk_reg = 1'b1;
      reg_pin = 1'b1;
      #((REG_PERIOD_PS / 2) * 1ps);
      clk_reg = 1'b0;
      reg_pin = 1'b0;
      #((REG_PERIOD_PS / 2) * 1ps);
    end
  end

  // clk_shift runs only where a run asks for it. with test_mode 0 it clocks nothing, and with test_mode 1
  // it clocks every domain while the functional pins stay low, so the models follow it.
  bit shift_clock_on = 1'b0;

  initial begin : shift_clock
    if (!scan_run()) begin
      wait (shift_clock_on);
    end
    #(SHIFT_PHASE_PS * 1ps);
    forever begin
      clk_shift = 1'b1;
      if (test_mode) begin
        clk_core = 1'b1;
        clk_link = 1'b1;
        clk_reg = 1'b1;
      end
      #((SHIFT_PERIOD_PS / 2) * 1ps);
      clk_shift = 1'b0;
      if (test_mode) begin
        clk_core = 1'b0;
        clk_link = 1'b0;
        clk_reg = 1'b0;
      end
      #((SHIFT_PERIOD_PS / 2) * 1ps);
    end
  end

  // the fraction of $realtime is lost inside this expression in Verilator, so it goes through a variable
  function automatic longint now_ps();
    realtime moment;
    moment = $realtime;
    return longint'(moment * 1000.0);
  endfunction

  // ports

  // every bench input has a start value, so that it is defined from time 0 under a random start state
  /* verilator lint_off PROCASSINIT */
  logic link_rx_valid[LINKS] = '{default: 1'b0};
  logic [FLIT_BITS-1:0] link_rx_data[LINKS] = '{default: '0};
  logic [SIDE_BITS-1:0] link_rx_side[LINKS] = '{default: '0};
  logic link_rx_credit[LINKS];
  logic link_tx_valid[LINKS];
  logic [FLIT_BITS-1:0] link_tx_data[LINKS];
  logic [SIDE_BITS-1:0] link_tx_side[LINKS];
  logic link_tx_credit[LINKS] = '{default: 1'b0};

  logic vault_req_valid[VAULTS];
  logic [FLIT_BITS-1:0] vault_req_data[VAULTS];
  logic [PORT_TAG_BITS-1:0] vault_req_tag[VAULTS];
  logic vault_req_last[VAULTS];
  logic vault_req_ready[VAULTS] = '{default: 1'b0};
  logic vault_rsp_valid[VAULTS] = '{default: 1'b0};
  logic [FLIT_BITS-1:0] vault_rsp_data[VAULTS] = '{default: '0};
  logic [PORT_TAG_BITS-1:0] vault_rsp_tag[VAULTS] = '{default: '0};
  logic vault_rsp_last[VAULTS] = '{default: 1'b0};
  logic vault_rsp_ready[VAULTS];

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  sbs dut (
    .link0_rx_valid(link_rx_valid[0]),
    .link0_rx_data(link_rx_data[0]),
    .link0_rx_side(link_rx_side[0]),
    .link0_rx_credit(link_rx_credit[0]),
    .link0_tx_valid(link_tx_valid[0]),
    .link0_tx_data(link_tx_data[0]),
    .link0_tx_side(link_tx_side[0]),
    .link0_tx_credit(link_tx_credit[0]),
    .link1_rx_valid(link_rx_valid[1]),
    .link1_rx_data(link_rx_data[1]),
    .link1_rx_side(link_rx_side[1]),
    .link1_rx_credit(link_rx_credit[1]),
    .link1_tx_valid(link_tx_valid[1]),
    .link1_tx_data(link_tx_data[1]),
    .link1_tx_side(link_tx_side[1]),
    .link1_tx_credit(link_tx_credit[1]),
    .link2_rx_valid(link_rx_valid[2]),
    .link2_rx_data(link_rx_data[2]),
    .link2_rx_side(link_rx_side[2]),
    .link2_rx_credit(link_rx_credit[2]),
    .link2_tx_valid(link_tx_valid[2]),
    .link2_tx_data(link_tx_data[2]),
    .link2_tx_side(link_tx_side[2]),
    .link2_tx_credit(link_tx_credit[2]),
    .link3_rx_valid(link_rx_valid[3]),
    .link3_rx_data(link_rx_data[3]),
    .link3_rx_side(link_rx_side[3]),
    .link3_rx_credit(link_rx_credit[3]),
    .link3_tx_valid(link_tx_valid[3]),
    .link3_tx_data(link_tx_data[3]),
    .link3_tx_side(link_tx_side[3]),
    .link3_tx_credit(link_tx_credit[3]),
    .vault0_req_valid(vault_req_valid[0]),
    .vault0_req_data(vault_req_data[0]),
    .vault0_req_tag(vault_req_tag[0]),
    .vault0_req_last(vault_req_last[0]),
    .vault0_req_ready(vault_req_ready[0]),
    .vault0_rsp_valid(vault_rsp_valid[0]),
    .vault0_rsp_data(vault_rsp_data[0]),
    .vault0_rsp_tag(vault_rsp_tag[0]),
    .vault0_rsp_last(vault_rsp_last[0]),
    .vault0_rsp_ready(vault_rsp_ready[0]),
    .vault1_req_valid(vault_req_valid[1]),
    .vault1_req_data(vault_req_data[1]),
    .vault1_req_tag(vault_req_tag[1]),
    .vault1_req_last(vault_req_last[1]),
    .vault1_req_ready(vault_req_ready[1]),
    .vault1_rsp_valid(vault_rsp_valid[1]),
    .vault1_rsp_data(vault_rsp_data[1]),
    .vault1_rsp_tag(vault_rsp_tag[1]),
    .vault1_rsp_last(vault_rsp_last[1]),
    .vault1_rsp_ready(vault_rsp_ready[1]),
    .vault2_req_valid(vault_req_valid[2]),
    .vault2_req_data(vault_req_data[2]),
    .vault2_req_tag(vault_req_tag[2]),
    .vault2_req_last(vault_req_last[2]),
    .vault2_req_ready(vault_req_ready[2]),
    .vault2_rsp_valid(vault_rsp_valid[2]),
    .vault2_rsp_data(vault_rsp_data[2]),
    .vault2_rsp_tag(vault_rsp_tag[2]),
    .vault2_rsp_last(vault_rsp_last[2]),
    .vault2_rsp_ready(vault_rsp_ready[2]),
    .vault3_req_valid(vault_req_valid[3]),
    .vault3_req_data(vault_req_data[3]),
    .vault3_req_tag(vault_req_tag[3]),
    .vault3_req_last(vault_req_last[3]),
    .vault3_req_ready(vault_req_ready[3]),
    .vault3_rsp_valid(vault_rsp_valid[3]),
    .vault3_rsp_data(vault_rsp_data[3]),
    .vault3_rsp_tag(vault_rsp_tag[3]),
    .vault3_rsp_last(vault_rsp_last[3]),
    .vault3_rsp_ready(vault_rsp_ready[3]),
    .vault4_req_valid(vault_req_valid[4]),
    .vault4_req_data(vault_req_data[4]),
    .vault4_req_tag(vault_req_tag[4]),
    .vault4_req_last(vault_req_last[4]),
    .vault4_req_ready(vault_req_ready[4]),
    .vault4_rsp_valid(vault_rsp_valid[4]),
    .vault4_rsp_data(vault_rsp_data[4]),
    .vault4_rsp_tag(vault_rsp_tag[4]),
    .vault4_rsp_last(vault_rsp_last[4]),
    .vault4_rsp_ready(vault_rsp_ready[4]),
    .vault5_req_valid(vault_req_valid[5]),
    .vault5_req_data(vault_req_data[5]),
    .vault5_req_tag(vault_req_tag[5]),
    .vault5_req_last(vault_req_last[5]),
    .vault5_req_ready(vault_req_ready[5]),
    .vault5_rsp_valid(vault_rsp_valid[5]),
    .vault5_rsp_data(vault_rsp_data[5]),
    .vault5_rsp_tag(vault_rsp_tag[5]),
    .vault5_rsp_last(vault_rsp_last[5]),
    .vault5_rsp_ready(vault_rsp_ready[5]),
    .vault6_req_valid(vault_req_valid[6]),
    .vault6_req_data(vault_req_data[6]),
    .vault6_req_tag(vault_req_tag[6]),
    .vault6_req_last(vault_req_last[6]),
    .vault6_req_ready(vault_req_ready[6]),
    .vault6_rsp_valid(vault_rsp_valid[6]),
    .vault6_rsp_data(vault_rsp_data[6]),
    .vault6_rsp_tag(vault_rsp_tag[6]),
    .vault6_rsp_last(vault_rsp_last[6]),
    .vault6_rsp_ready(vault_rsp_ready[6]),
    .vault7_req_valid(vault_req_valid[7]),
    .vault7_req_data(vault_req_data[7]),
    .vault7_req_tag(vault_req_tag[7]),
    .vault7_req_last(vault_req_last[7]),
    .vault7_req_ready(vault_req_ready[7]),
    .vault7_rsp_valid(vault_rsp_valid[7]),
    .vault7_rsp_data(vault_rsp_data[7]),
    .vault7_rsp_tag(vault_rsp_tag[7]),
    .vault7_rsp_last(vault_rsp_last[7]),
    .vault7_rsp_ready(vault_rsp_ready[7]),
    .vault8_req_valid(vault_req_valid[8]),
    .vault8_req_data(vault_req_data[8]),
    .vault8_req_tag(vault_req_tag[8]),
    .vault8_req_last(vault_req_last[8]),
    .vault8_req_ready(vault_req_ready[8]),
    .vault8_rsp_valid(vault_rsp_valid[8]),
    .vault8_rsp_data(vault_rsp_data[8]),
    .vault8_rsp_tag(vault_rsp_tag[8]),
    .vault8_rsp_last(vault_rsp_last[8]),
    .vault8_rsp_ready(vault_rsp_ready[8]),
    .vault9_req_valid(vault_req_valid[9]),
    .vault9_req_data(vault_req_data[9]),
    .vault9_req_tag(vault_req_tag[9]),
    .vault9_req_last(vault_req_last[9]),
    .vault9_req_ready(vault_req_ready[9]),
    .vault9_rsp_valid(vault_rsp_valid[9]),
    .vault9_rsp_data(vault_rsp_data[9]),
    .vault9_rsp_tag(vault_rsp_tag[9]),
    .vault9_rsp_last(vault_rsp_last[9]),
    .vault9_rsp_ready(vault_rsp_ready[9]),
    .vault10_req_valid(vault_req_valid[10]),
    .vault10_req_data(vault_req_data[10]),
    .vault10_req_tag(vault_req_tag[10]),
    .vault10_req_last(vault_req_last[10]),
    .vault10_req_ready(vault_req_ready[10]),
    .vault10_rsp_valid(vault_rsp_valid[10]),
    .vault10_rsp_data(vault_rsp_data[10]),
    .vault10_rsp_tag(vault_rsp_tag[10]),
    .vault10_rsp_last(vault_rsp_last[10]),
    .vault10_rsp_ready(vault_rsp_ready[10]),
    .vault11_req_valid(vault_req_valid[11]),
    .vault11_req_data(vault_req_data[11]),
    .vault11_req_tag(vault_req_tag[11]),
    .vault11_req_last(vault_req_last[11]),
    .vault11_req_ready(vault_req_ready[11]),
    .vault11_rsp_valid(vault_rsp_valid[11]),
    .vault11_rsp_data(vault_rsp_data[11]),
    .vault11_rsp_tag(vault_rsp_tag[11]),
    .vault11_rsp_last(vault_rsp_last[11]),
    .vault11_rsp_ready(vault_rsp_ready[11]),
    .vault12_req_valid(vault_req_valid[12]),
    .vault12_req_data(vault_req_data[12]),
    .vault12_req_tag(vault_req_tag[12]),
    .vault12_req_last(vault_req_last[12]),
    .vault12_req_ready(vault_req_ready[12]),
    .vault12_rsp_valid(vault_rsp_valid[12]),
    .vault12_rsp_data(vault_rsp_data[12]),
    .vault12_rsp_tag(vault_rsp_tag[12]),
    .vault12_rsp_last(vault_rsp_last[12]),
    .vault12_rsp_ready(vault_rsp_ready[12]),
    .vault13_req_valid(vault_req_valid[13]),
    .vault13_req_data(vault_req_data[13]),
    .vault13_req_tag(vault_req_tag[13]),
    .vault13_req_last(vault_req_last[13]),
    .vault13_req_ready(vault_req_ready[13]),
    .vault13_rsp_valid(vault_rsp_valid[13]),
    .vault13_rsp_data(vault_rsp_data[13]),
    .vault13_rsp_tag(vault_rsp_tag[13]),
    .vault13_rsp_last(vault_rsp_last[13]),
    .vault13_rsp_ready(vault_rsp_ready[13]),
    .vault14_req_valid(vault_req_valid[14]),
    .vault14_req_data(vault_req_data[14]),
    .vault14_req_tag(vault_req_tag[14]),
    .vault14_req_last(vault_req_last[14]),
    .vault14_req_ready(vault_req_ready[14]),
    .vault14_rsp_valid(vault_rsp_valid[14]),
    .vault14_rsp_data(vault_rsp_data[14]),
    .vault14_rsp_tag(vault_rsp_tag[14]),
    .vault14_rsp_last(vault_rsp_last[14]),
    .vault14_rsp_ready(vault_rsp_ready[14]),
    .vault15_req_valid(vault_req_valid[15]),
    .vault15_req_data(vault_req_data[15]),
    .vault15_req_tag(vault_req_tag[15]),
    .vault15_req_last(vault_req_last[15]),
    .vault15_req_ready(vault_req_ready[15]),
    .vault15_rsp_valid(vault_rsp_valid[15]),
    .vault15_rsp_data(vault_rsp_data[15]),
    .vault15_rsp_tag(vault_rsp_tag[15]),
    .vault15_rsp_last(vault_rsp_last[15]),
    .vault15_rsp_ready(vault_rsp_ready[15]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_core(core_pin),
    .clk_link(link_pin),
    .clk_reg(reg_pin),
    .clk_shift(clk_shift),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .rst_reg_n(rst_reg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)

  );

  // bench state

  localparam longint CORE_WINDOW_PS = 7000;
  localparam int QUIET_CYCLES = 200;

  scoreboard sb;
  link_state links[LINKS];
  vault_state vaults[VAULTS];
  bit models_ready = 1'b0;
  string test_name = "workload";
  int seed = 1;

  longint core_cycle = 0;
  longint link_cycle = 0;
  longint total_request_flits = 0;
  longint total_response_flits = 0;
  longint core_fall_ps = 0;
  longint link_fall_ps = 0;
  longint reg_fall_ps = 0;
  longint watchdog_ps = 64'd100_000_000;
  logic core_reset_seen = 1'b0;
  logic link_reset_seen = 1'b0;
  logic monitor_ack = 1'b0;
  logic monitor_req = 1'b0;
  logic monitor_read = 1'b0;
  logic [31:0] monitor_rdata = '0;

  function automatic void fail(string message);
    bench_log::fail(message);
  endfunction

  function automatic void step(string text);
    $display("%0.3f ns  %s", $realtime, text);
  endfunction

  function automatic int limit_of(logic [5:0] value);
    return (value > 6'(TAGS)) ? TAGS : int'(value);
  endfunction

  function automatic longint core_edge_after(longint time_ps);
    return (time_ps - CORE_PHASE_PS) / core_period_ps + 1;
  endfunction

  // an output in its reset state, judged once the reset has had its margin to reach the port
  function automatic void check_reset_state(logic value, longint fall_ps, longint period_ps, int margin,
                                            string message);
    if (value && now_ps() >= fall_ps + longint'(margin) * period_ps) begin
      fail(message);
    end
  endfunction

  // link layers

  function automatic void generate_packet(int link);
    link_state state;
    int length;
    int vault;
    state = links[link];
    length = sb.random.range(state.source_min_length, state.source_max_length);
    vault = (state.source_vault >= 0) ? state.source_vault : sb.random.below(VAULTS);
    state.queue.push_back(sb.build(link, length, vault));
  endfunction

  task automatic link_edge(int link, longint now);
    link_state state;
    request_record record;
    bit send;
    state = links[link];

    // request flit sampled at this edge
    if (state.flight_valid) begin
      state.flight_valid = 1'b0;
      if (!state.flight.forced) begin
        state.flits_sent++;
      end
      if (state.flight_index == 0 && !rst_core_n) begin
        state.flight.during_core_reset = 1'b1;
      end
      sb.link_flit(state.flight, state.flight_index, now);
    end

    // request credits
    if (!rst_core_n) begin
      check_reset_state(link_rx_credit[link], core_fall_ps, link_period_ps, CORE_RESET_LINK_MARGIN,
                        $sformatf("link %0d: rx_credit pulse while rst_core_n is low", link));
    end
    if (link_rx_credit[link]) begin
      state.credits++;
      state.credits_received++;
      if (state.bound_check && state.credits_received > CREDITS + state.flits_sent) begin
        fail($sformatf("link %0d: %0d request credits for %0d flits, more than the 16 entries allow", link,
                       state.credits_received, state.flits_sent));
        state.bound_check = 1'b0;
      end
    end

    // next request flit
    if (state.current == null) begin
      if (state.queue.size() == 0 && state.source_on) begin
        generate_packet(link);
      end
      if (state.queue.size() != 0 && link_cycle >= state.start_cycle) begin
        state.current = state.queue.pop_front();
        state.next_index = 0;
      end
    end
    send = 1'b0;
    if (state.current != null && state.next_index != state.hold_index) begin
      if (state.current.forced) begin
        send = 1'b1;
      end else if (state.credits == 0) begin
        state.starved_cycles++;
      end else if (!(state.idle_percent > 0 && sb.random.chance(state.idle_percent))) begin
        send = 1'b1;
      end
    end
    if (send) begin
      record = state.current;
      link_rx_valid[link] <= 1'b1;
      link_rx_data[link] <= record.flits[state.next_index];
      link_rx_side[link] <= record.sides[state.next_index];
      if (!record.forced) begin
        state.credits--;
      end
      state.flight = record;
      state.flight_index = state.next_index;
      state.flight_valid = 1'b1;
      state.next_index++;
      if (state.next_index == record.flits.size()) begin
        state.current = null;
      end
    end else begin
      link_rx_valid[link] <= 1'b0;
      link_rx_data[link] <= sb.random.flit();
      link_rx_side[link] <= SIDE_BITS'(sb.random.next());
    end

    // response flits
    if (link_tx_valid[link]) begin
      if (state.outstanding == 0) begin
        fail($sformatf("link %0d: tx flit without a response credit", link));
      end else begin
        state.outstanding--;
      end
      state.occupancy++;

      // credits granted before a cut in depth are still good, so the largest depth since the reset counts
      if (state.depth > state.capacity) begin
        state.capacity = state.depth;
      end
      if (state.occupancy > state.capacity) begin
        fail($sformatf("link %0d: receive buffer overflow, %0d flits in %0d entries", link, state.occupancy,
                       state.capacity));
      end
      state.tx_flits++;
      state.last_tx_ps = now;
      total_response_flits++;
      sb.tx_flit(link, link_tx_data[link], link_tx_side[link], now);
    end

    // receive buffer drains and frees its entries as credits
    if (state.occupancy > 0) begin
      state.drain_count++;
      if (state.drain_count >= state.drain_period) begin
        state.occupancy--;
        state.drain_count = 0;
      end
    end
    if (!state.grant_hold && state.depth - state.occupancy - state.outstanding > 0
        && sb.random.chance(state.grant_percent)) begin
      link_tx_credit[link] <= 1'b1;
      state.outstanding++;
    end else begin
      link_tx_credit[link] <= 1'b0;
    end
  endtask

  task automatic link_trigger();
    longint now;
    now = now_ps();
    if (models_ready) begin
      if (!rst_link_n) begin
        for (int link = 0; link < LINKS; link++) begin
          check_reset_state(link_rx_credit[link], link_fall_ps, link_period_ps, RESET_MARGIN,
                            $sformatf("link %0d: rx_credit pulse while rst_link_n is low", link));
          check_reset_state(link_tx_valid[link], link_fall_ps, link_period_ps, RESET_MARGIN,
                            $sformatf("link %0d: tx_valid while rst_link_n is low", link));
          link_rx_valid[link] <= 1'b0;
          link_tx_credit[link] <= 1'b0;
          links[link].reset_request_side();
          links[link].reset_response_side();
        end
      end else if (!link_reset_seen) begin
        // first cycle after the reset: the link layer grants a response credit at once
        for (int link = 0; link < LINKS; link++) begin
          if (links[link].grant_on_release && links[link].depth > 0 && !links[link].grant_hold) begin
            link_tx_credit[link] <= 1'b1;
            links[link].outstanding++;
          end
        end
      end else begin
        link_cycle++;
        for (int link = 0; link < LINKS; link++) begin
          link_edge(link, now);
        end
      end
    end
  endtask

  always @(posedge clk_link or negedge rst_link_n or posedge rst_link_n) begin : link_models
    link_trigger();
    link_reset_seen <= rst_link_n;
  end

  // vault controllers

  task automatic make_response(int vault, request_record record);
    vault_state state;
    vault_response response;
    logic [127:0] flit;
    int length;
    state = vaults[vault];
    case (state.length_mode)
      LENGTH_SAME: length = record.vault_length;
      LENGTH_RANDOM: length = sb.random.range(1, MAX_FLITS);
      default: length = state.fixed_length;
    endcase
    response = new(record, RESPONSE_NORMAL, record.tag);
    for (int index = 0; index < length; index++) begin
      flit = sb.random.flit();
      flit[127:96] = 32'(record.id);
      flit[95:88] = 8'(index);
      response.flits.push_back(flit);
      response.lasts.push_back(!state.omit_last && index == length - 1);
      if (index < MAX_FLITS) begin
        record.response.push_back(flit);
      end
    end
    record.response_length = length;
    response.due_cycle = core_cycle + longint'(sb.random.range(state.latency_min, state.latency_max));
    state.pending.push_back(response);
  endtask

  task automatic take_request_flit(int vault, longint now);
    vault_state state;
    request_record record;
    state = vaults[vault];
    total_request_flits++;
    if (state.assembly.size() == 0) begin
      state.assembly_tag = int'(vault_req_tag[vault]);
    end else if (int'(vault_req_tag[vault]) != state.assembly_tag) begin
      fail($sformatf("vault %0d: req_tag changed from %h to %h inside a packet", vault, state.assembly_tag,
                     vault_req_tag[vault]));
    end
    state.assembly.push_back(vault_req_data[vault]);
    state.assembly_appear.push_back(state.appear_ps);
    if (vault_req_last[vault] || state.assembly.size() == MAX_FLITS) begin
      if (!vault_req_last[vault]) begin
        fail($sformatf("vault %0d: fourth flit of a packet without req_last", vault));
      end
      record = sb.vault_packet(vault, state.assembly, state.assembly_tag, now);
      if (record != null) begin
        record.appear_ps = state.assembly_appear;
        make_response(vault, record);
      end
      state.assembly.delete();
      state.assembly_appear.delete();
    end
  endtask

  function automatic void pick_response(int vault);
    vault_state state;
    int due[$];
    int index;
    state = vaults[vault];
    if (state.inject.size() != 0) begin
      state.current = state.inject.pop_front();
      state.current_index = 0;
      return;
    end
    if (state.release_budget == 0 || state.pending.size() == 0) begin
      return;
    end
    if (state.out_of_order) begin
      foreach (state.pending[position]) begin
        if (state.pending[position].due_cycle <= core_cycle) begin
          due.push_back(position);
        end
      end
      if (due.size() == 0) begin
        return;
      end
      index = due[sb.random.below(due.size())];
    end else begin
      if (state.pending[0].due_cycle > core_cycle) begin
        return;
      end
      index = 0;
    end
    state.current = state.pending[index];
    state.pending.delete(index);
    state.current_index = 0;
    if (state.release_budget > 0) begin
      state.release_budget--;
    end
  endfunction

  task automatic drive_response(int vault);
    vault_state state;
    state = vaults[vault];
    vault_rsp_valid[vault] <= 1'b1;
    vault_rsp_data[vault] <= state.current.flits[state.current_index];
    vault_rsp_tag[vault] <= PORT_TAG_BITS'(state.current.tag);
    vault_rsp_last[vault] <= state.current.lasts[state.current_index];
    state.driving = 1'b1;
  endtask

  task automatic vault_edge(int vault, longint now);
    vault_state state;
    vault_response duplicate;
    bit ready;
    state = vaults[vault];

    // request port
    if (state.offered) begin
      if (!vault_req_valid[vault]) begin
        fail($sformatf("vault %0d: req_valid fell before the offered flit moved", vault));
      end else if (vault_req_data[vault] !== state.offered_data || vault_req_tag[vault] !== state.offered_tag
                   || vault_req_last[vault] !== state.offered_last) begin
        fail($sformatf("vault %0d: offered request flit changed before it moved", vault));
      end
    end
    if (vault_req_valid[vault]) begin
      if (!state.offered) begin
        state.appear_ps = now - core_period_ps;
      end
      if (vault_req_ready[vault]) begin
        state.offered = 1'b0;
        take_request_flit(vault, now);
      end else begin
        state.offered = 1'b1;
        state.offered_data = vault_req_data[vault];
        state.offered_tag = vault_req_tag[vault];
        state.offered_last = vault_req_last[vault];
      end
    end else begin
      state.offered = 1'b0;
    end

    // response port
    if (state.driving && state.expect_ready && !vault_rsp_ready[vault]) begin
      fail($sformatf("vault %0d: rsp_ready low for a response flit while the block is idle", vault));
    end
    if (state.driving && vault_rsp_ready[vault]) begin
      sb.vault_move(state.current, state.current_index, now);
      state.current_index++;
      state.gap_left = sb.random.range(state.gap_min, state.gap_max);
      if (state.current_index == state.current.flits.size()) begin
        if (state.current.kind == RESPONSE_NORMAL && state.duplicate_flits > 0) begin
          duplicate = new(state.current.record, RESPONSE_DUPLICATE, state.current.tag);
          for (int index = 0; index < state.duplicate_flits; index++) begin
            duplicate.flits.push_back(sb.random.flit());
            duplicate.lasts.push_back(index == state.duplicate_flits - 1);
          end
          state.inject.push_back(duplicate);
          state.duplicate_flits = 0;
        end
        state.current = null;
      end
      state.driving = 1'b0;
    end
    if (!state.driving) begin
      if (state.current == null) begin
        pick_response(vault);
      end
      if (state.current != null && state.gap_left == 0) begin
        drive_response(vault);
      end else begin
        if (state.gap_left > 0) begin
          state.gap_left--;
        end
        vault_rsp_valid[vault] <= 1'b0;
        vault_rsp_data[vault] <= sb.random.flit();
        vault_rsp_tag[vault] <= PORT_TAG_BITS'(sb.random.next());
        vault_rsp_last[vault] <= sb.random.next() % 2 == 0;
      end
    end

    // ready pattern
    case (state.ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = sb.random.chance(state.ready_percent);
      default: begin
        if (state.burst_left <= 0) begin
          state.burst_ready = !state.burst_ready;
          state.burst_left = state.burst_ready ? sb.random.range(state.burst_high_min, state.burst_high_max)
                                               : sb.random.range(state.burst_low_min, state.burst_low_max);
        end
        state.burst_left--;
        ready = state.burst_ready;
      end
    endcase
    vault_req_ready[vault] <= ready;
  endtask

  task automatic vault_trigger();
    longint now;
    now = now_ps();
    if (models_ready) begin
      if (!rst_core_n) begin
        for (int vault = 0; vault < VAULTS; vault++) begin
          check_reset_state(vault_req_valid[vault], core_fall_ps, core_period_ps, RESET_MARGIN,
                            $sformatf("vault %0d: req_valid high while rst_core_n is low", vault));
          check_reset_state(vault_rsp_ready[vault], core_fall_ps, core_period_ps, RESET_MARGIN,
                            $sformatf("vault %0d: rsp_ready high while rst_core_n is low", vault));
          vault_req_ready[vault] <= 1'b0;
          vault_rsp_valid[vault] <= 1'b0;
          vaults[vault].reset();
        end
      end else if (!core_reset_seen) begin
        // first cycle after the reset: a response offered at once
        for (int vault = 0; vault < VAULTS; vault++) begin
          if (vaults[vault].release_inject != null) begin
            vaults[vault].current = vaults[vault].release_inject;
            vaults[vault].release_inject = null;
            vaults[vault].current_index = 0;
            vaults[vault].gap_left = 0;
            drive_response(vault);
          end
        end
      end else begin
        core_cycle++;
        for (int vault = 0; vault < VAULTS; vault++) begin
          vault_edge(vault, now);
        end
      end
    end
  endtask

  always @(posedge clk_core or negedge rst_core_n or posedge rst_core_n) begin : vault_models
    vault_trigger();
    core_reset_seen <= rst_core_n;
  end

  // request credits held while errored responses of a core reset are owed
  int credit_watch_link = -1;
  int credit_watch_owed = 0;
  int credit_watch_errored = 0;

  always @(posedge clk_link) begin : credit_watch
    if (models_ready && credit_watch_link >= 0 && rst_link_n) begin
      if (link_tx_valid[credit_watch_link] && link_tx_side[credit_watch_link][SIDE_ERROR]) begin
        credit_watch_errored++;
      end
      if (link_rx_credit[credit_watch_link] && credit_watch_errored < credit_watch_owed) begin
        fail($sformatf("link %0d: rx_credit pulse with %0d of %0d errored responses of a core reset still owed",
                       credit_watch_link, credit_watch_owed - credit_watch_errored, credit_watch_owed));
      end
    end
  end

  // register port

  always @(posedge clk_reg) begin : register_monitor
    longint now;
    now = now_ps();
    if (models_ready) begin
      if (!rst_reg_n) begin
        check_reset_state(reg_ack, reg_fall_ps, reg_period_ps, RESET_MARGIN, "reg_ack high while rst_reg_n is low");
      end else if (now >= reg_fall_ps + RESET_MARGIN * reg_period_ps) begin
        if (reg_ack && !monitor_ack && !monitor_req) begin
          fail("reg_ack rose without reg_req");
        end
        if (!reg_ack && monitor_ack && monitor_req) begin
          fail("reg_ack fell while reg_req was still high");
        end
        if (reg_ack && monitor_ack && monitor_read && reg_rdata !== monitor_rdata) begin
          fail("reg_rdata changed while reg_ack was high");
        end
      end
    end
    monitor_ack <= reg_ack;
    monitor_req <= reg_req;
    monitor_rdata <= reg_rdata;
    monitor_read <= !reg_write;
  end

  function automatic void write_begin(logic [15:0] address, logic [31:0] data);
    int link;
    if (address[15:2] == REG_VAULT_MAP[15:2]) begin
      sb.map_change_begin(int'(data[4:0]));
    end
    if (address[15:4] == REG_TAG_LIMIT0[15:4]) begin
      link = int'(address[3:2]);
      if (limit_of(data[5:0]) > sb.limit_cap[link]) begin
        sb.limit_cap[link] = limit_of(data[5:0]);
      end
      if (limit_of(data[5:0]) > sb.limit_floor[link]) begin
        sb.limit_floor[link] = limit_of(data[5:0]);
      end
      if (limit_of(data[5:0]) > 0) begin
        sb.frozen[link] = 1'b0;
      end
    end
  endfunction

  function automatic void write_end(logic [15:0] address, logic [31:0] data);
    int link;
    if (address[15:2] == REG_VAULT_MAP[15:2]) begin
      sb.map_change_end(int'(data[4:0]));
    end
    if (address[15:4] == REG_TAG_LIMIT0[15:4]) begin
      link = int'(address[3:2]);
      sb.limit_floor[link] = limit_of(data[5:0]);
      if (limit_of(data[5:0]) == 0) begin
        sb.frozen[link] = 1'b1;
        sb.frozen_after_id[link] = sb.last_accepted_id[link];
      end
    end
    if (address[15:2] == REG_RX_PARITY_ERRORS[15:2]) begin
      sb.expected_parity_errors = 0;
    end
    if (address[15:2] == REG_RX_LENGTH_ERRORS[15:2]) begin
      sb.expected_length_errors = 0;
    end
    if (address[15:2] == REG_RSP_UNEXPECTED[15:2]) begin
      sb.expected_unexpected = 0;
    end
  endfunction

  function automatic logic [31:0] defined_bits(logic [15:0] address);
    if (address[15:4] == REG_TAG_LIMIT0[15:4]) begin
      return 32'h0000_003F;
    end
    case (address[15:2])
      REG_ID[15:2]: return 32'hFFFF_FFFF;
      REG_VAULT_MAP[15:2]: return 32'h0000_001F;
      REG_STATUS[15:2]: return 32'h0000_01FF;
      REG_RX_PARITY_ERRORS[15:2], REG_RX_LENGTH_ERRORS[15:2], REG_RSP_UNEXPECTED[15:2],
      REG_POINTER_PARITY_ERRORS[15:2]: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, input bit immediate);
    int cycles;
    done = 1'b0;
    read_data = '0;

    // the port is driven and read just after each clk_reg edge, away from every clock edge
    if (!immediate) begin
      @(posedge clk_reg);
      #(2ps);
    end
    if (!rst_reg_n) begin
      return;
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    if (write) begin
      write_begin(address, data);
    end
    cycles = 0;
    forever begin
      @(posedge clk_reg);
      #(2ps);
      cycles++;
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      if (cycles >= REGISTER_TIMEOUT) begin
        fail($sformatf("register port: no reg_ack for the %s of %h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    if (write) begin
      write_end(address, data);
    end else if ($isunknown(read_data) || (read_data & ~defined_bits(address)) != 0) begin
      fail($sformatf("register read of %h gave %h, with bits set or unknown outside %h", address, read_data,
                     defined_bits(address)));
    end
    reg_req = 1'b0;
    cycles = 0;
    forever begin
      @(posedge clk_reg);
      #(2ps);
      cycles++;
      if (!rst_reg_n) begin
        return;
      end
      if (!reg_ack) begin
        break;
      end
      if (cycles >= REGISTER_TIMEOUT) begin
        fail($sformatf("register port: reg_ack stayed high after reg_req fell (address %h)", address));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    reg_access(1'b0, address, '0, value, done, 1'b0);
    if (!done) begin
      fail($sformatf("register read of %h did not complete", address));
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, value, unused, done, 1'b0);
    if (!done) begin
      fail($sformatf("register write of %h to %h did not complete", value, address));
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string name);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%h) reads %h, expected %h in bits %h", name, address, value, expected, mask));
    end
  endtask

  function automatic logic [15:0] limit_address(int link);
    return REG_TAG_LIMIT0 + 16'(4 * link);
  endfunction

  // resets

  function automatic longint safe_time(longint target);
    longint adjusted;
    adjusted = target;
    if (adjusted % 2 != 0) begin
      adjusted++;
    end
    if (adjusted % 50 == 0) begin
      adjusted += 2;
    end
    return adjusted;
  endfunction

  task automatic wait_until_ps(longint target);
    longint now;
    now = now_ps();
    if (target > now) begin
      #((target - now) * 1ps);
    end
  endtask

  task automatic register_reset_begin();
    sb.map_change_begin(int'(VAULT_SHIFT_RESET));
    for (int link = 0; link < LINKS; link++) begin
      sb.limit_cap[link] = TAGS;
      sb.limit_floor[link] = TAGS;
      sb.cap_tracking[link] = 1'b0;
      sb.frozen[link] = 1'b0;
    end
    sb.expected_parity_errors = 0;
    sb.expected_length_errors = 0;
    sb.expected_unexpected = 0;
  endtask

  task automatic assert_resets(input bit core, input bit link, input bit register);
    longint now;
    wait_until_ps(safe_time(now_ps() + 1));
    now = now_ps();
    if (link) begin
      rst_link_n = 1'b0;
      link_fall_ps = now;
      sb.link_reset();
    end
    if (core) begin
      rst_core_n = 1'b0;
      core_fall_ps = now;
      sb.core_reset(now, CORE_WINDOW_PS);
    end
    if (register) begin
      rst_reg_n = 1'b0;
      reg_fall_ps = now;
      register_reset_begin();
    end
  endtask

  task automatic release_resets(input bit core, input bit link, input bit register);
    wait_until_ps(safe_time(now_ps() + 1));
    if (core) begin
      rst_core_n = 1'b1;
    end
    if (link) begin
      rst_link_n = 1'b1;
    end
    if (register) begin
      rst_reg_n = 1'b1;
      sb.map_change_end(int'(VAULT_SHIFT_RESET));
    end
  endtask

  task automatic reset_pulse(input bit core, input bit link, input bit register, input longint hold_ps);
    longint fall_ps;
    assert_resets(core, link, register);
    fall_ps = now_ps();
    wait_until_ps(fall_ps + hold_ps);
    release_resets(core, link, register);
  endtask

  task automatic wait_credits(input string when);
    int cycles;
    bit full;
    cycles = 0;
    full = 1'b0;
    while (!full && cycles < 400) begin
      @(posedge clk_link);
      cycles++;
      full = 1'b1;
      for (int link = 0; link < LINKS; link++) begin
        if (links[link].credits_received < CREDITS) begin
          full = 1'b0;
        end
      end
    end
    repeat (40) @(posedge clk_link);
    for (int link = 0; link < LINKS; link++) begin
      if (links[link].credits_received != CREDITS) begin
        fail($sformatf("link %0d received %0d request credits %s, expected 16", link, links[link].credits_received,
                       when));
      end
    end
  endtask

  task automatic power_on();
    wait_until_ps(100_000);
    release_resets(1'b1, 1'b1, 1'b1);
    wait_credits("after power-up");
  endtask

  // drain and end of run

  function automatic bit models_idle(bit check_credits);
    longint now;
    now = now_ps();
    for (int link = 0; link < LINKS; link++) begin
      if (links[link].busy() || now - links[link].last_tx_ps < 64 * LINK_PERIOD_PS) begin
        return 1'b0;
      end
      if (check_credits && links[link].credits != CREDITS) begin
        return 1'b0;
      end
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      if (vaults[vault].busy() || vault_req_valid[vault]) begin
        return 1'b0;
      end
    end
    return sb.idle();
  endfunction

  task automatic sources(input bit on);
    for (int link = 0; link < LINKS; link++) begin
      links[link].source_on = on;
    end
  endtask

  task automatic drain(input int timeout_cycles, input bit check_credits);
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    sources(1'b0);
    while (quiet < QUIET_CYCLES && cycles < timeout_cycles) begin
      @(posedge clk_core);
      cycles++;
      quiet = models_idle(check_credits) ? quiet + 1 : 0;
    end
    if (quiet < QUIET_CYCLES) begin
      fail($sformatf("drain did not finish in %0d core cycles:%s", cycles, sb.pending_summary()));
      for (int link = 0; link < LINKS; link++) begin
        $display("  link %0d: credits %0d, queue %0d, busy %b, tx buffer %0d of %0d", link, links[link].credits,
                 links[link].queue.size(), links[link].busy(), links[link].occupancy, links[link].depth);
      end
    end
    sb.settle();
    for (int link = 0; link < LINKS; link++) begin
      if (!sb.cap_tracking[link]) begin
        sb.limit_cap[link] = sb.limit_floor[link];
      end
    end
    if (check_credits) begin
      for (int link = 0; link < LINKS; link++) begin
        if (links[link].credits != CREDITS) begin
          fail($sformatf("link %0d holds %0d request credits after the drain, expected 16", link,
                         links[link].credits));
        end
      end
    end
  endtask

  task automatic check_counters();
    check_register(REG_RX_PARITY_ERRORS, 32'(sb.expected_parity_errors), 32'hFFFF, "RX_PARITY_ERRORS");
    check_register(REG_RX_LENGTH_ERRORS, 32'(sb.expected_length_errors), 32'hFFFF, "RX_LENGTH_ERRORS");
    check_register(REG_RSP_UNEXPECTED, 32'(sb.expected_unexpected), 32'hFFFF, "RSP_UNEXPECTED");
    check_register(REG_POINTER_PARITY_ERRORS, 32'h0, 32'hFFFF, "POINTER_PARITY_ERRORS");
  endtask

  task automatic finish_run();
    check_counters();
    check_register(REG_STATUS, STATUS_RUNNING, 32'h1FF, "STATUS");
    $display("summary: %0d packets delivered, %0d answered, %0d errored responses, %0d responses completed with an error, %0d lost at a flush",
             sb.delivered_count, sb.answered_count, sb.errored_count, sb.completion_count, sb.skipped_count);
    $display("summary: %0d packets accepted during a core reset delivered, %0d packets accepted before a link reset delivered",
             sb.during_reset_delivered, sb.orphan_delivered);
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", bench_log::errors);
    end
    $finish;
  endtask

  always @(posedge clk_link) begin : watchdog
    if (models_ready && now_ps() > watchdog_ps) begin
      fail($sformatf("watchdog: the run did not end by %0d ns", watchdog_ps / 1000));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (bench_log::errors >= 100) begin
      $display("BENCH FAIL: stopped after %0d errors", bench_log::errors);
      $finish;
    end
  end

  // stimulus tasks

  task automatic configure_vaults(input ready_mode_t mode, input int ready_percent, input int latency_min,
                                  input int latency_max, input length_mode_t length, input int gap_max);
    for (int vault = 0; vault < VAULTS; vault++) begin
      vaults[vault].ready_mode = mode;
      vaults[vault].ready_percent = ready_percent;
      vaults[vault].latency_min = latency_min;
      vaults[vault].latency_max = latency_max;
      vaults[vault].length_mode = length;
      vaults[vault].gap_min = 0;
      vaults[vault].gap_max = gap_max;
      vaults[vault].out_of_order = 1'b1;
      vaults[vault].release_budget = -1;
    end
  endtask

  task automatic configure_links(input int depth, input int drain_period, input int idle_percent,
                                 input int min_length, input int max_length);
    for (int link = 0; link < LINKS; link++) begin
      links[link].depth = depth;
      links[link].drain_period = drain_period;
      links[link].idle_percent = idle_percent;
      links[link].grant_percent = 100;
      links[link].source_min_length = min_length;
      links[link].source_max_length = max_length;
      links[link].source_vault = -1;
    end
  endtask

  function automatic request_record send_packet(int link, int length, int vault, int tail, int bad_parity);
    request_record record;
    record = sb.build(link, length, vault, tail, bad_parity);
    links[link].queue.push_back(record);
    return record;
  endfunction

  task automatic wait_answered(input request_record record, input int timeout_cycles);
    int cycles;
    cycles = 0;
    while (!record.answered && cycles < timeout_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!record.answered) begin
      fail($sformatf("packet %0d of link %0d got no response within %0d core cycles:%s", record.id, record.link,
                     timeout_cycles, sb.pending_summary()));
    end
  endtask

  task automatic wait_packet_end(input int link, output longint time_ps);
    longint seen;
    int cycles;
    seen = sb.ends_seen[link];
    cycles = 0;
    while (sb.ends_seen[link] == seen && cycles < 2000) begin
      @(posedge clk_link);
      cycles++;
    end
    if (sb.ends_seen[link] == seen) begin
      fail($sformatf("link %0d sent no packet to time a reset against", link));
    end
    time_ps = sb.last_end_ps[link];
  endtask

  task automatic wait_after_packet_end(input int link, input longint offset_ps);
    longint reference;
    wait_packet_end(link, reference);
    wait_until_ps(reference + offset_ps);
  endtask

  task automatic wait_outstanding(input int link, input int count, input int timeout_cycles);
    int cycles;
    cycles = 0;
    while (sb.outstanding[link] != count && cycles < timeout_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
  endtask

  task automatic hold_responses(input bit hold);
    for (int vault = 0; vault < VAULTS; vault++) begin
      vaults[vault].release_budget = hold ? 0 : -1;
    end
  endtask

  function automatic vault_response bogus_response(int link, int tag, int length);
    vault_response response;
    response = new(null, RESPONSE_BOGUS, (link << TAG_BITS) | tag);
    for (int index = 0; index < length; index++) begin
      response.flits.push_back(sb.random.flit());
      response.lasts.push_back(index == length - 1);
    end
    return response;
  endfunction

  task automatic program_registers(input int shift, input int limit0, input int limit1, input int limit2,
                                   input int limit3);
    register_write(REG_VAULT_MAP, 32'(shift));
    register_write(limit_address(0), 32'(limit0));
    register_write(limit_address(1), 32'(limit1));
    register_write(limit_address(2), 32'(limit2));
    register_write(limit_address(3), 32'(limit3));
  endtask

  task automatic check_reset_values(input string when);
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID ", when});
    check_register(REG_VAULT_MAP, 32'(VAULT_SHIFT_RESET), 32'h1F, {"VAULT_MAP ", when});
    for (int link = 0; link < LINKS; link++) begin
      check_register(limit_address(link), 32'(TAG_LIMIT_RESET), 32'h3F, $sformatf("TAG_LIMIT %0d %s", link, when));
    end
    check_counters();
  endtask

  // latency figures

  function automatic int request_latency(request_record record);
    return ceil_div(record.appear_ps[0] - record.last_ps - LINK_PERIOD_PS, core_period_ps) - 2;
  endfunction

  function automatic longint start_edge(request_record record);
    return core_edge_after(record.last_ps + LINK_PERIOD_PS) + 2;
  endfunction

  function automatic void check_request_latency(request_record record, string where, ref int largest);
    int latency;
    latency = request_latency(record);
    if (latency != 9) begin
      fail($sformatf("%0d-flit packet %0d from link %0d to vault %0d %s: request latency %0d cycles, expected 9",
                     record.vault_length, record.id, record.link, record.vault, where, latency));
    end
    if (latency > largest) begin
      largest = latency;
    end
    for (int index = 1; index < record.appear_ps.size(); index++) begin
      if (record.appear_ps[index] - record.appear_ps[0] != longint'(2 * index * core_period_ps)) begin
        fail($sformatf("packet %0d %s: data flit %0d appeared %0d ps after the header, expected %0d cycles", record.id,
                       where, index, record.appear_ps[index] - record.appear_ps[0], 2 * index));
      end
    end
  endfunction

  function automatic void check_response_latency(request_record record, ref int largest);
    int latency;
    for (int index = 0; index < record.tx_ps.size(); index++) begin
      latency = 1 + ceil_div(record.tx_ps[index] - record.move_ps[index] - 3 * LINK_PERIOD_PS, core_period_ps);
      if (latency != 7 && latency != 8) begin
        fail($sformatf("response flit %0d of packet %0d (vault %0d to link %0d): response latency %0d cycles, expected 7 or 8",
                       index, record.id, record.vault, record.link, latency));
      end
      if (latency > largest) begin
        largest = latency;
      end
    end
  endfunction

  // runs

  task automatic test_workload();
    longint first_cycle;
    longint first_requests;
    longint first_responses;
    longint first_ps;
    longint first_starved[LINKS];
    real request_rate;
    real response_rate;
    watchdog_ps = 40_000_000;
    configure_vaults(READY_ALWAYS, 100, 4, 12, LENGTH_SAME, 0);
    configure_links(24, 1, 0, 1, MAX_FLITS);
    power_on();
    sources(1'b1);
    repeat (1500) @(posedge clk_core);

    first_cycle = core_cycle;
    first_requests = total_request_flits;
    first_responses = total_response_flits;
    first_ps = now_ps();
    for (int link = 0; link < LINKS; link++) begin
      first_starved[link] = links[link].starved_cycles;
    end
    repeat (20000) @(posedge clk_core);
    request_rate = real'(total_request_flits - first_requests) / real'(core_cycle - first_cycle);
    response_rate = real'(total_response_flits - first_responses) * real'(core_period_ps) / real'(now_ps() - first_ps);
    for (int link = 0; link < LINKS; link++) begin
      $display("link %0d waited for a request credit in %0d of %0d link cycles", link,
               links[link].starved_cycles - first_starved[link], (now_ps() - first_ps) / LINK_PERIOD_PS);
    end
    $display("FIGURE req_flits_per_cycle %0.3f", request_rate);
    $display("FIGURE rsp_flits_per_cycle %0.3f", response_rate);
    if (request_rate < 2.7) begin
      fail($sformatf("request throughput %0.3f flits per core cycle, below 2.7", request_rate));
    end
    if (response_rate < 2.7) begin
      fail($sformatf("response throughput %0.3f flits per core cycle, below 2.7", response_rate));
    end
    drain(20000, 1'b1);
  endtask

  task automatic test_latency();
    request_record first;
    request_record second;
    int request_largest;
    int response_largest;
    int behind;
    int vault;
    int link_a;
    int link_b;
    int length;
    int gap;
    longint start;
    watchdog_ps = 40_000_000;
    configure_vaults(READY_ALWAYS, 100, 3, 3, LENGTH_RANDOM, 1);
    for (int index = 0; index < VAULTS; index++) begin
      vaults[index].gap_min = 1;
      vaults[index].out_of_order = 1'b0;
    end
    configure_links(16, 1, 0, 1, MAX_FLITS);
    power_on();
    request_largest = 0;
    response_largest = 0;

    step("one packet at a time into empty queues");
    for (int count = 0; count < 128; count++) begin
      first = send_packet(count % LINKS, 1 + (count / LINKS) % MAX_FLITS, sb.random.below(VAULTS), 0, 0);
      wait_answered(first, 400);
      repeat (16) @(posedge clk_core);
      if (first.delivered) begin
        check_request_latency(first, "into an empty queue", request_largest);
        check_response_latency(first, response_largest);
      end
    end

    step("a second packet from another link into a queue that still holds the first");
    behind = 0;
    for (int count = 0; count < 96; count++) begin
      vault = sb.random.below(VAULTS);
      link_a = count % LINKS;
      link_b = (link_a + 1 + (count / LINKS) % (LINKS - 1)) % LINKS;
      length = (count % 2 == 0) ? 2 : ((count % 4 == 1) ? MAX_FLITS : 1 + (count / 4) % MAX_FLITS);
      gap = 1 + (count / 2) % 2;
      start = link_cycle + 12;
      links[link_a].start_cycle = start;
      first = send_packet(link_a, 1, vault, 0, 0);
      links[link_b].start_cycle = start + 1 + longint'(gap) - longint'(length);
      second = send_packet(link_b, length, vault, 0, 0);
      wait_answered(first, 400);
      wait_answered(second, 400);
      repeat (16) @(posedge clk_core);
      if (first.delivered && second.delivered) begin
        check_request_latency(first, "ahead of a second packet", request_largest);
        if (start_edge(second) - start_edge(first) >= 2) begin
          check_request_latency(second, "into a queue holding one flit", request_largest);
          behind++;
        end
      end
    end
    if (behind < 48) begin
      fail($sformatf("only %0d packets were timed into a queue holding one flit", behind));
    end
    if (response_largest != 8) begin
      fail($sformatf("largest response latency over all flits is %0d cycles, expected 8", response_largest));
    end
    $display("FIGURE req_latency_cycles %0d", request_largest);
    $display("FIGURE rsp_latency_cycles %0d", response_largest);
    drain(4000, 1'b1);
  endtask

  // directed cases of the reset rules

  task automatic second_core_reset();
    request_record kept;
    longint answers;
    for (int gap = 1; gap <= 8; gap++) begin
      answers = sb.responses_seen[0];
      assert_resets(1'b1, 1'b0, 1'b0);
      wait_until_ps(core_fall_ps + 12_000);
      kept = send_packet(0, 2, sb.random.below(VAULTS), 0, 0);
      wait_until_ps(core_fall_ps + 20_000);
      release_resets(1'b1, 1'b0, 1'b0);
      repeat (gap) @(posedge clk_core);

      // a gap that the link side does not see makes one reset of the two, and the packet is then kept
      assert_resets(1'b1, 1'b0, 1'b0);
      kept.reset_class = CLASS_WINDOW;
      if (!kept.delivered) begin
        kept.delivery = DELIVERY_OPTIONAL;
      end
      wait_until_ps(core_fall_ps + 20_000);
      release_resets(1'b1, 1'b0, 1'b0);
      drain(4000, 1'b1);
      step($sformatf("gap of %0d core cycles: the kept packet %s", gap,
                     kept.delivered ? "reached a vault" : (kept.errored ? "got an errored response" : "got no response")));
      if (!kept.answered || sb.responses_seen[0] - answers != 1) begin
        fail($sformatf("link 0: %0d responses to the packet kept through a core reset and a second reset %0d core cycles later, expected exactly 1",
                       sb.responses_seen[0] - answers, gap));
      end
    end
  endtask

  task automatic credit_hold();
    int count;
    int cycles;
    request_record record;
    links[1].grant_hold = 1'b1;

    // spend the response credits that the block holds, so that its responses wait
    count = links[1].outstanding;
    for (int index = 0; index < count; index++) begin
      void'(send_packet(1, 1, sb.random.below(VAULTS), 0, 0));
    end
    cycles = 0;
    while (links[1].outstanding != 0 && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
    end
    for (int index = 0; index < 4; index++) begin
      record = send_packet(1, 1 + index, sb.random.below(VAULTS), 0, 0);
    end
    repeat (400) @(posedge clk_core);
    if (links[1].outstanding != 0 || record.answered || links[1].credits != CREDITS) begin
      fail($sformatf("link 1: %0d response credits left at the block and %0d request credits with 4 requests unanswered, expected 0 and 16",
                     links[1].outstanding, links[1].credits));
    end
    credit_watch_errored = 0;
    credit_watch_owed = 4;
    credit_watch_link = 1;

    // the link layer spends the credits that it holds during the reset
    assert_resets(1'b1, 1'b0, 1'b0);
    wait_until_ps(core_fall_ps + 12_000);
    for (int index = 0; index < CREDITS; index++) begin
      void'(send_packet(1, 1, sb.random.below(VAULTS), 0, 0));
    end
    wait_until_ps(core_fall_ps + 20_000);
    release_resets(1'b1, 1'b0, 1'b0);
    repeat (1000) @(posedge clk_core);
    credit_watch_owed = 4 + CREDITS;
    reset_pulse(1'b1, 1'b0, 1'b0, 20_000);
    repeat (1000) @(posedge clk_core);

    links[1].grant_hold = 1'b0;
    drain(6000, 1'b1);
    if (credit_watch_errored != credit_watch_owed) begin
      fail($sformatf("link 1: %0d errored responses after two core resets with response credits held, expected %0d",
                     credit_watch_errored, credit_watch_owed));
    end
    credit_watch_link = -1;
  endtask

  task automatic cut_by_flush();
    request_record cut;
    request_record short;
    longint answers;
    longint errored;
    int cycles;
    links[2].hold_index = 2;
    cut = send_packet(2, MAX_FLITS, sb.random.below(VAULTS), 2, 0);
    cycles = 0;
    while (!(links[2].current == cut && links[2].next_index == 2 && !links[2].flight_valid) && cycles < 200) begin
      @(posedge clk_link);
      cycles++;
    end
    repeat (4) @(posedge clk_link);
    answers = sb.responses_seen[2];
    errored = sb.errored_seen[2];
    assert_resets(1'b1, 1'b0, 1'b0);
    cut.delivery = DELIVERY_FORBIDDEN;

    // the other 4 flits and a 1-flit packet arrive once the link side has seen the reset
    wait_until_ps(core_fall_ps + 12_000);
    links[2].hold_index = -1;
    short = send_packet(2, 1, sb.random.below(VAULTS), 0, 0);
    wait_until_ps(core_fall_ps + 20_000);
    release_resets(1'b1, 1'b0, 1'b0);
    drain(4000, 1'b1);
    if (cut.delivered || !cut.errored) begin
      fail($sformatf("link 2: 6-flit packet %0d cut by a core reset after its 2nd flit was delivered %b, errored %b; expected one errored response and no vault",
                     cut.id, cut.delivered, cut.errored));
    end
    if (!short.delivered || !short.answered || short.errored) begin
      fail($sformatf("link 2: 1-flit packet %0d behind the cut packet was delivered %b, answered %b, errored %b; expected a vault response",
                     short.id, short.delivered, short.answered, short.errored));
    end
    if (sb.responses_seen[2] - answers != 2 || sb.errored_seen[2] - errored != 1) begin
      fail($sformatf("link 2: %0d responses (%0d errored) to the cut packet and the one behind it, expected 2 (1 errored)",
                     sb.responses_seen[2] - answers, sb.errored_seen[2] - errored));
    end
  endtask

  task automatic cut_request_count();
    request_record long_packet;
    longint answers;
    longint errored;
    int cycles;
    hold_responses(1'b1);
    long_packet = send_packet(3, MAX_FLITS, sb.random.below(VAULTS), 2, 0);
    sb.expected_length_errors++;
    cycles = 0;
    while (!long_packet.delivered && cycles < 1000) begin
      @(posedge clk_core);
      cycles++;
    end
    repeat (40) @(posedge clk_core);
    answers = sb.responses_seen[3];
    errored = sb.errored_seen[3];
    reset_pulse(1'b1, 1'b0, 1'b0, 20_000);
    hold_responses(1'b0);
    drain(4000, 1'b1);
    if (!long_packet.delivered || !long_packet.errored || sb.responses_seen[3] - answers != 1
        || sb.errored_seen[3] - errored != 1) begin
      fail($sformatf("link 3: %0d responses (%0d errored) to a 6-flit packet cut at its 4th flit and a core reset, expected exactly 1 errored response",
                     sb.responses_seen[3] - answers, sb.errored_seen[3] - errored));
    end
    check_counters();
  endtask

  task automatic finished_after_link_reset();
    request_record open_packet;
    request_record short;
    int vault;
    int cycles;
    vault = sb.random.below(VAULTS);
    open_packet = sb.build(0, MAX_FLITS, vault);
    open_packet.sides[MAX_FLITS - 1][SIDE_LAST] = 1'b0;
    links[0].queue.push_back(open_packet);
    sb.expected_length_errors++;
    cycles = 0;
    while (!vault_req_valid[vault] && cycles < 400) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!vault_req_valid[vault]) begin
      fail($sformatf("vault %0d: no header of packet %0d within 400 core cycles", vault, open_packet.id));
    end
    assert_resets(1'b0, 1'b1, 1'b0);
    open_packet.delivery = DELIVERY_REQUIRED;
    wait_until_ps(link_fall_ps + 20_000);
    release_resets(1'b0, 1'b1, 1'b0);
    wait_credits("after a link reset behind 4 flits without a last flag");
    short = send_packet(0, 1, sb.random.below(VAULTS), 0, 0);
    drain(4000, 1'b1);
    if (!open_packet.delivered || !short.delivered || !short.answered) begin
      fail($sformatf("link 0: packet %0d of 4 flits without last delivered %b; the 1-flit packet after the link reset delivered %b, answered %b",
                     open_packet.id, open_packet.delivered, short.delivered, short.answered));
    end
    check_counters();
  endtask

  task automatic held_through_core_reset();
    request_record first;
    request_record second;
    request_record third;
    longint answers;
    longint errored;
    int cycles;
    int held[2] = '{6, 13};
    foreach (held[index]) begin
      vaults[held[index]].ready_mode = READY_RANDOM;
      vaults[held[index]].ready_percent = 0;
    end
    first = send_packet(0, 1, held[0], 0, 0);
    second = send_packet(0, 1, held[1], 0, 0);
    cycles = 0;
    while (!(vault_req_valid[held[0]] && vault_req_valid[held[1]]) && cycles < 400) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!(vault_req_valid[held[0]] && vault_req_valid[held[1]])) begin
      fail($sformatf("link 0: reads %0d and %0d did not reach the ports of vaults %0d and %0d", first.id, second.id,
                     held[0], held[1]));
    end
    repeat (20) @(posedge clk_core);
    answers = sb.responses_seen[0];
    errored = sb.errored_seen[0];
    reset_pulse(1'b1, 1'b0, 1'b0, 20_000);
    foreach (held[index]) begin
      vaults[held[index]].ready_mode = READY_ALWAYS;
      vaults[held[index]].ready_percent = 100;
    end
    repeat (40) @(posedge clk_core);
    third = send_packet(0, 1, 2, 0, 0);
    wait_answered(third, 2000);
    repeat (400) @(posedge clk_core);
    step($sformatf("link 0 after the core reset: %0d responses, %0d errored; read A answer %0d error %b, read B answer %0d error %b, read C answer %0d error %b",
                   sb.responses_seen[0] - answers, sb.errored_seen[0] - errored, first.answer_number, first.errored,
                   second.answer_number, second.errored, third.answer_number, third.errored));
    if (first.delivered || second.delivered || !first.errored || !second.errored || !third.delivered
        || !third.answered || third.errored || second.answer_number != first.answer_number + 1
        || third.answer_number != second.answer_number + 1 || sb.responses_seen[0] - answers != 3
        || sb.errored_seen[0] - errored != 2) begin
      fail($sformatf("link 0: reads %0d and %0d held at their vaults through a core reset and read %0d after it gave %0d responses (%0d errored), expected errored A, errored B, then C",
                     first.id, second.id, third.id, sb.responses_seen[0] - answers, sb.errored_seen[0] - errored));
    end
  endtask

  task automatic idle_link_core_reset();
    request_record during;
    request_record after;
    longint answers;
    longint errored;
    if (links[0].credits != CREDITS || links[0].busy()) begin
      fail($sformatf("link 0 holds %0d request credits before the idle core reset, expected 16", links[0].credits));
    end
    answers = sb.responses_seen[0];
    errored = sb.errored_seen[0];
    assert_resets(1'b1, 1'b0, 1'b0);

    // the link side has seen the reset and flushed by now
    wait_until_ps(core_fall_ps + 12_000);
    during = send_packet(0, 2, 9, 0, 0);
    wait_until_ps(core_fall_ps + 20_000);
    release_resets(1'b1, 1'b0, 1'b0);
    after = send_packet(0, 3, 14, 0, 0);
    drain(4000, 1'b1);
    step($sformatf("link 0 idle through a core reset: packet %0d sent in the reset delivered %b error %b, packet %0d sent after it delivered %b error %b, %0d responses",
                   during.id, during.delivered, during.errored, after.id, after.delivered, after.errored,
                   sb.responses_seen[0] - answers));
    if (!during.delivered || !during.answered || during.errored || !after.delivered || !after.answered
        || after.errored || sb.responses_seen[0] - answers != 2 || sb.errored_seen[0] - errored != 0) begin
      fail($sformatf("link 0: packets %0d (in the core reset) and %0d (after it) on an idle link gave %0d responses (%0d errored), expected 2 normal responses",
                     during.id, after.id, sb.responses_seen[0] - answers, sb.errored_seen[0] - errored));
    end
  endtask

  task automatic test_reset_core();
    longint edge_ps;
    longint hold_ps;
    vault_response injected;
    watchdog_ps = 120_000_000;
    configure_vaults(READY_RANDOM, 85, 10, 60, LENGTH_RANDOM, 1);
    configure_links(8, 1, 10, 1, MAX_FLITS);
    // responses trickle out on link 1, so resets often meet a partly sent response
    links[1].depth = 1;
    links[1].drain_period = 12;
    power_on();
    program_registers(12, 12, 16, 20, 32);

    for (int episode = 0; episode < 24; episode++) begin
      hold_ps = (episode == 7) ? 400_000 : 20_000;
      sources(1'b1);
      repeat (300) @(posedge clk_core);
      links[3].source_on = 1'b0;
      repeat (150) @(posedge clk_core);

      // sweep the reset over the crossing of a packet
      wait_after_packet_end(episode % 3, longint'((episode * 409) % 12000));
      links[2].source_on = 1'b0;
      assert_resets(1'b1, 1'b0, 1'b0);
      injected = bogus_response(3, (episode * 5) % TAGS, 1 + episode % 2);
      vaults[episode % VAULTS].release_inject = injected;
      if (episode == 7) begin
        #(100ns);
        check_register(REG_STATUS, 32'h0000_0100, 32'h1FF, "STATUS during a core reset");
      end

      // release just after a link edge, so that link 2 and the vault access the first cycle after the reset
      wait_until_ps(core_fall_ps + hold_ps);
      edge_ps = LINK_PHASE_PS + ((now_ps() - LINK_PHASE_PS) / LINK_PERIOD_PS + 2) * LINK_PERIOD_PS;
      wait_until_ps(edge_ps - 300);
      links[2].source_on = 1'b1;
      wait_until_ps(edge_ps + 2);
      release_resets(1'b1, 1'b0, 1'b0);

      repeat (200) @(posedge clk_core);
      if (injected.moved != injected.flits.size()) begin
        fail($sformatf("vault %0d: the response offered after the core reset was never taken", episode % VAULTS));
      end
      links[3].source_on = 1'b1;
      repeat (200) @(posedge clk_core);
      drain(30000, 1'b1);
    end

    configure_vaults(READY_ALWAYS, 100, 4, 12, LENGTH_SAME, 0);
    configure_links(16, 1, 0, 1, MAX_FLITS);
    step("a 2-flit packet kept through a core reset, and a second core reset 1 to 8 core cycles after it");
    second_core_reset();
    step("response credits held on link 1 through two core resets: no request credit until the errored responses");
    credit_hold();
    step("a 6-flit packet on link 2 cut by a core reset after its 2nd flit, then a 1-flit packet");
    cut_by_flush();
    step("a 6-flit packet on link 3 cut at its 4th flit and a core reset before its response");
    cut_request_count();
    step("reads A and B of link 0 held at their vaults through a core reset, then read C");
    held_through_core_reset();
    step("link 0 idle with 16 credits through a core reset: one packet in the reset and one after it");
    idle_link_core_reset();

    if (sb.completion_count == 0 || sb.errored_count < 24 || sb.during_reset_delivered == 0) begin
      fail($sformatf("core resets met %0d partly sent responses, made %0d errored responses and delivered %0d packets sent during a reset; each case must occur",
                     sb.completion_count, sb.errored_count, sb.during_reset_delivered));
    end
    check_register(REG_VAULT_MAP, 32'd12, 32'h1F, "VAULT_MAP after core resets");
    check_register(limit_address(0), 32'd12, 32'h3F, "TAG_LIMIT 0 after core resets");
    check_register(limit_address(1), 32'd16, 32'h3F, "TAG_LIMIT 1 after core resets");
    check_register(limit_address(2), 32'd20, 32'h3F, "TAG_LIMIT 2 after core resets");
    check_register(limit_address(3), 32'd32, 32'h3F, "TAG_LIMIT 3 after core resets");
  endtask

  task automatic credits_after_link_reset();
    request_record first;
    request_record later;
    longint sent;
    int cycles;
    register_write(limit_address(0), 32'd1);
    hold_responses(1'b1);
    first = send_packet(0, 1, 4, 0, 0);
    wait_outstanding(0, 1, 1000);

    // the next header waits for a tag, so these 10 flits stay in the ingress buffer
    for (int index = 0; index < 5; index++) begin
      void'(send_packet(0, 2, 5 + index, 0, 0));
    end
    cycles = 0;
    while (links[0].busy() && cycles < 400) begin
      @(posedge clk_link);
      cycles++;
    end
    repeat (100) @(posedge clk_link);
    step($sformatf("link 0 before the link reset: %0d request credits held, %0d response credits granted",
                   links[0].credits, links[0].outstanding));
    if (links[0].credits != CREDITS - 10 || links[0].outstanding == 0) begin
      fail($sformatf("link 0: %0d request and %0d response credits held before the link reset, expected 6 and some",
                     links[0].credits, links[0].outstanding));
    end

    links[0].grant_hold = 1'b1;
    reset_pulse(1'b0, 1'b1, 1'b0, 20_000);
    if (links[0].credits != 0 || links[0].credits_received != 0 || links[0].outstanding != 0) begin
      fail($sformatf("link 0 model holds %0d request and %0d response credits after the link reset, expected 0",
                     links[0].credits, links[0].outstanding));
    end
    register_write(limit_address(0), 32'd32);
    wait_credits("after a link reset with 10 flits in the buffer and 6 credits held");
    step($sformatf("link 0 after the link reset: %0d request credits received", links[0].credits_received));

    // no response credit yet, so the response must wait at the block
    hold_responses(1'b0);
    sent = links[0].tx_flits;
    later = send_packet(0, 2, 10, 0, 0);
    repeat (600) @(posedge clk_core);
    if (!later.delivered || later.answered || links[0].tx_flits != sent) begin
      fail($sformatf("link 0: %0d response flits sent after the link reset before any response credit (packet %0d delivered %b)",
                     links[0].tx_flits - sent, later.id, later.delivered));
    end
    links[0].grant_hold = 1'b0;
    drain(6000, 1'b1);
    if (!later.answered || later.errored) begin
      fail($sformatf("link 0: packet %0d after the link reset answered %b, errored %b", later.id, later.answered,
                     later.errored));
    end
    check_register(REG_STATUS, STATUS_RUNNING, 32'h1FF, "STATUS after the link reset with a full ingress buffer");
  endtask

  task automatic test_reset_link();
    longint hold_ps;
    watchdog_ps = 100_000_000;
    configure_vaults(READY_RANDOM, 90, 5, 40, LENGTH_RANDOM, 1);
    configure_links(8, 1, 5, 1, MAX_FLITS);
    power_on();

    for (int episode = 0; episode < 24; episode++) begin
      hold_ps = (episode == 3) ? 400_000 : 20_000;
      sources(1'b1);
      repeat (300) @(posedge clk_core);

      // sweep the reset over the crossing of a packet
      wait_after_packet_end(episode % LINKS, longint'((episode * 433) % 10000));
      assert_resets(1'b0, 1'b1, 1'b0);
      if (episode == 3) begin
        #(100ns);
        check_register(REG_STATUS, 32'h0000_0000, 32'h1FF, "STATUS during a link reset");
      end
      wait_until_ps(link_fall_ps + hold_ps);
      sources(1'b0);
      release_resets(1'b0, 1'b1, 1'b0);
      wait_credits("after a link reset");
      sources(1'b1);
      repeat (300) @(posedge clk_core);

      // a core reset after the link reset answers only the requests accepted since
      if (episode >= 20) begin
        wait_after_packet_end(episode % LINKS, 0);
        reset_pulse(1'b1, 1'b0, 1'b0, 20_000);
        repeat (200) @(posedge clk_core);
      end
      drain(30000, 1'b1);
    end

    if (sb.orphan_delivered == 0) begin
      fail("no packet that the core had started was finished after a link reset");
    end

    step("every link to every vault, so that no vault stays locked");
    for (int link = 0; link < LINKS; link++) begin
      for (int vault = 0; vault < VAULTS; vault++) begin
        void'(send_packet(link, 1 + (link + vault) % MAX_FLITS, vault, 0, 0));
      end
    end
    drain(20000, 1'b1);

    step("4 flits without a last flag on link 0, and a link reset once the header is on the vault port");
    configure_vaults(READY_ALWAYS, 100, 4, 12, LENGTH_SAME, 0);
    finished_after_link_reset();

    // the vaults then answer the old and the new requests of each link in random order
    step("a link reset with 20 requests of each link at the vaults, and 10 more accepted after it");
    configure_vaults(READY_ALWAYS, 100, 2, 40, LENGTH_RANDOM, 1);
    hold_responses(1'b1);
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < 20; index++) begin
        void'(send_packet(link, 1 + index % MAX_FLITS, sb.random.below(VAULTS), 0, 0));
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      wait_outstanding(link, 20, 3000);
    end
    reset_pulse(1'b0, 1'b1, 1'b0, 20_000);
    wait_credits("after the link reset with 20 requests outstanding");
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < 10; index++) begin
        void'(send_packet(link, 1 + index % MAX_FLITS, sb.random.below(VAULTS), 0, 0));
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      wait_outstanding(link, 30, 3000);
      if (sb.outstanding[link] != 30) begin
        fail($sformatf("link %0d: %0d requests at the vaults, expected the 20 from before the link reset and 10 after",
                       link, sb.outstanding[link]));
      end
    end
    hold_responses(1'b0);
    drain(20000, 1'b1);

    step("a link reset with 10 flits in the ingress buffer of link 0, 6 request credits and response credits held");
    credits_after_link_reset();
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    logic [31:0] unused;
    bit done;
    longint offset;
    logic [15:0] address;
    watchdog_ps = 120_000_000;
    configure_vaults(READY_RANDOM, 90, 20, 80, LENGTH_RANDOM, 0);
    configure_links(8, 1, 10, 1, MAX_FLITS);
    power_on();

    for (int episode = 0; episode < 12; episode++) begin
      program_registers(12, 8, 9, 10, 11);
      void'(send_packet(episode % LINKS, 2, sb.random.below(VAULTS), 0, 32'h2));
      sb.expected_parity_errors++;
      sources(1'b1);
      repeat (400) @(posedge clk_core);
      check_register(REG_RX_PARITY_ERRORS, 32'd1, 32'hFFFF, "RX_PARITY_ERRORS before a register reset");

      // sweep the reset over the crossing of a register access, or hit an idle port
      if (episode % 2 == 0) begin
        offset = longint'((episode * 7300) % 70000);
        address = (episode % 4 == 0) ? REG_VAULT_MAP : limit_address(episode % LINKS);
        fork
          reg_access(1'b1, address, 32'd20, unused, done, 1'b0);
          begin
            wait (reg_req === 1'b1);
            wait_until_ps(now_ps() + offset);
            assert_resets(1'b0, 1'b0, 1'b1);
          end
        join
      end else begin
        assert_resets(1'b0, 1'b0, 1'b1);
      end
      wait_until_ps(reg_fall_ps + 60_000);
      release_resets(1'b0, 1'b0, 1'b1);

      // first access in the first cycle after the reset
      reg_access(1'b0, REG_ID, '0, value, done, 1'b1);
      if (!done || value !== ID_VALUE) begin
        fail($sformatf("ID read in the first cycle after a register reset gave %h (done %b)", value, done));
      end
      check_reset_values("after a register reset");
      check_register(REG_STATUS, STATUS_RUNNING, 32'h1FF, "STATUS after a register reset");
      repeat (200) @(posedge clk_core);
      if (episode % 4 == 3) begin
        drain(30000, 1'b1);
      end
    end
    drain(30000, 1'b1);

    step("tag limits return to 32: held requests move once the reset reaches the core");
    program_registers(int'(VAULT_SHIFT_RESET), 2, 2, 2, 2);
    hold_responses(1'b1);
    for (int link = 0; link < LINKS; link++) begin
      for (int count = 0; count < 6; count++) begin
        void'(send_packet(link, 1 + count % MAX_FLITS, sb.random.below(VAULTS), 0, 0));
      end
    end
    repeat (1500) @(posedge clk_core);
    for (int link = 0; link < LINKS; link++) begin
      if (sb.outstanding[link] != 2) begin
        fail($sformatf("link %0d: %0d requests outstanding under a tag limit of 2", link, sb.outstanding[link]));
      end
    end
    reset_pulse(1'b0, 1'b0, 1'b1, 60_000);
    repeat (1500) @(posedge clk_core);
    for (int link = 0; link < LINKS; link++) begin
      if (sb.outstanding[link] != 6) begin
        fail($sformatf("link %0d: %0d requests outstanding after the register reset, expected all 6", link,
                       sb.outstanding[link]));
      end
    end
    hold_responses(1'b0);
    drain(20000, 1'b1);
  endtask

  task automatic test_reset_all();
    logic [31:0] value;
    bit done;
    watchdog_ps = 40_000_000;
    shift_clock_on = 1'b1;
    configure_vaults(READY_RANDOM, 90, 4, 30, LENGTH_RANDOM, 1);
    // 31 response credits, the most that the block counts
    configure_links(31, 1, 5, 1, MAX_FLITS);

    step("every reset is low from the random start state and ends at its minimum length");
    wait_until_ps(21_002);
    release_resets(1'b1, 1'b1, 1'b0);
    wait_until_ps(61_002);
    release_resets(1'b0, 1'b0, 1'b1);
    reg_access(1'b0, REG_ID, '0, value, done, 1'b1);
    if (!done || value !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after power-up gave %h (done %b)", value, done));
    end
    wait_credits("after power-up");
    check_reset_values("after power-up");
    check_register(REG_STATUS, STATUS_RUNNING, 32'h1FF, "STATUS after power-up");

    sources(1'b1);
    repeat (1000) @(posedge clk_core);
    register_write(REG_VAULT_MAP, 32'd9);
    register_write(limit_address(1), 32'd10);
    repeat (1000) @(posedge clk_core);

    step("all three together in mid-traffic, each at its minimum length");
    assert_resets(1'b1, 1'b1, 1'b1);
    sources(1'b0);
    wait_until_ps(core_fall_ps + 20_000);
    release_resets(1'b1, 1'b1, 1'b0);
    wait_until_ps(reg_fall_ps + 60_000);
    release_resets(1'b0, 1'b0, 1'b1);
    reg_access(1'b0, REG_ID, '0, value, done, 1'b1);
    if (!done || value !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after all resets gave %h (done %b)", value, done));
    end
    wait_credits("after all resets together");
    check_reset_values("after all resets together");
    sources(1'b1);
    repeat (1500) @(posedge clk_core);
    drain(20000, 1'b1);

    // each read is done while the resets named in its check are still low
    step("core and link resets together, the core reset ending first");
    assert_resets(1'b1, 1'b1, 1'b0);
    wait_until_ps(core_fall_ps + 20_000);
    check_register(REG_STATUS, 32'h0000_0100, 32'hFFFF_FFFF, "STATUS in a core and link reset");
    release_resets(1'b1, 1'b0, 1'b0);
    repeat (40) @(posedge clk_core);
    check_register(REG_STATUS, 32'h0000_0000, 32'hFFFF_FFFF, "STATUS in a link reset after the core reset");
    release_resets(1'b0, 1'b1, 1'b0);
    wait_credits("after the link reset that outlasts a core reset");
    check_register(REG_STATUS, STATUS_RUNNING, 32'hFFFF_FFFF, "STATUS after both resets");

    step("core and link resets together, the link reset ending first");
    assert_resets(1'b1, 1'b1, 1'b0);
    wait_until_ps(core_fall_ps + 20_000);
    release_resets(1'b0, 1'b1, 1'b0);
    repeat (40) @(posedge clk_core);
    check_register(REG_STATUS, 32'h0000_0100, 32'hFFFF_FFFF, "STATUS in a core reset that outlasts a link reset");
    release_resets(1'b1, 1'b0, 1'b0);
    wait_credits("after the core reset that outlasts a link reset");
    check_register(REG_STATUS, STATUS_RUNNING, 32'hFFFF_FFFF, "STATUS after both resets");
    sources(1'b1);
    repeat (500) @(posedge clk_core);
    drain(20000, 1'b1);
  endtask

  task automatic test_errors();
    request_record record;
    int bad;
    int count;
    int vault;
    logic [15:0] unmapped[$];
    watchdog_ps = 60_000_000;
    configure_vaults(READY_ALWAYS, 100, 3, 10, LENGTH_SAME, 0);
    configure_links(16, 1, 0, 1, MAX_FLITS);
    power_on();

    step("reset values, read-only and unmapped registers");
    check_reset_values("after power-up");
    check_register(REG_STATUS, STATUS_RUNNING, 32'h1FF, "STATUS after power-up");
    register_write(REG_ID, 32'h0);
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    check_register(REG_STATUS, STATUS_RUNNING, 32'h1FF, "STATUS after a write");
    unmapped = '{16'h000C, 16'h0030, 16'h0034, 16'h0040, 16'h0104, 16'h0204, 16'h1004, 16'h8010, 16'hFFFC};
    foreach (unmapped[index]) begin
      register_write(unmapped[index], 32'h0000_0013);
      check_register(unmapped[index], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped address %h", unmapped[index]));
    end
    check_reset_values("after writes to unmapped addresses");
    check_register(16'h0003, ID_VALUE, 32'hFFFF_FFFF, "ID at byte address 3");
    register_write(16'h0006, 32'd11);
    check_register(REG_VAULT_MAP, 32'd11, 32'h1F, "VAULT_MAP written at byte address 6");
    check_register(16'h0005, 32'd11, 32'h1F, "VAULT_MAP at byte address 5");
    for (int shift = 0; shift <= 28; shift += 4) begin
      register_write(REG_VAULT_MAP, 32'(shift));
      check_register(REG_VAULT_MAP, 32'(shift), 32'h1F, "VAULT_MAP");
    end
    register_write(REG_VAULT_MAP, 32'(VAULT_SHIFT_RESET));
    for (int link = 0; link < LINKS; link++) begin
      register_write(limit_address(link) + 16'(link), 32'(17 + 3 * link));
    end
    for (int link = 0; link < LINKS; link++) begin
      check_register(limit_address(link), 32'(17 + 3 * link), 32'h3F, $sformatf("TAG_LIMIT %0d", link));
      register_write(limit_address(link), 32'(TAG_LIMIT_RESET));
    end

    step("bad rx parity is counted and the flit passed on");
    for (int index = 0; index < 24; index++) begin
      count = 1 + index % MAX_FLITS;
      bad = (index % 3 == 2) ? 0 : (sb.random.range(1, (1 << count) - 1));
      record = send_packet(index % LINKS, count, sb.random.below(VAULTS), 0, bad);
      sb.expected_parity_errors += $countones(bad);
    end
    drain(10000, 1'b1);
    check_counters();
    register_write(REG_RX_PARITY_ERRORS, 32'h0);
    check_counters();

    step("a packet without a last flag ends at its fourth flit, and its tail is dropped");
    for (int index = 0; index < 8; index++) begin
      void'(send_packet(index % LINKS, MAX_FLITS, sb.random.below(VAULTS), 1 + index % 3, 0));
      sb.expected_length_errors++;
      void'(send_packet(index % LINKS, 1 + index % MAX_FLITS, sb.random.below(VAULTS), 0, 0));
    end
    drain(10000, 1'b1);
    check_counters();
    register_write(REG_RX_LENGTH_ERRORS, 32'hFFFF_FFFF);
    check_counters();

    step("responses for tags that are not outstanding are taken and dropped");
    for (vault = 0; vault < VAULTS; vault++) begin
      vaults[vault].expect_ready = 1'b1;
    end
    for (int index = 0; index < 12; index++) begin
      vaults[index].inject.push_back(bogus_response(index % LINKS, (index * 7) % TAGS, 1 + index % 3));
      repeat (3) @(posedge clk_core);
    end
    repeat (300) @(posedge clk_core);
    check_counters();
    register_write(REG_RSP_UNEXPECTED, 32'h1);
    check_counters();

    step("a duplicate response, right behind the first one and again once its tag is free");
    for (int index = 0; index < 4; index++) begin
      vault = 4 + index;
      vaults[vault].duplicate_flits = 1 + index % 2;
      record = send_packet(index, 1 + index, vault, 0, 0);
      wait_answered(record, 400);
      repeat (40) @(posedge clk_core);
      vaults[vault].inject.push_back(bogus_response(index, record.tag & (TAGS - 1), 2));
      repeat (60) @(posedge clk_core);
    end
    check_counters();
    register_write(REG_RSP_UNEXPECTED, 32'h0);

    step("a response that reaches 4 flits without last");
    for (int index = 0; index < 4; index++) begin
      vault = 9 + index;
      vaults[vault].length_mode = LENGTH_FIXED;
      vaults[vault].fixed_length = 5 + index % 2;
      vaults[vault].omit_last = index % 2 == 1;
      record = send_packet(index, 1 + index % 2, vault, 0, 0);
      wait_answered(record, 400);
      repeat (60) @(posedge clk_core);
      vaults[vault].length_mode = LENGTH_SAME;
      vaults[vault].omit_last = 1'b0;
    end
    for (vault = 0; vault < VAULTS; vault++) begin
      vaults[vault].expect_ready = 1'b0;
    end
    drain(10000, 1'b1);
    check_counters();
    register_write(REG_RSP_UNEXPECTED, 32'h0);

    // tags are allocated in order, so 96 requests in a row give every tag of a link all three lengths. a tag
    // limit of 8 keeps each tag free for 24 allocations, so that the flits past the fourth, which the crossbar
    // may hold back, arrive before their tag is given to a new request and are counted, not taken.
    step("every tag of every link answered with 4 flits and last, 5 flits, and 6 flits without last");
    program_registers(int'(VAULT_SHIFT_RESET), 8, 8, 8, 8);
    for (int kind = 0; kind < 3; kind++) begin
      vaults[9 + kind].length_mode = LENGTH_FIXED;
      vaults[9 + kind].fixed_length = MAX_FLITS + kind;
      vaults[9 + kind].omit_last = kind == 2;
    end
    for (int index = 0; index < 3 * TAGS; index++) begin
      for (int link = 0; link < LINKS; link++) begin
        void'(send_packet(link, 1 + index % 2, 9 + index % 3, 0, 0));
      end
    end
    drain(20000, 1'b1);
    check_counters();
    register_write(REG_RSP_UNEXPECTED, 32'h0);
    for (int kind = 0; kind < 3; kind++) begin
      vaults[9 + kind].length_mode = LENGTH_SAME;
      vaults[9 + kind].omit_last = 1'b0;
    end
    program_registers(int'(VAULT_SHIFT_RESET), 32, 32, 32, 32);

    step("an rx flit into a full ingress buffer sets the overflow bit until the link reset");
    register_write(limit_address(2), 32'h0);
    for (int index = 0; index < 4; index++) begin
      void'(send_packet(2, MAX_FLITS, sb.random.below(VAULTS), 0, 0));
    end
    repeat (400) @(posedge clk_link);
    if (links[2].credits != 0 || links[2].busy()) begin
      fail($sformatf("link 2 under a tag limit of 0: %0d credits left after 16 flits, busy %b", links[2].credits,
                     links[2].busy()));
    end

    // use up any credit left, so that the next flit meets a full buffer
    while (links[2].credits != 0 || links[2].busy()) begin
      if (!links[2].busy()) begin
        void'(send_packet(2, 1, sb.random.below(VAULTS), 0, 0));
      end
      repeat (40) @(posedge clk_link);
    end
    record = sb.build(2, 1, 0, 0, 0);
    record.forced = 1'b1;
    links[2].queue.push_back(record);
    repeat (100) @(posedge clk_link);
    check_register(REG_STATUS, 32'h0000_0004, 32'h10F, "STATUS after an rx flit into a full buffer");
    reset_pulse(1'b0, 1'b1, 1'b0, 20_000);
    wait_credits("after the link reset that clears an overflow");
    check_register(REG_STATUS, STATUS_RUNNING, 32'h1FF, "STATUS after the link reset");
    register_write(limit_address(2), 32'(TAG_LIMIT_RESET));
    for (int index = 0; index < 8; index++) begin
      void'(send_packet(2, 1 + index % MAX_FLITS, sb.random.below(VAULTS), 0, 0));
    end
    drain(10000, 1'b1);
  endtask

  task automatic test_map_limits();
    int values[$];
    int released;
    watchdog_ps = 80_000_000;
    configure_vaults(READY_ALWAYS, 100, 4, 16, LENGTH_SAME, 0);
    configure_links(16, 1, 0, 1, MAX_FLITS);
    power_on();

    step("vault map written during traffic");
    sources(1'b1);
    values = '{3, 20, 0, 28, 31, 29, 12, 7};
    foreach (values[index]) begin
      repeat (500) @(posedge clk_core);
      register_write(REG_VAULT_MAP, 32'(values[index]));
      if (values[index] <= 28) begin
        check_register(REG_VAULT_MAP, 32'(values[index]), 32'h1F, "VAULT_MAP during traffic");
      end
    end
    repeat (500) @(posedge clk_core);
    drain(20000, 1'b1);

    step("each link stops at its own limit");
    program_registers(int'(VAULT_SHIFT_RESET), 3, 5, 7, 9);
    hold_responses(1'b1);
    for (int link = 0; link < LINKS; link++) begin
      for (int count = 0; count < 12; count++) begin
        void'(send_packet(link, 1 + count % MAX_FLITS, sb.random.below(VAULTS), 0, 0));
      end
    end
    repeat (1500) @(posedge clk_core);
    for (int link = 0; link < LINKS; link++) begin
      if (sb.outstanding[link] != 3 + 2 * link) begin
        fail($sformatf("link %0d: %0d requests outstanding under a tag limit of %0d", link, sb.outstanding[link],
                       3 + 2 * link));
      end
    end
    hold_responses(1'b0);
    drain(20000, 1'b1);
    program_registers(int'(VAULT_SHIFT_RESET), 32, 32, 32, 32);

    step("limit lowered below the count of outstanding requests");
    hold_responses(1'b1);
    for (int count = 0; count < 20; count++) begin
      void'(send_packet(0, 1 + count % MAX_FLITS, sb.random.below(VAULTS), 0, 0));
    end
    wait_outstanding(0, 20, 3000);
    if (sb.outstanding[0] != 20) begin
      fail($sformatf("link 0: %0d of 20 requests reached the vaults", sb.outstanding[0]));
    end
    register_write(limit_address(0), 32'd4);
    sb.limit_cap[0] = sb.outstanding[0] + sb.answered_unread[0];
    sb.cap_tracking[0] = 1'b1;
    for (int count = 0; count < 10; count++) begin
      void'(send_packet(0, 1 + count % MAX_FLITS, sb.random.below(VAULTS), 0, 0));
    end
    repeat (1000) @(posedge clk_core);
    if (sb.outstanding[0] != 20) begin
      fail($sformatf("link 0: %0d requests outstanding after the limit fell to 4, expected the 20 held", sb.outstanding[0]));
    end
    released = 0;
    while (released < 20) begin
      for (int vault = 0; vault < VAULTS && released < 20; vault++) begin
        if (vaults[vault].pending.size() != 0 && vaults[vault].release_budget == 0) begin
          vaults[vault].release_budget = 1;
          released++;
          repeat (40) @(posedge clk_core);
        end
      end
      @(posedge clk_core);
    end
    repeat (1000) @(posedge clk_core);
    if (sb.outstanding[0] != 4) begin
      fail($sformatf("link 0: %0d new requests outstanding under the lowered limit of 4", sb.outstanding[0]));
    end
    hold_responses(1'b0);
    drain(20000, 1'b1);
    sb.cap_tracking[0] = 1'b0;
    register_write(limit_address(0), 32'd32);

    step("limit 0 stops the link, and raising it lets the waiting packets go in order");
    sources(1'b1);
    repeat (300) @(posedge clk_core);
    register_write(limit_address(1), 32'd0);
    repeat (3000) @(posedge clk_core);
    if (links[1].credits == CREDITS) begin
      fail("link 1 under a tag limit of 0 still holds all its credits");
    end
    register_write(limit_address(1), 32'd6);
    repeat (1500) @(posedge clk_core);
    drain(20000, 1'b1);
    register_write(limit_address(1), 32'd32);

    step("values above 32 are taken as 32");
    register_write(limit_address(2), 32'd63);
    hold_responses(1'b1);
    for (int count = 0; count < 40; count++) begin
      void'(send_packet(2, 1 + count % 2, sb.random.below(VAULTS), 0, 0));
    end
    repeat (2000) @(posedge clk_core);
    if (sb.outstanding[2] != 32) begin
      fail($sformatf("link 2: %0d requests outstanding under a tag limit of 63, expected 32", sb.outstanding[2]));
    end
    hold_responses(1'b0);
    drain(20000, 1'b1);
    register_write(limit_address(2), 32'd32);

    step("limit lowered during traffic with long vault latencies");
    configure_vaults(READY_ALWAYS, 100, 60, 100, LENGTH_SAME, 0);
    sources(1'b1);
    repeat (2000) @(posedge clk_core);
    register_write(limit_address(3), 32'd8);
    repeat (400) @(posedge clk_core);
    sb.limit_cap[3] = (sb.outstanding[3] + sb.answered_unread[3] > 8) ? sb.outstanding[3] + sb.answered_unread[3] : 8;
    sb.cap_tracking[3] = 1'b1;
    repeat (3000) @(posedge clk_core);
    if (sb.limit_cap[3] != 8) begin
      fail($sformatf("link 3: outstanding requests did not fall to the lowered limit of 8 (bound %0d)",
                     sb.limit_cap[3]));
    end
    sb.cap_tracking[3] = 1'b0;
    register_write(limit_address(3), 32'd32);
    repeat (500) @(posedge clk_core);
    drain(20000, 1'b1);
  endtask

  localparam int HELD_VAULT = 5;
  localparam int RHYTHM_OFFSET[LINKS] = '{0, 4, 3, 1};

  task automatic test_backpressure();
    int offset;
    int depths[LINKS] = '{1, 2, 4, 3};
    int drains[LINKS] = '{3, 6, 1, 2};
    int grants[LINKS] = '{100, 60, 50, 100};
    int idles[LINKS] = '{0, 20, 0, 40};
    watchdog_ps = 80_000_000;
    configure_vaults(READY_RANDOM, 50, 1, 80, LENGTH_RANDOM, 3);
    for (int vault = 0; vault < VAULTS; vault++) begin
      vaults[vault].ready_percent = 30 + 4 * vault;
      if (vault % 4 == 0) begin
        vaults[vault].ready_mode = READY_BURSTS;
        vaults[vault].burst_low_min = 100;
        vaults[vault].burst_low_max = 400;
        vaults[vault].burst_high_min = 50;
        vaults[vault].burst_high_max = 300;
      end
    end
    configure_links(8, 1, 0, 1, MAX_FLITS);
    for (int link = 0; link < LINKS; link++) begin
      links[link].depth = depths[link];
      links[link].drain_period = drains[link];
      links[link].grant_percent = grants[link];
      links[link].idle_percent = idles[link];
    end
    power_on();
    sources(1'b1);
    repeat (12000) @(posedge clk_core);

    step("long ready-low periods on every vault and one credit per link");
    for (int vault = 0; vault < VAULTS; vault++) begin
      vaults[vault].ready_mode = READY_BURSTS;
      vaults[vault].burst_low_min = 300;
      vaults[vault].burst_low_max = 600;
      vaults[vault].burst_high_min = 20;
      vaults[vault].burst_high_max = 100;
    end
    for (int link = 0; link < LINKS; link++) begin
      links[link].depth = 1;
      links[link].drain_period = 8;
    end
    repeat (8000) @(posedge clk_core);
    for (int vault = 0; vault < VAULTS; vault++) begin
      vaults[vault].ready_mode = READY_RANDOM;
    end
    drain(60000, 1'b1);

    // the held packets stay in the buffer while the packets of the other vaults fill it around them and leave
    step("one vault holds 80 packets while the others fill the buffer and empty it again");
    configure_vaults(READY_RANDOM, 0, 2, 20, LENGTH_SAME, 0);
    configure_links(16, 1, 0, 1, MAX_FLITS);
    for (int index = 0; index < 20; index++) begin
      for (int link = 0; link < LINKS; link++) begin
        void'(send_packet(link, MAX_FLITS, HELD_VAULT, 0, 0));
      end
    end
    repeat (800) @(posedge clk_core);
    for (int index = 0; index < 12; index++) begin
      for (int link = 0; link < LINKS; link++) begin
        void'(send_packet(link, MAX_FLITS, (HELD_VAULT + 1 + sb.random.below(VAULTS - 1)) % VAULTS, 0, 0));
      end
    end
    repeat (800) @(posedge clk_core);
    for (int vault = 0; vault < VAULTS; vault++) begin
      if (vault != HELD_VAULT) begin
        vaults[vault].ready_percent = 100;
      end
    end
    for (int index = 0; index < 60; index++) begin
      for (int link = 0; link < LINKS; link++) begin
        void'(send_packet(link, 1 + index % MAX_FLITS, (HELD_VAULT + 1 + sb.random.below(VAULTS - 1)) % VAULTS, 0,
                          0));
      end
    end
    repeat (3000) @(posedge clk_core);
    if (!vault_req_valid[HELD_VAULT] || vaults[HELD_VAULT].assembly.size() != 0) begin
      fail($sformatf("vault %0d was to hold its first packet at the port, with req_ready low", HELD_VAULT));
    end
    vaults[HELD_VAULT].ready_percent = 100;
    drain(20000, 1'b1);

    // 38 link cycles are close to 56 core cycles, so each link meets the buffer at the same point of its
    // bank rotation for every packet, and the staggered starts bring the four links to the same point
    step("every link sends 32 packets of 4 flits in a steady rhythm while the vaults hold, for 8 start phases");
    for (int phase = 0; phase < 8; phase++) begin
      configure_vaults(READY_RANDOM, 0, 2, 20, LENGTH_SAME, 0);
      for (int cycle = 0; cycle < 38 * TAGS + 8; cycle++) begin
        @(posedge clk_link);
        for (int link = 0; link < LINKS; link++) begin
          offset = cycle - phase - RHYTHM_OFFSET[link];
          if (offset >= 0 && offset % 38 == 0 && offset / 38 < TAGS) begin
            void'(send_packet(link, MAX_FLITS, (4 * (offset / 38) + link) % VAULTS, 0, 0));
          end
        end
      end
      repeat (300) @(posedge clk_core);
      for (int vault = 0; vault < VAULTS; vault++) begin
        vaults[vault].ready_percent = 100;
      end
      drain(20000, 1'b1);
    end
  endtask

  task automatic test_mixed();
    int kind;
    int link;
    longint hold_ps;
    watchdog_ps = 100_000_000;
    configure_vaults(READY_ALWAYS, 100, 2, 20, LENGTH_SAME, 0);
    configure_links(16, 1, 0, 1, MAX_FLITS);
    power_on();

    for (int episode = 0; episode < 16; episode++) begin
      step($sformatf("episode %0d", episode));

      // random traffic shape
      for (int vault = 0; vault < VAULTS; vault++) begin
        vaults[vault].ready_mode = ready_mode_t'(sb.random.below(3));
        vaults[vault].ready_percent = sb.random.range(20, 100);
        vaults[vault].burst_low_min = 20;
        vaults[vault].burst_low_max = sb.random.range(20, 300);
        vaults[vault].burst_high_min = 10;
        vaults[vault].burst_high_max = sb.random.range(10, 200);
        vaults[vault].latency_min = sb.random.range(0, 10);
        vaults[vault].latency_max = vaults[vault].latency_min + sb.random.range(0, 80);
        vaults[vault].length_mode = sb.random.chance(50) ? LENGTH_SAME : LENGTH_RANDOM;
        vaults[vault].gap_max = sb.random.below(3);
        vaults[vault].out_of_order = sb.random.chance(70);
      end
      for (link = 0; link < LINKS; link++) begin
        links[link].depth = sb.random.range(1, 31);
        links[link].drain_period = sb.random.range(1, 4);
        links[link].grant_percent = sb.random.range(30, 100);
        links[link].idle_percent = sb.random.below(50);
        links[link].source_min_length = sb.random.range(1, MAX_FLITS);
        links[link].source_max_length = sb.random.range(links[link].source_min_length, MAX_FLITS);
        links[link].source_vault = sb.random.chance(20) ? sb.random.below(VAULTS) : -1;
      end
      sources(1'b1);
      repeat (sb.random.range(300, 1200)) @(posedge clk_core);

      // register changes during traffic
      if (sb.random.chance(50)) begin
        register_write(REG_VAULT_MAP, 32'(sb.random.below(32)));
      end
      if (sb.random.chance(40)) begin
        register_write(limit_address(sb.random.below(LINKS)), 32'(sb.random.range(1, 40)));
      end
      repeat (sb.random.range(100, 600)) @(posedge clk_core);

      // a reset of a random kind
      kind = sb.random.below(6);
      if (kind < 4) begin
        assert_resets(kind == 0 || kind == 3, kind == 1 || kind == 3, kind == 2 || kind == 3);
        if (kind == 1 || kind == 3) begin
          sources(1'b0);
        end
        hold_ps = (kind >= 2) ? 60_000 : 20_000;
        wait_until_ps(now_ps() + hold_ps + longint'(sb.random.below(5000)));
        release_resets(kind == 0 || kind == 3, kind == 1 || kind == 3, kind == 2 || kind == 3);
        if (kind == 1 || kind == 3) begin
          wait_credits("after a reset in mixed traffic");
          sources(1'b1);
        end
      end
      repeat (sb.random.range(200, 800)) @(posedge clk_core);
      drain(60000, 1'b1);
    end
  endtask

  task automatic test_scan();
    watchdog_ps = 200_000_000;
    configure_vaults(READY_RANDOM, 80, 2, 12, LENGTH_RANDOM, 1);
    configure_links(16, 1, 10, 1, MAX_FLITS);
    power_on();

    step("test_mode 1 with scan_en 0: every domain runs on clk_shift");
    check_reset_values("in test mode");
    check_register(REG_STATUS, STATUS_RUNNING, 32'hFFFF_FFFF, "STATUS in test mode");
    program_registers(9, 6, 12, 20, 63);
    check_register(REG_VAULT_MAP, 32'd9, 32'hFFFF_FFFF, "VAULT_MAP in test mode");
    check_register(limit_address(0), 32'd6, 32'hFFFF_FFFF, "TAG_LIMIT 0 in test mode");
    check_register(limit_address(3), 32'd63, 32'hFFFF_FFFF, "TAG_LIMIT 3 in test mode");
    void'(send_packet(1, 3, sb.random.below(VAULTS), 0, 32'h2));
    sb.expected_parity_errors++;
    sources(1'b1);
    repeat (1500) @(posedge clk_core);
    drain(20000, 1'b1);
    if (sb.answered_count < 100) begin
      fail($sformatf("only %0d responses in test mode", sb.answered_count));
    end

    // with every domain on clk_shift a reset of 20 ns lasts 4 cycles, shorter than the ingress needs to finish a
    // packet that the core has started
    step("link resets of 20 ns in test mode, swept over the end of a packet");
    configure_links(16, 1, 0, MAX_FLITS, MAX_FLITS);
    for (int episode = 0; episode < 12; episode++) begin
      sources(1'b1);
      repeat (60) @(posedge clk_core);
      wait_after_packet_end(episode % LINKS, longint'(episode * 2500));
      assert_resets(1'b0, 1'b1, 1'b0);
      sources(1'b0);
      wait_until_ps(link_fall_ps + 20_000);
      release_resets(1'b0, 1'b1, 1'b0);
      wait_credits("after a link reset in test mode");
      sources(1'b1);
      repeat (100) @(posedge clk_core);
      drain(4000, 1'b1);
    end
  endtask

  // sequence

  initial begin : sequencer
    #(50ps);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    sb = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()));
    for (int link = 0; link < LINKS; link++) begin
      links[link] = new();
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      vaults[vault] = new();
    end
    models_ready = 1'b1;
    $display("test %s, seed %0d, clk_core period %0d ps", test_name, seed, core_period_ps);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_link": test_reset_link();
      "reset_reg": test_reset_reg();
      "reset_all": test_reset_all();
      "errors": test_errors();
      "map_limits": test_map_limits();
      "backpressure": test_backpressure();
      "mixed": test_mixed();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
