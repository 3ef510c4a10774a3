// Slice issue control

`include "ils_config.vh"

module ils_slice_issue #(
  parameter RESULT_DEPTH = 9
) (
  input      clk,
  input      reset,
  input      fill_busy,
  input      replay_valid,
  input      lookup_valid,
  input      lane_valid,
  input      lookup_hold,
  input      miss_credit,
  input      hit_done,
  input      miss_done,
  input      result_free,
  output     issue_replay,
  output     issue_head,
  output     issue_lane,
  output reg issued_replay,
  output reg issued_lookup
);

  localparam MISS_CREDITS = `ILS_MISS_BUFFER_DEPTH;
  localparam MISS_WIDTH = (MISS_CREDITS > 7) ? 4 : 3;
  localparam SPACE_WIDTH = (RESULT_DEPTH > 15) ? 5 : 4;
  localparam [31:0] RESULT_ENTRIES = RESULT_DEPTH;
  localparam [SPACE_WIDTH-1:0] SPACE_FULL = RESULT_ENTRIES[SPACE_WIDTH-1:0];

  reg [MISS_WIDTH-1:0]  miss_count;
  reg [SPACE_WIDTH-1:0] space;
  reg                   hit_seen;
  reg                   miss_seen;
  reg                   chosen_replay;
  reg                   chosen_lookup;

  // The counts take the last choice off a cycle late, so only flip-flops
  // decide the next issue. Miss credits freed by a hit or returned by the
  // top count at once, which keeps the credit loop of a hit at three cycles.
  wire chosen_any = chosen_replay | chosen_lookup;
  wire [MISS_WIDTH-1:0] miss_free = miss_count + {{(MISS_WIDTH-1){1'b0}}, hit_seen} + {{(MISS_WIDTH-1){1'b0}}, miss_credit};
  wire miss_ready = chosen_lookup ? (miss_free > {{(MISS_WIDTH-1){1'b0}}, 1'b1}) : (miss_free != {MISS_WIDTH{1'b0}});
  wire space_ready = chosen_any ? (space > {{(SPACE_WIDTH-1){1'b0}}, 1'b1}) : (space != {SPACE_WIDTH{1'b0}});

  // Grant fill slots first, then a replay, then a lookup. A waiting replay
  // holds back lookups, which keeps the issue mux select on a flip-flop. A
  // lane takes the slot straight from the port only when nothing older waits.
  wire lookup_open = ~fill_busy & ~replay_valid & ~lookup_hold & miss_ready & space_ready;

  assign issue_replay = ~fill_busy & replay_valid & space_ready;
  assign issue_head = lookup_open & lookup_valid;
  assign issue_lane = lookup_open & ~lookup_valid & lane_valid;

  // Register the issued operation. It waits in the issue register while a
  // fill holds the tag macros, which its own choice could not foresee.
  always @(posedge clk) begin
    if (reset) begin
      chosen_replay <= 1'b0;
      chosen_lookup <= 1'b0;
      issued_replay <= 1'b0;
      issued_lookup <= 1'b0;
    end else begin
      chosen_replay <= issue_replay;
      chosen_lookup <= issue_head | issue_lane;
      if (!fill_busy) begin
        issued_replay <= issue_replay;
        issued_lookup <= issue_head | issue_lane;
      end
    end
  end

  // Reserve a miss credit and a result queue entry at issue and return the
  // one the outcome leaves unused, a cycle after the tag compare
  always @(posedge clk) begin
    if (reset) begin
      hit_seen <= 1'b0;
      miss_seen <= 1'b0;
      miss_count <= MISS_CREDITS;
      space <= SPACE_FULL;
    end else begin
      hit_seen <= hit_done;
      miss_seen <= miss_done;
      miss_count <= miss_count - {{(MISS_WIDTH-1){1'b0}}, chosen_lookup} + {{(MISS_WIDTH-1){1'b0}}, miss_credit} + {{(MISS_WIDTH-1){1'b0}}, hit_seen};
      space <= space - {{(SPACE_WIDTH-1){1'b0}}, chosen_any} + {{(SPACE_WIDTH-1){1'b0}}, miss_seen} + {{(SPACE_WIDTH-1){1'b0}}, result_free};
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

  // Check the credit counts
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (miss_count <= MISS_CREDITS);
      assert (space <= SPACE_FULL);
    end
  end

endmodule
