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
  output [3:0]   head_valid,
  output [539:0] head_word,
  input  [3:0]   pop,
  input          retire
);

  localparam ENTRIES = 4;

  reg  [3:0]   entry_valid;
  reg  [15:0]  older;
  reg  [2:0]   count;
  reg          ready_q;
  reg  [6:0]   tail_slot;
  reg  [7:0]   outstanding;
  reg  [3:0]   slice_valid;
  wire [134:0] entry_word [0:3];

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

  // Load the first free entry every cycle
  // That entry is loaded whether or not a request arrives, so its clock
  // enable comes from flip-flops and the late request bits reach the data
  // flip-flops directly. Ready guarantees a free entry.
  wire [3:0] target;

  assign target[0] = !entry_valid[0];
  assign target[1] = !entry_valid[1] && entry_valid[0];
  assign target[2] = !entry_valid[2] && (entry_valid[1:0] == 2'b11);
  assign target[3] = !entry_valid[3] && (entry_valid[2:0] == 3'b111);

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      wire       entry_clk;
      reg [134:0] word;

      ils_clock_gate u_gate (
        .clk(clk),
        .enable(target[e]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= {tail_slot, req_data};
      end

      assign entry_word[e] = word;
    end
  endgenerate

  // Choose the oldest entry whose slice register is empty
  // It leaves the buffer in that cycle, to the crossbar if granted and into
  // the slice register if not. The grant only sets the register's valid bit,
  // so it reaches neither a clock enable nor ready. Bit 4i + j of older is
  // set while entry i is older than entry j.
  wire [3:0]   movable;
  wire [3:0]   chosen;
  wire [134:0] oldest;
  wire [1:0]   oldest_slice;
  wire         move;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_choose
      wire [3:0] older_movable;

      assign movable[e] = entry_valid[e] && !slice_valid[entry_word[e][81:80]];
      assign older_movable[0] = movable[0] && older[e];
      assign older_movable[1] = movable[1] && older[4 + e];
      assign older_movable[2] = movable[2] && older[8 + e];
      assign older_movable[3] = movable[3] && older[12 + e];
      assign chosen[e] = movable[e] && (older_movable == 4'b0000);
    end
  endgenerate

  assign oldest = ({135{chosen[0]}} & entry_word[0]) |
                  ({135{chosen[1]}} & entry_word[1]) |
                  ({135{chosen[2]}} & entry_word[2]) |
                  ({135{chosen[3]}} & entry_word[3]);
  assign oldest_slice = oldest[81:80];
  assign move = movable != 4'b0000;

  // Hold one request per slice, offered to the crossbar out of order
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      wire        load;
      wire        slice_clk;
      reg [132:0] word;

      assign load = move && (oldest_slice == s);

      ils_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(slice_clk)
      );

      always @(posedge slice_clk) begin
        word <= {oldest[134:128], oldest[127:82], oldest[79:0]};
      end

      always @(posedge clk) begin
        if (reset) begin
          slice_valid[s] <= 1'b0;
        end else if (load) begin
          slice_valid[s] <= !pop[s];
        end else if (pop[s]) begin
          slice_valid[s] <= 1'b0;
        end
      end

      assign head_valid[s] = slice_valid[s] | load;
      assign head_word[135 * s +: 135] = slice_valid[s] ? {PORT, word} : {PORT, oldest[134:128], oldest[127:82], oldest[79:0]};
    end
  endgenerate

  // Track entries and their age
  // A new entry is younger than every other, whatever their state.
  integer i;

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 4'b0000;
      count <= 3'd0;
    end else begin
      entry_valid <= (entry_valid & ~(chosen & {4{move}})) | (target & {4{accept}});
      count <= count + {2'd0, accept} - {2'd0, move};
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (reset) begin
        older[4 * i +: 4] <= 4'b0000;
      end else if (accept && target[i]) begin
        older[4 * i +: 4] <= 4'b0000;
      end else if (accept) begin
        older[4 * i +: 4] <= older[4 * i +: 4] | target;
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
  always @(posedge clk) begin
    if (reset) begin
      outstanding <= 8'd0;
    end else if (accept && !retire) begin
      outstanding <= outstanding + 8'd1;
    end else if (retire && !accept) begin
      outstanding <= outstanding - 8'd1;
    end
  end

  // Compute next ready from registers alone
  // Ready counts as a transfer whether or not the request was valid, so
  // req_valid never reaches this register. An idle port can therefore see
  // ready low for a cycle with one entry still free or at 127 outstanding.
  wire [8:0] outstanding_claimed;
  wire [2:0] entries_claimed;
  wire       room;
  wire       buffer_free;

  assign outstanding_claimed = {1'b0, outstanding} + {8'd0, ready_q};
  assign room = retire ? (outstanding_claimed <= 9'd128) : (outstanding_claimed <= 9'd127);
  assign entries_claimed = count + {2'd0, ready_q} - {2'd0, move};
  assign buffer_free = entries_claimed < ENTRIES;

  always @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= buffer_free && room;
    end
  end

endmodule
