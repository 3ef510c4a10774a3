// Slice fill register and sequencing

module ils_slice_fill (
  input          clk,
  input          reset,
  input          scan_en,
  input          fill_valid,
  input  [3:0]   fill_entry,
  input  [33:0]  fill_index,
  input  [255:0] fill_data,
  input          way_open,
  input  [1:0]   final_way,
  output reg     tag_slot,
  output reg     compare_slot,
  output reg [3:0]   held_entry,
  output reg [33:0]  held_index,
  output reg [255:0] held_data,
  output reg     data_write,
  output reg [1:0]   data_way,
  output reg     fill_credit
);

  reg       pending;
  reg       issued;
  wire      fill_clk;

  // Register the fill on entry
  ils_clock_gate u_gate (
    .clk(clk),
    .enable(fill_valid),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always @(posedge fill_clk) begin
    held_entry <= fill_entry;
    held_index <= fill_index;
    held_data <= fill_data;
  end

  // Take the tag slot once an unpinned way is chosen, then compare, then
  // write the data and pin the line
  // The slot select is a flop of its own, because it fans out to the tag
  // access, the issue stage and the queue.
  always @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      issued <= 1'b0;
      tag_slot <= 1'b0;
      compare_slot <= 1'b0;
      data_write <= 1'b0;
      data_way <= 2'd0;
      fill_credit <= 1'b0;
    end else begin
      tag_slot <= pending & ~issued & ~tag_slot & way_open;
      compare_slot <= tag_slot;
      data_write <= compare_slot;
      data_way <= final_way;
      fill_credit <= tag_slot;
      if (fill_valid) begin
        pending <= 1'b1;
        issued <= 1'b0;
      end else if (data_write) begin
        pending <= 1'b0;
      end
      if (tag_slot) begin
        issued <= 1'b1;
      end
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

  // Check the fill credit
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(fill_valid & pending & ~data_write));
      assert (!(tag_slot & ~pending));
    end
  end

endmodule
