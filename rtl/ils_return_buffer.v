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
  output                 arrival_select,
  output [71*DEPTH-1:0]  entries
);

  reg  [2:0]  write_pointer;
  reg  [2:0]  read_pointer;
  reg  [3:0]  count;
  reg         occupied;
  wire [3:0]  count_next;
  wire [2:0]  read_next;
  reg  [DEPTH-1:0] head_select_q;
  reg         arrival_select_q;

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
    end
  endgenerate

  // Keep the empty flag and the drain's selects in flip-flops of their own
  // The selects reach every bit of the drain, and the empty flag feeds the
  // grant, so the grant does not wait on that fan-out.
  assign count_next = count + {3'd0, write} - {3'd0, pop};
  assign read_next = pop ? ((read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1) : read_pointer;
  assign not_empty = occupied;
  assign head_select = head_select_q;
  assign arrival_select = arrival_select_q;

  integer k;

  always @(posedge clk) begin
    if (reset) begin
      head_select_q <= {DEPTH{1'b0}};
      arrival_select_q <= 1'b1;
    end else begin
      for (k = 0; k < DEPTH; k = k + 1) begin
        head_select_q[k] <= (count_next != 4'd0) && (read_next == k);
      end
      arrival_select_q <= count_next == 4'd0;
    end
  end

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
      read_pointer <= read_next;
      count <= count_next;
      occupied <= count_next != 4'd0;
    end
  end

endmodule
