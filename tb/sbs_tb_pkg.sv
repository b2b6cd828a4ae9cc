// class members read only from the bench module count as unused in the lint, which also wants one class a file
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
package sbs_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import sbs_pkg::*;

  localparam longint LINK_PERIOD_PS = 1000;
  localparam longint REG_PERIOD_PS = 10000;
  localparam int CREDITS = INGRESS_DEPTH;

  typedef enum int {
    DELIVERY_REQUIRED,
    DELIVERY_OPTIONAL,
    DELIVERY_FORBIDDEN
  } delivery_t;

  typedef enum int {
    CLASS_NORMAL,
    CLASS_BEFORE,
    CLASS_WINDOW
  } reset_class_t;

  typedef enum int {
    RESPONSE_NORMAL,
    RESPONSE_BOGUS,
    RESPONSE_DUPLICATE
  } response_kind_t;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTS
  } ready_mode_t;

  typedef enum int {
    LENGTH_SAME,
    LENGTH_RANDOM,
    LENGTH_FIXED
  } length_mode_t;

  class bench_log;
    static int errors = 0;

    static function void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("%0.3f ns  error: %s", $realtime, message);
      end else if (errors == 41) begin
        $display("further errors are counted but not printed");
      end
    endfunction
  endclass

  function automatic int effective_shift(int shift);
    return (shift > 28) ? 28 : shift;
  endfunction

  function automatic int vault_of(logic [31:0] address, int shift);
    return int'((address >> effective_shift(shift)) & 32'hF);
  endfunction

  function automatic int ceil_div(longint numerator, longint denominator);
    if (numerator <= 0) begin
      return int'(-((-numerator) / denominator));
    end
    return int'((numerator + denominator - 1) / denominator);
  endfunction

  // xorshift, so that a run repeats exactly under any simulator and any +verilator+seed
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] flit();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  class request_record;
    int id;
    int link;
    logic [127:0] flits[$];
    logic [7:0] sides[$];
    int end_index;
    int vault_length;
    bit [VAULTS-1:0] vault_mask;
    bit header_accepted;
    bit complete;
    bit forced;
    longint header_ps;
    longint last_ps;
    longint end_ps;
    delivery_t delivery;
    reset_class_t reset_class;
    bit awaits_response;
    bit delivered;
    int vault;
    int tag;
    longint delivered_ps;
    longint appear_ps[$];
    int response_length;
    logic [127:0] response[$];
    longint move_ps[$];
    longint tx_ps[$];
    int response_moved;
    bit response_final;
    bit answered;
    bit errored;
    bit unread_counted;
    bit during_core_reset;
    bit orphan;
    int tx_index;
    int answer_number;

    function new(int id_value, int link_value);
      id = id_value;
      link = link_value;
      end_index = 0;
      vault_length = 0;
      vault_mask = '0;
      header_accepted = 1'b0;
      complete = 1'b0;
      forced = 1'b0;
      header_ps = 0;
      last_ps = 0;
      end_ps = 0;
      delivery = DELIVERY_REQUIRED;
      reset_class = CLASS_NORMAL;
      awaits_response = 1'b0;
      delivered = 1'b0;
      vault = -1;
      tag = -1;
      delivered_ps = 0;
      response_length = 0;
      response_moved = 0;
      response_final = 1'b0;
      answered = 1'b0;
      errored = 1'b0;
      unread_counted = 1'b0;
      during_core_reset = 1'b0;
      orphan = 1'b0;
      tx_index = 0;
      answer_number = 0;
    endfunction

    function logic [31:0] address();
      return flits[0][ADDRESS_LSB +: ADDRESS_BITS];
    endfunction

    function int final_index();
      return (response_length > MAX_FLITS) ? MAX_FLITS - 1 : response_length - 1;
    endfunction

    function bit truncated();
      return response_length > MAX_FLITS;
    endfunction
  endclass

  class vault_response;
    request_record record;
    response_kind_t kind;
    int tag;
    logic [127:0] flits[$];
    bit lasts[$];
    longint due_cycle;
    int moved;

    function new(request_record owner, response_kind_t kind_value, int tag_value);
      record = owner;
      kind = kind_value;
      tag = tag_value;
      due_cycle = 0;
      moved = 0;
    endfunction
  endclass

  class link_state;
    int credits;
    int credits_received;
    int flits_sent;
    bit bound_check;
    request_record queue[$];
    request_record flight;
    int flight_index;
    bit flight_valid;
    request_record current;
    int next_index;
    int hold_index;
    bit source_on;
    int idle_percent;
    int source_min_length;
    int source_max_length;
    int source_vault;
    longint start_cycle;
    int depth;
    int capacity;
    int occupancy;
    int outstanding;
    int drain_period;
    int drain_count;
    int grant_percent;
    bit grant_hold;
    bit grant_on_release;
    longint tx_flits;
    longint last_tx_ps;
    longint starved_cycles;

    function new();
      credits = 0;
      credits_received = 0;
      flits_sent = 0;
      bound_check = 1'b1;
      flight = null;
      flight_index = 0;
      flight_valid = 1'b0;
      current = null;
      next_index = 0;
      hold_index = -1;
      source_on = 1'b0;
      idle_percent = 0;
      source_min_length = 1;
      source_max_length = 4;
      source_vault = -1;
      start_cycle = 0;
      depth = 16;
      capacity = 16;
      occupancy = 0;
      outstanding = 0;
      drain_period = 1;
      drain_count = 0;
      grant_percent = 100;
      grant_hold = 1'b0;
      grant_on_release = 1'b1;
      tx_flits = 0;
      last_tx_ps = 0;
      starved_cycles = 0;
    endfunction

    function void reset_request_side();
      credits = 0;
      credits_received = 0;
      flits_sent = 0;
      bound_check = 1'b1;
      flight = null;
      flight_valid = 1'b0;
      current = null;
      next_index = 0;
      queue.delete();
    endfunction

    function void reset_response_side();
      capacity = depth;
      occupancy = 0;
      outstanding = 0;
      drain_count = 0;
    endfunction

    function bit busy();
      return flight_valid || current != null || queue.size() != 0;
    endfunction
  endclass

  class vault_state;
    ready_mode_t ready_mode;
    int ready_percent;
    int burst_low_min;
    int burst_low_max;
    int burst_high_min;
    int burst_high_max;
    int burst_left;
    bit burst_ready;
    int latency_min;
    int latency_max;
    length_mode_t length_mode;
    int fixed_length;
    bit out_of_order;
    int gap_min;
    int gap_max;
    int release_budget;
    bit offered;
    logic [127:0] offered_data;
    logic [PORT_TAG_BITS-1:0] offered_tag;
    bit offered_last;
    logic [127:0] assembly[$];
    longint assembly_appear[$];
    int assembly_tag;
    longint appear_ps;
    vault_response pending[$];
    vault_response inject[$];
    vault_response current;
    int current_index;
    int gap_left;
    bit driving;
    vault_response release_inject;
    bit omit_last;
    int duplicate_flits;
    bit expect_ready;

    function new();
      ready_mode = READY_ALWAYS;
      ready_percent = 100;
      burst_low_min = 50;
      burst_low_max = 200;
      burst_high_min = 20;
      burst_high_max = 200;
      burst_left = 0;
      burst_ready = 1'b1;
      latency_min = 2;
      latency_max = 8;
      length_mode = LENGTH_SAME;
      fixed_length = 1;
      out_of_order = 1'b1;
      gap_min = 0;
      gap_max = 0;
      release_budget = -1;
      offered = 1'b0;
      offered_data = '0;
      offered_tag = '0;
      offered_last = 1'b0;
      assembly_tag = 0;
      appear_ps = 0;
      current = null;
      current_index = 0;
      gap_left = 0;
      driving = 1'b0;
      release_inject = null;
      omit_last = 1'b0;
      duplicate_flits = 0;
      expect_ready = 1'b0;
    endfunction

    function void reset();
      offered = 1'b0;
      assembly.delete();
      assembly_appear.delete();
      pending.delete();
      inject.delete();
      current = null;
      current_index = 0;
      gap_left = 0;
      driving = 1'b0;
      burst_left = 0;
      burst_ready = 1'b1;
    endfunction

    function bit busy();
      return assembly.size() != 0 || pending.size() != 0 || inject.size() != 0 || current != null
             || release_inject != null;
    endfunction
  endclass

  class scoreboard;
    random_source random;
    int next_id;
    request_record by_key[int];
    request_record undelivered[LINKS][$];
    request_record awaiting[LINKS][$];
    request_record tx_current[LINKS];
    bit tag_busy[LINKS][TAGS];
    int outstanding[LINKS];
    int answered_unread[LINKS];
    int limit_floor[LINKS];
    int limit_cap[LINKS];
    bit cap_tracking[LINKS];
    bit frozen[LINKS];
    int frozen_after_id[LINKS];
    int max_outstanding[LINKS];
    int shifts[$];
    bit burst_allowed[LINKS];
    bit burst_started[LINKS];
    int skipped[LINKS];
    bit window_active;
    longint window_end_ps;
    int expected_parity_errors;
    int expected_length_errors;
    int expected_unexpected;
    longint delivered_count;
    longint answered_count;
    longint errored_count;
    longint skipped_count;
    longint completion_count;
    longint orphan_delivered;
    longint during_reset_delivered;
    longint last_end_ps[LINKS];
    longint ends_seen[LINKS];
    longint responses_seen[LINKS];
    longint errored_seen[LINKS];
    int last_accepted_id[LINKS];
    int answers_given[LINKS];

    function new(bit [63:0] seed);
      random = new(seed);
      next_id = 1;
      window_active = 1'b0;
      window_end_ps = 0;
      expected_parity_errors = 0;
      expected_length_errors = 0;
      expected_unexpected = 0;
      delivered_count = 0;
      answered_count = 0;
      errored_count = 0;
      skipped_count = 0;
      completion_count = 0;
      orphan_delivered = 0;
      during_reset_delivered = 0;
      shifts.push_back(int'(VAULT_SHIFT_RESET));
      for (int link = 0; link < LINKS; link++) begin
        tx_current[link] = null;
        outstanding[link] = 0;
        answered_unread[link] = 0;
        limit_floor[link] = TAGS;
        limit_cap[link] = TAGS;
        cap_tracking[link] = 1'b0;
        frozen[link] = 1'b0;
        frozen_after_id[link] = 0;
        max_outstanding[link] = 0;
        burst_allowed[link] = 1'b0;
        burst_started[link] = 1'b0;
        skipped[link] = 0;
        last_end_ps[link] = 0;
        ends_seen[link] = 0;
        responses_seen[link] = 0;
        errored_seen[link] = 0;
        last_accepted_id[link] = 0;
        answers_given[link] = 0;
        for (int tag = 0; tag < TAGS; tag++) begin
          tag_busy[link][tag] = 1'b0;
        end
      end
    endfunction

    function bit [VAULTS-1:0] mask_for(logic [31:0] address);
      bit [VAULTS-1:0] mask;
      mask = '0;
      foreach (shifts[index]) begin
        mask[vault_of(address, shifts[index])] = 1'b1;
      end
      return mask;
    endfunction

    function int current_shift();
      return shifts[shifts.size() - 1];
    endfunction

    // packet building

    function request_record build(int link, int length, int vault, int tail = 0, int bad_parity = 0);
      request_record record;
      logic [31:0] address;
      logic [127:0] flit;
      logic [7:0] side;
      int total;
      int shift;
      record = new(next_id, link);
      next_id++;
      shift = effective_shift(current_shift());
      address = random.next();
      address = (address & ~(32'hF << shift)) | (32'(vault) << shift);
      total = length + tail;
      for (int index = 0; index < total; index++) begin
        if (index == 0) begin
          flit = {32'(record.id), random.next(), address, random.next()};
        end else begin
          flit = random.flit();
          flit[127:96] = 32'(record.id);
          flit[95:88] = 8'(index);
        end
        side = '0;
        side[7:2] = 6'(random.next());
        side[SIDE_LAST] = (index == total - 1);
        side[SIDE_PARITY] = ^flit;
        if (bad_parity[index]) begin
          side[SIDE_PARITY] = ~side[SIDE_PARITY];
        end
        record.flits.push_back(flit);
        record.sides.push_back(side);
      end
      record.end_index = total - 1;
      record.vault_length = (tail > 0) ? MAX_FLITS : length;
      return record;
    endfunction

    // link port

    function void link_flit(request_record record, int index, longint time_ps);
      if (index == 0) begin
        accept_header(record, time_ps);
      end
      if (index == record.vault_length - 1) begin
        record.last_ps = time_ps;
      end
      if (index == record.end_index) begin
        record.complete = 1'b1;
        record.end_ps = time_ps;
        last_end_ps[record.link] = time_ps;
        ends_seen[record.link]++;
      end
    endfunction

    function void accept_header(request_record record, longint time_ps);
      record.header_accepted = 1'b1;
      record.header_ps = time_ps;
      last_accepted_id[record.link] = record.id;
      record.vault_mask = mask_for(record.address());
      record.delivery = DELIVERY_REQUIRED;
      record.reset_class = CLASS_NORMAL;
      if (window_active && time_ps <= window_end_ps) begin
        record.reset_class = CLASS_WINDOW;
        record.delivery = DELIVERY_OPTIONAL;
      end
      if (record.forced) begin
        record.delivery = DELIVERY_FORBIDDEN;
        return;
      end
      by_key[record.id] = record;
      undelivered[record.link].push_back(record);
      awaiting[record.link].push_back(record);
      record.awaits_response = 1'b1;
    endfunction

    // vault request port

    function request_record vault_packet(int vault, logic [127:0] flits[$], int port_tag, longint time_ps);
      request_record record;
      int key;
      int link;
      int tag;
      int position;
      key = int'(flits[0][127:96]);
      link = port_tag >> TAG_BITS;
      tag = port_tag & (TAGS - 1);
      if (!by_key.exists(key)) begin
        bench_log::fail($sformatf("vault %0d: packet with header %h was never accepted at a link", vault, flits[0]));
        return null;
      end
      record = by_key[key];
      for (int index = 1; index < record.flits.size(); index++) begin
        if (flits[0] === record.flits[index]) begin
          bench_log::fail($sformatf("vault %0d: a packet without its header, starting with flit %0d of packet %0d of link %0d",
                                    vault, index, record.id, record.link));
        end
      end
      if (record.delivered) begin
        bench_log::fail($sformatf("vault %0d: packet %0d of link %0d delivered again (first to vault %0d)", vault,
                                  record.id, record.link, record.vault));
        return null;
      end
      if (link != record.link) begin
        bench_log::fail($sformatf("vault %0d: packet %0d from link %0d carries tag %h naming link %0d", vault,
                                  record.id, record.link, port_tag, link));
      end
      if (record.delivery == DELIVERY_FORBIDDEN) begin
        bench_log::fail($sformatf("vault %0d: packet %0d of link %0d arrived although it was flushed, dropped or answered",
                                  vault, record.id, record.link));
      end
      if (frozen[record.link] && record.id > frozen_after_id[record.link]) begin
        bench_log::fail($sformatf("vault %0d: packet %0d of link %0d left while its tag limit was 0", vault,
                                  record.id, record.link));
      end
      if (!record.vault_mask[vault]) begin
        bench_log::fail($sformatf("vault %0d: packet %0d of link %0d (address %h) belongs to vault mask %h", vault,
                                  record.id, record.link, record.address(), record.vault_mask));
      end
      if (flits.size() != record.vault_length) begin
        bench_log::fail($sformatf("vault %0d: packet %0d of link %0d has %0d flits, expected %0d", vault, record.id,
                                  record.link, flits.size(), record.vault_length));
      end
      foreach (flits[index]) begin
        if (index < record.vault_length && flits[index] !== record.flits[index]) begin
          bench_log::fail($sformatf("vault %0d: packet %0d of link %0d flit %0d is %h, sent %h", vault, record.id,
                                    record.link, index, flits[index], record.flits[index]));
        end
      end

      // tags at the vault
      if (tag_busy[record.link][tag]) begin
        bench_log::fail($sformatf("vault %0d: tag %h reused while the vault still owes its response", vault, port_tag));
      end
      tag_busy[record.link][tag] = 1'b1;
      outstanding[record.link]++;
      if (outstanding[record.link] > max_outstanding[record.link]) begin
        max_outstanding[record.link] = outstanding[record.link];
      end
      if (outstanding[record.link] > limit_cap[record.link]) begin
        bench_log::fail($sformatf("link %0d: %0d requests outstanding at the vaults, more than the tag limit allows (%0d)",
                                  record.link, outstanding[record.link], limit_cap[record.link]));
      end

      // order per link and vault
      position = -1;
      for (int index = 0; index < undelivered[record.link].size(); index++) begin
        if (undelivered[record.link][index] == record) begin
          position = index;
          break;
        end
      end
      for (int index = 0; index < position; index++) begin
        request_record older;
        older = undelivered[record.link][index];
        if (older.vault_mask[vault]) begin
          if (older.delivery == DELIVERY_REQUIRED && older.vault_mask == (1 << vault)) begin
            bench_log::fail($sformatf("vault %0d: packet %0d of link %0d overtook packet %0d of the same link", vault,
                                      record.id, record.link, older.id));
          end
          older.vault_mask[vault] = 1'b0;
          if (older.vault_mask == 0 && older.delivery == DELIVERY_REQUIRED) begin
            bench_log::fail($sformatf("link %0d: packet %0d can no longer reach a vault in order", record.link,
                                      older.id));
          end
        end
      end
      if (position >= 0) begin
        undelivered[record.link].delete(position);
      end
      if (record.orphan) begin
        orphan_delivered++;
      end
      if (record.during_core_reset) begin
        during_reset_delivered++;
      end
      record.delivered = 1'b1;
      record.vault = vault;
      record.tag = port_tag;
      record.delivered_ps = time_ps;
      delivered_count++;
      return record;
    endfunction

    // vault response port

    function void vault_move(vault_response response, int index, longint time_ps);
      request_record record;
      int link;
      response.moved++;
      if (response.kind != RESPONSE_NORMAL) begin
        expected_unexpected++;
        return;
      end
      record = response.record;
      if (index >= MAX_FLITS) begin
        expected_unexpected++;
        return;
      end
      record.move_ps.push_back(time_ps);
      record.response_moved = index + 1;
      if (index == record.final_index()) begin
        record.response_final = 1'b1;
        link = record.tag >> TAG_BITS;
        tag_busy[link][record.tag & (TAGS - 1)] = 1'b0;
        if (outstanding[link] > 0) begin
          outstanding[link]--;
        end
        if (!record.answered && (record.awaits_response || tx_current[record.link] == record)) begin
          answered_unread[link]++;
          record.unread_counted = 1'b1;
        end
        if (cap_tracking[link]) begin
          int upper;
          upper = outstanding[link] + answered_unread[link];
          if (upper < limit_cap[link]) begin
            limit_cap[link] = (upper > limit_floor[link]) ? upper : limit_floor[link];
          end
        end
      end
    endfunction

    // link response port

    function request_record pop_awaiting(int link);
      request_record record;
      record = awaiting[link].pop_front();
      record.awaits_response = 1'b0;
      return record;
    endfunction

    function void tx_flit(int link, logic [127:0] data, logic [7:0] side, longint time_ps);
      request_record record;
      bit last;
      bit error;
      last = side[SIDE_LAST];
      error = side[SIDE_ERROR];
      if (side[7:3] != 0) begin
        bench_log::fail($sformatf("link %0d: tx_side %b has unused bits set", link, side));
      end
      if ((^data) != side[SIDE_PARITY]) begin
        bench_log::fail($sformatf("link %0d: tx parity bit %b wrong for data %h", link, side[SIDE_PARITY], data));
      end
      if (last) begin
        responses_seen[link]++;
        errored_seen[link] += error;
      end
      record = tx_current[link];

      // inside a response
      if (record != null) begin
        if (error && !(record.truncated() && record.tx_index == MAX_FLITS - 1)) begin
          if (!burst_allowed[link]) begin
            bench_log::fail($sformatf("link %0d: errored flit inside the response to packet %0d without a core reset",
                                      link, record.id));
          end
          if (!last || data != 0) begin
            bench_log::fail($sformatf("link %0d: flit completing packet %0d after a core reset must have last set and data 0",
                                      link, record.id));
          end
          record.answered = 1'b1;
          record.errored = 1'b1;
          tx_current[link] = null;
          burst_started[link] = 1'b1;
          completion_count++;
          answered_done(link, record);
          return;
        end
        response_flit(link, record, data, last, error, time_ps);
        return;
      end

      // errored response made by the block
      if (error) begin
        if (!burst_allowed[link]) begin
          bench_log::fail($sformatf("link %0d: errored response without a core reset (data %h)", link, data));
        end
        if (awaiting[link].size() == 0) begin
          bench_log::fail($sformatf("link %0d: errored response with no request waiting for one", link));
          return;
        end
        record = pop_awaiting(link);
        if (record.reset_class == CLASS_NORMAL) begin
          bench_log::fail($sformatf("link %0d: errored response for packet %0d, accepted after the flush", link,
                                    record.id));
        end else if (record.reset_class == CLASS_WINDOW && record.delivered) begin
          bench_log::fail($sformatf("link %0d: errored response for packet %0d, which reached vault %0d after the reset",
                                    link, record.id, record.vault));
        end
        if (!last || data != 0) begin
          bench_log::fail($sformatf("link %0d: errored response for packet %0d must be one flit with last set and data 0",
                                    link, record.id));
        end
        if (!record.delivered && record.delivery != DELIVERY_FORBIDDEN) begin
          record.delivery = DELIVERY_FORBIDDEN;
        end
        record.answered = 1'b1;
        record.errored = 1'b1;
        burst_started[link] = 1'b1;
        errored_count++;
        answered_done(link, record);
        return;
      end

      // response from a vault
      forever begin
        if (awaiting[link].size() == 0) begin
          bench_log::fail($sformatf("link %0d: response flit %h with no request waiting for one", link, data));
          return;
        end
        record = awaiting[link][0];
        if (record.delivered) begin
          break;
        end
        if (burst_allowed[link] && record.reset_class == CLASS_WINDOW) begin
          skip(link, record);
          continue;
        end
        bench_log::fail($sformatf("link %0d: response flit %h arrived before packet %0d reached a vault", link, data,
                                  record.id));
        void'(pop_awaiting(link));
        return;
      end
      if (burst_allowed[link] && record.reset_class == CLASS_BEFORE && burst_started[link]) begin
        bench_log::fail($sformatf("link %0d: vault response for packet %0d after the errored responses of a core reset",
                                  link, record.id));
      end
      if (record.reset_class != CLASS_BEFORE) begin
        burst_allowed[link] = 1'b0;
      end
      record = pop_awaiting(link);
      tx_current[link] = record;
      record.tx_index = 0;
      response_flit(link, record, data, last, error, time_ps);
    endfunction

    function void skip(int link, request_record record);
      void'(pop_awaiting(link));
      skipped[link]++;
      skipped_count++;
      record.delivery = DELIVERY_FORBIDDEN;
      bench_log::fail($sformatf("link %0d: packet %0d was lost at the flush of a core reset without an errored response",
                                link, record.id));
    endfunction

    function void response_flit(int link, request_record record, logic [127:0] data, bit last, bit error,
                                longint time_ps);
      int index;
      bit expected_last;
      bit expected_error;
      index = record.tx_index;
      if (index >= record.response_moved) begin
        bench_log::fail($sformatf("link %0d: response flit %0d of packet %0d sent before vault %0d returned it", link,
                                  index, record.id, record.vault));
      end else if (data !== record.response[index]) begin
        bench_log::fail($sformatf("link %0d: response flit %0d of packet %0d is %h, vault %0d returned %h", link, index,
                                  record.id, data, record.vault, record.response[index]));
      end
      expected_last = (index == record.final_index());
      expected_error = record.truncated() && index == MAX_FLITS - 1;
      if (last != expected_last) begin
        bench_log::fail($sformatf("link %0d: response flit %0d of packet %0d has last %b, expected %b", link, index,
                                  record.id, last, expected_last));
      end
      if (error != expected_error) begin
        bench_log::fail($sformatf("link %0d: response flit %0d of packet %0d has error %b, expected %b", link, index,
                                  record.id, error, expected_error));
      end
      record.tx_ps.push_back(time_ps - LINK_PERIOD_PS);
      record.tx_index++;
      if (last || index >= record.final_index()) begin
        record.answered = 1'b1;
        tx_current[link] = null;
        answered_count++;
        answered_done(link, record);
      end
    endfunction

    function void answered_done(int link, request_record record);
      answers_given[link]++;
      record.answer_number = answers_given[link];
      if (record.unread_counted && answered_unread[link] > 0) begin
        answered_unread[link]--;
      end
      record.unread_counted = 1'b0;
    endfunction

    // resets

    function void core_reset(longint time_ps, longint window_ps);
      for (int link = 0; link < LINKS; link++) begin
        burst_allowed[link] = 1'b1;
        burst_started[link] = 1'b0;
        skipped[link] = 0;
        for (int index = 0; index < awaiting[link].size(); index++) begin
          request_record record;
          record = awaiting[link][index];
          record.reset_class = (record.complete && record.end_ps < time_ps) ? CLASS_BEFORE : CLASS_WINDOW;
        end
        if (tx_current[link] != null) begin
          tx_current[link].reset_class = CLASS_BEFORE;
        end
        for (int index = 0; index < undelivered[link].size(); index++) begin
          request_record record;
          record = undelivered[link][index];
          if (record.delivery != DELIVERY_FORBIDDEN) begin
            record.delivery = (record.complete && record.end_ps < time_ps) ? DELIVERY_FORBIDDEN : DELIVERY_OPTIONAL;
          end
        end
        for (int tag = 0; tag < TAGS; tag++) begin
          tag_busy[link][tag] = 1'b0;
        end
        outstanding[link] = 0;
        answered_unread[link] = 0;
      end
      window_active = 1'b1;
      window_end_ps = time_ps + window_ps;
    endfunction

    function void link_reset();
      for (int link = 0; link < LINKS; link++) begin
        while (awaiting[link].size() != 0) begin
          void'(pop_awaiting(link));
        end
        tx_current[link] = null;
        burst_allowed[link] = 1'b0;
        burst_started[link] = 1'b0;
        answered_unread[link] = 0;
        for (int index = 0; index < undelivered[link].size(); index++) begin
          request_record record;
          record = undelivered[link][index];
          if (!record.complete) begin
            record.delivery = DELIVERY_FORBIDDEN;
          end else if (record.delivery != DELIVERY_FORBIDDEN) begin
            record.delivery = DELIVERY_OPTIONAL;
            record.orphan = 1'b1;
          end
        end
      end
    endfunction

    // map changes: each packet in flight may take any map in force since it was accepted

    function void map_change_begin(int shift);
      shifts.push_back(shift);
      for (int link = 0; link < LINKS; link++) begin
        for (int index = 0; index < undelivered[link].size(); index++) begin
          undelivered[link][index].vault_mask |= mask_for(undelivered[link][index].address());
        end
      end
    endfunction

    function void map_change_end(int shift);
      shifts.delete();
      shifts.push_back(shift);
    endfunction

    // drain

    function bit idle();
      for (int link = 0; link < LINKS; link++) begin
        if (tx_current[link] != null) begin
          return 1'b0;
        end
        for (int index = 0; index < awaiting[link].size(); index++) begin
          if (awaiting[link][index].delivered || awaiting[link][index].reset_class != CLASS_WINDOW
              || !burst_allowed[link]) begin
            return 1'b0;
          end
        end
        for (int index = 0; index < undelivered[link].size(); index++) begin
          if (undelivered[link][index].delivery == DELIVERY_REQUIRED) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function void settle();
      for (int link = 0; link < LINKS; link++) begin
        while (awaiting[link].size() != 0) begin
          request_record record;
          record = awaiting[link][0];
          if (burst_allowed[link] && record.reset_class == CLASS_WINDOW && !record.delivered) begin
            skip(link, record);
          end else begin
            bench_log::fail($sformatf("link %0d: packet %0d got no response", link, record.id));
            void'(pop_awaiting(link));
          end
        end
        burst_allowed[link] = 1'b0;
        tx_current[link] = null;
        while (undelivered[link].size() != 0) begin
          request_record record;
          record = undelivered[link].pop_front();
          if (record.delivery == DELIVERY_REQUIRED) begin
            bench_log::fail($sformatf("link %0d: packet %0d never reached a vault", link, record.id));
          end
          record.delivery = DELIVERY_FORBIDDEN;
        end
        if (outstanding[link] != 0) begin
          bench_log::fail($sformatf("link %0d: %0d requests still outstanding at the vaults after the drain", link,
                                    outstanding[link]));
        end
        answered_unread[link] = 0;
      end
      window_active = 1'b0;
    endfunction

    function string pending_summary();
      string text;
      text = "";
      for (int link = 0; link < LINKS; link++) begin
        text = {text, $sformatf(" link %0d: %0d awaiting, %0d undelivered, %0d outstanding", link,
                                awaiting[link].size(), undelivered[link].size(), outstanding[link])};
        if (awaiting[link].size() != 0) begin
          request_record record;
          record = awaiting[link][0];
          text = {text, $sformatf(" (oldest %0d: delivered %b vault %0d moved %0d of %0d sent %0d)", record.id,
                                  record.delivered, record.vault, record.response_moved, record.response_length,
                                  record.tx_index)};
        end
        if (undelivered[link].size() != 0) begin
          request_record record;
          record = undelivered[link][0];
          text = {text, $sformatf(" (first undelivered %0d: mask %h delivery %0d)", record.id, record.vault_mask,
                                  record.delivery)};
        end
        text = {text, ";"};
      end
      return text;
    endfunction
  endclass

endpackage
