// Lajes-ILS cache slice

`include "ils_config.vh"

module ils_slice #(
  parameter SLICE_QUEUE_DEPTH = `ILS_SLICE_QUEUE_DEPTH
) (
  input          clk,
  input          slice_reset,
  output reg     reset_done,
  input          scan_en,
  input  [3:0]   scan_in,
  output reg [3:0] scan_out,
  input          lane0_valid,
  input  [134:0] lane0_data,
  input          lane1_valid,
  input  [134:0] lane1_data,
  output         queue_credit,
  input          replay_valid,
  input  [134:0] replay_data,
  input  [3:0]   replay_entry,
  output         replay_credit,
  output         replay_pass,
  output [3:0]   replay_pass_entry,
  input          fill_valid,
  input  [3:0]   fill_entry,
  input  [33:0]  fill_index,
  input  [255:0] fill_data,
  output         fill_credit,
  input          release_valid,
  input  [3:0]   release_entry,
  output         res_valid,
  output [63:0]  res_data,
  output [1:0]   res_port,
  output [6:0]   res_slot,
  input  [3:0]   return_credit,
  output         miss_valid,
  output [134:0] miss_data,
  input          miss_credit,
  input          cache_enable,
  input          lookup_hold,
  input          invalidate,
  output         stat_hit,
  output         stat_miss,
  output         stat_cull
);

  // Local reset and reset done
  reg reset;

  always @(posedge clk) begin
    reset <= slice_reset;
    reset_done <= ~slice_reset & ~reset;
  end

  // Scan chain ends
  always @(posedge clk) begin
    scan_out <= scan_in;
  end

  // Register the control inputs
  reg       cache_enabled;
  reg       hold;
  reg       invalidate_now;
  reg       miss_credit_now;
  reg [3:0] return_credit_now;
  reg       release_now;
  reg [3:0] release_entry_now;

  always @(posedge clk) begin
    if (reset) begin
      cache_enabled <= 1'b0;
      hold <= 1'b1;
      invalidate_now <= 1'b0;
      miss_credit_now <= 1'b0;
      return_credit_now <= 4'd0;
      release_now <= 1'b0;
      release_entry_now <= 4'd0;
    end else begin
      cache_enabled <= cache_enable;
      hold <= lookup_hold;
      invalidate_now <= invalidate;
      miss_credit_now <= miss_credit;
      return_credit_now <= return_credit;
      release_now <= release_valid;
      release_entry_now <= release_entry;
    end
  end

  // Request queue
  wire         lookup_valid;
  wire [134:0] lookup_word;
  wire         issue_head;
  wire         issue_lane;
  wire         issue_replay;

  ils_slice_queue #(
    .DEPTH(SLICE_QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lane0_valid(lane0_valid),
    .lane0_data(lane0_data),
    .lane1_valid(lane1_valid),
    .lane1_data(lane1_data),
    .lane_taken(issue_lane),
    .pop(issue_head),
    .head_valid(lookup_valid),
    .head_word(lookup_word)
  );

  // Replay buffer
  wire         replay_waiting;
  wire [134:0] replay_word;
  wire [3:0]   replay_word_entry;

  ils_slice_replay u_replay (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .replay_valid(replay_valid),
    .replay_data(replay_data),
    .replay_entry(replay_entry),
    .pop(issue_replay),
    .head_valid(replay_waiting),
    .head_word(replay_word),
    .head_entry(replay_word_entry)
  );

  // Fill register
  wire         fill_slot;
  wire         fill_compare;
  wire [3:0]   fill_held_entry;
  wire [33:0]  fill_held_index;
  wire [255:0] fill_held_data;
  wire         fill_data_write;
  wire [1:0]   fill_data_way;
  wire         fill_open;
  wire [1:0]   fill_way;

  ils_slice_fill u_fill (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_index(fill_index),
    .fill_data(fill_data),
    .way_open(fill_open),
    .final_way(fill_way),
    .tag_slot(fill_slot),
    .compare_slot(fill_compare),
    .held_entry(fill_held_entry),
    .held_index(fill_held_index),
    .held_data(fill_held_data),
    .data_write(fill_data_write),
    .data_way(fill_data_way),
    .fill_credit(fill_credit)
  );

  // Issue control
  reg         compare_lookup;
  reg         compare_replay;
  reg  [33:0] compare_index;
  reg  [138:0] compare_word;
  wire [3:0]  match;
  wire [1:0]  match_way;
  wire        compare_hit = (|match) & cache_enabled;
  wire        lookup_hit = compare_lookup & compare_hit;
  wire        lookup_miss = compare_lookup & ~compare_hit;
  wire        issued_lookup;
  wire        issued_replay;

  // Size the result queue to the reservation loop. An operation chosen in
  // cycle 0 reads the tags in cycle 1, leaves the cone/LOD unit in cycle 7
  // and is written at the end of it, can be sent from the head in cycle 8
  // and frees its entry for a choice in cycle 9. Nine entries therefore keep
  // an all-hit stream issuing every cycle even while the queue holds a
  // result. A result sent straight from the unit frees its entry one cycle
  // earlier.
  localparam RESULT_DEPTH = 9;

  wire result_free;

  ils_slice_issue #(
    .RESULT_DEPTH(RESULT_DEPTH)
  ) u_issue (
    .clk(clk),
    .reset(reset),
    .fill_busy(fill_slot),
    .replay_valid(replay_waiting),
    .lookup_valid(lookup_valid),
    .lane_valid(lane0_valid),
    .lookup_hold(hold),
    .miss_credit(miss_credit_now),
    .hit_done(lookup_hit),
    .miss_done(lookup_miss),
    .result_free(result_free),
    .issue_replay(issue_replay),
    .issue_head(issue_head),
    .issue_lane(issue_lane),
    .issued_replay(issued_replay),
    .issued_lookup(issued_lookup)
  );

  // Choose the issued request, with selects from flip-flops only: a waiting
  // replay, else the queue head, else lane 0 straight from the port
  wire [138:0] chosen_word = replay_waiting ? {replay_word_entry, replay_word} : {4'd0, lookup_valid ? lookup_word : lane0_data};
  wire         issue_lookup = issue_head | issue_lane;
  wire         issue_any = issue_replay | issue_lookup;

  // Issue register, read in the tag stage by the tag macros and the
  // cone-width unit. The fill's slot takes the tag macros from it.
  reg  [138:0] issue_word;
  wire         issue_clk;
  wire         issue_read = (issued_lookup | issued_replay) & ~fill_slot;
  wire [33:0]  access_index = fill_slot ? fill_held_index : issue_word[113:80];

  ils_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_any),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always @(posedge issue_clk) begin
    issue_word <= chosen_word;
  end

  // Tag compare stage
  wire compare_clk;

  ils_clock_gate u_compare_gate (
    .clk(clk),
    .enable(issue_read),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always @(posedge compare_clk) begin
    compare_word <= issue_word;
  end

  always @(posedge clk) begin
    compare_index <= access_index;
  end

  always @(posedge clk) begin
    if (reset) begin
      compare_lookup <= 1'b0;
      compare_replay <= 1'b0;
    end else begin
      compare_lookup <= issued_lookup & ~fill_slot;
      compare_replay <= issued_replay & ~fill_slot;
    end
  end

  // Tag array
  wire [3:0] fill_pinned;

  ils_slice_tags u_tags (
    .clk(clk),
    .reset(reset),
    .invalidate(invalidate_now),
    .read_enable(fill_slot | issue_read),
    .fill_slot(fill_slot),
    .fill_set(fill_held_index[5:0]),
    .fill_tag(fill_held_index[33:6]),
    .lookup_set(issue_word[85:80]),
    .compare_valid(compare_lookup | compare_replay | fill_compare),
    .compare_set(compare_index[5:0]),
    .compare_tag(compare_index[33:6]),
    .touch(lookup_hit),
    .fill_compare(fill_compare),
    .fill_pinned(fill_pinned),
    .match(match),
    .match_way(match_way),
    .fill_open(fill_open),
    .fill_way(fill_way)
  );

  // Pin table
  wire       pin_valid;
  wire [5:0] pin_set;
  wire [1:0] pin_way;

  ils_slice_pins u_pins (
    .clk(clk),
    .reset(reset),
    .pin_write(fill_data_write),
    .pin_entry(fill_held_entry),
    .pin_set(fill_held_index[5:0]),
    .pin_way(fill_data_way),
    .release_apply(release_now),
    .release_entry(release_entry_now),
    .query_set(fill_held_index[5:0]),
    .query_pinned(fill_pinned),
    .check_entry(compare_word[138:135]),
    .check_valid(pin_valid),
    .check_set(pin_set),
    .check_way(pin_way)
  );

  // Data read stage
  reg        fetch_valid;
  reg [1:0]  fetch_way;
  reg [5:0]  fetch_set;
  reg [20:0] fetch_route;
  reg [15:0] fetch_select;

  always @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= lookup_hit | compare_replay;
    end
  end

  always @(posedge clk) begin
    fetch_way <= match_way;
    fetch_set <= compare_index[5:0];
    fetch_route <= compare_word[134:114];
    fetch_select <= compare_word[15:0];
  end

  // Data array
  wire [7:0]   data_address = fill_data_write ? {fill_data_way, fill_held_index[5:0]} : {fetch_way, fetch_set};
  wire         data_enable = fetch_valid | fill_data_write;
  wire [127:0] record_low;
  wire [127:0] record_high;

  ils_data_ram u_data_low (
    .clk(clk),
    .enable(data_enable),
    .write(fill_data_write),
    .address(data_address),
    .write_data(fill_held_data[127:0]),
    .read_data(record_low)
  );

  ils_data_ram u_data_high (
    .clk(clk),
    .enable(data_enable),
    .write(fill_data_write),
    .address(data_address),
    .write_data(fill_held_data[255:128]),
    .read_data(record_high)
  );

  // Record, difference, band and select stages
  reg        record_valid;
  reg [20:0] record_route;
  reg [15:0] record_select;
  reg        difference_valid;
  reg [20:0] difference_route;
  reg        band_valid;
  reg [20:0] band_route;
  reg        select_valid;
  reg [20:0] select_route;

  always @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      difference_valid <= 1'b0;
      band_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      record_valid <= fetch_valid;
      difference_valid <= record_valid;
      band_valid <= difference_valid;
      select_valid <= band_valid;
    end
  end

  always @(posedge clk) begin
    record_route <= fetch_route;
    record_select <= fetch_select;
    difference_route <= record_route;
    band_route <= difference_route;
    select_route <= band_route;
  end

  // Cone width and LOD, with the distance in the tag stage, the record in
  // the record stage and the result in the select stage
  wire [51:0] lod_result;
  wire        lod_culled;

  ils_cone_lod u_cone_lod (
    .clk(clk),
    .distance(issue_word[79:48]),
    .spread(issue_word[47:32]),
    .width(issue_word[31:16]),
    .record({record_high, record_low}),
    .mask(record_select[15:8]),
    .random(record_select[7:0]),
    .result(lod_result),
    .culled(lod_culled)
  );

  // Result queue and output register
  ils_slice_results #(
    .DEPTH(RESULT_DEPTH)
  ) u_results (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .result_valid(select_valid),
    .result_port(select_route[20:19]),
    .result_slot(select_route[18:12]),
    .result_tag(select_route[11:0]),
    .result_fields(lod_result),
    .return_credit(return_credit_now),
    .result_free(result_free),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_port(res_port),
    .res_slot(res_slot)
  );

  // Miss outputs and pulses
  ils_slice_outputs u_outputs (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .result_valid(select_valid),
    .result_culled(lod_culled),
    .lookup_hit(lookup_hit),
    .lookup_miss(lookup_miss),
    .miss_word(compare_word[134:0]),
    .replay_done(compare_replay),
    .replay_done_entry(compare_word[138:135]),
    .issue_lookup(issue_lookup),
    .issue_replay(issue_replay),
    .miss_valid(miss_valid),
    .miss_data(miss_data),
    .replay_pass(replay_pass),
    .replay_pass_entry(replay_pass_entry),
    .queue_credit(queue_credit),
    .replay_credit(replay_credit),
    .stat_hit(stat_hit),
    .stat_miss(stat_miss),
    .stat_cull(stat_cull)
  );

  // Arm the checks once reset has been high at four edges in a row
  // A gate-level run of the top starts every register at random, and the
  // reset that reaches a partition module is itself random for its first
  // three edges, so it can rise and fall again while this state is still
  // random. Only the assertions read these flags, so synthesis removes them.
  reg [2:0] reset_history = 3'b000;
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset};
    checks_armed <= checks_armed | (reset & (&reset_history));
  end

  // Check replays and the data slot
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(compare_replay & ~((|match) & pin_valid & (pin_set == compare_index[5:0]) & (pin_way == match_way))));
      assert (!(fetch_valid & fill_data_write));
      assert (!(fill_slot & issue_read));
    end
  end

endmodule
