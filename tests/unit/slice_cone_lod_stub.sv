// Cone width and LOD stub for the slice testbench

module ils_cone_lod (
  input         clk,
  input  [31:0] distance,
  input  [15:0] spread,
  input  [15:0] width,
  input  [255:0] record,
  input  [7:0]  mask,
  input  [7:0]  random,
  output [51:0] result,
  output        culled
);

  // Carry the request fields to the record cycle
  reg [63:0] request_1;
  reg [63:0] request_2;
  reg [63:0] request_3;
  reg [51:0] result_4;
  reg        culled_4;
  reg [51:0] result_5;
  reg        culled_5;
  reg [51:0] result_6;
  reg        culled_6;

  always @(posedge clk) begin
    request_1 <= {distance, spread, width};
    request_2 <= request_1;
    request_3 <= request_2;
  end

  // Mix the record with the request so that misalignment shows
  wire        cull = ~|(mask & record[243:236]);
  wire [39:0] root = record[39:0] ^ {request_3[63:32], request_3[7:0]} ^ {request_3[31:0], random};

  always @(posedge clk) begin
    culled_4 <= cull;
    result_4 <= cull ? 52'd0 : {record[235:224], root};
    culled_5 <= culled_4;
    result_5 <= result_4;
    culled_6 <= culled_5;
    result_6 <= result_5;
  end

  assign result = result_6;
  assign culled = culled_6;

endmodule
