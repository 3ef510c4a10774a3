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
  localparam COUNT_WIDTH = (DEPTH > 3) ? ((DEPTH > 7) ? 4 : 3) : 2;
  localparam [31:0] ENTRY_COUNT = DEPTH;
  localparam [COUNT_WIDTH-1:0] FULL = ENTRY_COUNT[COUNT_WIDTH-1:0];

  reg  [COUNT_WIDTH-1:0] count;
  wire [138:0]           entry_word [0:DEPTH-1];

  // Keep the oldest replay in entry 0, so the issue mux reads a register.
  // A pop moves the others down and an arriving replay goes in behind them.
  wire [COUNT_WIDTH-1:0] kept = count - {{(COUNT_WIDTH-1){1'b0}}, pop};

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : entries
      wire        shift = pop & (index + 1 < count);
      wire        arrive = (kept == index);
      wire        entry_clk;
      wire [138:0] next_word;
      reg  [138:0] word;

      if (index == DEPTH - 1) begin : last
        assign next_word = {replay_entry, replay_data};
      end else begin : inner
        assign next_word = arrive ? {replay_entry, replay_data} : entry_word[index + 1];
      end

      ils_clock_gate u_gate (
        .clk(clk),
        .enable(shift | (replay_valid & arrive)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= next_word;
      end

      assign entry_word[index] = word;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      count <= {COUNT_WIDTH{1'b0}};
    end else begin
      count <= kept + {{(COUNT_WIDTH-1){1'b0}}, replay_valid};
    end
  end

  // Offer the oldest replay
  assign head_valid = (count != {COUNT_WIDTH{1'b0}});
  assign head_word = entry_word[0][134:0];
  assign head_entry = entry_word[0][138:135];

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

  // Check the replay credits
  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(replay_valid & (count == FULL)));
      assert (!(pop & ~head_valid));
    end
  end

endmodule
