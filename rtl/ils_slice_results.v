// Slice result queue and output register

`include "ils_config.vh"

module ils_slice_results #(
  parameter DEPTH = 8
) (
  input             clk,
  input             reset,
  input             scan_en,
  input             result_valid,
  input  [1:0]      result_port,
  input  [6:0]      result_slot,
  input  [11:0]     result_tag,
  input  [51:0]     result_fields,
  input  [3:0]      return_credit,
  output            result_free,
  output reg        res_valid,
  output reg [63:0] res_data,
  output reg [1:0]  res_port,
  output reg [6:0]  res_slot
);

  localparam RETURN_CREDITS = `ILS_RETURN_BUFFER_DEPTH;
  localparam CREDIT_WIDTH = (RETURN_CREDITS > 7) ? 4 : 3;
  localparam POINTER_WIDTH = (DEPTH > 8) ? 4 : ((DEPTH > 4) ? 3 : 2);
  localparam COUNT_WIDTH = POINTER_WIDTH + 1;
  localparam [31:0] LAST_INDEX = DEPTH - 1;
  localparam [31:0] ENTRY_COUNT = DEPTH;
  localparam [POINTER_WIDTH-1:0] LAST = LAST_INDEX[POINTER_WIDTH-1:0];
  localparam [COUNT_WIDTH-1:0] FULL = ENTRY_COUNT[COUNT_WIDTH-1:0];

  reg  [POINTER_WIDTH-1:0] read_pointer;
  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [COUNT_WIDTH-1:0]   count;
  wire [72:0]              entry_word [0:DEPTH-1];
  wire [3:0]               credit_ready;

  // Offer the oldest result, or the arriving one when the queue is empty
  wire        stored = (count != {COUNT_WIDTH{1'b0}});
  wire [72:0] arriving = {result_port, result_slot, result_tag, result_fields};
  wire [72:0] head = stored ? entry_word[read_pointer] : arriving;
  wire        head_valid = stored | result_valid;
  wire [1:0]  head_port = head[72:71];

  // Send the head when its port holds a return credit
  wire load = head_valid & credit_ready[head_port];
  wire pop = load & stored;
  wire push = result_valid & (stored | ~load);

  assign result_free = load;

  // Step the ring pointers
  function [POINTER_WIDTH-1:0] next_pointer;
    input [POINTER_WIDTH-1:0] pointer;
    begin
      if (pointer == LAST) begin
        next_pointer = {POINTER_WIDTH{1'b0}};
      end else begin
        next_pointer = pointer + 1'b1;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= {POINTER_WIDTH{1'b0}};
      write_pointer <= {POINTER_WIDTH{1'b0}};
      count <= {COUNT_WIDTH{1'b0}};
    end else begin
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      count <= count + {{(COUNT_WIDTH-1){1'b0}}, push} - {{(COUNT_WIDTH-1){1'b0}}, pop};
    end
  end

  // Ring entries
  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : ring
      wire entry_clk;
      reg [72:0] word;

      ils_clock_gate u_gate (
        .clk(clk),
        .enable(push & (write_pointer == index)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= arriving;
      end

      assign entry_word[index] = word;
    end
  endgenerate

  // Arm the checks once reset has been high at four edges in a row
  // A gate-level run of the top starts every register at random, and the
  // reset that reaches a partition module is itself random for its first
  // three edges, so it can rise and fall again while this state is still
  // random. Only the assertions read these flags, so synthesis removes them.
  reg [2:0] reset_history = 3'b000;
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset};
    checks_armed <= checks_armed | (reset & (&reset_history));
  end

  // Count return credits per port. A credit that arrives in the cycle of
  // the load is used at once, which keeps the loop through the top at four
  // cycles.
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : ports
      wire take = load & (head_port == port);
      reg [CREDIT_WIDTH-1:0] credits;

      assign credit_ready[port] = (credits != {CREDIT_WIDTH{1'b0}}) | return_credit[port];

      always @(posedge clk) begin
        if (reset) begin
          credits <= RETURN_CREDITS;
        end else begin
          credits <= credits - {{(CREDIT_WIDTH-1){1'b0}}, take} + {{(CREDIT_WIDTH-1){1'b0}}, return_credit[port]};
        end
      end

      // Check the return credit count
      always @(posedge clk) begin
        if (checks_armed && !reset) begin
          assert (credits <= RETURN_CREDITS);
        end
      end
    end
  endgenerate

  // Register the result
  wire output_clk;

  ils_clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always @(posedge output_clk) begin
    res_data <= head[63:0];
    res_port <= head_port;
    res_slot <= head[70:64];
  end

  always @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= load;
    end
  end

  // Check the queue bounds
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (count <= FULL);
      assert (!(push & (count == FULL)));
    end
  end

endmodule
