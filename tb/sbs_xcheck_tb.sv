module sbs_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sbs_pkg::*;

  `include "sbs_ports.svh"

  localparam realtime CORE_PERIOD = 678ps;
  localparam realtime LINK_PERIOD = 1000ps;
  localparam realtime REG_PERIOD = 10ns;
  localparam realtime SHIFT_PERIOD = 5ns;
  localparam realtime CORE_RESET = 20ns;
  localparam realtime LINK_RESET = 20ns;
  localparam realtime REG_RESET = 60ns;
  localparam realtime SETTLE = 300ns;
  localparam int RESET_STATE_CYCLES = 4;
  localparam int REQUEST_CREDITS = 16;
  localparam int REPORT_LIMIT = 20;

  string fault = "none";
  realtime resets_end;
  bit running = 1'b1;
  int errors = 0;
  int unknown_in_reset = 0;
  int unknown_after_reset = 0;
  int credits [LINKS] = '{default: 0};
  logic [SCAN_CHAINS-1:0] scan_out_unknown = '0;
  realtime release_at [3] = '{CORE_RESET, LINK_RESET, REG_RESET};
  bit asserted [3] = '{1'b1, 1'b1, 1'b1};

  // The interface gives scan_out no value in function mode. In a netlist it is the last flop of each chain, and
  // +scan_out_free lists the unknown ones without failing.
  bit scan_out_free = $test$plusargs("scan_out_free");

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %t: %s", $realtime, message);
    end
  endtask

  // An unknown port before every reset has ended breaks the port states during reset, and one after breaks
  // normal operation. Both fail, and they are counted apart.
  task automatic unknown(string port, int index, logic value);
    if ($realtime < resets_end) begin
      unknown_in_reset++;
    end else begin
      unknown_after_reset++;
    end
    fail($sformatf("%s[%0d] is %b %s", port, index, value,
                   $realtime < resets_end ? "during reset" : "after the resets"));
  endtask

  // clocks, with edges that never coincide
  initial begin
    clk_core = 1'b0;
    #101ps;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_link = 1'b0;
    #600ps;
    forever #(LINK_PERIOD / 2) clk_link = ~clk_link;
  end

  initial begin
    clk_reg = 1'b0;
    #2250ps;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  initial begin
    clk_shift = 1'b0;
    #3316ps;
    forever #(SHIFT_PERIOD / 2) clk_shift = ~clk_shift;
  end

  // idle ports
  // Data that goes with a low valid is left unknown, so that no control output can depend on it.
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < LINKS; i++) begin
      link_rx_valid[i] = 1'b0;
      link_rx_data[i] = 'x;
      link_rx_side[i] = 'x;
      link_tx_credit[i] = 1'b0;
    end
    for (int j = 0; j < VAULTS; j++) begin
      vault_req_ready[j] = 1'b1;
      vault_rsp_valid[j] = 1'b0;
      vault_rsp_data[j] = 'x;
      vault_rsp_tag[j] = 'x;
      vault_rsp_last[j] = 'x;
    end
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  end

  // resets
  // +reset_fault=NAME_unasserted leaves that reset high and +reset_fault=NAME_early releases it after 1 ns, where
  // NAME is core, link or reg. These are the bad inputs of the cases that must fail.
  initial begin
    automatic string names [3] = '{"core", "link", "reg"};
    automatic bit known_fault;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("reset_fault=%s", fault));
    known_fault = fault == "none";
    for (int r = 0; r < 3; r++) begin
      if (fault == {names[r], "_unasserted"}) begin
        asserted[r] = 1'b0;
        known_fault = 1'b1;
      end
      if (fault == {names[r], "_early"}) begin
        release_at[r] = 1ns;
        known_fault = 1'b1;
      end
    end
    if (!known_fault) begin
      $fatal(1, "unknown +reset_fault=%s", fault);
    end
    resets_end = REG_RESET;
    rst_core_n = !asserted[0];
    rst_link_n = !asserted[1];
    rst_reg_n = !asserted[2];
    fork
      #(release_at[0]) rst_core_n = 1'b1;
      #(release_at[1]) rst_link_n = 1'b1;
      #(release_at[2]) rst_reg_n = 1'b1;
    join
    for (int r = 0; r < 3; r++) begin
      if (asserted[r]) begin
        $display("rst_%s_n: low from 0 to %t", names[r], release_at[r] * 1ns);
      end else begin
        $display("rst_%s_n: never asserted", names[r]);
      end
    end
  end

  // the reset state of a port, once it has had its cycles to enter it
  function automatic bit in_reset(int reset, realtime period);
    return asserted[reset] && $realtime > RESET_STATE_CYCLES * period && $realtime < release_at[reset];
  endfunction

  task automatic reset_state(string port, int index, logic value);
    if (value !== 1'b0) begin
      fail($sformatf("%s[%0d] is %b in its reset state", port, index, value));
    end
  endtask

  // link ports
  always @(posedge clk_link) begin
    if ($realtime > RESET_STATE_CYCLES * LINK_PERIOD && running) begin
      for (int i = 0; i < LINKS; i++) begin
        if (in_reset(1, LINK_PERIOD)) begin
          reset_state("link_rx_credit", i, link_rx_credit[i]);
          reset_state("link_tx_valid", i, link_tx_valid[i]);
        end
        if ($isunknown(link_rx_credit[i])) unknown("link_rx_credit", i, link_rx_credit[i]);
        if ($isunknown(link_tx_valid[i])) unknown("link_tx_valid", i, link_tx_valid[i]);
        if (link_tx_valid[i] === 1'b1 && $isunknown({link_tx_data[i], link_tx_side[i]})) begin
          fail($sformatf("link %0d: tx_data or tx_side unknown with tx_valid", i));
        end
        if (link_rx_credit[i] === 1'b1) credits[i]++;
      end
    end
  end

  // vault ports and scan outputs
  always @(posedge clk_core) begin
    if ($realtime > RESET_STATE_CYCLES * CORE_PERIOD && running) begin
      for (int j = 0; j < VAULTS; j++) begin
        if (in_reset(0, CORE_PERIOD)) begin
          reset_state("vault_req_valid", j, vault_req_valid[j]);
          reset_state("vault_rsp_ready", j, vault_rsp_ready[j]);
        end
        if ($isunknown(vault_req_valid[j])) unknown("vault_req_valid", j, vault_req_valid[j]);
        if ($isunknown(vault_rsp_ready[j])) unknown("vault_rsp_ready", j, vault_rsp_ready[j]);
        if (vault_req_valid[j] === 1'b1 && $isunknown({vault_req_data[j], vault_req_tag[j], vault_req_last[j]})) begin
          fail($sformatf("vault %0d: request flit unknown with req_valid", j));
        end
      end
    end
    if ($realtime > resets_end && running) begin
      for (int k = 0; k < SCAN_CHAINS; k++) begin
        if ($isunknown(scan_out[k])) begin
          scan_out_unknown[k] = 1'b1;
          if (!scan_out_free) unknown("scan_out", k, scan_out[k]);
        end
      end
    end
  end

  // register port
  always @(posedge clk_reg) begin
    if ($realtime > RESET_STATE_CYCLES * REG_PERIOD && running) begin
      if (in_reset(2, REG_PERIOD)) reset_state("reg_ack", 0, reg_ack);
      if ($isunknown(reg_ack)) unknown("reg_ack", 0, reg_ack);
      if (reg_ack === 1'b1 && reg_write === 1'b0 && $isunknown(reg_rdata)) begin
        fail("reg_rdata unknown with reg_ack after a read");
      end
    end
  end

  function automatic string chain_list(logic [SCAN_CHAINS-1:0] chains);
    string text = "";
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      if (chains[k]) text = {text, $sformatf(" %0d", k)};
    end
    return text == "" ? " none" : text;
  endfunction

  // register reads once every link should be ready
  task automatic read_register(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    fork
      wait (reg_ack === 1'b1);
      #(20 * REG_PERIOD);
    join_any
    disable fork;
    @(negedge clk_reg);
    data = reg_rdata;
    reg_req = 1'b0;
    wait (reg_ack !== 1'b1);
    reg_write = 1'bx;
    reg_addr = 'x;
    $display("read %h: %h", address, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h after the resets, expected %h", address, data, expected));
    end
  endtask

  initial begin
    #(REG_RESET + SETTLE);
    read_register(REG_ID, ID_VALUE);
    read_register(REG_VAULT_MAP, 32'(VAULT_SHIFT_RESET));
    read_register(REG_STATUS, 32'h0000_00F0);
    for (int i = 0; i < LINKS; i++) begin
      read_register(REG_TAG_LIMIT0 + 16'(4 * i), 32'(TAG_LIMIT_RESET));
    end
    read_register(REG_RX_PARITY_ERRORS, '0);
    read_register(REG_RX_LENGTH_ERRORS, '0);
    read_register(REG_RSP_UNEXPECTED, '0);
    read_register(REG_POINTER_PARITY_ERRORS, '0);
    repeat (4) @(posedge clk_reg);

    running = 1'b0;
    for (int i = 0; i < LINKS; i++) begin
      $display("link %0d: %0d request credits", i, credits[i]);
      if (credits[i] != REQUEST_CREDITS) begin
        fail($sformatf("link %0d gave %0d request credits, expected %0d", i, credits[i], REQUEST_CREDITS));
      end
    end
    $display("scan_out unknown after the resets on %0d chains%s:%s", $countones(scan_out_unknown),
             scan_out_free ? " (not checked)" : "", chain_list(scan_out_unknown));
    $display("unknown control outputs: %0d during reset, %0d after the resets; %0d errors",
             unknown_in_reset, unknown_after_reset, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
