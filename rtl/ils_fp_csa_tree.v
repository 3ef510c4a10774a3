// Carry-save reduction tree

module ils_fp_csa_tree #(
  parameter ROWS  = 3,
  parameter WIDTH = 8
) (
  input  [ROWS*WIDTH-1:0] rows,
  output [WIDTH-1:0]      sum,
  output [WIDTH-1:0]      carry
);

  localparam GROUPS    = ROWS / 3;
  localparam LEFT      = ROWS - 3 * GROUPS;
  localparam NEXT_ROWS = 2 * GROUPS + LEFT;

  genvar group;
  generate
    if (ROWS == 1) begin : single
      assign sum = rows;
      assign carry = {WIDTH{1'b0}};
    end else if (ROWS == 2) begin : pair
      assign sum = rows[WIDTH-1:0];
      assign carry = rows[2*WIDTH-1:WIDTH];
    end else begin : reduce
      wire [NEXT_ROWS*WIDTH-1:0] next_rows;

      // pass the rows that do not fill a counter, ahead of the counter outputs
      if (LEFT > 0) begin : pass
        assign next_rows[LEFT*WIDTH-1:0] = rows[ROWS*WIDTH-1 -: LEFT*WIDTH];
      end

      // compress each group of three rows into two
      for (group = 0; group < GROUPS; group = group + 1) begin : counter
        wire [WIDTH-1:0] first  = rows[(3*group)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] second = rows[(3*group+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] third  = rows[(3*group+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] majority = (first & second) | (first & third) | (second & third);
        assign next_rows[(LEFT+2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
        assign next_rows[(LEFT+2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      ils_fp_csa_tree #(
        .ROWS  (NEXT_ROWS),
        .WIDTH (WIDTH)
      ) u_next (
        .rows  (next_rows),
        .sum   (sum),
        .carry (carry)
      );
    end
  endgenerate

endmodule
