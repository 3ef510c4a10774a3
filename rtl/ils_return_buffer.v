// Return buffer for one slice and port

`include "ils_config.vh"

module ils_return_buffer #(
  parameter DEPTH = `ILS_RETURN_BUFFER_DEPTH
) (
  input                  clk,
  input                  reset,
  input                  scan_en,
  input                  load,
  input                  write,
  input  [6:0]           write_slot,
  input  [63:0]          write_data,
  input                  pop,
  output                 not_empty,
  output [DEPTH-1:0]     head_select,
  output                 arrival_select,
  output [71*DEPTH-1:0]  entries
);

  // Track the entries with one-hot pointers and a thermometer count, so the
  // update is a gate or two behind the port's grant
  reg  [DEPTH-1:0] write_select;
  reg  [DEPTH-1:0] read_select;
  reg  [DEPTH:1]   filled;
  reg  [DEPTH-1:0] head_select_q;
  reg              empty_q;

  // Store entries behind clock gates
  // Every arriving result is loaded into the entry at the write pointer, so
  // the gates do not wait for the grant. Only a result that is written, and
  // not drained as it arrives, moves the pointer and so keeps the entry.
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire       load_entry;
      wire       entry_clk;
      reg [70:0] word;

      assign load_entry = load && write_select[e];

      ils_clock_gate u_gate (
        .clk(clk),
        .enable(load_entry),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= {write_slot, write_data};
      end

      assign entries[71 * e +: 71] = word;
    end
  endgenerate

  // Advance pointers and count
  // The drain's selects are kept apart from the count, because they reach
  // every bit of the drain while the count feeds the grant.
  wire grow = write && !pop;
  wire shrink = pop && !write;
  wire [DEPTH:1] filled_next;
  wire [DEPTH-1:0] read_next;

  assign read_next = pop ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;
  assign filled_next = grow ? {filled[DEPTH-1:1], 1'b1} : (shrink ? {1'b0, filled[DEPTH:2]} : filled);

  always @(posedge clk) begin
    if (reset) begin
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      filled <= {DEPTH{1'b0}};
      head_select_q <= {DEPTH{1'b0}};
      empty_q <= 1'b1;
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      read_select <= read_next;
      filled <= filled_next;
      head_select_q <= filled_next[1] ? read_next : {DEPTH{1'b0}};
      empty_q <= !filled_next[1];
    end
  end

  assign not_empty = filled[1];
  assign head_select = head_select_q;
  assign arrival_select = empty_q;

endmodule
