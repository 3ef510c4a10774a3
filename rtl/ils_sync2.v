// Two-flop synchronizer

module ils_sync2 (
  input      clk,
  input      reset,
  input      d,
  output reg q
);

  reg meta;

  always @(posedge clk) begin
    if (reset) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
