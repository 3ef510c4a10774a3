// Drain control for invalidate and cache enable

module ils_drain_control (
  input      clk,
  input      reset,
  input      start,
  input      start_enable,
  input      miss_idle,
  output reg lookup_hold,
  output reg invalidate,
  output reg cache_enable,
  output reg done
);

  // Cycles from raising the hold until the last lookup already issued has
  // left its slice as a result or reached the miss buffers: the hold
  // register here and in the slice, issue, the tag stages and the miss
  // output registers, with margin.
  localparam [4:0] HOLD_CYCLES = 5'd16;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] HOLD = 2'd1;
  localparam [1:0] WAIT_IDLE = 2'd2;
  localparam [1:0] CLEAR = 2'd3;

  reg [1:0] state;
  reg [4:0] hold_count;
  reg       pending_enable;
  reg       miss_idle_q;

  // Sequence the drain
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      hold_count <= 5'd0;
      pending_enable <= 1'b1;
      miss_idle_q <= 1'b0;
      lookup_hold <= 1'b0;
      invalidate <= 1'b0;
      cache_enable <= 1'b1;
      done <= 1'b0;
    end else begin
      miss_idle_q <= miss_idle;
      invalidate <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            lookup_hold <= 1'b1;
            pending_enable <= start_enable;
            hold_count <= HOLD_CYCLES;
            state <= HOLD;
          end
        end
        HOLD: begin
          hold_count <= hold_count - 5'd1;
          if (hold_count == 5'd1) begin
            state <= WAIT_IDLE;
          end
        end
        WAIT_IDLE: begin
          if (miss_idle_q && miss_idle) begin
            invalidate <= 1'b1;
            cache_enable <= pending_enable;
            state <= CLEAR;
          end
        end
        default: begin
          lookup_hold <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
