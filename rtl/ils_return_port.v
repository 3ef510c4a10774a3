// Return buffers and drain for one port

`include "ils_config.vh"

module ils_return_port #(
  parameter [1:0] PORT = 2'd0
) (
  input          clk,
  input          reset,
  input          scan_en,
  input  [3:0]   slice_res_valid,
  input  [7:0]   slice_res_port,
  input  [27:0]  slice_res_slot,
  input  [255:0] slice_res_data,
  output [3:0]   return_credit,
  output         drain_valid,
  output [6:0]   drain_slot,
  output [63:0]  drain_data
);

  localparam DEPTH = `ILS_RETURN_BUFFER_DEPTH;

  wire [3:0]             not_empty;
  wire [3:0]             write;
  wire [3:0]             more_than_one;
  wire [4*DEPTH-1:0]     head_select;
  wire [4*71*DEPTH-1:0]  entries;
  reg  [3:0]             drain_select;
  reg  [1:0]             priority_slice;
  reg  [3:0]             credit_q;

  // Buffer one slice's results each
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_buffer
      ils_return_buffer u_buffer (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .write(write[s]),
        .write_slot(slice_res_slot[7 * s +: 7]),
        .write_data(slice_res_data[64 * s +: 64]),
        .pop(drain_select[s]),
        .not_empty(not_empty[s]),
        .more_than_one(more_than_one[s]),
        .head_select(head_select[DEPTH * s +: DEPTH]),
        .entries(entries[71 * DEPTH * s +: 71 * DEPTH])
      );
    end
  endgenerate

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_write
      assign write[w] = slice_res_valid[w] && (slice_res_port[2 * w +: 2] == PORT);
    end
  endgenerate

  // Grant the next cycle's drain, one buffer per cycle, round robin
  // The grant is registered, so it is chosen from the buffers that will
  // hold a result after this cycle's writes and drain.
  wire [3:0] not_empty_next;
  wire [1:0] priority_next;
  reg  [3:0] grant;
  integer    offset;
  reg [1:0]  slice;
  reg        found;

  assign not_empty_next = (not_empty & ~(drain_select & ~more_than_one)) | write;
  assign priority_next = (drain_select != 4'b0000) ?
                         {drain_select[3] | drain_select[2], drain_select[3] | drain_select[1]} + 2'd1 :
                         priority_slice;

  always @(*) begin
    grant = 4'b0000;
    found = 1'b0;
    for (offset = 0; offset < 4; offset = offset + 1) begin
      slice = priority_next + offset[1:0];
      if (not_empty_next[slice] && !found) begin
        found = 1'b1;
        grant[slice] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      priority_slice <= 2'd0;
      drain_select <= 4'b0000;
    end else begin
      priority_slice <= priority_next;
      drain_select <= grant;
    end
  end

  // Select the drained result
  // One AND-OR over every entry of the four buffers, so that the head pointer
  // and the drain choice meet in a single select term.
  reg [70:0] drained;
  integer    k;

  always @(*) begin
    drained = 71'd0;
    for (k = 0; k < 4 * DEPTH; k = k + 1) begin
      drained = drained | ({71{drain_select[k / DEPTH] && head_select[k]}} & entries[71 * k +: 71]);
    end
  end

  assign drain_valid = drain_select != 4'b0000;
  assign drain_slot = drained[70:64];
  assign drain_data = drained[63:0];

  // Return one credit per drained result
  always @(posedge clk) begin
    if (reset) begin
      credit_q <= 4'b0000;
    end else begin
      credit_q <= drain_select;
    end
  end

  assign return_credit = credit_q;

endmodule
