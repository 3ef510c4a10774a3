// Slice issue control

`include "ils_config.vh"

module ils_slice_issue (
  input        clk,
  input        reset,
  input        fill_busy,
  input        replay_valid,
  input  [1:0] replay_port,
  input        lookup_valid,
  input  [1:0] lookup_port,
  input        lookup_hold,
  input        miss_credit,
  input  [3:0] return_credit,
  input        hit_done,
  input        miss_done,
  input  [1:0] miss_port,
  output       issue_replay,
  output       issue_lookup
);

  localparam MISS_CREDITS = `ILS_MISS_BUFFER_DEPTH;
  localparam RETURN_CREDITS = `ILS_RETURN_BUFFER_DEPTH;
  localparam WIDTH = (MISS_CREDITS > 7 || RETURN_CREDITS > 7) ? 4 : 3;

  reg  [WIDTH-1:0] miss_count;
  wire [3:0]       return_ready;

  // Grant fill slots first, then a replay, then a lookup. A waiting replay
  // holds back lookups, which keeps the issue mux select on a flip-flop.
  wire miss_ready = (miss_count != {WIDTH{1'b0}});

  assign issue_replay = ~fill_busy & replay_valid & return_ready[replay_port];
  assign issue_lookup = ~fill_busy & ~replay_valid & lookup_valid & ~lookup_hold & miss_ready & return_ready[lookup_port];

  // Reserve both credits at issue and return the one the outcome leaves unused
  wire [1:0] issue_port = replay_valid ? replay_port : lookup_port;
  wire       issue_any = issue_replay | issue_lookup;

  always @(posedge clk) begin
    if (reset) begin
      miss_count <= MISS_CREDITS;
    end else begin
      miss_count <= miss_count - {{(WIDTH-1){1'b0}}, issue_lookup} + {{(WIDTH-1){1'b0}}, miss_credit} + {{(WIDTH-1){1'b0}}, hit_done};
    end
  end

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : ports
      wire take = issue_any & (issue_port == port);
      wire give = miss_done & (miss_port == port);
      reg [WIDTH-1:0] count;

      assign return_ready[port] = (count != {WIDTH{1'b0}});

      always @(posedge clk) begin
        if (reset) begin
          count <= RETURN_CREDITS;
        end else begin
          count <= count - {{(WIDTH-1){1'b0}}, take} + {{(WIDTH-1){1'b0}}, return_credit[port]} + {{(WIDTH-1){1'b0}}, give};
        end
      end

      // Check the return credit count
      always @(posedge clk) begin
        if (!reset) begin
          assert (count <= RETURN_CREDITS);
        end
      end
    end
  endgenerate

  // Check the miss credit count
  always @(posedge clk) begin
    if (!reset) begin
      assert (miss_count <= MISS_CREDITS);
    end
  end

endmodule
