// Miss buffer of one slice

`include "ils_config.vh"

module ils_miss_buffer (
  input          clk,
  input          reset,
  input          push,
  input  [134:0] push_data,
  input          pop,
  input          select,
  output [134:0] head_data,
  output [2:0]   count
);

  localparam DEPTH = `ILS_MISS_BUFFER_DEPTH;

  reg [134:0]     word [0:DEPTH-1];
  reg [DEPTH-1:0] write_select;
  reg [DEPTH-1:0] read_select;
  reg [2:0]       used;
  reg [134:0]     head;

  // Store the miss
  integer k;
  always @(posedge clk) begin
    for (k = 0; k < DEPTH; k = k + 1) begin
      if (push & write_select[k]) begin
        word[k] <= push_data;
      end
    end
  end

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
  always @* begin
    head = 135'd0;
    for (k = 0; k < DEPTH; k = k + 1) begin
      head = head | ({135{select & read_select[k]}} & word[k]);
    end
  end

  assign head_data = head;
  assign count = used;

endmodule
