// Queue of registers that shift toward a fixed head entry.
module vperm_skid_buffer #(
  parameter WIDTH = 64,
  parameter DEPTH = 3,
  parameter RESERVE = 0,    // 1: ready also leaves room for a push already in flight
  parameter ORDERED = 0,    // 1: marks the entry loaded by the last push, for the same-word order
  parameter FIELD_LSB = 0,  // first bit of the field that entry_field_o shows of every entry
  parameter FIELD_WIDTH = 1
) (
  input              clk_i,
  input              rst_ni,
  input              test_en_i,

  input              push_i,
  input  [WIDTH-1:0] push_data_i,
  output             ready_o,        // room for a push in this cycle
  output             space_next_o,   // value ready_o takes in the next cycle

  input              pop_i,
  output             head_valid_o,
  output [WIDTH-1:0] head_data_o,

  output [DEPTH-1:0]             entry_valid_o,
  output [DEPTH-1:0]             entry_fresh_o,   // loaded by a push in the previous cycle
  output [DEPTH*FIELD_WIDTH-1:0] entry_field_o
);

  // OCCUPANCY
  // Entry k holds data when valid_q[k] is set; the set bits are always contiguous from entry 0.
  reg  [DEPTH-1:0] valid_q;
  reg              ready_q;

  wire [DEPTH-1:0] valid_after = {1'b0, valid_q[DEPTH-1:1]};
  wire [DEPTH-1:0] valid_before = {valid_q[DEPTH-2:0], 1'b1};

  // The pop comes late from the bank arbiter and selects last for the occupancy. The push comes
  // late from the port and selects last for the ready, which is all the port sees.
  wire [DEPTH-1:0] valid_popped = push_i ? valid_q : valid_after;
  wire [DEPTH-1:0] valid_kept = push_i ? valid_before : valid_q;
  wire [DEPTH-1:0] valid_next = pop_i ? valid_popped : valid_kept;
  wire             full_pushed = pop_i ? valid_q[DEPTH-1] : valid_q[DEPTH-2];
  wire             full_idle = ~pop_i & valid_q[DEPTH-1];
  wire             space_one = push_i ? ~full_pushed : ~full_idle;
  wire             space_next = (RESERVE != 0) ? ~valid_next[DEPTH-2] : space_one;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      valid_q <= {DEPTH{1'b0}};
      ready_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      ready_q <= space_next;
    end
  end

  assign ready_o = ready_q;
  assign space_next_o = space_next;
  assign head_valid_o = valid_q[0];

  // ENTRIES
  wire [(DEPTH+1)*WIDTH-1:0] entries;
  wire [DEPTH-1:0]           pushed;

  assign entries[DEPTH*WIDTH +: WIDTH] = {WIDTH{1'b0}};

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      wire take_push;
      wire first_free;
      wire entry_clk;
      reg  [WIDTH-1:0] data_q;

      // On a pop every entry moves one place toward the head, and a push lands behind the last one.
      assign take_push = push_i & (pop_i ? (valid_q[k] & ~valid_after[k]) : (~valid_q[k] & valid_before[k]));
      assign pushed[k] = take_push;

      // The first free entry loads the push data in every cycle and becomes valid only on a push, so
      // that the port's late push reaches no clock gate. A popped last entry loads it too.
      assign first_free = ~valid_q[k] & valid_before[k];

      vperm_clock_gate u_gate (
        .clk_i     (clk_i),
        .en_i      ((pop_i & valid_q[k]) | first_free),
        .test_en_i (test_en_i),
        .gclk_o    (entry_clk)
      );

      // The source follows from occupancy alone: with a valid entry behind it, an entry can only shift.
      always @(posedge entry_clk) begin
        data_q <= valid_after[k] ? entries[(k+1)*WIDTH +: WIDTH] : push_data_i;
      end

      assign entries[k*WIDTH +: WIDTH] = data_q;
      assign entry_field_o[k*FIELD_WIDTH +: FIELD_WIDTH] = data_q[FIELD_LSB +: FIELD_WIDTH];
    end
  endgenerate

  assign head_data_o = entries[WIDTH-1:0];
  assign entry_valid_o = valid_q;

  // FRESH ENTRY
  generate
    if (ORDERED != 0) begin : g_fresh
      reg [DEPTH-1:0] fresh_q;

      always @(posedge clk_i) begin
        if (~rst_ni) begin
          fresh_q <= {DEPTH{1'b0}};
        end else begin
          fresh_q <= pushed;
        end
      end

      assign entry_fresh_o = fresh_q;
    end else begin : g_no_fresh
      wire unused_pushed = ^pushed;

      assign entry_fresh_o = {DEPTH{1'b0}};
    end
  endgenerate

endmodule
