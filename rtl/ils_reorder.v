// Reorder buffer and result output

module ils_reorder (
  input         clk,
  input         reset,
  input         unit_ready,
  input         drain_valid,
  input  [6:0]  drain_slot,
  input  [63:0] drain_data,
  output        res_valid,
  input         res_ready,
  output [63:0] res_data,
  output        retire
);

  reg  [6:0]   head;
  reg  [127:0] slot_valid;
  reg          read_pending;
  reg          out_valid;
  reg  [63:0]  out_data;
  reg          hold_valid;
  reg  [63:0]  hold_data;
  wire [63:0]  read_data;

  wire taken;
  wire bypass;
  wire write_ram;
  wire read_issue;
  wire enter;
  wire out_free;

  assign taken = out_valid && unit_ready && res_ready;
  assign out_free = !out_valid || taken;

  // Send the head result straight out
  // A bypass needs an empty hold register and no read data arriving, so at
  // most one result enters the output stage per cycle.
  assign bypass = drain_valid && (drain_slot == head) && !hold_valid && !read_pending;
  assign write_ram = drain_valid && !bypass;

  // Read the head once the output stage has room for it
  // The read data arrives in the next cycle, so issue only while at most one
  // result will be held at the end of this cycle. A bypass is left out of
  // that count, because it drains the head slot, whose RAM word is then not
  // valid and is not read.
  wire [1:0] occupancy;
  wire       room;
  wire       room_if_taken;

  assign occupancy = {1'b0, out_valid} + {1'b0, hold_valid} + {1'b0, read_pending};
  assign room = occupancy <= 2'd1;
  assign room_if_taken = occupancy == 2'd2;
  assign read_issue = slot_valid[head] && (room || (room_if_taken && taken));

  ils_reorder_ram u_ram (
    .clk(clk),
    .read_enable(read_issue),
    .read_address(head),
    .read_data(read_data),
    .write_enable(write_ram),
    .write_address(drain_slot),
    .write_data(drain_data)
  );

  // Track slots
  // A drain into the head slot is a bypass whenever the output stage can
  // take it, so the valid bit is set from the decoded slot and the head
  // alone, without waiting for the slot compare. A read clears its slot's
  // valid bit a cycle later, when the head has already moved on and the
  // slot cannot be drained again before its result leaves the port.
  wire bypass_open;
  reg  [127:0] slot_set;
  reg  [6:0]   read_slot;
  integer k;

  assign bypass_open = !hold_valid && !read_pending;

  always @(*) begin
    for (k = 0; k < 128; k = k + 1) begin
      slot_set[k] = drain_valid && (drain_slot == k) && !(bypass_open && (head == k));
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      head <= 7'd0;
      slot_valid <= 128'd0;
      read_pending <= 1'b0;
    end else begin
      if (read_issue || bypass) begin
        head <= head + 7'd1;
      end
      for (k = 0; k < 128; k = k + 1) begin
        if (slot_set[k]) begin
          slot_valid[k] <= 1'b1;
        end else if (read_pending && (read_slot == k)) begin
          slot_valid[k] <= 1'b0;
        end
      end
      read_pending <= read_issue;
    end
  end

  always @(posedge clk) begin
    read_slot <= head;
  end

  // Move results through the output and hold registers
  wire [63:0] enter_data;

  assign enter = read_pending || bypass;
  assign enter_data = read_pending ? read_data : drain_data;

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= hold_valid || enter;
      hold_valid <= hold_valid && enter;
    end else if (enter) begin
      hold_valid <= 1'b1;
    end
  end

  // Load the data registers whether or not a result enters, since their
  // valid bits alone say what they hold
  always @(posedge clk) begin
    if (out_free) begin
      out_data <= hold_valid ? hold_data : enter_data;
    end
    if (!hold_valid || out_free) begin
      hold_data <= enter_data;
    end
  end

  assign res_valid = out_valid && unit_ready;
  assign res_data = out_data;
  assign retire = taken;

endmodule
