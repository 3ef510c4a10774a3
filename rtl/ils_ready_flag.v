// Unit ready flag

module ils_ready_flag (
  input      clk,
  input      rst_n,
  input      set,
  output reg ready
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (set) begin
      ready <= 1'b1;
    end
  end

endmodule
