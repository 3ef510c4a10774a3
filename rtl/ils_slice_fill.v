// Slice fill register and sequencing

module ils_slice_fill (
  input          clk,
  input          reset,
  input          scan_en,
  input          fill_valid,
  input  [3:0]   fill_entry,
  input  [33:0]  fill_index,
  input  [255:0] fill_data,
  input          release_apply,
  input          tag_write,
  input          tag_abort,
  input  [1:0]   tag_way,
  output         first_slot,
  output reg     second_slot,
  output reg     slot_busy,
  output reg [3:0]   held_entry,
  output reg [33:0]  held_index,
  output reg [255:0] held_data,
  output reg     tag_written,
  output reg [1:0]   tag_written_way,
  output reg     data_write,
  output reg [1:0]   data_way,
  output reg     fill_credit
);

  reg       pending;
  reg       armed;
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

  // Issue the tag read slot while armed
  assign first_slot = pending & armed;

  // Sequence tag write and data write
  wire idle_waiting = pending & ~armed & ~second_slot & ~tag_written & ~data_write;
  wire rearm = (tag_abort | idle_waiting) & release_apply;
  wire pending_next = fill_valid | (pending & ~data_write);
  wire armed_next = ~first_slot & (rearm | fill_valid | armed);

  // Register either slot in a flop of its own, because the slot select fans
  // out to the tag access, the issue stage and the queue
  always @(posedge clk) begin
    if (reset) begin
      slot_busy <= 1'b0;
    end else begin
      slot_busy <= (pending_next & armed_next) | first_slot;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      armed <= 1'b0;
      second_slot <= 1'b0;
      tag_written <= 1'b0;
      tag_written_way <= 2'd0;
      data_write <= 1'b0;
      data_way <= 2'd0;
      fill_credit <= 1'b0;
    end else begin
      second_slot <= first_slot;
      tag_written <= tag_write;
      tag_written_way <= tag_way;
      data_write <= tag_written;
      data_way <= tag_written_way;
      fill_credit <= data_write;
      if (fill_valid) begin
        pending <= 1'b1;
        armed <= 1'b1;
      end else if (data_write) begin
        pending <= 1'b0;
      end
      if (first_slot) begin
        armed <= 1'b0;
      end else if (tag_abort & release_apply) begin
        armed <= 1'b1;
      end else if (idle_waiting & release_apply) begin
        armed <= 1'b1;
      end
    end
  end

  // Check the fill credit
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(fill_valid & pending));
      assert (!((tag_write | tag_abort) & ~second_slot));
      assert (!(tag_write & tag_abort));
      assert (slot_busy == (first_slot | second_slot));
    end
  end

endmodule
