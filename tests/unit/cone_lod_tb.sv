// Cone width and LOD unit testbench

`timescale 1ns / 1ps

module cone_lod_tb;

  localparam int LATENCY      = 6;
  localparam int RECORD_CYCLE = 3;
  localparam int MAX_VECTORS  = 1 << 18;
  localparam int HAND_CASES   = 17;
  localparam int SHOWN        = 8;
  localparam int PROGRESS     = 5000;

  // vector fields: distance, spread, width, mask, random, record, expected
  typedef logic [387:0] vector_t;

  logic          clk = 1'b0;
  logic [31:0]   distance = '0;
  logic [15:0]   spread = '0;
  logic [15:0]   width = '0;
  logic [255:0]  record = '0;
  logic [7:0]    mask = '0;
  logic [7:0]    random = '0;
  logic [51:0]   result;
  logic          culled;

  vector_t       vectors [0:MAX_VECTORS-1];
  logic [31:0]   counts [0:0];
  int            total;
  int            passed;
  int            failed;

  always #0.5 clk = ~clk;

  ils_cone_lod u_dut (
    .clk      (clk),
    .distance (distance),
    .spread   (spread),
    .width    (width),
    .record   (record),
    .mask     (mask),
    .random   (random),
    .result   (result),
    .culled   (culled)
  );

  // build a hand-worked case; roots are distinct so the chosen LOD is visible
  function automatic vector_t hand_case(input logic [31:0] case_distance, input logic [15:0] case_spread,
                                        input logic [15:0] case_width, input logic [7:0] case_mask,
                                        input logic [7:0] case_random, input logic [15:0] threshold0,
                                        input logic [15:0] threshold1, input logic [15:0] threshold2,
                                        input logic [15:0] scale, input logic [7:0] instance_mask,
                                        input int lod);
    logic [255:0] case_record;
    logic [51:0]  expected;
    case_record = {12'h5a5, instance_mask, 12'h123, scale, threshold2, threshold1, threshold0,
                   40'h40_0000_0003, 40'h30_0000_0002, 40'h20_0000_0001, 40'h10_0000_0000};
    expected = (case_mask & instance_mask) == 8'd0 ? 52'd0 : {12'h123, case_record[40*lod +: 40]};
    return {case_distance, case_spread, case_width, case_mask, case_random, case_record, expected};
  endfunction

  // check the result of one vector against its expectation
  task automatic check(input int index);
    vector_t      vector;
    logic [255:0] vector_record;
    logic [51:0]  expected;
    logic         expected_culled;
    vector = vectors[index];
    vector_record = vector[307:52];
    expected = vector[51:0];
    expected_culled = (vector[323:316] & vector_record[243:236]) == 8'd0;
    if (result === expected && culled === expected_culled) begin
      passed++;
    end else begin
      failed++;
      if (failed <= SHOWN) begin
        $display("MISMATCH %0s %0d: distance %08h spread %04h width %04h mask %02h random %02h",
                 index < HAND_CASES ? "hand case" : "vector", index < HAND_CASES ? index : index - HAND_CASES,
                 vector[387:356], vector[355:340], vector[339:324], vector[323:316], vector[315:308]);
        $display("  thresholds %04h %04h %04h scale %04h instance mask %02h",
                 vector_record[175:160], vector_record[191:176], vector_record[207:192],
                 vector_record[223:208], vector_record[243:236]);
        $display("  expected %013h culled %0d, got %013h culled %0d", expected, expected_culled, result, culled);
      end
    end
    if ((passed + failed) % PROGRESS == 0) begin
      $display("checked %0d of %0d", passed + failed, total);
    end
  endtask

  string cases;
  int    file;

  initial begin
    // hand-worked cases, 1.0 + 2.0 * 0.5 = 2.0 unless noted
    vectors[0]  = hand_case(32'h4000_0000, 16'h3800, 16'h3c00, 8'hff, 8'h00, 16'h3c00, 16'h4400, 16'h4800, 16'h0000, 8'hff, 1);
    vectors[1]  = hand_case(32'h4000_0000, 16'h3800, 16'h3c00, 8'hff, 8'h00, 16'h3c00, 16'h4000, 16'h4800, 16'h0000, 8'hff, 2);
    vectors[2]  = hand_case(32'h4000_0000, 16'h3800, 16'h3c00, 8'h0f, 8'h00, 16'h3c00, 16'h4400, 16'h4800, 16'h0000, 8'hf0, 0);
    vectors[3]  = hand_case(32'h4000_0000, 16'h3800, 16'h3c00, 8'h81, 8'h00, 16'h3c00, 16'h4400, 16'h4800, 16'h0000, 8'h80, 1);
    // band position 1.0 * 100 = 100
    vectors[4]  = hand_case(32'h4000_0000, 16'h3800, 16'h3c00, 8'hff, 8'd99, 16'h3c00, 16'h4400, 16'h4800, 16'h5640, 8'hff, 1);
    vectors[5]  = hand_case(32'h4000_0000, 16'h3800, 16'h3c00, 8'hff, 8'd100, 16'h3c00, 16'h4400, 16'h4800, 16'h5640, 8'hff, 0);
    // band position 256 is outside the band
    vectors[6]  = hand_case(32'h4000_0000, 16'h3800, 16'h3c00, 8'hff, 8'd255, 16'h3c00, 16'h4400, 16'h4800, 16'h5c00, 8'hff, 1);
    // NaN distance, and inf * 0
    vectors[7]  = hand_case(32'h7fc0_0000, 16'h3800, 16'h3c00, 8'hff, 8'h00, 16'h3c00, 16'h4400, 16'h4800, 16'h0000, 8'hff, 0);
    vectors[8]  = hand_case(32'h7f80_0000, 16'h0000, 16'h3c00, 8'hff, 8'h00, 16'h3c00, 16'h4400, 16'h4800, 16'h0000, 8'hff, 0);
    // infinite cone width reaches every threshold, band position +inf
    vectors[9]  = hand_case(32'h7f80_0000, 16'h3c00, 16'h0000, 8'hff, 8'h00, 16'h3c00, 16'h4400, 16'h4800, 16'h5640, 8'hff, 3);
    // -(2^-126 - 2^-150) rounds to -2^-126 and stays below -0; -(2^-126 - 2^-149) flushes to -0
    vectors[10] = hand_case(32'h80ff_ffff, 16'h3800, 16'h0000, 8'hff, 8'h00, 16'h8000, 16'h3c00, 16'h4000, 16'h0000, 8'hff, 0);
    vectors[11] = hand_case(32'h80ff_fffe, 16'h3800, 16'h0000, 8'hff, 8'h00, 16'h8000, 16'h3c00, 16'h4000, 16'h0000, 8'hff, 1);
    // thresholds 5, 1, 3: n = 1, band position (2 - 5) * 1 = -3 selects the finer LOD
    vectors[12] = hand_case(32'h4000_0000, 16'h3800, 16'h3c00, 8'hff, 8'h00, 16'h4500, 16'h3c00, 16'h4200, 16'h3c00, 8'hff, 0);
    vectors[13] = hand_case(32'h4000_0000, 16'h3800, 16'h3c00, 8'hff, 8'h00, 16'h4500, 16'h3c00, 16'h4200, 16'h0000, 8'hff, 1);
    // NaN threshold 0 with n = 1 gives a NaN band position
    vectors[14] = hand_case(32'h4000_0000, 16'h3800, 16'h3c00, 8'hff, 8'h00, 16'h7e00, 16'h3c00, 16'h4800, 16'h5640, 8'hff, 1);
    // subnormal spread reads as zero: cone width 1.0 reaches threshold 1.0 only
    vectors[15] = hand_case(32'h4000_0000, 16'h0200, 16'h3c00, 8'hff, 8'h00, 16'h3c00, 16'h4400, 16'h4800, 16'h0000, 8'hff, 1);
    // band position 0.5 * 2 = 1.0: random 0 is below floor(p)
    vectors[16] = hand_case(32'h3f80_0000, 16'h3800, 16'h3c00, 8'hff, 8'h00, 16'h3c00, 16'h4400, 16'h4800, 16'h4000, 8'hff, 1);

    // vector files
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/cone_lod";
    end
    total = HAND_CASES;
    file = $fopen({cases, "/counts.hex"}, "r");
    if (file == 0) begin
      $display("ERROR: %0s/counts.hex not found", cases);
    end else begin
      $fclose(file);
      $readmemh({cases, "/counts.hex"}, counts);
      if (counts[0] == 32'd0 || counts[0] > MAX_VECTORS - HAND_CASES) begin
        $display("ERROR: vector count %0d out of range", counts[0]);
      end else begin
        $readmemh({cases, "/vectors.hex"}, vectors, HAND_CASES, HAND_CASES + counts[0] - 1);
        total = HAND_CASES + counts[0];
        $display("read %0d vectors from %0s", counts[0], cases);
      end
    end

    // one vector per cycle: operands in cycle A, record in cycle A+3, result in cycle A+LATENCY
    passed = 0;
    failed = 0;
    for (int cycle = 0; cycle < total + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check(cycle - LATENCY);
      end
      if (cycle < total) begin
        {distance, spread, width} = vectors[cycle][387:324];
      end
      if (cycle >= RECORD_CYCLE && cycle - RECORD_CYCLE < total) begin
        {mask, random, record} = vectors[cycle - RECORD_CYCLE][323:52];
      end
    end

    // a missing vector file counts as a failure
    if (total == HAND_CASES) begin
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cone_lod_tb failed");
    end
    $finish;
  end

endmodule
