// Cone width sum, rounded

module ils_fp_width_add (
  input         product_sign,
  input  [7:0]  product_exponent,
  input  [22:0] product_fraction,
  input         product_zero,
  input         product_infinite,
  input         product_nan,
  input  [15:0] width,
  input         product_larger,
  input  [7:0]  larger_exponent,
  input  [4:0]  shift,
  input         subtract,
  input  [28:0] upper_sum,
  input  [28:0] upper_carry,
  input  [28:0] lower_sum,
  input  [28:0] lower_carry,
  input  [24:0] near_forward,
  input  [24:0] near_backward,
  input         near_product_larger,
  output        cone_sign,
  output [30:0] cone_magnitude
);

  // unpack the width
  wire       width_sign = width[15];
  wire [4:0] width_exponent = width[14:10];
  wire       width_zero = width_exponent == 5'd0;
  wire       width_top = width_exponent == 5'd31;
  wire       width_infinite = width_top & (width[9:0] == 10'd0);
  wire       width_nan = width_top & (width[9:0] != 10'd0);
  wire [7:0] width_exponent32 = {width_exponent[4], {3{~width_exponent[4]}}, width_exponent[3:0]};

  // exponents the result can take
  wire [7:0]  exponent_down = larger_exponent - 8'd1;
  wire [7:0]  exponent_up = larger_exponent + 8'd1;
  wire [7:0]  exponent_up_two = larger_exponent + 8'd2;

  // Finish the far sums, started in carry-save form with their rounding half
  wire [28:0] upper;
  wire [28:0] lower;

  ils_fp_prefix_add #(
    .WIDTH (29)
  ) u_upper_add (
    .a         (upper_sum),
    .b         (upper_carry),
    .carry_in  (subtract),
    .sum       (upper),
    .carry_out ()
  );

  ils_fp_prefix_add #(
    .WIDTH (29)
  ) u_lower_add (
    .a         (lower_sum),
    .b         (lower_carry),
    .carry_in  (subtract),
    .sum       (lower),
    .carry_out ()
  );

  // choose by the leading bit of the lower sum and clear the last bit on a tie
  wire        use_upper = subtract ? lower[26] : lower[27];
  wire        upper_tie = subtract ? (upper[2:0] == 3'd0) : (upper[3:0] == 4'd0);
  wire        lower_tie = subtract ? (lower[1:0] == 2'd0) : (lower[2:0] == 3'd0);
  wire [22:0] upper_fraction = subtract ? {upper[25:4], upper[3] & ~upper_tie} : {upper[26:5], upper[4] & ~upper_tie};
  wire [22:0] lower_fraction = subtract ? {lower[24:3], lower[2] & ~lower_tie} : {lower[25:4], lower[3] & ~lower_tie};
  wire [7:0]  upper_exponent = subtract ? larger_exponent : upper[28] ? exponent_up_two : exponent_up;
  wire [7:0]  lower_exponent = subtract ? exponent_down : larger_exponent;
  wire [30:0] far_magnitude = use_upper ? {upper_exponent, upper_fraction} : {lower_exponent, lower_fraction};

  // normalize the exact near difference
  wire [24:0] near_difference = near_product_larger ? near_forward : near_backward;
  wire [4:0]  near_count;

  ils_fp_lzc #(
    .COUNT_BITS (5)
  ) u_near_count (
    .value ({near_difference, 7'b1111111}),
    .count (near_count),
    .zero  ()
  );

  wire [24:0] near_normalized = near_difference << near_count;
  wire [7:0]  near_exponent = larger_exponent - {3'd0, near_count};
  wire        near_zero = near_difference == 25'd0;
  wire [30:0] near_magnitude = near_zero ? 31'd0 : {near_exponent, near_normalized[23:1]};

  // A difference of exponents one apart that keeps its leading bit needs rounding, so it takes the far path.
  wire        near_path = subtract & (shift[4:1] == 4'd0) & ~(~product_larger & near_difference[24]);

  // special results: NaN, infinity, or one operand zero
  wire        result_nan = product_nan | width_nan | (product_infinite & width_infinite & subtract);
  wire        result_infinite = product_infinite | width_infinite;
  wire        special = result_nan | result_infinite | product_zero | width_zero;
  wire        special_sign = result_nan ? 1'b0 :
                             result_infinite ? (product_infinite ? product_sign : width_sign) :
                             product_zero ? (width_zero ? (product_sign & width_sign) : width_sign) :
                             product_sign;
  wire [30:0] special_magnitude = result_nan ? {8'hff, 23'h400000} :
                                  result_infinite ? {8'hff, 23'd0} :
                                  product_zero ? (width_zero ? 31'd0 : {width_exponent32, width[9:0], 13'd0}) :
                                  {product_exponent, product_fraction};

  // choose the result with one-hot selects, all of which are ready early
  wire        choose_special = special;
  wire        choose_near = ~special & near_path;
  wire        choose_far = ~special & ~near_path;

  assign cone_sign = (choose_special & special_sign) |
                     (choose_near & ~near_zero & (near_product_larger ? product_sign : width_sign)) |
                     (choose_far & (product_sign ^ (subtract & ~product_larger)));

  assign cone_magnitude = ({31{choose_special}} & special_magnitude) |
                          ({31{choose_near}} & near_magnitude) |
                          ({31{choose_far}} & far_magnitude);

endmodule
