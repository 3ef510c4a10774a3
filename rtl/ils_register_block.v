// Registers and counters, core side

module ils_register_block (
  input             clk,
  input             reset,
  input             register_enable,
  input             unit_ready,
  input             cross_request,
  input             cross_write,
  input      [7:0]  cross_address,
  input      [31:0] cross_write_data,
  output reg        cross_acknowledge,
  output reg [31:0] cross_read_data,
  input      [3:0]  accept,
  input      [3:0]  stat_hit,
  input      [3:0]  stat_miss,
  input      [3:0]  stat_cull,
  input             fill_id_error,
  input      [4:0]  open_entries,
  input      [2:0]  request_credits,
  input      [1:0]  fill_buffer_used,
  input             cache_enable,
  output reg        drain_start,
  output reg        drain_enable,
  input             drain_done
);

  localparam [7:0] CONTROL = 8'h00;
  localparam [7:0] STATUS = 8'h04;
  localparam [7:0] CREDITS = 8'h08;
  localparam [7:0] LOOKUPS = 8'h10;
  localparam [7:0] HITS = 8'h14;
  localparam [7:0] MISSES = 8'h18;
  localparam [7:0] CULLS = 8'h1C;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] DRAIN = 2'd1;
  localparam [1:0] ACKNOWLEDGE = 2'd2;

  // Synchronize the request
  wire request_sync;

  ils_sync2 u_request_sync (
    .clk(clk),
    .reset(reset),
    .d(cross_request),
    .q(request_sync)
  );

  // Register the events
  reg [3:0] accept_q;
  reg [3:0] hit_q;
  reg [3:0] miss_q;
  reg [3:0] cull_q;
  reg       fill_id_error_q;

  always @(posedge clk) begin
    if (reset) begin
      accept_q <= 4'b0000;
      hit_q <= 4'b0000;
      miss_q <= 4'b0000;
      cull_q <= 4'b0000;
      fill_id_error_q <= 1'b0;
    end else begin
      accept_q <= accept;
      hit_q <= stat_hit;
      miss_q <= stat_miss;
      cull_q <= stat_cull;
      fill_id_error_q <= fill_id_error;
    end
  end

  // Decode the access
  reg [1:0]  state;
  reg        abandoned;
  wire       start;
  wire       write;
  wire       control_change;

  assign start = (state == IDLE) && request_sync && register_enable;
  assign write = start && cross_write;
  assign control_change = cross_write_data[1] || (cross_write_data[0] != cache_enable);

  // Count lookups and their outcomes
  reg [31:0] lookups;
  reg [31:0] hits;
  reg [31:0] misses;
  reg [31:0] culls;
  reg        fill_id_error_sticky;

  always @(posedge clk) begin
    if (reset) begin
      lookups <= 32'd0;
    end else if (write && (cross_address == LOOKUPS)) begin
      lookups <= cross_write_data;
    end else begin
      lookups <= lookups + {29'd0, count_bits(accept_q)};
    end
    if (reset) begin
      hits <= 32'd0;
    end else if (write && (cross_address == HITS)) begin
      hits <= cross_write_data;
    end else begin
      hits <= hits + {29'd0, count_bits(hit_q)};
    end
    if (reset) begin
      misses <= 32'd0;
    end else if (write && (cross_address == MISSES)) begin
      misses <= cross_write_data;
    end else begin
      misses <= misses + {29'd0, count_bits(miss_q)};
    end
    if (reset) begin
      culls <= 32'd0;
    end else if (write && (cross_address == CULLS)) begin
      culls <= cross_write_data;
    end else begin
      culls <= culls + {29'd0, count_bits(cull_q)};
    end
  end

  function [2:0] count_bits;
    input [3:0] bits;
    begin
      count_bits = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    end
  endfunction

  // Keep the sticky fill id error
  always @(posedge clk) begin
    if (reset) begin
      fill_id_error_sticky <= 1'b0;
    end else if (fill_id_error_q) begin
      fill_id_error_sticky <= 1'b1;
    end else if (write && (cross_address == STATUS) && cross_write_data[2]) begin
      fill_id_error_sticky <= 1'b0;
    end
  end

  // Select the read data
  reg [31:0] read_value;

  always @(*) begin
    case (cross_address)
      CONTROL: read_value = {31'd0, cache_enable};
      STATUS: read_value = {19'd0, open_entries, 5'd0, fill_id_error_sticky, 1'b0, unit_ready};
      CREDITS: read_value = {26'd0, fill_buffer_used, 1'b0, request_credits};
      LOOKUPS: read_value = lookups;
      HITS: read_value = hits;
      MISSES: read_value = misses;
      CULLS: read_value = culls;
      default: read_value = 32'd0;
    endcase
  end

  // Capture the read data
  // The data register keeps its value through a core reset, so that an
  // acknowledge sent just before the reset still carries the data it
  // acknowledges when the reg_clk side samples it.
  always @(posedge clk) begin
    if (start) begin
      cross_read_data <= cross_write ? 32'd0 : read_value;
    end
  end

  // Perform the access and acknowledge it
  // A request withdrawn during a drain comes from a reset of the reg_clk
  // side, so the drain finishes without an acknowledge.
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      abandoned <= 1'b0;
      cross_acknowledge <= 1'b0;
      drain_start <= 1'b0;
      drain_enable <= 1'b1;
    end else begin
      drain_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            abandoned <= 1'b0;
            if (cross_write && (cross_address == CONTROL) && control_change) begin
              drain_start <= 1'b1;
              drain_enable <= cross_write_data[0];
              state <= DRAIN;
            end else begin
              cross_acknowledge <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end
        DRAIN: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (drain_done) begin
            if (abandoned || !request_sync) begin
              state <= IDLE;
            end else begin
              cross_acknowledge <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            cross_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
