// Leading zero count

module ils_fp_lzc #(
  parameter COUNT_BITS = 5
) (
  input  [(1<<COUNT_BITS)-1:0] value,
  output [COUNT_BITS-1:0]      count,
  output                       zero
);

  localparam HALF = 1 << (COUNT_BITS - 1);

  generate
    if (COUNT_BITS == 1) begin : leaf
      assign count = ~value[1];
      assign zero = ~(value[1] | value[0]);
    end else begin : split
      wire [COUNT_BITS-2:0] upper_count;
      wire [COUNT_BITS-2:0] lower_count;
      wire                  upper_zero;
      wire                  lower_zero;

      ils_fp_lzc #(
        .COUNT_BITS (COUNT_BITS - 1)
      ) u_upper (
        .value (value[2*HALF-1:HALF]),
        .count (upper_count),
        .zero  (upper_zero)
      );

      ils_fp_lzc #(
        .COUNT_BITS (COUNT_BITS - 1)
      ) u_lower (
        .value (value[HALF-1:0]),
        .count (lower_count),
        .zero  (lower_zero)
      );

      assign count = upper_zero ? {1'b1, lower_count} : {1'b0, upper_count};
      assign zero = upper_zero & lower_zero;
    end
  endgenerate

endmodule
