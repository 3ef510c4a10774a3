// Register port, reg_clk side

module ils_register_port (
  input             reg_clk,
  input             reg_reset,
  input             reg_reset_n,
  input             reg_req,
  input             reg_we,
  input      [7:0]  reg_addr,
  input      [31:0] reg_wdata,
  output            reg_ack,
  output reg [31:0] reg_rdata,
  input             unit_ready,
  output reg        cross_request,
  output reg        cross_write,
  output reg [7:0]  cross_address,
  output reg [31:0] cross_write_data,
  input             cross_acknowledge,
  input      [31:0] cross_read_data
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] REQUEST = 2'd1;
  localparam [1:0] ACKNOWLEDGE = 2'd2;

  reg [1:0] state;
  reg       ack_q;

  // Synchronize the core's acknowledge and unit ready
  wire acknowledge_sync;
  wire ready_sync;

  ils_sync2 u_acknowledge_sync (
    .clk(reg_clk),
    .reset(reg_reset),
    .d(cross_acknowledge),
    .q(acknowledge_sync)
  );

  ils_sync2 u_ready_sync (
    .clk(reg_clk),
    .reset(reg_reset),
    .d(unit_ready),
    .q(ready_sync)
  );

  // Run the four-phase handshake
  // A new access starts only once the core has dropped the acknowledge of
  // the previous one, which after reg_rst_n may still be pending.
  always @(posedge reg_clk) begin
    if (reg_reset) begin
      state <= IDLE;
      ack_q <= 1'b0;
      cross_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && ready_sync && !acknowledge_sync) begin
            cross_request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            cross_request <= 1'b0;
            ack_q <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access while it crosses
  always @(posedge reg_clk) begin
    if (reg_reset) begin
      cross_write <= 1'b0;
      cross_address <= 8'd0;
      cross_write_data <= 32'd0;
    end else if ((state == IDLE) && reg_req) begin
      cross_write <= reg_we;
      cross_address <= reg_addr;
      cross_write_data <= reg_wdata;
    end
  end

  // Capture read data with the acknowledge
  always @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_rdata <= 32'd0;
    end else if ((state == REQUEST) && acknowledge_sync) begin
      reg_rdata <= cross_read_data;
    end
  end

  // Drop the acknowledge at once on reg_rst_n
  assign reg_ack = ack_q && reg_reset_n;

endmodule
