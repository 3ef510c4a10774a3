// Slice issue control

`include "ils_config.vh"

module ils_slice_issue #(
  parameter RESULT_DEPTH = 8
) (
  input  clk,
  input  reset,
  input  fill_busy,
  input  replay_valid,
  input  lookup_valid,
  input  lookup_hold,
  input  miss_credit,
  input  hit_done,
  input  miss_done,
  input  result_free,
  output issue_replay,
  output issue_lookup
);

  localparam MISS_CREDITS = `ILS_MISS_BUFFER_DEPTH;
  localparam MISS_WIDTH = (MISS_CREDITS > 7) ? 4 : 3;
  localparam SPACE_WIDTH = (RESULT_DEPTH > 15) ? 5 : 4;
  localparam [31:0] RESULT_ENTRIES = RESULT_DEPTH;
  localparam [SPACE_WIDTH-1:0] SPACE_FULL = RESULT_ENTRIES[SPACE_WIDTH-1:0];

  reg [MISS_WIDTH-1:0]  miss_count;
  reg [SPACE_WIDTH-1:0] space;

  // Grant fill slots first, then a replay, then a lookup. A waiting replay
  // holds back lookups, which keeps the issue mux select on a flip-flop.
  wire miss_ready = (miss_count != {MISS_WIDTH{1'b0}});
  wire space_ready = (space != {SPACE_WIDTH{1'b0}});

  assign issue_replay = ~fill_busy & replay_valid & space_ready;
  assign issue_lookup = ~fill_busy & ~replay_valid & lookup_valid & ~lookup_hold & miss_ready & space_ready;

  // Reserve a miss credit and a result queue entry at issue and return the
  // one the outcome leaves unused
  wire issue_any = issue_replay | issue_lookup;

  always @(posedge clk) begin
    if (reset) begin
      miss_count <= MISS_CREDITS;
      space <= SPACE_FULL;
    end else begin
      miss_count <= miss_count - {{(MISS_WIDTH-1){1'b0}}, issue_lookup} + {{(MISS_WIDTH-1){1'b0}}, miss_credit} + {{(MISS_WIDTH-1){1'b0}}, hit_done};
      space <= space - {{(SPACE_WIDTH-1){1'b0}}, issue_any} + {{(SPACE_WIDTH-1){1'b0}}, miss_done} + {{(SPACE_WIDTH-1){1'b0}}, result_free};
    end
  end

  // Check the credit counts
  always @(posedge clk) begin
    if (!reset) begin
      assert (miss_count <= MISS_CREDITS);
      assert (space <= SPACE_FULL);
    end
  end

endmodule
