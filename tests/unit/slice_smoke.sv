// Slice smoke testbench

`include "ils_config.vh"

module slice_smoke;

  parameter DEPTH = `ILS_SLICE_QUEUE_DEPTH;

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

  // Record contents, a fixed function of the index
  function automatic [255:0] record_of(input [33:0] index);
    reg [63:0] hash;
    reg [255:0] record;
    integer part;
    begin
      hash = {30'd0, index} * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
      for (part = 0; part < 4; part = part + 1) begin
        hash = hash ^ (hash >> 29);
        hash = hash * 64'hBF58_476D_1CE4_E5B9;
        record[part * 64 +: 64] = hash;
      end
      record[243:236] = (index[8:6] == 3'd5) ? 8'h00 : (record[243:236] | 8'h01);
      record_of = record;
    end
  endfunction

  // Stand-in cone-width function, the same as the stub's
  function automatic [51:0] expected_fields(input [255:0] record, input [79:0] request);
    reg [39:0] root;
    begin
      root = record[39:0] ^ {request[79:48], request[23:16]} ^ {request[47:16], request[7:0]};
      if ((request[15:8] & record[243:236]) == 8'd0) begin
        expected_fields = 52'd0;
      end else begin
        expected_fields = {record[235:224], root};
      end
    end
  endfunction

  function automatic expected_cull(input [255:0] record, input [79:0] request);
    expected_cull = ((request[15:8] & record[243:236]) == 8'd0);
  endfunction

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
  integer     return_owed [0:3];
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
      fields = {$urandom, $urandom, $urandom};
      fields[15:8] = mask;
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

    // Return result credits
    for (port = 0; port < 4; port = port + 1) begin
      if (!hold_return[port] && return_owed[port] > 0) begin
        return_credit[port] <= 1'b1;
        return_owed[port] = return_owed[port] - 1;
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
          if (cycle - sent_cycle[key] != 7) begin
            fail("hit latency is not 7 cycles from the lane");
            $display("  slot %0d: %0d cycles", key, cycle - sent_cycle[key]);
          end
        end
        if (expected_cull(record, words[key][79:0])) begin
          culls = culls + 1;
        end
        state[key] = 2'd0;
        results = results + 1;
        return_owed[res_port] = return_owed[res_port] + 1;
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
      return_owed[index] = 0;
      port_results[index] = 0;
    end

    // Reset and scan ends
    $display("reset, queue depth %0d", DEPTH);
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

    // Return credit exhausted on one port holds the head of the queue
    $display("return credits of port 1 held back");
    hold_return = 4'b0010;
    for (step = 0; step < 6; step = step + 1) begin
      request(2'd1, 34'h0_0000_0040, 8'hFF);
    end
    request(2'd2, 34'h0_0000_0081, 8'hFF);
    wait_cycles(40);
    if (outstanding() != 3) begin
      fail("expected two port 1 lookups and the port 2 lookup to wait");
      $display("  outstanding %0d", outstanding());
    end
    hold_return = 4'b0000;
    drain(100);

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

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
