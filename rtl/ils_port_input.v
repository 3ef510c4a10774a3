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
  reg  [3:0]   written;
  reg  [15:0]  older;
  reg  [2:0]   count;
  reg          ready_q;
  reg  [6:0]   tail_slot;
  reg  [7:0]   outstanding;
  reg  [3:0]   slice_valid;
  wire [134:0] entry_word [0:3];

  // Register the acceptance and nothing else behind req_valid
  // The request ports leave a gate or two behind req_valid, so the entry
  // valid bits, the age order, the slot and the counts take the transfer
  // from this flop one cycle later. Until then the entry that was loaded
  // counts as occupied through the arrived bits.
  always @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= req_valid & ready_q & unit_ready;
    end
  end

  assign req_ready = ready_q & unit_ready;

  wire [3:0] arrived = written & {4{accepted}};
  wire [3:0] occupied = entry_valid | arrived;
  wire [2:0] count_now = count + {2'd0, accepted};
  wire [6:0] slot_now = tail_slot + {6'd0, accepted};
  wire [7:0] outstanding_now = outstanding + {7'd0, accepted};

  // Load the first free entry every cycle
  // That entry is loaded whether or not a request arrives, so its clock
  // enable comes from flip-flops and the late request bits reach the data
  // flip-flops directly. Ready guarantees a free entry.
  wire [3:0] target;

  assign target[0] = !occupied[0];
  assign target[1] = !occupied[1] && occupied[0];
  assign target[2] = !occupied[2] && (occupied[1:0] == 2'b11);
  assign target[3] = !occupied[3] && (occupied[2:0] == 3'b111);

  always @(posedge clk) begin
    if (reset) begin
      written <= 4'b0000;
    end else begin
      written <= target;
    end
  end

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
        word <= {slot_now, req_data};
      end

      assign entry_word[e] = word;
    end
  endgenerate

  // Order the entries by age, the arrived entry youngest
  // Bit 4i + j of the order is set while entry i is older than entry j.
  wire [15:0] order;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_order
      assign order[4 * e +: 4] = arrived[e] ? 4'b0000 : ((older[4 * e +: 4] & ~arrived) | (arrived & ~(4'b0001 << e)));
    end
  endgenerate

  // Free a slice register the cycle after its grant
  // The crossbar registers its pops at the spine center, so a register that
  // was granted still holds its request for one cycle and is treated as
  // empty then. No path from these registers reaches the crossbar and
  // returns within one cycle.
  wire [3:0] slice_held = slice_valid & ~pop;

  // Choose the oldest entry whose slice register is free
  // It leaves the buffer in that cycle, offered to the crossbar around the
  // slice register, which loads it whether or not it is granted.
  wire [3:0]   movable;
  wire [3:0]   chosen;
  wire [134:0] oldest;
  wire [1:0]   oldest_slice;
  wire         move;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_choose
      wire [3:0] older_movable;

      assign movable[e] = occupied[e] && !slice_held[entry_word[e][81:80]];
      assign older_movable[0] = movable[0] && order[e];
      assign older_movable[1] = movable[1] && order[4 + e];
      assign older_movable[2] = movable[2] && order[8 + e];
      assign older_movable[3] = movable[3] && order[12 + e];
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
          slice_valid[s] <= 1'b1;
        end else if (pop[s]) begin
          slice_valid[s] <= 1'b0;
        end
      end

      assign head_valid[s] = slice_held[s] | load;
      assign head_word[135 * s +: 135] = slice_held[s] ? {PORT, word} : {PORT, oldest[134:128], oldest[127:82], oldest[79:0]};
    end
  endgenerate

  // Track entries, age, slots and outstanding requests
  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 4'b0000;
      older <= 16'd0;
      count <= 3'd0;
      tail_slot <= 7'd0;
    end else begin
      entry_valid <= occupied & ~(chosen & {4{move}});
      older <= order;
      count <= count_now - {2'd0, move};
      tail_slot <= slot_now;
    end
  end

  // The result ready is late as well, so it only selects between two counts
  always @(posedge clk) begin
    if (reset) begin
      outstanding <= 8'd0;
    end else if (retire) begin
      outstanding <= outstanding_now - 8'd1;
    end else begin
      outstanding <= outstanding_now;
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

  assign outstanding_claimed = {1'b0, outstanding_now} + {8'd0, ready_q};
  assign room = retire ? (outstanding_claimed <= 9'd128) : (outstanding_claimed <= 9'd127);
  assign entries_claimed = count_now + {2'd0, ready_q} - {2'd0, move};
  assign buffer_free = entries_claimed < ENTRIES;

  always @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= buffer_free && room;
    end
  end

endmodule
