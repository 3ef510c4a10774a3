// Slice tag array

module ils_slice_tags (
  input         clk,
  input         reset,
  input         invalidate,
  input         read_enable,
  input  [5:0]  access_set,
  input         compare_valid,
  input  [5:0]  compare_set,
  input  [27:0] compare_tag,
  input         touch,
  input         fill_slot,
  input  [3:0]  fill_pinned,
  output [3:0]  match,
  output [1:0]  match_way,
  output        fill_write,
  output        fill_abort,
  output [1:0]  fill_way
);

  reg  [255:0] valid_bits;
  reg  [191:0] lru_bits;
  wire [27:0]  stored_tag [0:3];

  // Read or write the four ways
  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : ways
      wire write_way = fill_write & (fill_way == way);

      ils_tag_ram u_ram (
        .clk(clk),
        .enable(read_enable | write_way),
        .write(write_way),
        .address(access_set),
        .write_data(compare_tag),
        .read_data(stored_tag[way])
      );
    end
  endgenerate

  // Compare the tags of the set
  wire [3:0] valid_row = valid_bits[{compare_set, 2'b00} +: 4];
  wire [2:0] lru_row = lru_bits[compare_set * 3 +: 3];

  assign match[0] = valid_row[0] & (stored_tag[0] == compare_tag);
  assign match[1] = valid_row[1] & (stored_tag[1] == compare_tag);
  assign match[2] = valid_row[2] & (stored_tag[2] == compare_tag);
  assign match[3] = valid_row[3] & (stored_tag[3] == compare_tag);
  assign match_way = {match[3] | match[2], match[3] | match[1]};

  // Pick the fill's way: the matching way, else a free way, else the
  // pseudo-LRU way with pinned ways skipped
  wire [3:0] free = ~valid_row & ~fill_pinned;
  wire [1:0] free_way = free[0] ? 2'd0 : (free[1] ? 2'd1 : (free[2] ? 2'd2 : 2'd3));
  wire       left_open = ~(fill_pinned[0] & fill_pinned[1]);
  wire       right_open = ~(fill_pinned[2] & fill_pinned[3]);
  wire       go_right = lru_row[0] ? right_open : ~left_open;
  wire       left_pick = lru_row[1] ? ~fill_pinned[1] : fill_pinned[0];
  wire       right_pick = lru_row[2] ? ~fill_pinned[3] : fill_pinned[2];
  wire [1:0] victim_way = go_right ? {1'b1, right_pick} : {1'b0, left_pick};
  wire       any_match = |match;
  wire       any_free = |free;
  wire       any_open = ~&fill_pinned;

  assign fill_way = any_match ? match_way : (any_free ? free_way : victim_way);
  assign fill_write = fill_slot & (any_match | any_open);
  assign fill_abort = fill_slot & ~(any_match | any_open);

  // Point the pseudo-LRU tree away from the way just used
  wire [1:0] used_way = fill_write ? fill_way : match_way;
  wire [2:0] used_row = used_way[1] ? {~used_way[0], lru_row[1], 1'b0} : {lru_row[2], ~used_way[0], 1'b1};

  // Keep valid bits and pseudo-LRU state
  always @(posedge clk) begin
    if (reset | invalidate) begin
      valid_bits <= 256'd0;
    end else if (fill_write) begin
      valid_bits[{compare_set, fill_way}] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      lru_bits <= 192'd0;
    end else if (touch | fill_write) begin
      lru_bits[compare_set * 3 +: 3] <= used_row;
    end
  end

  // Check for a record held in two ways
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(compare_valid & ((match & (match - 4'd1)) != 4'd0)));
      assert (!(fill_slot & read_enable));
      assert (!(touch & fill_write));
    end
  end

endmodule
