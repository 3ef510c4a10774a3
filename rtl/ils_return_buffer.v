// Return buffer for one slice and port

`include "ils_config.vh"

module ils_return_buffer #(
  parameter DEPTH = `ILS_RETURN_BUFFER_DEPTH
) (
  input                  clk,
  input                  reset,
  input                  scan_en,
  input                  write,
  input  [6:0]           write_slot,
  input  [63:0]          write_data,
  input                  pop,
  output                 not_empty,
  output [DEPTH-1:0]     head_select,
  output [71*DEPTH-1:0]  entries
);

  reg  [2:0]  write_pointer;
  reg  [2:0]  read_pointer;
  reg  [3:0]  count;
  reg         occupied;
  wire [3:0]  count_next;

  // Store entries behind clock gates
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire       load;
      wire       entry_clk;
      reg [70:0] word;

      assign load = write && (write_pointer == e);

      ils_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= {write_slot, write_data};
      end

      assign entries[71 * e +: 71] = word;
      assign head_select[e] = read_pointer == e;
    end
  endgenerate

  // Keep the empty flag in its own flip-flop, because it selects every bit
  // of the drain
  assign count_next = count + {3'd0, write} - {3'd0, pop};
  assign not_empty = occupied;

  // Advance pointers and count
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      occupied <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count_next;
      occupied <= count_next != 4'd0;
    end
  end

endmodule
