// Miss buffer of one slice

`include "ils_config.vh"

module ils_miss_buffer (
  input          clk,
  input          reset,
  input          scan_en,
  input          push,
  input  [134:0] push_data,
  input          pop,
  input          select,
  output [134:0] head_data,
  output [2:0]   count
);

  localparam DEPTH = `ILS_MISS_BUFFER_DEPTH;

  wire [134:0]    word [0:DEPTH-1];
  reg [DEPTH-1:0] write_select;
  reg [DEPTH-1:0] read_select;
  reg [2:0]       used;
  reg [134:0]     head;

  // Store the miss
  genvar g;
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : entry
      wire        entry_clk;
      reg [134:0] stored;

      ils_clock_gate u_gate (
        .clk(clk),
        .enable(push & write_select[g]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        stored <= push_data;
      end

      assign word[g] = stored;
    end
  endgenerate

  // Rotate the one-hot pointers
  always @(posedge clk) begin
    if (reset) begin
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      used <= 3'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      used <= used + {2'd0, push} - {2'd0, pop};
    end
  end

  // Drive the head only while selected, so the unit can OR the buffers
  integer k;
  always @* begin
    head = 135'd0;
    for (k = 0; k < DEPTH; k = k + 1) begin
      head = head | ({135{select & read_select[k]}} & word[k]);
    end
  end

  assign head_data = head;
  assign count = used;

endmodule
