// Right shift with guard and sticky bits

module ils_fp_align #(
  parameter VALUE_WIDTH = 24,
  parameter GUARD_BITS  = 2,
  parameter SHIFT_BITS  = 5
) (
  input  [VALUE_WIDTH-1:0]            value,
  input  [SHIFT_BITS-1:0]             amount,
  output [VALUE_WIDTH+GUARD_BITS:0]   aligned
);

  localparam FRAME = VALUE_WIDTH + GUARD_BITS;

  wire [FRAME-1:0]       shifted;
  wire [VALUE_WIDTH-1:0] lost;

  assign shifted = {value, {GUARD_BITS{1'b0}}} >> amount;

  // mark the value bits that pass below the guard bits, from the amount alone
  genvar position;
  generate
    for (position = 0; position < VALUE_WIDTH; position = position + 1) begin : lost_bit
      assign lost[position] = (position + GUARD_BITS) < amount;
    end
  endgenerate

  assign aligned = {shifted, |(value & lost)};

endmodule
