// Slice tag array

module ils_slice_tags (
  input         clk,
  input         reset,
  input         invalidate,
  input         read_enable,
  input         fill_slot,
  input  [5:0]  fill_set,
  input  [27:0] fill_tag,
  input  [5:0]  lookup_set,
  input         compare_valid,
  input  [5:0]  compare_set,
  input  [27:0] compare_tag,
  input         touch,
  input         fill_compare,
  input  [3:0]  fill_pinned,
  output [3:0]  match,
  output [1:0]  match_way,
  output        fill_open,
  output [1:0]  fill_way
);

  reg  [255:0] valid_bits;
  reg  [191:0] lru_bits;
  wire [27:0]  stored_tag [0:3];
  wire [5:0]   access_set = fill_slot ? fill_set : lookup_set;
  reg  [1:0]   chosen_way;

  // Give the pseudo-LRU row offsets (set times three) an explicit 8-bit width
  wire [7:0]   fill_row = {1'b0, fill_set, 1'b0} + {2'b00, fill_set};
  wire [7:0]   lookup_row = {1'b0, lookup_set, 1'b0} + {2'b00, lookup_set};

  // Read the four ways, or in the fill's slot write the chosen way and
  // read the other three
  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : ways
      wire write_way = fill_slot & (chosen_way == way);

      ils_tag_ram u_ram (
        .clk(clk),
        .enable(read_enable | write_way),
        .write(write_way),
        .address(access_set),
        .write_data(fill_tag),
        .read_data(stored_tag[way])
      );
    end
  endgenerate

  // Register the way used by a hit or a fill, with the set's pseudo-LRU
  // row, and apply valid and pseudo-LRU updates in the next cycle
  reg        update_touch;
  reg        update_fill;
  reg  [5:0] update_set;
  wire [7:0] update_row_base = {1'b0, update_set, 1'b0} + {2'b00, update_set};
  reg  [1:0] update_way;
  reg  [2:0] update_row;

  // Point the pseudo-LRU tree away from the way just used
  wire [2:0] new_row = update_way[1] ? {~update_way[0], update_row[1], 1'b0} : {update_row[2], ~update_way[0], 1'b1};
  wire       update_any = update_touch | update_fill;

  // Read the set's valid bits and pseudo-LRU row with the tags, including
  // the update that lands at the end of the read cycle, so the compare
  // starts from registers
  reg  [3:0] valid_read;
  reg  [2:0] lru_read;
  // Read the state at both candidate sets and select late, because the fill's
  // slot select reaches the set through a wide buffer tree
  wire       update_at_fill = update_any & (update_set == fill_set);
  wire       update_at_lookup = update_any & (update_set == lookup_set);
  wire [3:0] update_way_mask = {4{update_fill}} & (4'b0001 << update_way);
  wire [3:0] valid_at_fill = valid_bits[{fill_set, 2'b00} +: 4] | ({4{update_at_fill}} & update_way_mask);
  wire [3:0] valid_at_lookup = valid_bits[{lookup_set, 2'b00} +: 4] | ({4{update_at_lookup}} & update_way_mask);
  wire [2:0] lru_at_fill = update_at_fill ? new_row : lru_bits[fill_row +: 3];
  wire [2:0] lru_at_lookup = update_at_lookup ? new_row : lru_bits[lookup_row +: 3];

  always @(posedge clk) begin
    if (reset | invalidate) begin
      valid_read <= 4'd0;
    end else begin
      valid_read <= fill_slot ? valid_at_fill : valid_at_lookup;
    end
  end

  always @(posedge clk) begin
    lru_read <= fill_slot ? lru_at_fill : lru_at_lookup;
  end

  // Choose the fill's way ahead of its slot from the state of its set: a
  // free way, else the pseudo-LRU way with pinned ways skipped. The choice
  // is held through the slot and the compare after it.
  wire [3:0] free = ~valid_at_fill & ~fill_pinned;
  wire [1:0] free_way = free[0] ? 2'd0 : (free[1] ? 2'd1 : (free[2] ? 2'd2 : 2'd3));
  wire       left_open = ~(fill_pinned[0] & fill_pinned[1]);
  wire       right_open = ~(fill_pinned[2] & fill_pinned[3]);
  wire       go_right = lru_at_fill[0] ? right_open : ~left_open;
  wire       left_pick = lru_at_fill[1] ? ~fill_pinned[1] : fill_pinned[0];
  wire       right_pick = lru_at_fill[2] ? ~fill_pinned[3] : fill_pinned[2];
  wire [1:0] victim_way = go_right ? {1'b1, right_pick} : {1'b0, left_pick};

  assign fill_open = ~&fill_pinned;

  always @(posedge clk) begin
    if (!fill_slot && !fill_compare) begin
      chosen_way <= (|free) ? free_way : victim_way;
    end
  end

  // Forward the update of the previous compare to a fill on the same set
  wire       forward = update_any & (update_set == compare_set);
  wire [3:0] chosen_mask = 4'b0001 << chosen_way;
  wire [3:0] valid_row = fill_compare ? (valid_read & ~chosen_mask) : valid_read;
  wire [2:0] lru_row = forward ? new_row : lru_read;

  // Compare the tags of the set. The fill's compare leaves out the way it
  // has just written, which was not read.
  assign match[0] = valid_row[0] & (stored_tag[0] == compare_tag);
  assign match[1] = valid_row[1] & (stored_tag[1] == compare_tag);
  assign match[2] = valid_row[2] & (stored_tag[2] == compare_tag);
  assign match[3] = valid_row[3] & (stored_tag[3] == compare_tag);
  assign match_way = {match[3] | match[2], match[3] | match[1]};

  // Keep the fill in a way that already holds its record, else in the way
  // written. The written way then stays invalid.
  assign fill_way = (|match) ? match_way : chosen_way;

  always @(posedge clk) begin
    if (reset) begin
      update_touch <= 1'b0;
      update_fill <= 1'b0;
    end else begin
      update_touch <= touch;
      update_fill <= fill_compare;
    end
  end

  always @(posedge clk) begin
    update_set <= compare_set;
    update_way <= fill_compare ? fill_way : match_way;
    update_row <= lru_row;
  end

  // Keep valid bits and pseudo-LRU state. The fill's slot clears the valid
  // bit of the way it writes, and the compare sets the valid bit of the way
  // kept a cycle later, so a lookup that reads the tags between the two
  // misses the record and joins its open entry.
  always @(posedge clk) begin
    if (reset | invalidate) begin
      valid_bits <= 256'd0;
    end else if (fill_slot) begin
      valid_bits[{fill_set, chosen_way}] <= 1'b0;
    end else if (update_fill) begin
      valid_bits[{update_set, update_way}] <= 1'b1;
    end
  end

  // Write the row through a shifted mask. Yosys turns a part-select write at
  // a computed offset into a select with a negative start, which Verilator
  // reads as zero, so the netlist it reads would lose every update.
  always @(posedge clk) begin
    if (reset) begin
      lru_bits <= 192'd0;
    end else if (update_any) begin
      lru_bits <= (lru_bits & ~(192'd7 << update_row_base)) | ({189'd0, new_row} << update_row_base);
    end
  end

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

  // Check for a record held in two ways
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(compare_valid & ((match & (match - 4'd1)) != 4'd0)));
      assert (!(fill_slot & ~fill_open));
      assert (!(fill_slot & fill_pinned[chosen_way]));
      assert (!(fill_slot & update_fill));
      assert (!(touch & fill_compare));
    end
  end

endmodule
