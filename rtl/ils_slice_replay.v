// Slice replay buffer

`include "ils_config.vh"

module ils_slice_replay (
  input          clk,
  input          reset,
  input          scan_en,
  input          replay_valid,
  input  [134:0] replay_data,
  input  [3:0]   replay_entry,
  input          pop,
  output         head_valid,
  output [134:0] head_word,
  output [3:0]   head_entry
);

  localparam DEPTH = `ILS_REPLAY_DEPTH;
  localparam POINTER_WIDTH = (DEPTH > 2) ? ((DEPTH > 4) ? 3 : 2) : 1;
  localparam [31:0] LAST_INDEX = DEPTH - 1;
  localparam [POINTER_WIDTH-1:0] LAST = LAST_INDEX[POINTER_WIDTH-1:0];

  wire [DEPTH-1:0]         present;
  reg  [POINTER_WIDTH-1:0] read_pointer;
  reg  [POINTER_WIDTH-1:0] write_pointer;
  wire [138:0]             entry_word [0:DEPTH-1];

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

  // Register replays on entry, straight into the ring
  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : ring
      wire load = replay_valid & (write_pointer == index);
      wire entry_clk;
      reg [138:0] word;
      reg full;

      ils_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= {replay_entry, replay_data};
      end

      always @(posedge clk) begin
        if (reset) begin
          full <= 1'b0;
        end else if (load) begin
          full <= 1'b1;
        end else if (pop & (read_pointer == index)) begin
          full <= 1'b0;
        end
      end

      assign entry_word[index] = word;
      assign present[index] = full;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= {POINTER_WIDTH{1'b0}};
      write_pointer <= {POINTER_WIDTH{1'b0}};
    end else begin
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (replay_valid) begin
        write_pointer <= next_pointer(write_pointer);
      end
    end
  end

  // Offer the oldest replay
  wire [138:0] head = entry_word[read_pointer];

  assign head_valid = present[read_pointer];
  assign head_word = head[134:0];
  assign head_entry = head[138:135];

  // Check the replay credits
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(replay_valid & present[write_pointer]));
      assert (!(pop & ~head_valid));
    end
  end

endmodule
