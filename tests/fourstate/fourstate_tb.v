// Four-state reset and traffic bench

`timescale 1ns/1ps

module fourstate_tb;

  localparam CHECK_DELAY = 4;
  localparam READY_LIMIT = 16;
  localparam FILL_LATENCY = 10;
  localparam RESPONSE_CREDITS = 2;
  localparam TIMEOUT_CYCLES = 2000;

  // Clocks
  // The half periods alternate between 471 and 472 ps to give exactly 943 ps
  // at a 1 ps resolution. reg_clk starts at an odd offset so that its edges
  // drift against clk.
  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  initial begin
    #1.37;
    forever begin
      #2.5 reg_clk = ~reg_clk;
    end
  end

  // Design inputs, unknown until driven
  reg          rst_n;
  reg          reg_rst_n;
  reg  [3:0]   req_valid;
  reg  [511:0] req_data;
  reg  [3:0]   res_ready;
  reg          fill_req_credit;
  reg          fill_rsp_valid;
  reg  [11:0]  fill_rsp_id;
  reg  [255:0] fill_rsp_data;
  reg          reg_req;
  reg          reg_we;
  reg  [7:0]   reg_addr;
  reg  [31:0]  reg_wdata;
  reg          scan_en;
  reg  [19:0]  scan_in;

  // Design outputs
  wire [3:0]   req_ready;
  wire [3:0]   res_valid;
  wire [255:0] res_data;
  wire         fill_req_valid;
  wire [47:0]  fill_req_data;
  wire         fill_rsp_credit;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [19:0]  scan_out;

  lajes_ils dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_data(req_data[127:0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_data(req_data[255:128]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_data(req_data[383:256]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_data(req_data[511:384]),
    .res0_valid(res_valid[0]),
    .res0_ready(res_ready[0]),
    .res0_data(res_data[63:0]),
    .res1_valid(res_valid[1]),
    .res1_ready(res_ready[1]),
    .res1_data(res_data[127:64]),
    .res2_valid(res_valid[2]),
    .res2_ready(res_ready[2]),
    .res2_data(res_data[191:128]),
    .res3_valid(res_valid[3]),
    .res3_ready(res_ready[3]),
    .res3_data(res_data[255:192]),
    .fill_req_valid(fill_req_valid),
    .fill_req_data(fill_req_data),
    .fill_req_credit(fill_req_credit),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_id(fill_rsp_id),
    .fill_rsp_data(fill_rsp_data),
    .fill_rsp_credit(fill_rsp_credit),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Record returned for every fill
  // Roots 0x11..0x44 for LOD 0 to 3, thresholds 1.0, 4.0 and 16.0, band
  // scale 1.0, transform index 0x123 and every instance mask bit set.
  localparam [255:0] RECORD = {12'h000, 8'hff, 12'h123, 16'h3c00, 16'h4c00, 16'h4400, 16'h3c00,
                               40'h0000000044, 40'h0000000033, 40'h0000000022, 40'h0000000011};

  // Check bookkeeping
  localparam CONTROL_OUTPUTS = 12;
  localparam DATA_OUTPUTS = 6;

  reg        checking = 1'b0;
  reg        reset_released = 1'b0;
  integer    cycle = 0;
  integer    ready_cycles = -1;
  integer    control_errors [0:CONTROL_OUTPUTS-1];
  integer    data_errors [0:DATA_OUTPUTS-1];
  integer    data_samples [0:DATA_OUTPUTS-1];
  integer    index;

  initial begin
    for (index = 0; index < CONTROL_OUTPUTS; index = index + 1) begin
      control_errors[index] = 0;
    end
    for (index = 0; index < DATA_OUTPUTS; index = index + 1) begin
      data_errors[index] = 0;
      data_samples[index] = 0;
    end
  end

  // Report an unknown control output
  task check_control;
    input integer            number;
    input [8*16-1:0]         name;
    input [19:0]             value;
    begin
      if ((^value) === 1'bx) begin
        control_errors[number] = control_errors[number] + 1;
        if (control_errors[number] <= 3) begin
          $display("FAIL control %0s unknown at %0.3f ns (cycle %0d): %b", name, $realtime, cycle, value);
        end
      end
    end
  endtask

  // Report unknown data while its valid or ack is high
  task check_data;
    input integer            number;
    input [8*16-1:0]         name;
    input                    valid;
    input [63:0]             value;
    begin
      if (valid === 1'b1) begin
        data_samples[number] = data_samples[number] + 1;
        if ((^value) === 1'bx) begin
          data_errors[number] = data_errors[number] + 1;
          if (data_errors[number] <= 3) begin
            $display("FAIL data %0s unknown while valid at %0.3f ns (cycle %0d): %h", name, $realtime, cycle, value);
          end
        end
      end
    end
  endtask

  // Sample every output on every clk edge
  always @(posedge clk) begin
    if (reset_released) begin
      cycle = cycle + 1;
      if ((ready_cycles < 0) && (req_ready === 4'b1111)) begin
        ready_cycles = cycle;
        $display("unit ready in cycle %0d after the release", ready_cycles);
      end
    end
    if (checking) begin
      check_control(0, "req0_ready", req_ready[0]);
      check_control(1, "req1_ready", req_ready[1]);
      check_control(2, "req2_ready", req_ready[2]);
      check_control(3, "req3_ready", req_ready[3]);
      check_control(4, "res0_valid", res_valid[0]);
      check_control(5, "res1_valid", res_valid[1]);
      check_control(6, "res2_valid", res_valid[2]);
      check_control(7, "res3_valid", res_valid[3]);
      check_control(8, "fill_req_valid", fill_req_valid);
      check_control(9, "fill_rsp_credit", fill_rsp_credit);
      check_control(10, "reg_ack", reg_ack);
      check_control(11, "scan_out", scan_out);
      check_data(0, "res0_data", res_valid[0], res_data[63:0]);
      check_data(1, "res1_data", res_valid[1], res_data[127:64]);
      check_data(2, "res2_data", res_valid[2], res_data[191:128]);
      check_data(3, "res3_data", res_valid[3], res_data[255:192]);
      check_data(4, "fill_req_data", fill_req_valid, {16'd0, fill_req_data});
      check_data(5, "reg_rdata", reg_ack, {32'd0, reg_rdata});
    end
  end

  // Count accepted requests and returned results
  integer accepted [0:3];
  integer results [0:3];
  integer port;

  initial begin
    for (port = 0; port < 4; port = port + 1) begin
      accepted[port] = 0;
      results[port] = 0;
    end
  end

  always @(posedge clk) begin : transfers
    integer p;
    for (p = 0; p < 4; p = p + 1) begin
      if (checking && (req_valid[p] === 1'b1) && (req_ready[p] === 1'b1)) begin
        accepted[p] = accepted[p] + 1;
        req_valid[p] <= 1'b0;
        $display("port %0d request accepted in cycle %0d", p, cycle);
      end
      if (checking && (res_valid[p] === 1'b1) && (res_ready[p] === 1'b1)) begin
        results[p] = results[p] + 1;
        $display("port %0d result in cycle %0d: %h", p, cycle, res_data[64 * p +: 64]);
      end
    end
  end

  // Trivial L1
  // Every fill request is answered with RECORD and its own id after
  // FILL_LATENCY cycles, while a response credit is held. A request credit
  // goes back in the cycle after the request.
  reg         l1_active = 1'b0;
  reg  [11:0] fill_ids [0:15];
  integer     fill_due [0:15];
  integer     fill_head = 0;
  integer     fill_tail = 0;
  integer     credits_owed = 0;
  integer     response_credits = RESPONSE_CREDITS;
  integer     fill_requests = 0;
  integer     fill_responses = 0;

  always @(posedge clk) begin
    if (l1_active) begin
      if (fill_req_valid === 1'b1) begin
        fill_ids[fill_tail % 16] = fill_req_data[47:36];
        fill_due[fill_tail % 16] = cycle + FILL_LATENCY;
        fill_tail = fill_tail + 1;
        credits_owed = credits_owed + 1;
        fill_requests = fill_requests + 1;
        $display("fill request in cycle %0d: id %h record %h", cycle, fill_req_data[47:36], fill_req_data[35:0]);
      end
      if (fill_rsp_credit === 1'b1) begin
        response_credits = response_credits + 1;
      end

      if (credits_owed > 0) begin
        fill_req_credit <= 1'b1;
        credits_owed = credits_owed - 1;
      end else begin
        fill_req_credit <= 1'b0;
      end

      if ((fill_head != fill_tail) && (fill_due[fill_head % 16] <= cycle) && (response_credits > 0)) begin
        fill_rsp_valid <= 1'b1;
        fill_rsp_id <= fill_ids[fill_head % 16];
        fill_head = fill_head + 1;
        response_credits = response_credits - 1;
        fill_responses = fill_responses + 1;
      end else begin
        fill_rsp_valid <= 1'b0;
      end
    end
  end

  // Register access with a four-phase handshake
  task register_access;
    input         write;
    input  [7:0]  address;
    input  [31:0] value;
    output [31:0] read_value;
    output        acknowledged;
    integer       waited;
    begin
      @(negedge reg_clk);
      reg_we = write;
      reg_addr = address;
      reg_wdata = value;
      reg_req = 1'b1;
      waited = 0;
      while ((reg_ack !== 1'b1) && (waited < 100)) begin
        @(negedge reg_clk);
        waited = waited + 1;
      end
      acknowledged = (reg_ack === 1'b1);
      read_value = reg_rdata;
      reg_req = 1'b0;
      waited = 0;
      while ((reg_ack !== 1'b0) && (waited < 100)) begin
        @(negedge reg_clk);
        waited = waited + 1;
      end
      acknowledged = acknowledged && (reg_ack === 1'b0);
    end
  endtask

  // Reset, idle inputs and traffic
  integer     wait_cycles;
  reg         read_done = 1'b0;
  reg         write_done = 1'b0;
  reg  [31:0] status_value;
  reg  [31:0] unused_value;
  reg  [11:0] ray_tag;
  reg  [35:0] record_index;

  initial begin
    // Assert both resets with every other input unknown
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("resets asserted at %0.3f ns", $realtime);

    // Drive the idle values
    repeat (4) @(negedge clk);
    req_valid = 4'b0000;
    req_data = 512'd0;
    res_ready = 4'b1111;
    fill_req_credit = 1'b0;
    fill_rsp_valid = 1'b0;
    fill_rsp_id = 12'd0;
    fill_rsp_data = RECORD;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 20'd0;
    $display("idle inputs driven at %0.3f ns", $realtime);

`ifdef BAD_INPUT
    // Hold one input unknown for the negative run
    force `BAD_INPUT = 1'bx;
    $display("bad input held unknown from %0.3f ns", $realtime);
`endif

    // Release reg_rst_n, then rst_n
    repeat (20) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    reset_released = 1'b1;
    l1_active = 1'b1;
    $display("resets released, rst_n at %0.3f ns", $realtime);

    // Start checking a few cycles after the release
    repeat (CHECK_DELAY) @(negedge clk);
    checking = 1'b1;
    $display("output checks start in cycle %0d", cycle);

    // Wait for every port to become ready
    wait_cycles = 0;
    while ((req_ready !== 4'b1111) && (wait_cycles < 100)) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end

    // Send one request on each port, each to its own slice
    for (port = 0; port < 4; port = port + 1) begin
      ray_tag = 12'h100 + port;
      record_index = 36'h40 + port;
      req_data[128 * port +: 128] = {ray_tag, record_index, 32'h3f800000, 16'h3c00, 16'h3c00, 8'hff, 8'h00};
    end
    req_valid = 4'b1111;

    // Read STATUS and write LOOKUPS while the requests run
    register_access(1'b0, 8'h04, 32'd0, status_value, read_done);
    $display("STATUS read %s: %h", read_done ? "acknowledged" : "timed out", status_value);
    register_access(1'b1, 8'h10, 32'd0, unused_value, write_done);
    $display("LOOKUPS write %s", write_done ? "acknowledged" : "timed out");

    // Wait for the four results, then idle a little longer
    wait_cycles = 0;
    while (((results[0] + results[1] + results[2] + results[3]) < 4) && (wait_cycles < TIMEOUT_CYCLES)) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    repeat (50) @(negedge clk);
    summarize;
    $finish;
  end

  // Print the checks and the closing count
  integer passed = 0;
  integer failed = 0;

  task verdict;
    input            ok;
    input [8*48-1:0] name;
    begin
      if (ok) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s", name);
      end
    end
  endtask

  task summarize;
    begin
      verdict(control_errors[0] == 0, "req0_ready known");
      verdict(control_errors[1] == 0, "req1_ready known");
      verdict(control_errors[2] == 0, "req2_ready known");
      verdict(control_errors[3] == 0, "req3_ready known");
      verdict(control_errors[4] == 0, "res0_valid known");
      verdict(control_errors[5] == 0, "res1_valid known");
      verdict(control_errors[6] == 0, "res2_valid known");
      verdict(control_errors[7] == 0, "res3_valid known");
      verdict(control_errors[8] == 0, "fill_req_valid known");
      verdict(control_errors[9] == 0, "fill_rsp_credit known");
      verdict(control_errors[10] == 0, "reg_ack known");
      verdict(control_errors[11] == 0, "scan_out known");
      verdict((data_errors[0] == 0) && (data_samples[0] > 0), "res0_data known while valid");
      verdict((data_errors[1] == 0) && (data_samples[1] > 0), "res1_data known while valid");
      verdict((data_errors[2] == 0) && (data_samples[2] > 0), "res2_data known while valid");
      verdict((data_errors[3] == 0) && (data_samples[3] > 0), "res3_data known while valid");
      verdict((data_errors[4] == 0) && (data_samples[4] > 0), "fill_req_data known while valid");
      verdict((data_errors[5] == 0) && (data_samples[5] > 0), "reg_rdata known while ack");
      verdict((ready_cycles >= 0) && (ready_cycles <= READY_LIMIT), "unit ready within 16 cycles");
      verdict((accepted[0] == 1) && (results[0] == 1), "port 0 request answered");
      verdict((accepted[1] == 1) && (results[1] == 1), "port 1 request answered");
      verdict((accepted[2] == 1) && (results[2] == 1), "port 2 request answered");
      verdict((accepted[3] == 1) && (results[3] == 1), "port 3 request answered");
      verdict((fill_requests > 0) && (fill_responses == fill_requests), "fill requests answered");
      verdict(read_done, "register read acknowledged");
      verdict(write_done, "register write acknowledged");
      $display("samples while valid: res %0d %0d %0d %0d, fill_req %0d, reg %0d, fills %0d",
               data_samples[0], data_samples[1], data_samples[2], data_samples[3],
               data_samples[4], data_samples[5], fill_requests);
      $display("%0d passed, %0d failed", passed, failed);
    end
  endtask

endmodule
