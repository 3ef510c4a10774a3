// Register port host

`timescale 1ns/1ps

module ils_tb_register_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int MAX_REPORTED = 8;
  localparam real DRIVE_DELAY_NS = 0.1;

  // Settings, written by the testbench top
  int timeout_cycles = 4000;
  int hold_cycles = 0;

  // Access state, read by the testbench top
  bit     busy;
  bit     acknowledged;
  bit     interrupted;
  longint edges;
  int     access_count;
  int     error_count;
  string  first_error;
  realtime first_error_time;

  bit     previous_ack;
  bit     previous_req;
  int     reset_edges;

  function automatic void fail(string message);
    error_count++;
    if (first_error == "") begin
      first_error = message;
      first_error_time = $realtime;
    end
    if (error_count <= MAX_REPORTED) begin
      $display("ERROR register host at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    busy = 0;
    acknowledged = 0;
    interrupted = 0;
    edges = 0;
    access_count = 0;
    error_count = 0;
    first_error = "";
    previous_ack = 0;
    previous_req = 0;
    reset_edges = 0;
  end

  // Check the acknowledge against the request and the reset
  always @(posedge reg_clk) begin
    edges <= edges + 1;
    if (!reg_rst_n) begin
      if (reset_edges >= 1 && reg_ack) begin
        fail("reg_ack high while reg_rst_n is asserted");
      end
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
      if (reg_ack && !previous_ack && !previous_req) begin
        fail("reg_ack rose without a request");
      end

      // The unit must have sampled the request low before it lowers the acknowledge
      if (!reg_ack && previous_ack && previous_req && reset_edges == 0) begin
        fail($sformatf("reg_ack fell on the edge that sampled reg_req high (address %02h)", reg_addr));
      end
    end
    previous_ack <= reg_ack;
    previous_req <= reg_req;
  end

  // The acknowledge must hold for as long as the request does
  always @(negedge reg_ack) begin
    if (reg_req && reg_rst_n) begin
      fail($sformatf("reg_ack fell while reg_req was high (address %02h)", reg_addr));
    end
  end

  // Run one four-phase access
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int waited;

    completed = 0;
    read_data = '0;
    wait (!busy);
    busy = 1;
    acknowledged = 0;
    interrupted = 0;

    // Start on a clock edge out of reset
    @(posedge reg_clk);
    while (!reg_rst_n) begin
      @(posedge reg_clk);
    end
    // Drive just after the edge: a task's nonblocking write can reach the unit on the same edge in Verilator
    #(DRIVE_DELAY_NS);
    if (!reg_rst_n) begin
      interrupted = 1;
      busy = 0;
      return;
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 0;
        interrupted = 1;
        busy = 0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles (address %02h, write %0d)", timeout_cycles, address,
                       write));
        reg_req = 0;
        busy = 0;
        return;
      end
    end
    acknowledged = 1;
    read_data = reg_rdata;

    // Hold the request for a while when asked to
    for (int i = 0; i < hold_cycles; i++) begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 0;
        interrupted = 1;
        busy = 0;
        return;
      end
      if (!write && reg_rdata !== read_data) begin
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", read_data, reg_rdata));
      end
    end
    #(DRIVE_DELAY_NS);
    if (!reg_rst_n) begin
      reg_req = 0;
      interrupted = 1;
      busy = 0;
      return;
    end
    reg_req = 0;

    // Wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        interrupted = 1;
        busy = 0;
        return;
      end
      if (!reg_ack) begin
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("reg_ack stayed high %0d reg_clk cycles after reg_req fell", timeout_cycles));
        busy = 0;
        return;
      end
    end
    completed = 1;
    access_count++;
    busy = 0;
  endtask

endmodule
