// Workload rate probe

// Count how each slice spends the cycles of the bench's measurement window
module ils_slice_rate_probe (
  input       clk,
  input       issue_lookup,
  input       issue_replay,
  input       fill_slot,
  input       lookup_valid,
  input       lane_valid,
  input       miss_ready,
  input       space_ready,
  input       hold
);

  longint cycles;
  longint lookups;
  longint replays;
  longint fills;
  longint empty;
  longint held;
  longint space_stalls;
  longint credit_stalls;
  bit     reported;
  wire    window = lajes_ils_tb.window_open & ~lajes_ils_tb.window_closed;

  // Classify the cycle by what took or blocked the tag slot
  always @(posedge clk) begin
    if (window) begin
      cycles++;
      if (fill_slot) begin
        fills++;
      end else if (issue_replay) begin
        replays++;
      end else if (issue_lookup) begin
        lookups++;
      end else if (!(lookup_valid | lane_valid)) begin
        empty++;
      end else if (hold) begin
        held++;
      end else if (!space_ready) begin
        space_stalls++;
      end else if (!miss_ready) begin
        credit_stalls++;
      end
    end
    if (lajes_ils_tb.window_closed && !reported) begin
      reported = 1;
      $display("PROBE %m: %0d cycles, lookups %0d, replays %0d, fill slots %0d, queue empty %0d, hold %0d, result space %0d, miss credit %0d",
               cycles, lookups, replays, fills, empty, held, space_stalls, credit_stalls);
    end
  end

endmodule

// Count the cycles in which a port is not ready, and why
module ils_port_rate_probe (
  input       clk,
  input       req_valid,
  input       req_ready,
  input       room,
  input [7:0] outstanding
);

  longint cycles;
  longint accepted;
  longint not_ready;
  longint no_room;
  int     peak;
  bit     reported;
  wire    window = lajes_ils_tb.window_open & ~lajes_ils_tb.window_closed;

  always @(posedge clk) begin
    if (window) begin
      cycles++;
      accepted += req_valid & req_ready;
      not_ready += !req_ready;
      no_room += !room;
      if (outstanding > peak) begin
        peak = outstanding;
      end
    end
    if (lajes_ils_tb.window_closed && !reported) begin
      reported = 1;
      $display("PROBE %m: %0d cycles, accepted %0d, not ready %0d (128 outstanding %0d), peak %0d outstanding",
               cycles, accepted, not_ready, no_room, peak);
    end
  end

endmodule

bind ils_slice ils_slice_rate_probe u_rate_probe (
  .clk(clk),
  .issue_lookup(issue_lookup),
  .issue_replay(issue_replay),
  .fill_slot(fill_slot),
  .lookup_valid(lookup_valid),
  .lane_valid(lane0_valid),
  .miss_ready(u_issue.miss_ready),
  .space_ready(u_issue.space_ready),
  .hold(hold)
);

bind ils_port_input ils_port_rate_probe u_rate_probe (
  .clk(clk),
  .req_valid(req_valid),
  .req_ready(req_ready),
  .room(room),
  .outstanding(outstanding)
);
