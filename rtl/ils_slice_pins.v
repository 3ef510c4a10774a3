// Slice pin table

module ils_slice_pins (
  input        clk,
  input        reset,
  input        pin_write,
  input  [3:0] pin_entry,
  input  [5:0] pin_set,
  input  [1:0] pin_way,
  input        release_apply,
  input  [3:0] release_entry,
  input  [5:0] query_set,
  output [3:0] query_pinned,
  input  [3:0] check_entry,
  output       check_valid,
  output [5:0] check_set,
  output [1:0] check_way
);

  // One line per miss-tracking entry. A line named by two entries stays
  // pinned until both have closed, so the pins of a set are derived from the
  // table instead of being kept per line.
  wire [15:0] line_valid;
  reg  [5:0]  line_set [0:15];
  reg  [1:0]  line_way [0:15];
  wire [3:0]  entry_pinned [0:15];

  // Record and release lines, and collect the pinned ways of the queried set.
  // A line released in this cycle still counts as pinned.
  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : lines
      reg  held;
      wire write = pin_write & (pin_entry == index);
      wire release_line = release_apply & (release_entry == index);
      wire held_next = write | (held & ~release_line);
      wire hit = held & (line_set[index] == query_set);

      always @(posedge clk) begin
        if (reset) begin
          held <= 1'b0;
        end else begin
          held <= held_next;
        end
      end

      always @(posedge clk) begin
        if (write) begin
          line_set[index] <= pin_set;
          line_way[index] <= pin_way;
        end
      end

      assign line_valid[index] = held;
      assign entry_pinned[index] = {4{hit}} & (4'b0001 << line_way[index]);
    end
  endgenerate

  assign query_pinned = entry_pinned[0] | entry_pinned[1] | entry_pinned[2] | entry_pinned[3]
                      | entry_pinned[4] | entry_pinned[5] | entry_pinned[6] | entry_pinned[7]
                      | entry_pinned[8] | entry_pinned[9] | entry_pinned[10] | entry_pinned[11]
                      | entry_pinned[12] | entry_pinned[13] | entry_pinned[14] | entry_pinned[15];

  // Look up one entry's line
  assign check_valid = line_valid[check_entry];
  assign check_set = line_set[check_entry];
  assign check_way = line_way[check_entry];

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

  // Check release against fill
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(pin_write & release_apply & (pin_entry == release_entry)));
    end
  end

endmodule
