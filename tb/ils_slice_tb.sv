// Partition testbench

`timescale 1ns/1ps
`include "ils_config.vh"

module ils_slice_tb;

  localparam int PORTS = 4;
  localparam int SLOTS = 128;
  localparam int CYCLE_LIMIT = 20000;
  localparam int WAIT_LIMIT = 500;
  localparam logic [79:0] REQUEST_FIELDS = {32'h3F80_0000, 16'h3C00, 16'h0000, 8'hFF, 8'h00};

  // Clock
  real  period_ns;
  logic clk = 1'b0;

  initial begin
    real    high_ns;
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Partition ports
  logic          slice_reset = 1'b1;
  logic          scan_en = 1'b0;
  logic [3:0]    scan_in = 4'd0;
  logic          lane0_valid = 1'b0;
  logic [134:0]  lane0_data = '0;
  logic          lane1_valid = 1'b0;
  logic [134:0]  lane1_data = '0;
  logic          replay_valid = 1'b0;
  logic [134:0]  replay_data = '0;
  logic [3:0]    replay_entry = 4'd0;
  logic          fill_valid = 1'b0;
  logic [3:0]    fill_entry = 4'd0;
  logic [33:0]   fill_index = '0;
  logic [255:0]  fill_data = '0;
  logic          release_valid = 1'b0;
  logic [3:0]    release_entry = 4'd0;
  logic [3:0]    return_credit = 4'd0;
  logic          miss_credit = 1'b0;
  logic          cache_enable = 1'b1;
  logic          lookup_hold = 1'b0;
  logic          invalidate = 1'b0;

  wire           reset_done;
  wire [3:0]     scan_out;
  wire           queue_credit;
  wire           replay_credit;
  wire           replay_pass;
  wire [3:0]     replay_pass_entry;
  wire           fill_credit;
  wire           res_valid;
  wire [63:0]    res_data;
  wire [1:0]     res_port;
  wire [6:0]     res_slot;
  wire           miss_valid;
  wire [134:0]   miss_data;
  wire           stat_hit;
  wire           stat_miss;
  wire           stat_cull;

  ils_slice dut (
    .clk(clk),
    .slice_reset(slice_reset),
    .reset_done(reset_done),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane0_valid(lane0_valid),
    .lane0_data(lane0_data),
    .lane1_valid(lane1_valid),
    .lane1_data(lane1_data),
    .queue_credit(queue_credit),
    .replay_valid(replay_valid),
    .replay_data(replay_data),
    .replay_entry(replay_entry),
    .replay_credit(replay_credit),
    .replay_pass(replay_pass),
    .replay_pass_entry(replay_pass_entry),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_index(fill_index),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_port(res_port),
    .res_slot(res_slot),
    .return_credit(return_credit),
    .miss_valid(miss_valid),
    .miss_data(miss_data),
    .miss_credit(miss_credit),
    .cache_enable(cache_enable),
    .lookup_hold(lookup_hold),
    .invalidate(invalidate),
    .stat_hit(stat_hit),
    .stat_miss(stat_miss),
    .stat_cull(stat_cull)
  );

  // Bench state
  string       test;
  longint      cycle = 0;
  int          errors = 0;
  int          queue_credits;
  int          replay_credits;
  int          fill_credits;
  int          return_owed [PORTS];
  bit          return_held [PORTS];
  int          miss_owed;
  bit          miss_held = 0;
  longint      lane_cycle = 0;
  longint      miss_cycle = 0;
  logic [63:0] expected_result [PORTS][SLOTS];
  bit          result_waiting [PORTS][SLOTS];
  int          results_waiting = 0;
  int          results_seen = 0;
  logic [134:0] expected_miss [$];
  int          misses_seen = 0;
  int          passes_seen = 0;
  logic [3:0]  pass_entry_expected = 4'd0;

  // Step to a quarter period after the next edge. Inputs change there, because the slice captures its lane,
  // replay and fill words on gated clocks.
  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic fail(string text);
    errors++;
    if (errors <= 8) begin
      $display("ERROR cycle %0d: %0s", cycle, text);
    end
  endtask

  // Words and records
  function automatic logic [134:0] lookup_word(int port, int slot, logic [11:0] tag, logic [33:0] index);
    return {2'(port), 7'(slot), tag, index, REQUEST_FIELDS};
  endfunction

  // Give every record thresholds 2, 4 and 8 and no band. Every request has a cone width of 0 + 1.0 * 1.0, so LOD 0
  // is chosen.
  function automatic logic [255:0] make_record(logic [11:0] transform, logic [39:0] root);
    logic [255:0] record;
    record = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    record[39:0] = root;
    record[175:160] = 16'h4000;
    record[191:176] = 16'h4400;
    record[207:192] = 16'h4800;
    record[223:208] = 16'h0000;
    record[235:224] = transform;
    record[243:236] = 8'hFF;
    return record;
  endfunction

  function automatic logic [63:0] result_of(logic [134:0] word, logic [255:0] record);
    return {word[125:114], record[235:224], record[39:0]};
  endfunction

  // Count outputs and check results against the expectations
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
    if (!slice_reset && reset_done) begin
      if (queue_credit) begin
        queue_credits++;
      end
      if (replay_credit) begin
        replay_credits++;
      end
      if (fill_credit) begin
        fill_credits++;
      end
      if (res_valid) begin
        results_seen++;
        if (!result_waiting[res_port][res_slot]) begin
          fail($sformatf("unexpected result %016h for port %0d slot %0d", res_data, res_port, res_slot));
        end else begin
          result_waiting[res_port][res_slot] = 0;
          results_waiting--;
          if (res_data !== expected_result[res_port][res_slot]) begin
            fail($sformatf("port %0d slot %0d: result %016h, expected %016h", res_port, res_slot, res_data,
                           expected_result[res_port][res_slot]));
          end
        end
        return_owed[res_port]++;
      end
      if (miss_valid) begin
        misses_seen++;
        miss_owed++;
        miss_cycle = cycle;
        if (expected_miss.size() == 0) begin
          fail($sformatf("unexpected miss %034h", miss_data));
        end else begin
          if (miss_data !== expected_miss[0]) begin
            fail($sformatf("miss %034h, expected %034h", miss_data, expected_miss[0]));
          end
          void'(expected_miss.pop_front());
        end
      end
      if (replay_pass) begin
        passes_seen++;
        if (replay_pass_entry !== pass_entry_expected) begin
          fail($sformatf("replay pass for entry %0d, expected %0d", replay_pass_entry, pass_entry_expected));
        end
      end
    end
  end

  // Return result and miss credits, one per port and cycle, unless a port is held
  always @(posedge clk) begin
    #(period_ns / 4.0);
    for (int port = 0; port < PORTS; port++) begin
      return_credit[port] = 1'b0;
      if (!slice_reset && reset_done && !return_held[port] && return_owed[port] > 0) begin
        return_credit[port] = 1'b1;
        return_owed[port]--;
      end
    end
    if (!miss_held) begin
      miss_credit = 1'b0;
      if (!slice_reset && reset_done && miss_owed > 0) begin
        miss_credit = 1'b1;
        miss_owed--;
      end
    end
  end

  // Reset and the credits that the slice starts with
  task automatic clear_credits();
    queue_credits = `ILS_SLICE_QUEUE_DEPTH;
    replay_credits = `ILS_REPLAY_DEPTH;
    fill_credits = 1;
    miss_owed = 0;
    for (int port = 0; port < PORTS; port++) begin
      return_owed[port] = 0;
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    repeat (2) tick();
    while (!reset_done) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("reset_done stays low");
        return;
      end
    end
  endtask

  task automatic reset_slice(int cycles);
    slice_reset = 1'b1;
    repeat (cycles) tick();
    slice_reset = 1'b0;
    clear_credits();
    wait_ready();
  endtask

  // Send one lookup on lane 0 with a queue credit
  task automatic send_lookup(logic [134:0] word);
    while (queue_credits == 0) begin
      tick();
    end
    queue_credits--;
    lane_cycle = cycle;
    lane0_valid = 1'b1;
    lane0_data = word;
    tick();
    lane0_valid = 1'b0;
    lane0_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic expect_result(logic [134:0] word, logic [255:0] record);
    int port;
    int slot;
    port = int'(word[134:133]);
    slot = int'(word[132:126]);
    expected_result[port][slot] = result_of(word, record);
    result_waiting[port][slot] = 1;
    results_waiting++;
  endtask

  task automatic send_fill(logic [3:0] entry, logic [33:0] index, logic [255:0] record);
    while (fill_credits == 0) begin
      tick();
    end
    fill_credits--;
    fill_valid = 1'b1;
    fill_entry = entry;
    fill_index = index;
    fill_data = record;
    tick();
    fill_valid = 1'b0;
    fill_entry = 4'($urandom);
    fill_index = 34'({$urandom, $urandom});
    fill_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic send_replay(logic [3:0] entry, logic [134:0] word);
    while (replay_credits == 0) begin
      tick();
    end
    replay_credits--;
    replay_valid = 1'b1;
    replay_entry = entry;
    replay_data = word;
    tick();
    replay_valid = 1'b0;
  endtask

  task automatic send_release(logic [3:0] entry);
    release_valid = 1'b1;
    release_entry = entry;
    tick();
    release_valid = 1'b0;
    release_entry = 4'($urandom);
  endtask

  // Drive the replay bus with other values while its valid is low
  task automatic scramble_replay_bus(int cycles);
    repeat (cycles) begin
      replay_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      replay_entry = 4'($urandom);
      tick();
    end
  endtask

  task automatic wait_results(string what);
    int waited;
    waited = 0;
    while (results_waiting > 0 || expected_miss.size() > 0) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%0s: %0d results and %0d misses still missing", what, results_waiting, expected_miss.size()));
        return;
      end
    end
  endtask

  // Two replays wait in the replay buffer behind a full result queue, while the bus carries other values
  task automatic run_replay_wait();
    logic [33:0]  index;
    logic [255:0] record;
    logic [134:0] word;
    index = 34'({$urandom, $urandom});
    record = make_record(12'h5A1, 40'({$urandom, $urandom}));
    reset_slice(4);
    $display("PROGRESS fill of entry 5, set %0d", index[5:0]);
    send_fill(4'd5, index, record);
    repeat (8) tick();

    // Fill the result path with hits of port 0 while port 0 keeps its credits
    return_held[0] = 1;
    for (int slot = 0; slot < 16; slot++) begin
      word = lookup_word(0, slot, 12'(slot), index);
      expect_result(word, record);
      send_lookup(word);
    end
    repeat (30) tick();
    $display("PROGRESS %0d of 16 hits of port 0 returned while its credits are held", results_seen);

    // Send two replays back to back, then scramble the bus for 40 cycles
    pass_entry_expected = 4'd5;
    for (int slot = 0; slot < 2; slot++) begin
      word = lookup_word(1, slot, 12'h100 + 12'(slot), index);
      expect_result(word, record);
      send_replay(4'd5, word);
    end
    scramble_replay_bus(40);
    $display("PROGRESS %0d of 2 replays returned before port 0 gets its credits back", results_seen - 4);

    // Let the results drain
    return_held[0] = 0;
    wait_results("replay wait");
    repeat (10) tick();
    if (passes_seen != 2) begin
      fail($sformatf("%0d replay passes, expected 2", passes_seen));
    end
    send_release(4'd5);
    repeat (10) tick();
  endtask

  // A one-cycle reset at every offset from a fill, then a lookup of the filled record, which must miss
  task automatic run_short_reset();
    logic [33:0]  index;
    logic [255:0] record;
    logic [134:0] word;
    for (int offset = 0; offset < 8; offset++) begin
      reset_slice(4);
      index = 34'({$urandom, $urandom});
      record = make_record(12'(offset + 1), 40'({$urandom, $urandom}));
      send_fill(4'(offset), index, record);
      repeat (offset) tick();
      reset_slice(1);
      repeat (4) tick();
      word = lookup_word(2, offset, 12'h200 + 12'(offset), index);
      expected_miss.push_back(word);
      send_lookup(word);
      wait_results($sformatf("lookup after a one-cycle reset %0d cycles after the fill", offset));
      $display("PROGRESS one-cycle reset %0d cycles after the fill, then a lookup: %0d misses so far", offset,
               misses_seen);
      repeat (10) tick();
    end
    if (misses_seen != 8) begin
      fail($sformatf("%0d misses after the one-cycle resets, expected 8", misses_seen));
    end
  endtask

  // A lookup that waits for a miss credit issues in the cycle after the credit returns, one cycle later than a
  // lookup that arrives on an idle slice
  task automatic run_miss_credit();
    logic [134:0] word;
    longint       idle_latency;
    longint       credit_cycle;
    int           misses_before;
    reset_slice(4);

    // Time a miss from its lane cycle on an idle slice
    word = lookup_word(3, 0, 12'h300, 34'({$urandom, $urandom}));
    expected_miss.push_back(word);
    send_lookup(word);
    wait_results("idle miss");
    idle_latency = miss_cycle - lane_cycle;
    $display("PROGRESS idle miss: lane in cycle %0d, miss in cycle %0d", lane_cycle, miss_cycle);
    repeat (10) tick();

    // Use up the four miss credits, then queue a fifth lookup
    miss_held = 1;
    miss_credit = 1'b0;
    for (int slot = 1; slot <= `ILS_MISS_BUFFER_DEPTH; slot++) begin
      word = lookup_word(3, slot, 12'h300 + 12'(slot), 34'({$urandom, $urandom}));
      expected_miss.push_back(word);
      send_lookup(word);
    end
    wait_results("misses that use up the credits");
    word = lookup_word(3, 5, 12'h305, 34'({$urandom, $urandom}));
    expected_miss.push_back(word);
    send_lookup(word);
    misses_before = misses_seen;
    repeat (30) tick();
    if (misses_seen != misses_before) begin
      fail("a lookup issued without a miss credit");
    end

    // Return one credit and time the waiting lookup from it
    miss_credit = 1'b1;
    credit_cycle = cycle;
    miss_owed--;
    tick();
    miss_credit = 1'b0;
    wait_results("lookup that waits for its credit");
    $display("PROGRESS credit in cycle %0d, waiting lookup's miss in cycle %0d, idle miss latency %0d", credit_cycle,
             miss_cycle, idle_latency);
    if (miss_cycle - credit_cycle != idle_latency + 1) begin
      fail($sformatf("miss %0d cycles after the credit, expected %0d", miss_cycle - credit_cycle, idle_latency + 1));
    end
    miss_held = 0;
    repeat (20) tick();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "replay_wait";
    end
    clear_credits();
    $display("START %0s: period %0.3f ns", test, period_ns);
    case (test)
      "replay_wait": run_replay_wait();
      "short_reset": run_short_reset();
      "miss_credit": run_miss_credit();
      default: fail($sformatf("unknown test %0s", test));
    endcase

    // Nothing may be left over
    repeat (20) tick();
    if (results_waiting != 0 || expected_miss.size() != 0) begin
      fail($sformatf("%0d results and %0d misses never arrived", results_waiting, expected_miss.size()));
    end
    $display("SUMMARY %0s: %0d cycles, %0d results, %0d misses, %0d replay passes, %0d errors", test, cycle,
             results_seen, misses_seen, passes_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
