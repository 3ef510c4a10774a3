// Slice request queue

`include "ils_config.vh"

module ils_slice_queue #(
  parameter DEPTH = `ILS_SLICE_QUEUE_DEPTH
) (
  input          clk,
  input          reset,
  input          scan_en,
  input          lane0_valid,
  input  [134:0] lane0_data,
  input          lane1_valid,
  input  [134:0] lane1_data,
  input          lane_taken,
  input          pop,
  output         head_valid,
  output [134:0] head_word
);

  // The front register holds the oldest lookup and the ring holds the rest,
  // so the issue mux sees flip-flops only and the ring read is off that path.
  // A lane word that issues straight from the port is not kept.
  localparam ENTRIES = DEPTH - 1;
  localparam POINTER_WIDTH = (ENTRIES > 8) ? 4 : ((ENTRIES > 4) ? 3 : 2);
  localparam COUNT_WIDTH = (ENTRIES > 7) ? 4 : ((ENTRIES > 3) ? 3 : 2);
  localparam [31:0] LAST_INDEX = ENTRIES - 1;
  localparam [31:0] ENTRY_COUNT = ENTRIES;
  localparam [POINTER_WIDTH-1:0] LAST = LAST_INDEX[POINTER_WIDTH-1:0];
  localparam [4:0] FULL = ENTRY_COUNT[4:0];

  reg                     lane0_present;
  reg                     lane1_present;
  reg  [134:0]            lane0_word;
  reg  [134:0]            lane1_word;
  reg                     front_valid;
  reg  [134:0]            front_word;
  reg  [POINTER_WIDTH-1:0] read_pointer;
  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [COUNT_WIDTH-1:0]   count;
  wire                    lane0_clk;
  wire                    lane1_clk;
  wire                    front_clk;
  wire [134:0]            entry_word [0:ENTRIES-1];

  // Register the lanes on entry
  ils_clock_gate u_lane0_gate (
    .clk(clk),
    .enable(lane0_valid),
    .test_enable(scan_en),
    .gated_clk(lane0_clk)
  );

  ils_clock_gate u_lane1_gate (
    .clk(clk),
    .enable(lane1_valid),
    .test_enable(scan_en),
    .gated_clk(lane1_clk)
  );

  always @(posedge lane0_clk) begin
    lane0_word <= lane0_data;
  end

  always @(posedge lane1_clk) begin
    lane1_word <= lane1_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      lane0_present <= 1'b0;
      lane1_present <= 1'b0;
    end else begin
      lane0_present <= lane0_valid & ~lane_taken;
      lane1_present <= lane1_valid;
    end
  end

  // Offer the oldest lookup, bypassing an empty queue
  assign head_valid = front_valid | lane0_present | lane1_present;
  assign head_word = front_valid ? front_word : (lane0_present ? lane0_word : lane1_word);

  // Work out where each held lookup goes. Lane 0 (or lane 1 alone) is
  // always written at the write pointer and lane 1 after it, so the entry
  // data select comes from flip-flops. When the front register takes the
  // first of two lanes, both are written and the first is skipped.
  wire [1:0] lane_count = {1'b0, lane0_present} + {1'b0, lane1_present};
  wire       ring_empty = (count == {COUNT_WIDTH{1'b0}});
  wire       bypass = pop & ~front_valid;
  wire       front_free = ~front_valid | pop;
  wire       front_from_ring = front_free & ~ring_empty;
  wire       front_from_lane = front_free & ring_empty & (lane_count > {1'b0, bypass});
  wire [1:0] lanes_used = {1'b0, bypass} + {1'b0, front_from_lane};
  wire       write_all = (lanes_used == 2'd0);
  wire       write_first = write_all & (lane_count != 2'd0);
  wire       write_second = (lane_count == 2'd2) & (lanes_used != 2'd2);
  wire       skip_first = (lane_count == 2'd2) & (lanes_used == 2'd1);
  wire [1:0] ring_added = write_all ? lane_count : {1'b0, skip_first};
  wire [1:0] pointer_step = write_all ? lane_count : {skip_first, 1'b0};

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

  wire [POINTER_WIDTH-1:0] write_pointer_second = next_pointer(write_pointer);

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= {POINTER_WIDTH{1'b0}};
      write_pointer <= {POINTER_WIDTH{1'b0}};
      count <= {COUNT_WIDTH{1'b0}};
    end else begin
      if (front_from_ring | skip_first) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (pointer_step == 2'd2) begin
        write_pointer <= next_pointer(write_pointer_second);
      end else if (pointer_step == 2'd1) begin
        write_pointer <= write_pointer_second;
      end
      count <= count + {{(COUNT_WIDTH-2){1'b0}}, ring_added} - {{(COUNT_WIDTH-1){1'b0}}, front_from_ring};
    end
  end

  // Ring entries
  genvar index;
  generate
    for (index = 0; index < ENTRIES; index = index + 1) begin : ring
      wire at_first = (write_pointer == index);
      wire at_second = (write_pointer_second == index);
      wire entry_clk;
      reg [134:0] word;

      ils_clock_gate u_gate (
        .clk(clk),
        .enable((write_first & at_first) | (write_second & at_second)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= (at_first & lane0_present) ? lane0_word : lane1_word;
      end

      assign entry_word[index] = word;
    end
  endgenerate

  // Refill the front register
  wire front_load = front_from_ring | front_from_lane;

  ils_clock_gate u_front_gate (
    .clk(clk),
    .enable(front_load),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  always @(posedge front_clk) begin
    if (!ring_empty) begin
      front_word <= entry_word[read_pointer];
    end else if (lane0_present & ~bypass) begin
      front_word <= lane0_word;
    end else begin
      front_word <= lane1_word;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      front_valid <= 1'b0;
    end else begin
      front_valid <= ~front_free | front_load;
    end
  end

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

  // Check the ring bounds
  wire [4:0] count_next = {{(5-COUNT_WIDTH){1'b0}}, count} + {3'd0, ring_added} - {4'd0, front_from_ring};

  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (front_valid | ring_empty);
      assert (count_next <= FULL);
      assert (!(pop & ~head_valid));
    end
  end

endmodule
