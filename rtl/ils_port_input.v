// Request port input stage

module ils_port_input #(
  parameter [1:0] PORT = 2'd0
) (
  input          clk,
  input          reset,
  input          scan_en,
  input          unit_ready,
  input          req_valid,
  output         req_ready,
  input  [127:0] req_data,
  output reg     accepted,
  output         head_valid,
  output [1:0]   head_slice,
  output [134:0] head_word,
  input          pop,
  input          retire
);

  reg  [1:0]   entry_valid;
  reg          write_pointer;
  reg          read_pointer;
  reg          ready_q;
  reg  [6:0]   tail_slot;
  reg  [7:0]   outstanding;
  wire [134:0] entry_word [0:1];

  wire accept;

  assign req_ready = ready_q & unit_ready;
  assign accept = req_valid & req_ready;

  // Register the acceptance for the lookup counter at the spine center
  always @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  // Load the free entry every cycle
  // The entry that the write pointer names is loaded whether or not a request
  // arrives, so its clock enable comes from flip-flops and the late request
  // bits reach the data flip-flops directly.
  genvar e;
  generate
    for (e = 0; e < 2; e = e + 1) begin : g_entry
      wire       load;
      wire       entry_clk;
      reg [134:0] word;

      assign load = !entry_valid[e] && (write_pointer == e);

      ils_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= {tail_slot, req_data};
      end

      assign entry_word[e] = word;
    end
  endgenerate

  // Select the head entry
  wire [134:0] head_entry;

  assign head_entry = entry_word[read_pointer];
  assign head_valid = entry_valid[read_pointer];
  assign head_slice = head_entry[81:80];
  assign head_word = {PORT, head_entry[134:128], head_entry[127:82], head_entry[79:0]};

  // Track entries and pointers
  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (accept) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  // Allocate reorder slots
  always @(posedge clk) begin
    if (reset) begin
      tail_slot <= 7'd0;
    end else if (accept) begin
      tail_slot <= tail_slot + 7'd1;
    end
  end

  // Count outstanding requests
  // Both late inputs, the request valid and the result ready, only select
  // among values computed from flip-flops.
  wire [7:0] outstanding_up;
  wire [7:0] outstanding_down;
  wire       room_stay;
  wire       room_accept;

  assign outstanding_up = outstanding + 8'd1;
  assign outstanding_down = outstanding - 8'd1;
  assign room_stay = retire ? (outstanding <= 8'd128) : (outstanding < 8'd128);
  assign room_accept = retire ? (outstanding <= 8'd127) : (outstanding < 8'd127);

  always @(posedge clk) begin
    if (reset) begin
      outstanding <= 8'd0;
    end else if (accept && !retire) begin
      outstanding <= outstanding_up;
    end else if (retire && !accept) begin
      outstanding <= outstanding_down;
    end
  end

  // Compute next ready
  wire buffer_empty;
  wire buffer_one;
  wire buffer_free_stay;
  wire buffer_free_accept;

  assign buffer_empty = entry_valid == 2'b00;
  assign buffer_one = entry_valid[0] ^ entry_valid[1];
  assign buffer_free_stay = buffer_empty || buffer_one || pop;
  assign buffer_free_accept = buffer_empty || pop;

  always @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
    end else if (accept) begin
      ready_q <= buffer_free_accept && room_accept;
    end else begin
      ready_q <= buffer_free_stay && room_stay;
    end
  end

endmodule
