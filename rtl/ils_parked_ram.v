// Parked request RAM, one half

module ils_parked_ram (
  input         clk,
  input         enable,
  input         write,
  input  [7:0] address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
