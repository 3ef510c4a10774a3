// Cone width and LOD pipeline

module ils_cone_lod (
  input          clk,
  input  [31:0]  distance,
  input  [15:0]  spread,
  input  [15:0]  width,
  input  [255:0] record,
  input  [7:0]   mask,
  input  [7:0]   random,
  output [51:0]  result,
  output         culled
);

  genvar index;

  // ------------------------------------------------------------------------
  // cycle A: distance times spread, rounded both ways
  // ------------------------------------------------------------------------

  // unpack distance and spread
  wire        distance_sign = distance[31];
  wire [7:0]  distance_exponent = distance[30:23];
  wire        distance_zero = distance_exponent == 8'd0;
  wire        distance_top = distance_exponent == 8'd255;
  wire        distance_infinite = distance_top & (distance[22:0] == 23'd0);
  wire        distance_nan = distance_top & (distance[22:0] != 23'd0);
  wire [4:0]  spread_exponent = spread[14:10];
  wire        spread_zero = spread_exponent == 5'd0;
  wire        spread_top = spread_exponent == 5'd31;
  wire        spread_infinite = spread_top & (spread[9:0] == 10'd0);
  wire        spread_nan = spread_top & (spread[9:0] != 10'd0);

  // classify the product
  wire        product_nan = distance_nan | spread_nan | (distance_infinite & spread_zero) | (distance_zero & spread_infinite);
  wire        product_infinite = ~product_nan & (distance_infinite | spread_infinite);
  wire        product_zero = ~product_nan & ~product_infinite & (distance_zero | spread_zero);

  // reduce the significand product to carry-save form
  wire [23:0]      distance_significand = {1'b1, distance[22:0]};
  wire [10:0]      spread_significand = {1'b1, spread[9:0]};
  wire [11*35-1:0] product_rows;
  wire [34:0]      product_sum;
  wire [34:0]      product_carry;

  generate
    for (index = 0; index < 11; index = index + 1) begin : product_row
      assign product_rows[index*35 +: 35] = {11'd0, distance_significand & {24{spread_significand[index]}}} << index;
    end
  endgenerate

  ils_fp_csa_tree #(
    .ROWS  (11),
    .WIDTH (35)
  ) u_product_tree (
    .rows  (product_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // Half a unit in the last place is added for each place of the leading bit (product bit 34 or 33), so each
  // rounded product needs one carry chain and no increment afterwards.
  wire [34:0] half_low = 35'd1 << 9;
  wire [34:0] half_high = 35'd1 << 10;
  wire [34:0] low_sum = product_sum ^ product_carry ^ half_low;
  wire [34:0] low_carry = {((product_sum[33:0] & product_carry[33:0]) | ((product_sum[33:0] | product_carry[33:0]) & half_low[33:0])), 1'b0};
  wire [34:0] high_sum = product_sum ^ product_carry ^ half_high;
  wire [34:0] high_carry = {((product_sum[33:0] & product_carry[33:0]) | ((product_sum[33:0] | product_carry[33:0]) & half_high[33:0])), 1'b0};

  // The two rounded sums differ only below bit 12, so the bits above are added once for each carry into each
  // 6-bit block. The carry select is left to the next cycle.
  wire [12:0] block_low;
  wire [12:0] block_high;
  wire [22:0] upper_plain;
  wire [22:0] upper_plus;
  wire [3:0]  upper_carry_plain;
  wire [3:0]  upper_carry_plus;

  ils_fp_prefix_add #(
    .WIDTH (12)
  ) u_round_low (
    .a         (low_sum[11:0]),
    .b         (low_carry[11:0]),
    .carry_in  (1'b0),
    .sum       (block_low[11:0]),
    .carry_out (block_low[12])
  );

  ils_fp_prefix_add #(
    .WIDTH (12)
  ) u_round_high (
    .a         (high_sum[11:0]),
    .b         (high_carry[11:0]),
    .carry_in  (1'b0),
    .sum       (block_high[11:0]),
    .carry_out (block_high[12])
  );

  generate
    for (index = 0; index < 4; index = index + 1) begin : upper_block
      localparam LOW = 12 + 6 * index;
      localparam SIZE = (index == 3) ? 5 : 6;

      ils_fp_prefix_add #(
        .WIDTH (SIZE)
      ) u_plain (
        .a         (low_sum[LOW +: SIZE]),
        .b         (low_carry[LOW +: SIZE]),
        .carry_in  (1'b0),
        .sum       (upper_plain[LOW-12 +: SIZE]),
        .carry_out (upper_carry_plain[index])
      );

      ils_fp_prefix_add #(
        .WIDTH (SIZE)
      ) u_plus (
        .a         (low_sum[LOW +: SIZE]),
        .b         (low_carry[LOW +: SIZE]),
        .carry_in  (1'b1),
        .sum       (upper_plus[LOW-12 +: SIZE]),
        .carry_out (upper_carry_plus[index])
      );
    end
  endgenerate

  // biased product exponent for a significand product below 2, and one above it
  wire [9:0]  product_exponent = {2'b00, distance_exponent} + {5'd0, spread_exponent} - 10'd15;
  wire [9:0]  product_exponent_up = {2'b00, distance_exponent} + {5'd0, spread_exponent} - 10'd14;

  // exponent offset of the product from the width, for both places of the leading bit
  wire [9:0]  exponent_offset = {2'b00, distance_exponent} + {5'd0, spread_exponent} - {5'd0, width[14:10]} - 10'd127;
  wire [9:0]  exponent_offset_up = {2'b00, distance_exponent} + {5'd0, spread_exponent} - {5'd0, width[14:10]} - 10'd126;

  // product-larger flag and the distance between the exponents, clamped to 31
  function [5:0] exponent_order;
    input [9:0] offset;
    reg   [9:0] magnitude;
    begin
      magnitude = offset[9] ? -offset : offset;
      exponent_order = {~offset[9], (magnitude > 10'd31) ? 5'd31 : magnitude[4:0]};
    end
  endfunction

  reg  [12:0]  stage1_block_low;
  reg  [12:0]  stage1_block_high;
  reg  [22:0]  stage1_upper_plain;
  reg  [22:0]  stage1_upper_plus;
  reg  [2:0]   stage1_upper_carry_plain;
  reg  [2:0]   stage1_upper_carry_plus;
  reg  [9:0]   stage1_product_exponent;
  reg  [9:0]   stage1_product_exponent_up;
  reg          stage1_exponent_zero;
  reg  [5:0]   stage1_order;
  reg  [5:0]   stage1_order_up;
  reg          stage1_product_sign;
  reg          stage1_product_nan;
  reg          stage1_product_infinite;
  reg          stage1_product_zero;
  reg  [15:0]  stage1_width;

  always @(posedge clk) begin
    stage1_block_low <= block_low;
    stage1_block_high <= block_high;
    stage1_upper_plain <= upper_plain;
    stage1_upper_plus <= upper_plus;
    stage1_upper_carry_plain <= upper_carry_plain[2:0];
    stage1_upper_carry_plus <= upper_carry_plus[2:0];
    stage1_product_exponent <= product_exponent;
    stage1_product_exponent_up <= product_exponent_up;
    stage1_exponent_zero <= product_exponent == 10'd0;
    stage1_order <= exponent_order(exponent_offset);
    stage1_order_up <= exponent_order(exponent_offset_up);
    stage1_product_sign <= distance_sign ^ spread[15];
    stage1_product_nan <= product_nan;
    stage1_product_infinite <= product_infinite;
    stage1_product_zero <= product_zero;
    stage1_width <= width;
  end

  // ------------------------------------------------------------------------
  // cycle A+1: rounded product, width operand alignment, near differences
  // ------------------------------------------------------------------------

  // finish both rounded products: carries into the blocks above bit 12, then the blocks
  function [22:0] upper_select;
    input        carry;
    input [22:0] plain;
    input [22:0] plus;
    input [2:0]  carry_plain;
    input [2:0]  carry_plus;
    reg   [3:0]  block_carry;
    integer      block;
    begin
      block_carry[0] = carry;
      for (block = 0; block < 3; block = block + 1) begin
        block_carry[block + 1] = carry_plain[block] | (block_carry[block] & carry_plus[block]);
      end
      for (block = 0; block < 23; block = block + 1) begin
        upper_select[block] = block_carry[block / 6] ? plus[block] : plain[block];
      end
    end
  endfunction

  wire [34:0] rounded_low = {upper_select(stage1_block_low[12], stage1_upper_plain, stage1_upper_plus, stage1_upper_carry_plain, stage1_upper_carry_plus), stage1_block_low[11:0]};
  wire [34:0] rounded_high = {upper_select(stage1_block_high[12], stage1_upper_plain, stage1_upper_plus, stage1_upper_carry_plain, stage1_upper_carry_plus), stage1_block_high[11:0]};

  // choose by the leading bit after rounding, and clear the last bit on a tie to round to even
  wire        product_high = rounded_low[34];
  wire        tie_low = rounded_low[9:0] == 10'd0;
  wire        tie_high = rounded_high[10:0] == 11'd0;
  wire [22:0] fraction_low = {rounded_low[32:11], rounded_low[10] & ~tie_low};
  wire [22:0] fraction_high = {rounded_high[33:12], rounded_high[11] & ~tie_high};

  // A product below the smallest normal number is kept when gradual underflow, one place coarser than the low
  // rounding, rounds it up to that number. The high rounding then reaches 2^34 and gives exactly that result.
  wire        product_keep_smallest = stage1_exponent_zero & rounded_high[34];
  wire        exponent_step = product_high | product_keep_smallest;
  wire [9:0]  product_exponent_final = exponent_step ? stage1_product_exponent_up : stage1_product_exponent;
  wire [22:0] product_fraction = exponent_step ? fraction_high : fraction_low;

  // flush a subnormal product to zero and saturate an overflow to infinity
  wire        product_finite = ~(stage1_product_nan | stage1_product_infinite | stage1_product_zero);
  wire        product_flush = product_finite & (product_exponent_final[9] | (product_exponent_final == 10'd0));
  wire        product_saturate = product_finite & ~product_exponent_final[9] & (product_exponent_final[8:0] >= 9'd255);

  // order of the product and the width
  wire [5:0]  order = exponent_step ? stage1_order_up : stage1_order;
  wire        product_larger = order[5];
  wire [4:0]  order_shift = order[4:0];
  wire [23:0] width_significand = {1'b1, stage1_width[9:0], 13'd0};
  wire [7:0]  width_exponent32 = {stage1_width[14], {3{~stage1_width[14]}}, stage1_width[13:10]};
  wire        width_subtract = stage1_product_sign ^ stage1_width[15];

  // Operands and near differences for both places of the leading bit are formed side by side, and the leading
  // bit, which comes late out of the carry select, only picks between them.
  wire [23:0] significand_low = {1'b1, fraction_low};
  wire [23:0] significand_high = {1'b1, fraction_high};
  wire        larger_low = stage1_order[5];
  wire        larger_high = stage1_order_up[5];
  wire [4:0]  shift_low = stage1_order[4:0];
  wire [4:0]  shift_high = stage1_order_up[4:0];

  // align the smaller operand, two guard bits and a sticky bit
  wire [26:0] aligned_low;
  wire [26:0] aligned_high;

  ils_fp_align #(
    .VALUE_WIDTH (24),
    .GUARD_BITS  (2),
    .SHIFT_BITS  (5)
  ) u_align_low (
    .value   (larger_low ? width_significand : significand_low),
    .amount  (shift_low),
    .aligned (aligned_low)
  );

  ils_fp_align #(
    .VALUE_WIDTH (24),
    .GUARD_BITS  (2),
    .SHIFT_BITS  (5)
  ) u_align_high (
    .value   (larger_high ? width_significand : significand_high),
    .amount  (shift_high),
    .aligned (aligned_high)
  );

  wire [26:0] aligned = exponent_step ? aligned_high : aligned_low;
  wire [23:0] far_larger = exponent_step ? (larger_high ? significand_high : width_significand) : (larger_low ? significand_low : width_significand);

  // Start the far sums: frame bits 28:0 hold places 25 to -3, with the aligned operand inverted for a subtraction.
  // Each far sum gets half a unit in the last place for one place of the leading bit: places 0 and -1 for an
  // addition, places -1 and -2 for a subtraction.
  wire [28:0] frame_larger = {2'b00, far_larger, 3'b000};
  wire [28:0] frame_smaller = {{2{width_subtract}}, aligned ^ {27{width_subtract}}};
  wire [28:0] half_upper = width_subtract ? 29'd4 : 29'd8;
  wire [28:0] half_lower = width_subtract ? 29'd2 : 29'd4;
  wire [28:0] upper_sum = frame_larger ^ frame_smaller ^ half_upper;
  wire [28:0] upper_carry = {((frame_larger[27:0] & frame_smaller[27:0]) | ((frame_larger[27:0] | frame_smaller[27:0]) & half_upper[27:0])), 1'b0};
  wire [28:0] lower_sum = frame_larger ^ frame_smaller ^ half_lower;
  wire [28:0] lower_carry = {((frame_larger[27:0] & frame_smaller[27:0]) | ((frame_larger[27:0] | frame_smaller[27:0]) & half_lower[27:0])), 1'b0};

  // subtract both ways for exponents at most one apart, where the sum can cancel
  wire [24:0] near_first_low = larger_low ? {significand_low, 1'b0} : {1'b0, significand_low};
  wire [24:0] near_first_high = larger_high ? {significand_high, 1'b0} : {1'b0, significand_high};
  wire [24:0] near_second_low = (larger_low & shift_low[0]) ? {1'b0, width_significand} : {width_significand, 1'b0};
  wire [24:0] near_second_high = (larger_high & shift_high[0]) ? {1'b0, width_significand} : {width_significand, 1'b0};
  wire [24:0] near_forward_low;
  wire [24:0] near_forward_high;
  wire [24:0] near_backward_low;
  wire [24:0] near_backward_high;
  wire        near_first_larger_low;
  wire        near_first_larger_high;

  ils_fp_prefix_add #(
    .WIDTH (25)
  ) u_near_forward_low (
    .a         (near_first_low),
    .b         (~near_second_low),
    .carry_in  (1'b1),
    .sum       (near_forward_low),
    .carry_out (near_first_larger_low)
  );

  ils_fp_prefix_add #(
    .WIDTH (25)
  ) u_near_forward_high (
    .a         (near_first_high),
    .b         (~near_second_high),
    .carry_in  (1'b1),
    .sum       (near_forward_high),
    .carry_out (near_first_larger_high)
  );

  ils_fp_prefix_add #(
    .WIDTH (25)
  ) u_near_backward_low (
    .a         (near_second_low),
    .b         (~near_first_low),
    .carry_in  (1'b1),
    .sum       (near_backward_low),
    .carry_out ()
  );

  ils_fp_prefix_add #(
    .WIDTH (25)
  ) u_near_backward_high (
    .a         (near_second_high),
    .b         (~near_first_high),
    .carry_in  (1'b1),
    .sum       (near_backward_high),
    .carry_out ()
  );

  wire [24:0] near_forward = exponent_step ? near_forward_high : near_forward_low;
  wire [24:0] near_backward = exponent_step ? near_backward_high : near_backward_low;
  wire        near_first_larger = exponent_step ? near_first_larger_high : near_first_larger_low;

  reg         stage2_product_sign;
  reg  [7:0]  stage2_product_exponent;
  reg  [22:0] stage2_product_fraction;
  reg         stage2_product_zero;
  reg         stage2_product_infinite;
  reg         stage2_product_nan;
  reg  [15:0] stage2_width;
  reg         stage2_product_larger;
  reg  [4:0]  stage2_shift;
  reg  [7:0]  stage2_larger_exponent;
  reg         stage2_subtract;
  reg  [28:0] stage2_upper_sum;
  reg  [28:0] stage2_upper_carry;
  reg  [28:0] stage2_lower_sum;
  reg  [28:0] stage2_lower_carry;
  reg  [24:0] stage2_near_forward;
  reg  [24:0] stage2_near_backward;
  reg         stage2_near_product_larger;

  always @(posedge clk) begin
    stage2_product_sign <= stage1_product_sign;
    stage2_product_exponent <= product_exponent_final[7:0];
    stage2_product_fraction <= product_fraction;
    stage2_product_zero <= stage1_product_zero | product_flush;
    stage2_product_infinite <= stage1_product_infinite | product_saturate;
    stage2_product_nan <= stage1_product_nan;
    stage2_width <= stage1_width;
    stage2_product_larger <= product_larger;
    stage2_shift <= order_shift;
    stage2_larger_exponent <= product_larger ? product_exponent_final[7:0] : width_exponent32;
    stage2_subtract <= width_subtract;
    stage2_upper_sum <= upper_sum;
    stage2_upper_carry <= upper_carry;
    stage2_lower_sum <= lower_sum;
    stage2_lower_carry <= lower_carry;
    stage2_near_forward <= near_forward;
    stage2_near_backward <= near_backward;
    stage2_near_product_larger <= near_first_larger;
  end

  // ------------------------------------------------------------------------
  // cycle A+2: cone width w = width + product, rounded
  // ------------------------------------------------------------------------

  wire        sum_sign;
  wire [30:0] sum_magnitude;

  ils_fp_width_add u_width_add (
    .product_sign        (stage2_product_sign),
    .product_exponent    (stage2_product_exponent),
    .product_fraction    (stage2_product_fraction),
    .product_zero        (stage2_product_zero),
    .product_infinite    (stage2_product_infinite),
    .product_nan         (stage2_product_nan),
    .width               (stage2_width),
    .product_larger      (stage2_product_larger),
    .larger_exponent     (stage2_larger_exponent),
    .shift               (stage2_shift),
    .subtract            (stage2_subtract),
    .upper_sum           (stage2_upper_sum),
    .upper_carry         (stage2_upper_carry),
    .lower_sum           (stage2_lower_sum),
    .lower_carry         (stage2_lower_carry),
    .near_forward        (stage2_near_forward),
    .near_backward       (stage2_near_backward),
    .near_product_larger (stage2_near_product_larger),
    .cone_sign           (sum_sign),
    .cone_magnitude      (sum_magnitude)
  );

  reg         stage3_cone_sign;
  reg  [30:0] stage3_cone_magnitude;

  always @(posedge clk) begin
    stage3_cone_sign <= sum_sign;
    stage3_cone_magnitude <= sum_magnitude;
  end

  // ------------------------------------------------------------------------
  // cycle A+3: record arrives late; cull and threshold compares
  // ------------------------------------------------------------------------

  wire        cone_sign = stage3_cone_sign;
  wire [7:0]  cone_exponent = stage3_cone_magnitude[30:23];
  wire        cone_nan = (cone_exponent == 8'hff) & (stage3_cone_magnitude[22:0] != 23'd0);
  wire        cone_zero = cone_exponent == 8'd0;
  wire        cone_low_nonzero = stage3_cone_magnitude[12:0] != 13'd0;

  // record fields
  wire [15:0] record_scale = record[223:208];
  wire [7:0]  record_mask = record[243:236];

  // the band is used only for a positive normal finite scale
  wire        band_enabled = ~record_scale[15] & (record_scale[14:10] != 5'd0) & (record_scale[14:10] != 5'd31);

  // shift of the band limit, from the larger exponent of w and thr and from the scale exponent
  wire [9:0]  scale_offset = {5'd0, record_scale[14:10]} - 10'd140;
  wire [9:0]  cone_limit_shift = {2'b00, cone_exponent} + scale_offset;

  // compare w with each threshold
  wire [2:0]  reached;
  wire [2:0]  cone_larger;
  wire [14:0] shift;
  wire [29:0] threshold_limit_shift;

  generate
    for (index = 0; index < 3; index = index + 1) begin : threshold_compare
      wire [15:0] value = record[160+16*index +: 16];
      wire        sign = value[15];
      wire [4:0]  exponent = value[14:10];
      wire        zero = exponent == 5'd0;
      wire        top = exponent == 5'd31;
      wire        nan = top & (value[9:0] != 10'd0);
      wire [7:0]  exponent_normal = {exponent[4], {3{~exponent[4]}}, exponent[3:0]};
      wire [7:0]  exponent32 = zero ? 8'd0 : top ? 8'hff : exponent_normal;

      // The low 13 bits of a widened threshold are zero, so the magnitudes are ordered on their upper 18 bits.
      wire        upper_not_below;
      wire        upper_above;

      ils_fp_prefix_add #(
        .WIDTH (18)
      ) u_not_below (
        .a         (stage3_cone_magnitude[30:13]),
        .b         (~{exponent_normal, value[9:0]}),
        .carry_in  (1'b1),
        .sum       (),
        .carry_out (upper_not_below)
      );

      ils_fp_prefix_add #(
        .WIDTH (18)
      ) u_above (
        .a         (stage3_cone_magnitude[30:13]),
        .b         (~{exponent_normal, value[9:0]}),
        .carry_in  (1'b0),
        .sum       (),
        .carry_out (upper_above)
      );

      // magnitude order, with zero and infinite or NaN thresholds taken apart
      wire        not_below = zero ? 1'b1 : top ? cone_exponent == 8'hff : upper_not_below;
      wire        above = zero ? ~cone_zero : top ? cone_nan : upper_above | (upper_not_below & cone_low_nonzero);

      // IEEE ordered compare, w at least the threshold
      wire        ordered = ~cone_nan & ~nan;
      assign reached[index] = ordered & ((cone_zero & zero) | (~cone_sign & sign) | (~cone_sign & ~sign & not_below) | (cone_sign & sign & ~above));

      // distance between the exponents of w and the threshold, clamped to 31
      wire [8:0]  cone_ahead = {1'b0, cone_exponent} - {1'b0, exponent32};
      wire [8:0]  threshold_ahead = {1'b0, exponent32} - {1'b0, cone_exponent};
      wire [8:0]  ahead = cone_ahead[8] ? threshold_ahead : cone_ahead;

      assign cone_larger[index] = not_below;
      assign shift[5*index +: 5] = (ahead[8:5] != 4'd0) ? 5'd31 : ahead[4:0];
      assign threshold_limit_shift[10*index +: 10] = {2'b00, exponent32} + scale_offset;
    end
  endgenerate

  reg  [23:0]  stage4_cone_significand;
  reg  [7:0]   stage4_cone_exponent;
  reg          stage4_cone_sign;
  reg  [2:0]   stage4_reached;
  reg  [47:0]  stage4_thresholds;
  reg  [2:0]   stage4_cone_larger;
  reg  [14:0]  stage4_shift;
  reg  [9:0]   stage4_cone_limit_shift;
  reg  [29:0]  stage4_threshold_limit_shift;
  reg          stage4_band_enabled;
  reg  [9:0]   stage4_scale_fraction;
  reg  [7:0]   stage4_random;
  reg  [159:0] stage4_roots;
  reg  [11:0]  stage4_transform;
  reg          stage4_culled;

  always @(posedge clk) begin
    stage4_cone_significand <= {~cone_zero, stage3_cone_magnitude[22:0]};
    stage4_cone_exponent <= cone_exponent;
    stage4_cone_sign <= cone_sign;
    stage4_reached <= reached;
    stage4_thresholds <= record[207:160];
    stage4_cone_larger <= cone_larger;
    stage4_shift <= shift;
    stage4_cone_limit_shift <= cone_limit_shift;
    stage4_threshold_limit_shift <= threshold_limit_shift;
    stage4_band_enabled <= band_enabled;
    stage4_scale_fraction <= record_scale[9:0];
    stage4_random <= random;
    stage4_roots <= record[159:0];
    stage4_transform <= record[235:224];
    stage4_culled <= (mask & record_mask) == 8'd0;
  end

  // ------------------------------------------------------------------------
  // cycle A+4: LOD count, difference w - thr, band limit
  // ------------------------------------------------------------------------

  // LOD count, and a one-hot pick of the threshold below it
  wire        reached_one = (stage4_reached == 3'b001) | (stage4_reached == 3'b010) | (stage4_reached == 3'b100);
  wire        reached_two = (stage4_reached == 3'b011) | (stage4_reached == 3'b101) | (stage4_reached == 3'b110);
  wire        reached_three = stage4_reached == 3'b111;
  wire [1:0]  level = {reached_two | reached_three, reached_one | reached_three};
  wire [2:0]  pick_vector = {~reached_one & ~reached_two, reached_two, reached_one};
  wire [1:0]  pick = reached_one ? 2'd0 : reached_two ? 2'd1 : 2'd2;

  // threshold below the LOD count
  wire [15:0] threshold = stage4_thresholds[16*pick +: 16];
  wire        threshold_top = threshold[14:10] == 5'd31;
  wire        threshold_infinite = threshold_top & (threshold[9:0] == 10'd0);
  wire        threshold_nan = threshold_top & (threshold[9:0] != 10'd0);
  wire        threshold_cone_larger = stage4_cone_larger[pick];
  wire        difference_subtract = stage4_cone_sign == threshold[15];

  // special differences: inf - inf and NaN give NaN, an infinity takes its sign from the larger operand
  wire        cone_top = stage4_cone_exponent == 8'hff;
  wire        cone_infinite = cone_top & (stage4_cone_significand[22:0] == 23'd0);
  wire        cone_nan_picked = cone_top & (stage4_cone_significand[22:0] != 23'd0);
  wire        difference_nan = cone_nan_picked | threshold_nan | (cone_infinite & threshold_infinite & difference_subtract);
  wire        difference_infinite = cone_infinite | threshold_infinite;
  wire        difference_negative = stage4_cone_sign ^ (difference_subtract & ~threshold_cone_larger);

  // Align the smaller operand against each threshold, from registers only, and let the pick choose afterwards.
  // Two guard bits and a sticky bit.
  wire [23:0] difference_larger [0:2];
  wire [27:0] difference_operand [0:2];
  wire [2:0]  subtract_each;

  generate
    for (index = 0; index < 3; index = index + 1) begin : difference_operands
      wire [15:0] value = stage4_thresholds[16*index +: 16];
      wire        zero = value[14:10] == 5'd0;
      wire [23:0] significand = {~zero, zero ? 10'd0 : value[9:0], 13'd0};
      wire        cone_larger = stage4_cone_larger[index];
      wire [26:0] smaller_aligned;

      ils_fp_align #(
        .VALUE_WIDTH (24),
        .GUARD_BITS  (2),
        .SHIFT_BITS  (5)
      ) u_align (
        .value   (cone_larger ? significand : stage4_cone_significand),
        .amount  (stage4_shift[5*index +: 5]),
        .aligned (smaller_aligned)
      );

      assign subtract_each[index] = stage4_cone_sign == value[15];
      assign difference_larger[index] = cone_larger ? stage4_cone_significand : significand;
      assign difference_operand[index] = {subtract_each[index], smaller_aligned ^ {27{subtract_each[index]}}};
    end
  endgenerate

  wire [23:0] larger = ({24{pick_vector[0]}} & difference_larger[0]) | ({24{pick_vector[1]}} & difference_larger[1]) | ({24{pick_vector[2]}} & difference_larger[2]);
  wire [27:0] operand = ({28{pick_vector[0]}} & difference_operand[0]) | ({28{pick_vector[1]}} & difference_operand[1]) | ({28{pick_vector[2]}} & difference_operand[2]);
  wire        operand_subtract = |(pick_vector & subtract_each);

  // Exact difference in the frame of the larger operand, places 24 to -3. The upper half is added for both
  // carries, and the carry select is left to the next cycle.
  wire [14:0] difference_low;
  wire [13:0] difference_plain;
  wire [13:0] difference_plus;

  ils_fp_prefix_add #(
    .WIDTH (14)
  ) u_difference_low (
    .a         ({larger[10:0], 3'b000}),
    .b         (operand[13:0]),
    .carry_in  (operand_subtract),
    .sum       (difference_low[13:0]),
    .carry_out (difference_low[14])
  );

  ils_fp_prefix_add #(
    .WIDTH (14)
  ) u_difference_plain (
    .a         ({1'b0, larger[23:11]}),
    .b         (operand[27:14]),
    .carry_in  (1'b0),
    .sum       (difference_plain),
    .carry_out ()
  );

  ils_fp_prefix_add #(
    .WIDTH (14)
  ) u_difference_plus (
    .a         ({1'b0, larger[23:11]}),
    .b         (operand[27:14]),
    .carry_in  (1'b1),
    .sum       (difference_plus),
    .carry_out ()
  );

  // Band limit in units of 2^-25: random + 1 less half a unit in the last place below it. This is the least exact
  // band product that rounds to at least random + 1, and reaching it is the same as random < floor(p).
  wire [32:0] limit;

  generate
    for (index = 0; index < 8; index = index + 1) begin : limit_low
      assign limit[index] = (stage4_random >> index) == 8'd0;
    end
  endgenerate

  assign limit[24:8] = 17'h1ffff;
  assign limit[32:25] = stage4_random;

  // scale the limit to the units of the band product, rounding up
  wire [9:0]  limit_shift = threshold_cone_larger ? stage4_cone_limit_shift : stage4_threshold_limit_shift[10*pick +: 10];
  wire [43:0] limit_wide = {limit, 11'd0};
  wire        limit_shift_low = limit_shift[9];
  wire        limit_shift_high = ~limit_shift[9] & (limit_shift[8:0] > 9'd43);
  wire [5:0]  limit_amount = limit_shift[5:0];
  wire [43:0] limit_shifted = limit_wide >> limit_amount;
  wire [43:0] limit_lost;

  generate
    for (index = 0; index < 44; index = index + 1) begin : limit_lost_bit
      assign limit_lost[index] = index < limit_amount;
    end
  endgenerate

  wire        limit_sticky = limit_shift_high | (|(limit_wide & limit_lost));
  wire [36:0] limit_floor = limit_shift_high ? 37'd0 : limit_shifted[36:0];
  wire        limit_never = limit_shift_low | (~limit_shift_high & (limit_shifted[43:37] != 7'd0));

  // Booth radix-4 digits of the scale significand as single, double and negate flags; the top digit is 1 or 2
  wire [12:0] scale_bits = {1'b0, 1'b1, stage4_scale_fraction, 1'b0};
  wire [17:0] scale_digits;

  generate
    for (index = 0; index < 6; index = index + 1) begin : scale_digit
      wire high = scale_bits[2*index+2];
      wire middle = scale_bits[2*index+1];
      wire low = scale_bits[2*index];
      assign scale_digits[3*index] = middle ^ low;
      assign scale_digits[3*index+1] = (high & ~middle & ~low) | (~high & middle & low);
      assign scale_digits[3*index+2] = high;
    end
  endgenerate

  // roots of the two candidate LODs, cleared for a culled request
  wire [1:0]  fine_level = (level == 2'd0) ? 2'd0 : level - 2'd1;
  wire [39:0] root_coarse = stage4_culled ? 40'd0 : stage4_roots[40*level +: 40];
  wire [39:0] root_fine = stage4_culled ? 40'd0 : stage4_roots[40*fine_level +: 40];

  reg  [14:0] stage5_difference_low;
  reg  [13:0] stage5_difference_plain;
  reg  [13:0] stage5_difference_plus;
  reg  [17:0] stage5_scale_digits;
  reg  [9:0]  stage5_scale_fraction;
  reg  [36:0] stage5_limit;
  reg         stage5_limit_sticky;
  reg         stage5_force_coarse;
  reg         stage5_force_fine;
  reg  [39:0] stage5_root_coarse;
  reg  [39:0] stage5_root_fine;
  reg  [11:0] stage5_transform;
  reg         stage5_culled;

  always @(posedge clk) begin
    stage5_difference_low <= difference_low;
    stage5_difference_plain <= difference_plain;
    stage5_difference_plus <= difference_plus;
    stage5_scale_digits <= scale_digits;
    stage5_scale_fraction <= stage4_scale_fraction;
    stage5_limit <= limit_floor;
    stage5_limit_sticky <= limit_sticky;
    stage5_force_coarse <= ~stage4_band_enabled | difference_nan | (difference_infinite & ~difference_negative);
    stage5_force_fine <= difference_negative | limit_never;
    stage5_root_coarse <= root_coarse;
    stage5_root_fine <= root_fine;
    stage5_transform <= stage4_culled ? 12'd0 : stage4_transform;
    stage5_culled <= stage4_culled;
  end

  // ------------------------------------------------------------------------
  // cycle A+5: band product against the limit, in carry-save form
  // ------------------------------------------------------------------------

  wire [27:0] difference = {stage5_difference_low[14] ? stage5_difference_plus : stage5_difference_plain, stage5_difference_low[13:0]};

  // The difference is rounded to 24 bits by a correction row in the band product, so it needs no normalization.
  wire        difference_high = difference[27];
  wire        difference_middle = ~difference[27] & difference[26];
  wire        difference_last = difference_high ? difference[4] : difference_middle ? difference[3] : difference[2];
  wire        difference_guard = difference_high ? difference[3] : difference_middle ? difference[2] : difference[1];
  wire        difference_sticky = difference_high ? |difference[2:0] : difference_middle ? |difference[1:0] : difference[0];
  wire        difference_round_up = difference_guard & (difference_sticky | difference_last);
  wire [25:0] difference_kept = {difference[27:4], difference[3] & ~difference_high, difference[2] & ~difference_high & ~difference_middle};

  // Booth rows of the kept difference, sign-extended; each negative row's +1 sits in the next row's free places
  wire [8*39-1:0] band_rows;

  generate
    for (index = 0; index < 6; index = index + 1) begin : band_row
      wire        single = stage5_scale_digits[3*index];
      wire        double = stage5_scale_digits[3*index+1];
      wire        negate = stage5_scale_digits[3*index+2];
      wire [26:0] multiple = ({27{single}} & {1'b0, difference_kept}) | ({27{double}} & {difference_kept, 1'b0});
      wire [38:0] extended = {{12{negate}}, multiple ^ {27{negate}}} << (2 * index);
      if (index == 0) begin : first
        assign band_rows[38:0] = extended;
      end else begin : next
        assign band_rows[index*39 +: 39] = extended | ({38'd0, stage5_scale_digits[3*index-1]} << (2 * index - 2));
      end
    end
  endgenerate

  // rounding correction (the scale times the round-up bit at the last kept place) and the negated limit
  wire [10:0] scale_significand = {1'b1, stage5_scale_fraction};
  wire [10:0] correction = scale_significand & {11{difference_round_up}};

  assign band_rows[6*39 +: 39] = difference_high ? {26'd0, correction, 2'b00} : difference_middle ? {27'd0, correction, 1'b0} : {28'd0, correction};
  assign band_rows[7*39 +: 39] = {2'b01, ~stage5_limit};

  wire [38:0] band_sum;
  wire [38:0] band_carry;

  ils_fp_csa_tree #(
    .ROWS  (8),
    .WIDTH (39)
  ) u_band_tree (
    .rows  (band_rows),
    .sum   (band_sum),
    .carry (band_carry)
  );

  reg  [38:0] stage6_band_sum;
  reg  [38:0] stage6_band_carry;
  reg         stage6_limit_sticky;
  reg         stage6_force_coarse;
  reg         stage6_force_fine;
  reg  [39:0] stage6_root_coarse;
  reg  [39:0] stage6_root_fine;
  reg  [11:0] stage6_transform;
  reg         stage6_culled;

  always @(posedge clk) begin
    stage6_band_sum <= band_sum;
    stage6_band_carry <= band_carry;
    stage6_limit_sticky <= stage5_limit_sticky;
    stage6_force_coarse <= stage5_force_coarse;
    stage6_force_fine <= stage5_force_fine;
    stage6_root_coarse <= stage5_root_coarse;
    stage6_root_fine <= stage5_root_fine;
    stage6_transform <= stage5_transform;
    stage6_culled <= stage5_culled;
  end

  // ------------------------------------------------------------------------
  // cycle A+6: random compare and LOD select
  // ------------------------------------------------------------------------

  // Bit 38 of the total is set when the product reaches the limit. The carry in completes the negation of the
  // limit and is dropped when the scaled limit was rounded up.
  wire [38:0] band_total;

  ils_fp_prefix_add #(
    .WIDTH (39)
  ) u_band_add (
    .a         (stage6_band_sum),
    .b         (stage6_band_carry),
    .carry_in  (~stage6_limit_sticky),
    .sum       (band_total),
    .carry_out ()
  );

  wire        coarse = stage6_force_coarse | (~stage6_force_fine & band_total[38]);

  assign result = {stage6_transform, coarse ? stage6_root_coarse : stage6_root_fine};
  assign culled = stage6_culled;

endmodule
