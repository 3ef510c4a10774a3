// Tag RAM, one way

module ils_tag_ram (
  input         clk,
  input         enable,
  input         write,
  input  [5:0] address,
  input  [27:0] write_data,
  output [27:0] read_data
);

  fakeram7_64x28 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
