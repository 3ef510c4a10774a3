// Kogge-Stone prefix adder

module ils_fp_prefix_add #(
  parameter WIDTH = 32
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  input              carry_in,
  output [WIDTH-1:0] sum,
  output             carry_out
);

  localparam LEVELS = $clog2(WIDTH);

  wire [WIDTH-1:0]              half_sum;
  wire [(LEVELS+1)*WIDTH-1:0]   group_generate;
  wire [(LEVELS+1)*WIDTH-1:0]   group_propagate;
  wire [WIDTH-1:0]              carry;

  // bit generate and propagate, carry in folded into bit 0
  assign half_sum = a ^ b;
  assign group_generate[WIDTH-1:0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[WIDTH-1:0] = half_sum;

  // combine spans of doubling length
  genvar level;
  genvar position;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
      for (position = 0; position < WIDTH; position = position + 1) begin : prefix_bit
        if (position >= (1 << level)) begin : combine
          assign group_generate[(level+1)*WIDTH+position] = group_generate[level*WIDTH+position] | (group_propagate[level*WIDTH+position] & group_generate[level*WIDTH+position-(1<<level)]);
          assign group_propagate[(level+1)*WIDTH+position] = group_propagate[level*WIDTH+position] & group_propagate[level*WIDTH+position-(1<<level)];
        end else begin : pass
          assign group_generate[(level+1)*WIDTH+position] = group_generate[level*WIDTH+position];
          assign group_propagate[(level+1)*WIDTH+position] = group_propagate[level*WIDTH+position];
        end
      end
    end
  endgenerate

  // form the sum
  generate
    if (WIDTH > 1) begin : wide
      assign carry = {group_generate[LEVELS*WIDTH +: WIDTH-1], carry_in};
    end else begin : narrow
      assign carry = carry_in;
    end
  endgenerate
  assign sum = half_sum ^ carry;
  assign carry_out = group_generate[LEVELS*WIDTH+WIDTH-1];

endmodule
