// Reset synchronizer

module ils_reset_sync (
  input      clk,
  input      async_reset_n,
  output reg reset_n
);

  reg meta;

  // Assert at once, release after two edges
  always @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      meta <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      reset_n <= meta;
    end
  end

endmodule
