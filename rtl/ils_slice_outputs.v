// Slice miss outputs and pulses

module ils_slice_outputs (
  input          clk,
  input          reset,
  input          scan_en,
  input          result_valid,
  input          result_culled,
  input          lookup_hit,
  input          lookup_miss,
  input  [134:0] miss_word,
  input          replay_done,
  input  [3:0]   replay_done_entry,
  input          issue_lookup,
  input          issue_replay,
  output reg         miss_valid,
  output reg [134:0] miss_data,
  output reg         replay_pass,
  output reg [3:0]   replay_pass_entry,
  output reg         queue_credit,
  output reg         replay_credit,
  output reg         stat_hit,
  output reg         stat_miss,
  output reg         stat_cull
);

  wire miss_clk;

  // Register the miss word
  ils_clock_gate u_miss_gate (
    .clk(clk),
    .enable(lookup_miss),
    .test_enable(scan_en),
    .gated_clk(miss_clk)
  );

  always @(posedge miss_clk) begin
    miss_data <= miss_word;
  end

  // Register pulses and the replay entry
  always @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
      replay_pass <= 1'b0;
      replay_pass_entry <= 4'd0;
      queue_credit <= 1'b0;
      replay_credit <= 1'b0;
      stat_hit <= 1'b0;
      stat_miss <= 1'b0;
      stat_cull <= 1'b0;
    end else begin
      miss_valid <= lookup_miss;
      replay_pass <= replay_done;
      if (replay_done) begin
        replay_pass_entry <= replay_done_entry;
      end
      queue_credit <= issue_lookup;
      replay_credit <= issue_replay;
      stat_hit <= lookup_hit;
      stat_miss <= lookup_miss;
      stat_cull <= result_valid & result_culled;
    end
  end

endmodule
