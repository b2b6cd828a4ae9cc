module sbs_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sbs_pkg::*;

  `include "sbs_ports.svh"
  `include "scan_map.svh"

  localparam realtime SHIFT_PERIOD = 5ns;
  localparam int EXTRA = 16;
  localparam int SHIFTS = MAX_LENGTH + EXTRA;
  localparam int REPORT_LIMIT = 10;

  int errors = 0;
  int seed = 1;

  bit load_stream [CHAINS][SHIFTS];
  bit unload_stream [CHAINS][SHIFTS];
  logic [TOTAL-1:0] loaded;
  logic [TOTAL-1:0] captured;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT * CHAINS) begin
      $display("ERROR %t: %s", $realtime, message);
    end
  endtask

  // clocks
  initial begin
    clk_shift = 1'b0;
    forever #(SHIFT_PERIOD / 2) clk_shift = ~clk_shift;
  end

  // The functional clocks run as well, so that a root mux that lets one through corrupts the shift.
  initial begin
    clk_core = 1'b0;
    forever #0.339ns clk_core = ~clk_core;
  end

  initial begin
    clk_link = 1'b0;
    forever #0.5ns clk_link = ~clk_link;
  end

  initial begin
    clk_reg = 1'b0;
    forever #5ns clk_reg = ~clk_reg;
  end

  // known values on every other input
  task automatic set_inputs(bit random);
    for (int i = 0; i < LINKS; i++) begin
      link_rx_valid[i] = random ? 1'($urandom) : 1'b0;
      link_rx_data[i] = random ? {4{$urandom}} : '0;
      link_rx_side[i] = random ? 8'($urandom) : '0;
      link_tx_credit[i] = random ? 1'($urandom) : 1'b0;
    end
    for (int j = 0; j < VAULTS; j++) begin
      vault_req_ready[j] = random ? 1'($urandom) : 1'b0;
      vault_rsp_valid[j] = random ? 1'($urandom) : 1'b0;
      vault_rsp_data[j] = random ? {4{$urandom}} : '0;
      vault_rsp_tag[j] = random ? 7'($urandom) : '0;
      vault_rsp_last[j] = random ? 1'($urandom) : 1'b0;
    end
    reg_req = random ? 1'($urandom) : 1'b0;
    reg_write = random ? 1'($urandom) : 1'b0;
    reg_addr = random ? 16'($urandom) : '0;
    reg_wdata = random ? $urandom : '0;
  endtask

  function automatic bit odd(int value);
    return value[0];
  endfunction

  initial begin
    int loose_unknown;
    int listed_unknown;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_reg_n = 1'b1;
    set_inputs(0);
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < SHIFTS; k++) begin
        load_stream[c][k] = 1'($urandom);
        unload_stream[c][k] = 1'($urandom);
      end
    end
    $display("scan: %0d chains, %0d flops, longest %0d, seed %0d", CHAINS, TOTAL, MAX_LENGTH, seed);

    // load
    // Every flop starts unknown, so the first known bit at scan_out marks the length of the chain.
    for (int k = 0; k < SHIFTS; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = load_stream[c][k];
      end
      @(posedge clk_shift);
      @(negedge clk_shift);
      for (int c = 0; c < CHAINS; c++) begin
        if (k < LENGTH[c] - 1) begin
          if (!$isunknown(scan_out[c])) begin
            fail($sformatf("chain %0d: scan_out known after %0d shifts, before the chain's length %0d",
                            c, k + 1, LENGTH[c]));
          end
        end else if (scan_out[c] !== (load_stream[c][k - LENGTH[c] + 1] ^ odd(LENGTH[c]))) begin
          fail($sformatf("chain %0d: scan_out %b after %0d shifts, expected bit %0d of the load (%b)",
                          c, scan_out[c], k + 1, k - LENGTH[c] + 1,
                          load_stream[c][k - LENGTH[c] + 1] ^ odd(LENGTH[c])));
        end
      end
    end

    // loaded flops in list order
    for (int c = 0; c < CHAINS; c++) begin
      automatic int mismatches = 0;
      for (int p = 0; p < LENGTH[c]; p++) begin
        if (probe[OFFSET[c] + p] !== (load_stream[c][SHIFTS - 1 - p] ^ odd(p + 1))) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            fail($sformatf("chain %0d: flop %0d holds %b after the load, expected %b", c, p,
                            probe[OFFSET[c] + p], load_stream[c][SHIFTS - 1 - p] ^ odd(p + 1)));
          end
        end
      end
      if (mismatches > REPORT_LIMIT) begin
        fail($sformatf("chain %0d: %0d flops differ from the list after the load", c, mismatches));
      end
    end

    // capture
    loaded = probe;
    scan_en = 1'b0;
    set_inputs(1);
    // +capture_x leaves one input unknown, the bad input of a case that must fail
    if ($test$plusargs("capture_x")) begin
      link_rx_data[0] = 'x;
    end
    @(posedge clk_shift);
    @(negedge clk_shift);
    captured = probe;
    loose_unknown = 0;
    listed_unknown = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < LENGTH[c]; p++) begin
        if ($isunknown(captured[OFFSET[c] + p])) begin
          if (LOOSE[OFFSET[c] + p]) begin
            loose_unknown++;
          end else begin
            listed_unknown++;
            if (listed_unknown <= REPORT_LIMIT) begin
              fail($sformatf("chain %0d: flop %0d captured an unknown value from known inputs", c, p));
            end
          end
        end
      end
    end
    $display("capture: %0d flops changed, %0d unknown behind memory outputs (of %0d that may be), %0d elsewhere",
             $countones(captured ^ loaded), loose_unknown, $countones(LOOSE), listed_unknown);
    if (listed_unknown > REPORT_LIMIT) begin
      fail($sformatf("%0d flops captured unknown values from known inputs", listed_unknown));
    end

    // unload
    scan_en = 1'b1;
    set_inputs(0);
    for (int k = 0; k < SHIFTS; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        automatic logic expected;
        if (k < LENGTH[c]) begin
          expected = captured[OFFSET[c] + LENGTH[c] - 1 - k] ^ odd(k);
        end else begin
          expected = unload_stream[c][k - LENGTH[c]] ^ odd(LENGTH[c]);
        end
        if (scan_out[c] !== expected) begin
          fail($sformatf("chain %0d: scan_out %b before unload shift %0d, expected %b", c, scan_out[c], k,
                          expected));
        end
        scan_in[c] = unload_stream[c][k];
      end
      @(posedge clk_shift);
      @(negedge clk_shift);
    end

    $display("load, capture and unload: %0d shifts each way, %0d errors", SHIFTS, errors);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
