// Slice smoke testbench

`include "ils_config.vh"

module slice_smoke;

  parameter DEPTH = `ILS_SLICE_QUEUE_DEPTH;
  parameter STUB = 0;

  localparam HIT_LATENCY = 8;
  localparam RESULT_DEPTH = 9;
  localparam RETURN_CREDITS = `ILS_RETURN_BUFFER_DEPTH;

  reg clk = 1'b0;
  always #1 clk = ~clk;

  // Stimulus registers
  reg          slice_reset = 1'b1;
  reg          scan_en = 1'b0;
  reg  [3:0]   scan_in = 4'd0;
  reg          lane0_valid = 1'b0;
  reg  [134:0] lane0_data = 135'd0;
  reg          lane1_valid = 1'b0;
  reg  [134:0] lane1_data = 135'd0;
  reg          replay_valid = 1'b0;
  reg  [134:0] replay_data = 135'd0;
  reg  [3:0]   replay_entry = 4'd0;
  reg          fill_valid = 1'b0;
  reg  [3:0]   fill_entry = 4'd0;
  reg  [33:0]  fill_index = 34'd0;
  reg  [255:0] fill_data = 256'd0;
  reg          release_valid = 1'b0;
  reg  [3:0]   release_entry = 4'd0;
  reg  [3:0]   return_credit = 4'd0;
  reg          miss_credit = 1'b0;
  reg          cache_enable = 1'b1;
  reg          lookup_hold = 1'b0;
  reg          invalidate = 1'b0;

  wire         reset_done;
  wire [3:0]   scan_out;
  wire         queue_credit;
  wire         replay_credit;
  wire         replay_pass;
  wire [3:0]   replay_pass_entry;
  wire         fill_credit;
  wire         res_valid;
  wire [63:0]  res_data;
  wire [1:0]   res_port;
  wire [6:0]   res_slot;
  wire         miss_valid;
  wire [134:0] miss_data;
  wire         stat_hit;
  wire         stat_miss;
  wire         stat_cull;

  ils_slice #(
    .SLICE_QUEUE_DEPTH(DEPTH)
  ) dut (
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

  // Positive normal FP16 with a random fraction
  function automatic [15:0] half_in(input integer low, input integer high);
    half_in = {1'b0, 5'($urandom_range(low, high)), 10'($urandom)};
  endfunction

  // Record contents, a fixed function of the index. The thresholds ascend
  // and the scale is mostly a positive normal number, so every LOD and both
  // sides of the band occur.
  function automatic [255:0] record_of(input [33:0] index);
    reg [63:0] hash;
    reg [255:0] record;
    reg [15:0] threshold [0:2];
    reg [15:0] swap;
    integer part;
    begin
      hash = {30'd0, index} * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
      for (part = 0; part < 4; part = part + 1) begin
        hash = hash ^ (hash >> 29);
        hash = hash * 64'hBF58_476D_1CE4_E5B9;
        record[part * 64 +: 64] = hash;
      end
      for (part = 0; part < 3; part = part + 1) begin
        threshold[part] = {1'b0, 5'd12 + 5'(record[160 + 16 * part +: 16] % 16'd10), record[160 + 16 * part +: 10]};
      end
      for (part = 0; part < 2; part = part + 1) begin
        if (threshold[0] > threshold[1]) begin
          swap = threshold[0];
          threshold[0] = threshold[1];
          threshold[1] = swap;
        end
        if (threshold[1] > threshold[2]) begin
          swap = threshold[1];
          threshold[1] = threshold[2];
          threshold[2] = swap;
        end
      end
      record[207:160] = {threshold[2], threshold[1], threshold[0]};
      case (record[223:221])
        3'd0: record[223:208] = 16'h0000;
        3'd1: record[223:208] = 16'h7C00;
        3'd2: record[223:208] = {1'b1, 5'd15, record[217:208]};
        default: record[223:208] = {1'b0, 5'd13 + 5'(record[220:208] % 13'd11), record[217:208]};
      endcase
      record[243:236] = (index[8:6] == 3'd5) ? 8'h00 : (record[243:236] | 8'h01);
      record_of = record;
    end
  endfunction

  // Request fields in a range where every FP32 operation is exact in double
  // before its own rounding, so the bench can model the unit with reals
  function automatic [79:0] request_fields(input [7:0] mask);
    request_fields = {1'b0, 8'($urandom_range(125, 131)), 23'($urandom), half_in(9, 15), half_in(11, 18), mask, 8'($urandom)};
  endfunction

  // Widen FP16 and FP32 to double, subnormals read as zero
  function automatic real half_value(input [15:0] half);
    begin
      if (half[14:10] == 5'd0) begin
        half_value = $bitstoreal({half[15], 63'd0});
      end else begin
        half_value = $bitstoreal({half[15], 11'({6'd0, half[14:10]} + 11'd1008), half[9:0], 42'd0});
      end
    end
  endfunction

  function automatic real single_value(input [31:0] single);
    begin
      if (single[30:23] == 8'd0) begin
        single_value = $bitstoreal({single[31], 63'd0});
      end else begin
        single_value = $bitstoreal({single[31], 11'({3'd0, single[30:23]} + 11'd896), single[22:0], 29'd0});
      end
    end
  endfunction

  // Round a double to binary32, nearest even, for normal values
  function automatic real round_single(input real value);
    reg [63:0] bits;
    reg [28:0] rest;
    begin
      bits = $realtobits(value);
      rest = bits[28:0];
      bits[28:0] = 29'd0;
      if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && bits[29])) begin
        bits = bits + (64'd1 << 29);
      end
      round_single = $bitstoreal(bits);
    end
  endfunction

  // Cone width and LOD select, as the specification gives it
  function automatic [51:0] lod_fields(input [255:0] record, input [79:0] request);
    real    cone;
    real    position;
    integer level;
    integer index;
    reg [15:0] scale;
    begin
      cone = round_single(half_value(request[31:16]) + round_single(single_value(request[79:48]) * half_value(request[47:32])));
      level = 0;
      for (index = 0; index < 3; index = index + 1) begin
        if (cone >= half_value(record[160 + 16 * index +: 16])) begin
          level = level + 1;
        end
      end
      scale = record[223:208];
      if (level > 0 && !scale[15] && scale[14:10] != 5'd0 && scale[14:10] != 5'd31) begin
        position = round_single(round_single(cone - half_value(record[160 + 16 * (level - 1) +: 16])) * half_value(scale));
        if (position < 256.0 && !(real'(request[7:0]) + 1.0 <= position)) begin
          level = level - 1;
        end
      end
      lod_fields = {record[235:224], record[40 * level +: 40]};
    end
  endfunction

  // Expected result fields, from the stub's function or the unit's
  function automatic [51:0] expected_fields(input [255:0] record, input [79:0] request);
    reg [39:0] root;
    begin
      root = record[39:0] ^ {request[79:48], request[23:16]} ^ {request[47:16], request[7:0]};
      if ((request[15:8] & record[243:236]) == 8'd0) begin
        expected_fields = 52'd0;
      end else if (STUB != 0) begin
        expected_fields = {record[235:224], root};
      end else begin
        expected_fields = lod_fields(record, request);
      end
    end
  endfunction

  function automatic expected_cull(input [255:0] record, input [79:0] request);
    expected_cull = ((request[15:8] & record[243:236]) == 8'd0);
  endfunction

  // Stream measurement
  localparam STREAM_LENGTH = 400;
  localparam STREAM_WARMUP = 21;
  reg     measuring = 1'b0;
  integer stream_results = 0;
  integer stream_first = 0;
  integer stream_last = 0;
  real    stream_rate;

  // Bench state
  integer cycle = 0;
  integer errors = 0;
  integer queue_credits = DEPTH;
  integer replay_credits = `ILS_REPLAY_DEPTH;
  integer fill_credits = 1;
  integer sent = 0;
  integer results = 0;
  integer misses = 0;
  integer culls = 0;
  integer hits_counted = 0;
  integer misses_counted = 0;
  integer culls_counted = 0;
  integer replays_sent = 0;
  integer fills_sent = 0;
  integer releases_sent = 0;
  integer blocked_fills = 0;
  reg [1:0]   state [0:511];
  reg [134:0] words [0:511];
  integer     sent_cycle [0:511];
  reg [6:0]   next_slot [0:3];
  reg [11:0]  next_tag = 12'd1;
  reg         check_latency = 1'b0;
  integer     latency_checks = 0;
  reg [3:0]   hold_return = 4'd0;
  integer     return_due [0:3][$];
  reg         hold_release = 1'b0;
  reg         hold_replay = 1'b0;
  integer     fill_delay = 4;
  reg [134:0] send_queue [$];
  reg [134:0] miss_queue [$];
  integer     release_queue [$];

  // Miss-tracking model
  localparam FREE = 0;
  localparam WAITING = 1;
  localparam FILLING = 2;
  localparam REPLAYING = 3;
  integer     entry_state [0:15];
  reg [33:0]  entry_index [0:15];
  integer     entry_ready [0:15];
  integer     entry_sent [0:15];
  integer     entry_passed [0:15];
  reg [134:0] parked [0:15][$];
  integer     filling_entry = -1;
  integer     fill_started = 0;

  task automatic fail(input [8*80-1:0] text);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0s", cycle, text);
    end
  endtask

  // Queue one lookup
  task automatic request(input [1:0] port, input [33:0] index, input [7:0] mask);
    reg [79:0] fields;
    reg [134:0] word;
    begin
      fields = request_fields(mask);
      while (state[{port, next_slot[port]}] != 2'd0) begin
        next_slot[port] = next_slot[port] + 7'd1;
      end
      word = {port, next_slot[port], next_tag, index, fields};
      state[{port, next_slot[port]}] = 2'd3;
      words[{port, next_slot[port]}] = word;
      next_slot[port] = next_slot[port] + 7'd1;
      next_tag = next_tag + 12'd1;
      send_queue.push_back(word);
    end
  endtask

  task automatic wait_cycles(input integer count);
    repeat (count) @(posedge clk);
  endtask

  function automatic integer outstanding();
    integer index;
    begin
      outstanding = 0;
      for (index = 0; index < 512; index = index + 1) begin
        if (state[index] != 2'd0) begin
          outstanding = outstanding + 1;
        end
      end
    end
  endfunction

  function automatic integer open_entries();
    integer entry;
    begin
      open_entries = 0;
      for (entry = 0; entry < 16; entry = entry + 1) begin
        if (entry_state[entry] != FREE) begin
          open_entries = open_entries + 1;
        end
      end
    end
  endfunction

  // Wait until every lookup has returned and every entry has closed
  task automatic drain(input integer limit);
    integer waited;
    begin
      waited = 0;
      while ((outstanding() != 0 || open_entries() != 0 || send_queue.size() != 0 || miss_queue.size() != 0 || release_queue.size() != 0) && waited < limit) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (waited >= limit) begin
        fail("drain timed out");
        show_state();
      end
      wait_cycles(4);
    end
  endtask

  // Drive inputs between rising edges
  always @(negedge clk) begin
    integer port;
    integer entry;
    reg [134:0] word;
    lane0_valid <= 1'b0;
    lane1_valid <= 1'b0;
    replay_valid <= 1'b0;
    fill_valid <= 1'b0;
    release_valid <= 1'b0;
    miss_credit <= 1'b0;
    return_credit <= 4'd0;

    // Send up to two lookups within the queue credits
    if (!slice_reset && reset_done) begin
      if (send_queue.size() != 0 && queue_credits > 0) begin
        word = send_queue.pop_front();
        lane0_valid <= 1'b1;
        lane0_data <= word;
        sent_cycle[word[134:126]] = cycle;
        queue_credits = queue_credits - 1;
        sent = sent + 1;
        if (send_queue.size() != 0 && queue_credits > 0) begin
          word = send_queue.pop_front();
          lane1_valid <= 1'b1;
          lane1_data <= word;
          sent_cycle[word[134:126]] = cycle;
          queue_credits = queue_credits - 1;
          sent = sent + 1;
        end
      end
    end

    // Return result credits as the top does, two cycles after the result
    for (port = 0; port < 4; port = port + 1) begin
      if (!hold_return[port] && return_due[port].size() != 0) begin
        if (return_due[port][0] <= cycle) begin
          return_credit[port] <= 1'b1;
          void'(return_due[port].pop_front());
        end
      end
    end

    // Accept one miss into an entry
    if (miss_queue.size() != 0) begin
      word = miss_queue[0];
      entry = -1;
      for (port = 0; port < 16; port = port + 1) begin
        if (entry_state[port] != FREE && entry_index[port] == word[113:80]) begin
          entry = port;
        end
      end
      if (entry < 0) begin
        for (port = 15; port >= 0; port = port - 1) begin
          if (entry_state[port] == FREE) begin
            entry = port;
          end
        end
        if (entry >= 0) begin
          entry_state[entry] = WAITING;
          entry_index[entry] = word[113:80];
          entry_ready[entry] = cycle + fill_delay;
          entry_sent[entry] = 0;
          entry_passed[entry] = 0;
        end
      end
      if (entry >= 0) begin
        parked[entry].push_back(word);
        void'(miss_queue.pop_front());
        miss_credit <= 1'b1;
      end
    end

    // Send one fill at a time, oldest entry first
    if (fill_credits > 0) begin
      entry = -1;
      for (port = 15; port >= 0; port = port - 1) begin
        if (entry_state[port] == WAITING && entry_ready[port] <= cycle) begin
          entry = port;
        end
      end
      if (entry >= 0) begin
        fill_valid <= 1'b1;
        fill_entry <= entry;
        fill_index <= entry_index[entry];
        fill_data <= record_of(entry_index[entry]);
        entry_state[entry] = FILLING;
        filling_entry = entry;
        fill_started = cycle;
        fill_credits = 0;
        fills_sent = fills_sent + 1;
      end
    end

    // Replay parked lookups of filled entries
    if (replay_credits > 0 && !hold_replay) begin
      for (port = 0; port < 16; port = port + 1) begin
        if (replay_credits > 0 && entry_state[port] == REPLAYING && parked[port].size() != 0) begin
          word = parked[port].pop_front();
          replay_valid <= 1'b1;
          replay_data <= word;
          replay_entry <= port;
          replay_credits = replay_credits - 1;
          entry_sent[port] = entry_sent[port] + 1;
          replays_sent = replays_sent + 1;
          port = 16;
        end
      end
    end

    // Release closed entries
    if (!hold_release && release_queue.size() != 0) begin
      release_valid <= 1'b1;
      release_entry <= release_queue.pop_front();
      releases_sent = releases_sent + 1;
    end
  end

  // Check outputs at each rising edge
  always @(posedge clk) begin
    integer key;
    integer entry;
    reg [255:0] record;
    if (!slice_reset && reset_done) begin
      if (queue_credit) begin
        queue_credits = queue_credits + 1;
      end
      if (replay_credit) begin
        replay_credits = replay_credits + 1;
      end
      if (stat_hit) begin
        hits_counted = hits_counted + 1;
      end
      if (stat_miss) begin
        misses_counted = misses_counted + 1;
      end
      if (stat_cull) begin
        culls_counted = culls_counted + 1;
      end

      // Misses join the model before passes are counted
      if (miss_valid) begin
        key = miss_data[134:126];
        if (state[key] != 2'd1) begin
          fail("miss for a slot that is not waiting for its lookup");
        end else if (miss_data != words[key]) begin
          fail("miss word differs from the lane word");
        end else begin
          state[key] = 2'd2;
        end
        misses = misses + 1;
        miss_queue.push_back(miss_data);
      end

      if (res_valid) begin
        key = {res_port, res_slot};
        record = record_of(words[key][113:80]);
        if (state[key] != 2'd1 && state[key] != 2'd2) begin
          fail("result for a slot with nothing outstanding");
        end else if (res_data != {words[key][125:114], expected_fields(record, words[key][79:0])}) begin
          fail("result data differs from the expected record");
          $display("  slot %0d: got %h expected %h", key, res_data, {words[key][125:114], expected_fields(record, words[key][79:0])});
        end
        if (check_latency && state[key] == 2'd1) begin
          latency_checks = latency_checks + 1;
          if (cycle - sent_cycle[key] != HIT_LATENCY) begin
            fail("hit latency differs from the expected cycles after the lane");
            $display("  slot %0d: %0d cycles", key, cycle - sent_cycle[key]);
          end
        end
        if (expected_cull(record, words[key][79:0])) begin
          culls = culls + 1;
        end
        state[key] = 2'd0;
        results = results + 1;
        return_due[res_port].push_back(cycle + 2);
        if (measuring) begin
          stream_results = stream_results + 1;
          if (stream_results == STREAM_WARMUP) begin
            stream_first = cycle;
          end
          stream_last = cycle;
        end
      end

      if (replay_pass) begin
        entry = replay_pass_entry;
        entry_passed[entry] = entry_passed[entry] + 1;
        if (entry_state[entry] != REPLAYING) begin
          fail("replay pass for an entry that is not replaying");
        end else if (entry_passed[entry] == entry_sent[entry] && parked[entry].size() == 0) begin
          entry_state[entry] = FREE;
          release_queue.push_back(entry);
        end
      end

      if (fill_credit) begin
        if (filling_entry < 0) begin
          fail("fill credit with no fill");
        end else begin
          if (cycle - fill_started > 8) begin
            blocked_fills = blocked_fills + 1;
          end
          entry_state[filling_entry] = REPLAYING;
          filling_entry = -1;
        end
        fill_credits = 1;
      end
    end
    cycle = cycle + 1;
  end

  // Shadow valid bits and pseudo-LRU state, updated at the tag compare, must
  // agree with what the tag array compares against, updates still in flight
  // included. A fill clears the valid bit of the way it writes in its slot and
  // sets the valid bit of the way it keeps one cycle after its compare.
  reg [3:0] shadow_valid [0:63];
  reg [2:0] shadow_lru [0:63];
  integer   shadow_checks = 0;
  integer   shadow_set;
  reg [1:0] shadow_way;
  reg       shadow_fill = 1'b0;
  reg [5:0] shadow_fill_set;
  reg [1:0] shadow_fill_way;

  always @(negedge clk) begin
    if (!dut.reset && dut.u_tags.compare_valid) begin
      shadow_set = dut.u_tags.compare_set;
      shadow_checks = shadow_checks + 1;
      if (dut.u_tags.valid_row != shadow_valid[shadow_set]) begin
        fail("valid bits at the tag compare differ from the shadow copy");
      end
      if (dut.u_tags.lru_row != shadow_lru[shadow_set]) begin
        fail("pseudo-LRU row at the tag compare differs from the shadow copy");
      end
    end
    if (shadow_fill) begin
      shadow_valid[shadow_fill_set][shadow_fill_way] = 1'b1;
    end
    shadow_fill = 1'b0;
    if (!dut.reset && dut.u_tags.compare_valid) begin
      if (dut.u_tags.touch | dut.u_tags.fill_compare) begin
        shadow_way = dut.u_tags.fill_compare ? dut.u_tags.fill_way : dut.u_tags.match_way;
        if (dut.u_tags.fill_compare) begin
          shadow_fill = 1'b1;
          shadow_fill_set = shadow_set;
          shadow_fill_way = shadow_way;
        end
        if (shadow_way[1]) begin
          shadow_lru[shadow_set] = {~shadow_way[0], shadow_lru[shadow_set][1], 1'b0};
        end else begin
          shadow_lru[shadow_set] = {shadow_lru[shadow_set][2], ~shadow_way[0], 1'b1};
        end
      end
    end
    if (!dut.reset && dut.u_tags.fill_slot) begin
      shadow_valid[dut.u_tags.fill_set][dut.u_tags.chosen_way] = 1'b0;
    end
    if (dut.reset | dut.invalidate_now) begin
      shadow_fill = 1'b0;
      for (shadow_set = 0; shadow_set < 64; shadow_set = shadow_set + 1) begin
        shadow_valid[shadow_set] = 4'd0;
        if (dut.reset) begin
          shadow_lru[shadow_set] = 3'd0;
        end
      end
    end
  end

  // Mark a lane word as issued once it is in the slice
  always @(posedge clk) begin
    if (lane0_valid) begin
      state[lane0_data[134:126]] = 2'd1;
    end
    if (lane1_valid) begin
      state[lane1_data[134:126]] = 2'd1;
    end
  end

  // Count results of a port within a window
  integer port_results [0:3];
  always @(posedge clk) begin
    if (res_valid) begin
      port_results[res_port] = port_results[res_port] + 1;
    end
  end

  // Hold back return credits for a while now and then during random traffic
  reg random_phase = 1'b0;
  always @(posedge clk) begin
    if (random_phase) begin
      if (cycle % 200 == 100) begin
        hold_return <= 4'($urandom_range(0, 15));
      end else if (cycle % 200 == 140) begin
        hold_return <= 4'd0;
      end
    end
  end

  // Print the model state
  task automatic show_state();
    integer index;
    begin
      $display("  outstanding %0d, unsent %0d, queued misses %0d, queued releases %0d, queue credits %0d, replay credits %0d, filling %0d", outstanding(), send_queue.size(), miss_queue.size(), release_queue.size(), queue_credits, replay_credits, filling_entry);
      for (index = 0; index < 16; index = index + 1) begin
        if (entry_state[index] != FREE) begin
          $display("  entry %0d: state %0d, index %h, parked %0d, sent %0d, passed %0d", index, entry_state[index], entry_index[index], parked[index].size(), entry_sent[index], entry_passed[index]);
        end
      end
      for (index = 0; index < 512; index = index + 1) begin
        if (state[index] == 2'd1 || state[index] == 2'd2) begin
          $display("  slot %0d: state %0d, index %h", index, state[index], words[index][113:80]);
        end
      end
    end
  endtask

  // Watchdog
  initial begin
    #400000;
    show_state();
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Test sequence
  integer index;
  integer step;
  integer earlier;
  integer hits_before;
  integer misses_before;
  reg [33:0] record_index;
  initial begin
    for (index = 0; index < 512; index = index + 1) begin
      state[index] = 2'd0;
    end
    for (index = 0; index < 16; index = index + 1) begin
      entry_state[index] = FREE;
    end
    for (index = 0; index < 4; index = index + 1) begin
      next_slot[index] = 7'd0;
      port_results[index] = 0;
    end

    // Reset and scan ends
    $display("reset, queue depth %0d, %0s cone-width unit", DEPTH, (STUB != 0) ? "stub" : "real");
    wait_cycles(5);
    if (reset_done) begin
      fail("reset_done high during reset");
    end
    @(negedge clk);
    slice_reset = 1'b0;
    scan_in = 4'b1010;
    wait_cycles(4);
    if (!reset_done) begin
      fail("reset_done low after reset");
    end
    if (scan_out != 4'b1010) begin
      fail("scan_out does not follow scan_in");
    end

    // Cold misses, fills, replays and then idle hits
    $display("cold misses, fills and replays");
    request(2'd0, 34'h0_0000_0040, 8'hFF);
    request(2'd1, 34'h0_0000_0081, 8'hFF);
    drain(400);
    $display("idle hits, one lane at a time");
    check_latency = 1'b1;
    request(2'd2, 34'h0_0000_0040, 8'hFF);
    wait_cycles(12);
    request(2'd3, 34'h0_0000_0081, 8'hFF);
    drain(100);
    check_latency = 1'b0;
    if (latency_checks != 2) begin
      fail("latency not checked on both hits");
    end

    // Two lanes in one cycle hit in lane order
    $display("two lanes in one cycle");
    request(2'd0, 34'h0_0000_0040, 8'hFF);
    request(2'd0, 34'h0_0000_0081, 8'hFF);
    drain(100);

    // Same set, four pinned lines and a fifth fill that waits
    $display("fill to a set whose four ways are pinned");
    hold_release = 1'b1;
    fill_delay = 2;
    for (step = 0; step < 4; step = step + 1) begin
      request(step[1:0], {22'd0, step[5:0] + 6'd10, 6'd7}, 8'hFF);
    end
    wait_cycles(120);
    if (releases_sent != 2 || release_queue.size() != 4) begin
      fail("expected four entries waiting to release");
    end
    request(2'd1, {22'd0, 6'd20, 6'd7}, 8'hFF);
    wait_cycles(60);
    if (filling_entry < 0) begin
      fail("fifth fill did not start");
    end
    if (fill_credits != 0) begin
      fail("fifth fill was written into a pinned set");
    end
    $display("lookups go on while the fill waits");
    request(2'd2, 34'h0_0000_0040, 8'hFF);
    request(2'd3, 34'h0_0000_0081, 8'hFF);
    wait_cycles(30);
    if (outstanding() != 1) begin
      fail("lookups behind the waiting fill did not return");
    end
    hold_release = 1'b0;
    drain(200);
    if (blocked_fills != 1) begin
      fail("expected exactly one fill to wait for a release");
    end

    // The fifth record replaced one of the first two released lines
    $display("replacement after release");
    misses_before = misses;
    request(2'd0, {22'd0, 6'd20, 6'd7}, 8'hFF);
    request(2'd0, {22'd0, 6'd13, 6'd7}, 8'hFF);
    request(2'd0, {22'd0, 6'd12, 6'd7}, 8'hFF);
    request(2'd0, {22'd0, 6'd10, 6'd7}, 8'hFF);
    request(2'd0, {22'd0, 6'd11, 6'd7}, 8'hFF);
    drain(300);
    if (misses - misses_before != 1) begin
      fail("expected exactly one of the five records of the set to miss");
    end

    // Victim with pseudo-LRU pointing at a pinned way whose replays wait
    $display("fill skips a pinned pseudo-LRU way");
    fill_delay = 2;
    request(2'd0, {22'd0, 6'd40, 6'd11}, 8'hFF);
    drain(300);
    hold_replay = 1'b1;
    request(2'd1, {22'd0, 6'd44, 6'd11}, 8'hFF);
    request(2'd2, {22'd0, 6'd45, 6'd11}, 8'hFF);
    request(2'd3, {22'd0, 6'd46, 6'd11}, 8'hFF);
    wait_cycles(80);
    hits_before = hits_counted;
    request(2'd0, {22'd0, 6'd40, 6'd11}, 8'hFF);
    wait_cycles(20);
    if (hits_counted != hits_before + 1) begin
      fail("the unpinned line of the set did not hit");
    end
    request(2'd0, {22'd0, 6'd47, 6'd11}, 8'hFF);
    wait_cycles(40);
    hold_replay = 1'b0;
    drain(300);
    misses_before = misses;
    request(2'd1, {22'd0, 6'd44, 6'd11}, 8'hFF);
    request(2'd2, {22'd0, 6'd45, 6'd11}, 8'hFF);
    request(2'd3, {22'd0, 6'd46, 6'd11}, 8'hFF);
    request(2'd0, {22'd0, 6'd47, 6'd11}, 8'hFF);
    drain(300);
    if (misses != misses_before) begin
      fail("a pinned line was replaced");
    end

    // Return credit exhausted on one port holds the head of the result queue
    $display("return credits of port 1 held back, port 2 waits behind them");
    hold_return = 4'b0010;
    hits_before = hits_counted;
    earlier = port_results[2];
    for (step = 0; step < 6; step = step + 1) begin
      request(2'd1, 34'h0_0000_0040, 8'hFF);
    end
    request(2'd2, 34'h0_0000_0081, 8'hFF);
    wait_cycles(40);
    if (outstanding() != 3) begin
      fail("expected two port 1 results and the port 2 result to wait");
      $display("  outstanding %0d", outstanding());
    end
    if (hits_counted != hits_before + 7 || port_results[2] != earlier) begin
      fail("the port 2 lookup did not issue or its result passed the port 1 head");
    end
    hold_return = 4'b0000;
    drain(100);
    if (port_results[2] != earlier + 1) begin
      fail("the port 2 result did not follow");
    end

    // A full result queue stops issue, and misses wait with the hits
    $display("result queue full while port 0 gets no credits");
    hold_return = 4'b0001;
    hits_before = hits_counted;
    misses_before = misses;
    earlier = results;
    for (step = 0; step < RETURN_CREDITS + RESULT_DEPTH + 4; step = step + 1) begin
      request(2'd0, 34'h0_0000_0040, 8'hFF);
    end
    request(2'd3, 34'h0_0000_0F81, 8'hFF);
    wait_cycles(60);
    $display("  %0d results sent, %0d lookups issued", results - earlier, hits_counted - hits_before + misses - misses_before);
    if (results - earlier != RETURN_CREDITS) begin
      fail("results sent without return credits");
    end
    if (hits_counted - hits_before != RETURN_CREDITS + RESULT_DEPTH || misses != misses_before) begin
      fail("issue did not stop at a full result queue");
    end
    hold_return = 4'b0000;
    drain(300);
    if (misses - misses_before != 1) begin
      fail("the lookup behind the full queue did not miss after it");
    end

    // One port streaming hits from the slice with the top's credit loop
    $display("port 1 streaming %0d hits", STREAM_LENGTH);
    for (step = 0; step < 4; step = step + 1) begin
      request(2'd1, {22'd0, 6'd50 + 6'(step), 6'd3}, 8'hFF);
    end
    drain(300);
    hits_before = hits_counted;
    stream_results = 0;
    measuring = 1'b1;
    for (step = 0; step < STREAM_LENGTH; step = step + 1) begin
      request(2'd1, {22'd0, 6'd50 + 6'(step % 4), 6'd3}, 8'($urandom_range(1, 255)));
      while (send_queue.size() > 16) begin
        @(posedge clk);
      end
    end
    drain(STREAM_LENGTH * 4);
    measuring = 1'b0;
    stream_rate = real'(stream_results - STREAM_WARMUP) / real'(stream_last - stream_first);
    $display("  %0d results, %0d to %0d after warm-up in %0d cycles, %.3f per cycle", stream_results, STREAM_WARMUP, stream_results, stream_last - stream_first, stream_rate);
    if (hits_counted - hits_before != STREAM_LENGTH) begin
      fail("streamed lookups did not all hit");
    end
    if (stream_results != STREAM_LENGTH || stream_rate < 0.95) begin
      fail("streaming rate below 0.95 results per cycle");
    end

    // Cache disabled: lookups miss and are served by replays
    $display("cache disabled");
    cache_enable = 1'b0;
    hits_before = hits_counted;
    misses_before = misses;
    request(2'd0, 34'h0_0000_0040, 8'hFF);
    request(2'd1, 34'h0_0000_0040, 8'hFF);
    drain(300);
    if (misses - misses_before != 2 || hits_counted != hits_before) begin
      fail("lookups with the cache disabled did not miss");
    end
    cache_enable = 1'b1;
    wait_cycles(4);

    // Invalidate: the next lookups miss
    $display("invalidate");
    @(negedge clk);
    invalidate = 1'b1;
    @(negedge clk);
    invalidate = 1'b0;
    misses_before = misses;
    request(2'd0, 34'h0_0000_0081, 8'hFF);
    drain(300);
    if (misses - misses_before != 1) begin
      fail("lookup after invalidate did not miss");
    end

    // Full queue under lookup hold, then release the hold
    $display("queue filled while lookups are held");
    lookup_hold = 1'b1;
    earlier = results;
    for (step = 0; step < DEPTH + 4; step = step + 1) begin
      request(step[1:0], 34'h0_0000_0081, 8'hFF);
    end
    wait_cycles(30);
    if (queue_credits != 0 || results != earlier) begin
      fail("queue did not fill while held");
    end
    lookup_hold = 1'b0;
    drain(200);

    // Culled results
    $display("culled lookups");
    request(2'd0, {22'd0, 6'd5, 6'd9}, 8'hFF);
    request(2'd1, 34'h0_0000_0081, 8'h00);
    drain(300);

    // Random traffic on few sets with slow fills and random credit returns
    $display("random traffic");
    fill_delay = 25;
    random_phase = 1'b1;
    for (step = 0; step < 1500; step = step + 1) begin
      record_index = {22'd0, 6'(30 + $urandom_range(0, 6)), ($urandom_range(0, 3) == 0) ? 6'd7 : 6'($urandom_range(0, 3))};
      request(2'($urandom_range(0, 3)), record_index, 8'($urandom_range(0, 255)));
      if ($urandom_range(0, 3) == 0) begin
        wait_cycles($urandom_range(0, 3));
      end
      while (send_queue.size() > 8) begin
        @(posedge clk);
      end
    end
    random_phase = 1'b0;
    wait_cycles(2);
    hold_return = 4'd0;
    drain(5000);

    // Tag state checks
    $display("tag state checked at %0d compares", shadow_checks);
    if (shadow_checks == 0) begin
      fail("tag state never checked");
    end

    // Statistics against the bench's own count
    $display("sent %0d, results %0d, misses %0d, replays %0d, fills %0d, waiting fills %0d, culls %0d", sent, results, misses, replays_sent, fills_sent, blocked_fills, culls);
    if (results != sent) begin
      fail("results differ from lookups sent");
    end
    if (hits_counted + misses_counted != sent || misses_counted != misses) begin
      fail("stat_hit and stat_miss do not add up");
      $display("  stat_hit %0d, stat_miss %0d", hits_counted, misses_counted);
    end
    if (culls_counted != culls) begin
      fail("stat_cull count differs");
    end
    if (queue_credits != DEPTH || replay_credits != `ILS_REPLAY_DEPTH) begin
      fail("credits did not all return");
    end
    for (index = 0; index < 4; index = index + 1) begin
      if (return_due[index].size() != 0) begin
        fail("return credits still owed");
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
