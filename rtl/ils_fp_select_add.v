// Carry-select adder built from prefix adders

module ils_fp_select_add #(
  parameter WIDTH = 35,
  parameter SPLIT = 18
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  output [WIDTH-1:0] sum
);

  wire [SPLIT-1:0]       low;
  wire                   low_carry;
  wire [WIDTH-SPLIT-1:0] high_plain;
  wire [WIDTH-SPLIT-1:0] high_plus;

  ils_fp_prefix_add #(
    .WIDTH (SPLIT)
  ) u_low (
    .a         (a[SPLIT-1:0]),
    .b         (b[SPLIT-1:0]),
    .carry_in  (1'b0),
    .sum       (low),
    .carry_out (low_carry)
  );

  // form the upper sum for both carries and choose by the lower carry
  ils_fp_prefix_add #(
    .WIDTH (WIDTH - SPLIT)
  ) u_high_plain (
    .a         (a[WIDTH-1:SPLIT]),
    .b         (b[WIDTH-1:SPLIT]),
    .carry_in  (1'b0),
    .sum       (high_plain),
    .carry_out ()
  );

  ils_fp_prefix_add #(
    .WIDTH (WIDTH - SPLIT)
  ) u_high_plus (
    .a         (a[WIDTH-1:SPLIT]),
    .b         (b[WIDTH-1:SPLIT]),
    .carry_in  (1'b1),
    .sum       (high_plus),
    .carry_out ()
  );

  assign sum = {low_carry ? high_plus : high_plain, low};

endmodule
