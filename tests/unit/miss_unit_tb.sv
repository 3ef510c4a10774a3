// Miss unit smoke testbench

`timescale 1ns/1ps

module miss_unit_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #0.4715 clk = ~clk;

  // Unit ports
  logic [3:0]   miss_valid = '0;
  logic [539:0] miss_data = '0;
  logic [3:0]   miss_credit;
  logic [3:0]   replay_valid;
  logic [539:0] replay_data;
  logic [15:0]  replay_entry;
  logic [3:0]   replay_credit = '0;
  logic [3:0]   replay_pass = '0;
  logic [15:0]  replay_pass_entry = '0;
  logic [3:0]   fill_valid;
  logic [3:0]   fill_entry;
  logic [33:0]  fill_index;
  logic [255:0] fill_data;
  logic [3:0]   fill_credit = '0;
  logic [3:0]   release_valid;
  logic [15:0]  release_entry;
  logic         fill_req_valid;
  logic [47:0]  fill_req_data;
  logic         fill_req_credit = 1'b0;
  logic         fill_rsp_valid = 1'b0;
  logic [11:0]  fill_rsp_id = '0;
  logic [255:0] fill_rsp_data = '0;
  logic         fill_rsp_credit;
  logic         idle;
  logic [4:0]   open_entries;
  logic [2:0]   request_credits;
  logic [1:0]   fill_buffer_used;
  logic         fill_id_error;

  ils_miss_unit dut (.*);

  // Model settings, changed by each test
  int replay_issue_percent = 100;
  int fill_write_min = 2;
  int fill_write_max = 4;
  int latency_min = 10;
  int latency_max = 20;
  int credit_delay_max = 3;
  int miss_send_percent = 100;

  int errors = 0;
  longint cycle = 0;

  function automatic logic [255:0] record_data(logic [35:0] record);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32*k +: 32] = record[31:0] ^ {record[35:32], 28'd0} ^ (32'h9E3779B1 * (k + 1));
    end
    return data;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Slice models
  logic [134:0] pending_miss [4][$];
  int           miss_credits [4];
  logic [134:0] expected [int];
  int           expected_slice [int];
  int           replay_buffer_entry [4][$];
  longint       pass_time [4][$];
  int           pass_entry [4][$];
  logic         fill_busy [4];
  int           fill_timer [4];
  int           fill_held_entry [4];
  logic [35:0]  fill_held_record [4];
  logic         filled [4][16];
  logic [35:0]  filled_record [4][16];
  int           inflight [4][16];
  int           replays_seen = 0;
  int           fills_seen = 0;
  int           releases_seen = 0;
  int           serial = 0;

  // L1 model
  typedef struct {
    longint     due;
    logic [11:0] id;
    logic [35:0] record;
  } response_t;

  response_t    responses [$];
  longint       credit_due [$];
  int           response_credits = 2;
  logic         outstanding_record [logic [35:0]];
  int           requests_seen = 0;
  int           request_credits_model = 4;
  logic         inject_bad = 1'b0;
  logic [11:0]  bad_id;
  int           id_errors_seen = 0;
  int           bad_sent = 0;

  // Coverage of the walk race
  int parks_while_walking = 0;
  int detach_collisions = 0;
  int max_open = 0;
  int list_pops = 0;
  int forwarded_pops = 0;
  int slot_waits = 0;
  int entry_waits = 0;
  int pending_cycles = 0;
  int forwards = 0;
  int dropped_matches = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      // Misses out, credits in
      for (int s = 0; s < 4; s++) begin
        if (miss_credit[s]) begin
          miss_credits[s]++;
          if (miss_credits[s] > 4) fail($sformatf("slice %0d miss credits above 4", s));
        end
        if (pending_miss[s].size() > 0 && miss_credits[s] > 0 && ($urandom % 100) < miss_send_percent) begin
          logic [134:0] word;
          word = pending_miss[s].pop_front();
          miss_valid[s] <= 1'b1;
          miss_data[135*s +: 135] <= word;
          miss_credits[s]--;
          expected[int'(word[31:0])] = word;
          expected_slice[int'(word[31:0])] = s;
        end else begin
          miss_valid[s] <= 1'b0;
        end
      end

      // Replays in, checked against the misses and the slice's fills
      for (int s = 0; s < 4; s++) begin
        if (replay_valid[s]) begin
          logic [134:0] word;
          int e;
          int key;
          word = replay_data[135*s +: 135];
          e = replay_entry[4*s +: 4];
          key = int'(word[31:0]);
          replays_seen++;
          if (!expected.exists(key)) begin
            fail($sformatf("slice %0d replay of unknown or repeated miss %0d", s, key));
          end else begin
            if (expected[key] != word) fail($sformatf("replay %0d word differs", key));
            if (expected_slice[key] != s) fail($sformatf("replay %0d on slice %0d", key, s));
            expected.delete(key);
          end
          if (!filled[s][e]) fail($sformatf("slice %0d replay for entry %0d before its fill", s, e));
          else if (filled_record[s][e] != {word[113:80], 2'(s)}) fail($sformatf("slice %0d replay record differs from entry %0d fill", s, e));
          inflight[s][e]++;
          replay_buffer_entry[s].push_back(e);
          if (replay_buffer_entry[s].size() > 2) fail($sformatf("slice %0d replay buffer overflow", s));
        end
      end

      // Replay issue and pass report
      for (int s = 0; s < 4; s++) begin
        replay_credit[s] <= 1'b0;
        replay_pass[s] <= 1'b0;
        if (replay_buffer_entry[s].size() > 0 && ($urandom % 100) < replay_issue_percent) begin
          pass_entry[s].push_back(replay_buffer_entry[s].pop_front());
          pass_time[s].push_back(cycle + 3);
          replay_credit[s] <= 1'b1;
        end
        if (pass_time[s].size() > 0 && pass_time[s][0] <= cycle) begin
          int e;
          void'(pass_time[s].pop_front());
          e = pass_entry[s].pop_front();
          replay_pass[s] <= 1'b1;
          replay_pass_entry[4*s +: 4] <= 4'(e);
          inflight[s][e]--;
        end
      end

      // Fills in, written after a delay
      for (int s = 0; s < 4; s++) begin
        fill_credit[s] <= 1'b0;
        if (fill_valid[s]) begin
          logic [35:0] record;
          record = {fill_index, 2'(s)};
          fills_seen++;
          if (fill_busy[s]) fail($sformatf("slice %0d fill while its fill register is busy", s));
          if (fill_data != record_data(record)) fail($sformatf("slice %0d fill data wrong for record %h", s, record));
          if (filled[s][fill_entry]) fail($sformatf("slice %0d fill for entry %0d that is still pinned", s, fill_entry));
          fill_busy[s] = 1'b1;
          fill_held_entry[s] = fill_entry;
          fill_held_record[s] = record;
          fill_timer[s] = fill_write_min + ($urandom % (fill_write_max - fill_write_min + 1));
        end else if (fill_busy[s]) begin
          if (fill_timer[s] > 0) begin
            fill_timer[s]--;
          end else begin
            fill_busy[s] = 1'b0;
            filled[s][fill_held_entry[s]] = 1'b1;
            filled_record[s][fill_held_entry[s]] = fill_held_record[s];
            fill_credit[s] <= 1'b1;
          end
        end
      end

      // Releases unpin
      for (int s = 0; s < 4; s++) begin
        if (release_valid[s]) begin
          int e;
          e = release_entry[4*s +: 4];
          releases_seen++;
          if (!filled[s][e]) fail($sformatf("slice %0d release of entry %0d that holds no fill", s, e));
          if (inflight[s][e] != 0) fail($sformatf("slice %0d release of entry %0d with %0d replays not passed", s, e, inflight[s][e]));
          filled[s][e] = 1'b0;
        end
      end

      // L1 requests
      if (fill_req_valid) begin
        response_t response;
        requests_seen++;
        request_credits_model--;
        if (request_credits_model < 0) fail("fill request without a credit");
        if (outstanding_record.exists(fill_req_data[35:0])) fail($sformatf("second outstanding request for record %h", fill_req_data[35:0]));
        outstanding_record[fill_req_data[35:0]] = 1'b1;
        response.due = cycle + latency_min + ($urandom % (latency_max - latency_min + 1));
        response.id = fill_req_data[47:36];
        response.record = fill_req_data[35:0];
        responses.push_back(response);
        credit_due.push_back(cycle + 1 + ($urandom % credit_delay_max));
      end
      fill_req_credit <= 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        fill_req_credit <= 1'b1;
        request_credits_model++;
      end

      // L1 responses, in order of due time
      if (fill_rsp_credit) begin
        response_credits++;
        if (response_credits > 2) fail("response credits above 2");
      end
      fill_rsp_valid <= 1'b0;
      if (inject_bad && response_credits > 0) begin
        inject_bad = 1'b0;
        bad_sent++;
        fill_rsp_valid <= 1'b1;
        fill_rsp_id <= bad_id;
        fill_rsp_data <= '1;
        response_credits--;
      end else if (response_credits > 0) begin
        int pick;
        pick = -1;
        for (int k = 0; k < responses.size(); k++) begin
          if (responses[k].due <= cycle && (pick < 0 || responses[k].due < responses[pick].due)) pick = k;
        end
        if (pick >= 0) begin
          fill_rsp_valid <= 1'b1;
          fill_rsp_id <= responses[pick].id;
          fill_rsp_data <= record_data(responses[pick].record);
          outstanding_record.delete(responses[pick].record);
          responses.delete(pick);
          response_credits--;
        end
      end
      if (fill_id_error) id_errors_seen++;

      // Unit status
      if (request_credits > 4) fail("request credits above 4");
      if (fill_buffer_used > 2) fail("fill buffer use above 2");
      if (open_entries > 16) fail("open entries above 16");
      if (open_entries > max_open) max_open = open_entries;

      // Internal invariants
      for (int a = 0; a < 16; a++) begin
        for (int b = a + 1; b < 16; b++) begin
          if (dut.entry_state[a] != 0 && dut.entry_state[b] != 0 && dut.entry_record[a] == dut.entry_record[b])
            fail($sformatf("entries %0d and %0d both open for record %h", a, b, dut.entry_record[a]));
        end
      end
      if (dut.park_merge && dut.walk_state != 0 && dut.walk_entry == dut.match_entry) parks_while_walking++;
      if (dut.detach_collision) detach_collisions++;
      if (dut.park_from_list) list_pops++;
      if (dut.fill_pending) pending_cycles++;
      if (dut.fill_pending && fill_rsp_valid) fail("fill response while a fill waits for its slice");
      if (dut.park_from_list && dut.prefetch_return) forwarded_pops++;
      if (dut.stage_valid && !dut.slot_available) slot_waits++;
      if (dut.stage_valid && !dut.match_any && !dut.free_any) entry_waits++;
      if (dut.head_move && dut.same_record) forwards++;
      if (dut.stage_valid && dut.stage_match != 0 && !dut.match_any) dropped_matches++;
    end
  end

  // Test helpers
  task automatic add_miss(int s, logic [35:2] record_high);
    logic [134:0] word;
    word[134:133] = 2'($urandom);
    word[132:126] = 7'($urandom);
    word[125:114] = 12'($urandom);
    word[113:80] = record_high;
    word[79:32] = {$urandom, 16'($urandom)};
    word[31:0] = serial;
    serial++;
    pending_miss[s].push_back(word);
  endtask

  function automatic bit all_quiet();
    bit quiet;
    quiet = expected.size() == 0 && responses.size() == 0 && credit_due.size() == 0;
    for (int s = 0; s < 4; s++) begin
      quiet &= pending_miss[s].size() == 0 && replay_buffer_entry[s].size() == 0 && pass_time[s].size() == 0 && !fill_busy[s];
    end
    return quiet;
  endfunction

  task automatic finish_test(string name, int bound);
    longint start;
    int quiet_cycles;
    start = cycle;
    quiet_cycles = 0;
    while (quiet_cycles < 20) begin
      @(posedge clk);
      if (all_quiet() && idle) quiet_cycles++;
      else quiet_cycles = 0;
      if (cycle - start > bound) begin
        fail($sformatf("%s did not complete within %0d cycles (%0d misses not replayed, open %0d)", name, bound, expected.size(), open_entries));
        break;
      end
    end
    if (open_entries != 0) fail($sformatf("%s: %0d entries open at the end", name, open_entries));
    if (request_credits != 4) fail($sformatf("%s: request credits %0d at the end", name, request_credits));
    if (fill_buffer_used != 0) fail($sformatf("%s: fill buffer use %0d at the end", name, fill_buffer_used));
    if (response_credits != 2) fail($sformatf("%s: L1 holds %0d response credits at the end", name, response_credits));
    if (dut.free_count + (8'd255 - dut.fresh_slot) != 255) fail($sformatf("%s: %0d parked slots free at the end", name, dut.free_count + (255 - dut.fresh_slot)));
    for (int s = 0; s < 4; s++) begin
      if (miss_credits[s] != 4) fail($sformatf("%s: slice %0d holds %0d miss credits", name, s, miss_credits[s]));
      if (dut.replay_credits[s] != 2) fail($sformatf("%s: slice %0d replay credits %0d", name, s, dut.replay_credits[s]));
      if (dut.fill_held[s] != 1'b1) fail($sformatf("%s: slice %0d fill credit not held", name, s));
      for (int e = 0; e < 16; e++) begin
        if (filled[s][e]) fail($sformatf("%s: slice %0d entry %0d still pinned", name, s, e));
      end
    end
    $display("%s: done in %0d cycles, requests %0d, fills %0d, replays %0d, releases %0d, errors %0d",
             name, cycle - start, requests_seen, fills_seen, replays_seen, releases_seen, errors);
  endtask

  task automatic set_models(int issue, int write_min, int write_max, int lat_min, int lat_max, int send);
    replay_issue_percent = issue;
    fill_write_min = write_min;
    fill_write_max = write_max;
    latency_min = lat_min;
    latency_max = lat_max;
    miss_send_percent = send;
  endtask

  // Tests
  int replays_before;
  int dropped_before;
  logic [35:2] hot;
  logic [134:0] scan_word;
  logic [255:0] scan_fill;

  initial begin
    for (int s = 0; s < 4; s++) begin
      miss_credits[s] = 4;
      fill_busy[s] = 1'b0;
      for (int e = 0; e < 16; e++) begin
        filled[s][e] = 1'b0;
        inflight[s][e] = 0;
      end
    end

    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);
    if (!idle || open_entries != 0 || request_credits != 4 || fill_buffer_used != 0) fail("state after reset");

    // One miss
    $display("test one_miss");
    set_models(100, 2, 4, 10, 20, 100);
    add_miss(1, 34'h0_1234_5671);
    finish_test("one_miss", 500);
    if (requests_seen != 1 || replays_seen != 1 || releases_seen != 1) fail("one_miss counts");

    // Four misses to one record merge into one entry
    $display("test four_merge");
    requests_seen = 0;
    for (int k = 0; k < 4; k++) add_miss(2, 34'h0_0000_0042);
    finish_test("four_merge", 500);
    if (requests_seen != 1) fail($sformatf("four_merge sent %0d fill requests", requests_seen));
    $display("four_merge: %0d entries forwarded to the next miss of the same record", forwards);
    if (forwards == 0) fail("four_merge never forwarded an entry to the next miss");

    // Burst of 20 misses to one record
    $display("test burst_20");
    requests_seen = 0;
    set_models(100, 2, 4, 40, 60, 100);
    for (int k = 0; k < 20; k++) add_miss(3, 34'h2_AAAA_0003);
    finish_test("burst_20", 2000);
    if (requests_seen != 1) fail($sformatf("burst_20 sent %0d fill requests", requests_seen));

    // Seventeen distinct records of slice 0
    $display("test distinct_17");
    requests_seen = 0;
    set_models(100, 2, 4, 30, 60, 100);
    for (int k = 0; k < 17; k++) add_miss(0, 34'h1_0000_0000 + k * 34'h40);
    finish_test("distinct_17", 1500);
    if (requests_seen != 17) fail($sformatf("distinct_17 sent %0d fill requests", requests_seen));

    // A second miss of a record around the close of its entry
    // Sweep its arrival over the cycles after the first miss's replay, so that
    // some entry closes between the second miss's compare and its miss stage.
    $display("test close_race");
    set_models(100, 2, 4, 10, 10, 100);
    dropped_before = dropped_matches;
    for (int delay = 0; delay < 16; delay++) begin
      requests_seen = 0;
      add_miss(3, 34'h0_7000_0000 + delay);
      replays_before = replays_seen;
      while (replays_seen == replays_before) @(posedge clk);
      repeat (delay) @(posedge clk);
      add_miss(3, 34'h0_7000_0000 + delay);
      finish_test($sformatf("close_race delay %0d", delay), 500);
      if (requests_seen < 1 || requests_seen > 2) fail($sformatf("close_race delay %0d sent %0d fill requests", delay, requests_seen));
    end
    $display("close_race: %0d matches dropped by a close", dropped_matches - dropped_before);
    if (dropped_matches == dropped_before) fail("close_race never dropped a match on a closed entry");

    // Misses that arrive while their entry replays
    $display("test join_during_replay");
    requests_seen = 0;
    set_models(15, 2, 4, 20, 20, 100);
    hot = 34'h3_0F0F_0F0F;
    for (int k = 0; k < 8; k++) add_miss(1, hot);
    replays_before = replays_seen;
    while (replays_seen == replays_before) @(posedge clk);
    for (int k = 0; k < 12; k++) begin
      add_miss(1, hot);
      repeat (3) @(posedge clk);
    end
    finish_test("join_during_replay", 3000);
    if (parks_while_walking == 0) fail("join_during_replay never parked a miss on an entry under a walk");
    $display("join_during_replay: %0d parks on an entry under a walk, %0d detach collisions, %0d fill requests",
             parks_while_walking, detach_collisions, requests_seen);

    // A response with a stale id
    $display("test bad_fill_id");
    set_models(100, 2, 4, 30, 30, 100);
    add_miss(2, 34'h0_5555_5555);
    repeat (10) @(posedge clk);
    bad_id = {dut.entry_generation[0] + 8'd77, 4'd0};
    inject_bad = 1'b1;
    finish_test("bad_fill_id", 500);
    if (id_errors_seen != 1 || bad_sent != 1) fail($sformatf("bad_fill_id: %0d errors flagged for %0d bad responses", id_errors_seen, bad_sent));

    // A fill that waits in the slice, so the buffer holds the next one
    $display("test slow_fill_write");
    set_models(100, 40, 60, 5, 10, 100);
    for (int k = 0; k < 6; k++) add_miss(0, 34'h0_0300_0000 + k * 34'h100);
    for (int k = 0; k < 6; k++) add_miss(1, 34'h0_0300_0000 + k * 34'h100);
    finish_test("slow_fill_write", 3000);
    $display("slow_fill_write: a fill waited for its slice in %0d cycles", pending_cycles);
    if (pending_cycles == 0) fail("slow_fill_write never held a fill for its slice");

    // Three records, 300 misses, slow L1
    $display("test three_records_300");
    requests_seen = 0;
    set_models(100, 2, 4, 300, 400, 100);
    for (int k = 0; k < 300; k++) add_miss(k % 3, 34'h1_2345_0000 + (k % 3) * 34'h10);
    finish_test("three_records_300", 5000);
    $display("three_records_300: %0d fill requests, %0d cycles a miss waited for a parked slot", requests_seen, slot_waits);
    if (slot_waits == 0) fail("three_records_300 never ran out of parked slots");

    // Random traffic over all slices with hot and cold records
    $display("test random");
    set_models(60, 2, 12, 5, 70, 70);
    for (int k = 0; k < 3000; k++) begin
      int s;
      logic [35:2] record;
      s = $urandom % 4;
      if ($urandom % 3 == 0) record = 34'(($urandom % 4) * 64 + s * 16);
      else record = 34'($urandom % 96);
      add_miss(s, record);
      if ($urandom % 4 == 0) @(posedge clk);
      if (k % 500 == 499) begin
        credit_delay_max = 1 + $urandom % 30;
      end
    end
    finish_test("random", 200000);
    $display("random: up to %0d entries open, %0d parks on an entry under a walk, %0d detach collisions",
             max_open, parks_while_walking, detach_collisions);
    $display("random: %0d slots taken from the free list (%0d forwarded), %0d cycles a miss waited for an entry",
             list_pops, forwarded_pops, entry_waits);
    $display("random: %0d entries forwarded, %0d matches dropped by a close", forwards, dropped_matches);
    if (list_pops == 0 || forwarded_pops == 0 || entry_waits == 0) fail("random left a free-list or entry-wait case unexercised");

    // Scan enable opens every clock gate, and the gates stay shut without it
    // Hold scan enable for five edges, so the miss word reaches the walk
    // record through the buffer, head, stage and entry registers.
    // Drive these inputs on the falling edge. Verilator can let a gated flop
    // see a value that the initial block writes on the same rising edge.
    $display("test scan_enable");
    scan_word = {$urandom, $urandom, $urandom, $urandom, $urandom};
    scan_fill = {8{$urandom}};
    @(negedge clk);
    miss_data = {4{scan_word}};
    fill_rsp_data = scan_fill;
    scan_en = 1'b1;
    repeat (5) @(negedge clk);
    scan_en = 1'b0;
    miss_data = ~{4{scan_word}};
    fill_rsp_data = ~scan_fill;
    repeat (3) @(posedge clk);
    if (dut.slice_buffer[0].u_buffer.entry[0].stored != scan_word) fail("scan_enable: slice 0 buffer entry 0 not loaded under scan enable");
    if (dut.slice_buffer[3].u_buffer.entry[2].stored != scan_word) fail("scan_enable: slice 3 buffer entry 2 not loaded under scan enable");
    if (dut.entry[5].record[35:2] != scan_word[113:80]) fail("scan_enable: entry 5 record not loaded under scan enable");
    if (dut.walk_record != scan_word[113:80]) fail("scan_enable: walk record not loaded under scan enable");
    if (fill_data != scan_fill) fail("scan_enable: fill word not loaded under scan enable");
    if (!idle || open_entries != 0) fail("scan_enable: unit left idle");

    // Normal traffic after the scan cycles
    $display("test after_scan");
    requests_seen = 0;
    set_models(100, 2, 4, 10, 20, 100);
    add_miss(2, 34'h0_0BAD_5CA0);
    finish_test("after_scan", 500);
    if (requests_seen != 1) fail($sformatf("after_scan sent %0d fill requests", requests_seen));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
