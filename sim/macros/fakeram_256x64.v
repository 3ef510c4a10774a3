// Simulation model of the fakeram_256x64 macro

module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0] addr_in,
  input  [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // Write overwrites the word, and a read returns the word before the write.
  // The output holds its value in cycles without an access.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
