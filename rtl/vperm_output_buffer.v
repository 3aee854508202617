// Output queue whose head is a register that drives the port, with the other entries behind it.
module vperm_output_buffer #(
  parameter WIDTH = 64,
  parameter DEPTH = 2          // head included, 2 to 7
) (
  input              clk_i,
  input              rst_ni,
  input              test_en_i,

  input              push_i,
  input  [WIDTH-1:0] push_data_i,
  output             ready_o,        // room for a push in this cycle

  input              pop_i,
  output             head_valid_o,
  output [WIDTH-1:0] head_data_o
);

  localparam BEHIND = DEPTH - 1;
  localparam [BEHIND-1:0] FIRST = 1;

  function [BEHIND-1:0] rotate(input [BEHIND-1:0] one_hot);
    rotate = (one_hot << 1) | (one_hot >> (BEHIND - 1));
  endfunction

  // OCCUPANCY
  // The head register loads from the oldest entry behind it, or from the push when none waits
  // there. Pointers into the entries behind are one-hot. A push into a full queue is allowed only
  // with a pop, and then takes the entry that moves to the head. The entries behind are in use
  // only while the head is. Every register has its next value worked out for both outcomes of the
  // pop, which carries the port's late ready and selects at the last level.
  reg               head_valid_q;
  reg  [2:0]        behind_q;       // entries in use behind the head
  reg               ready_q;
  reg  [BEHIND-1:0] write_q;
  reg  [BEHIND-1:0] read_q;

  wire       behind_any = (behind_q != 3'd0);
  wire [2:0] pushed = {2'b00, push_i};

  // without a pop
  wire [2:0] behind_kept = head_valid_q ? behind_q + pushed : 3'd0;
  wire       head_valid_kept = head_valid_q | push_i;
  wire [3:0] used_kept = {1'b0, behind_kept} + {3'b000, head_valid_kept};

  // with a pop
  wire [2:0] behind_popped = behind_any ? behind_q - 3'd1 + pushed : 3'd0;
  wire       head_valid_popped = behind_any | push_i;
  wire [3:0] used_popped = {1'b0, behind_popped} + {3'b000, head_valid_popped};

  wire       head_from_push = ~behind_any & push_i & (pop_i | ~head_valid_q);
  wire       head_from_behind = behind_any & pop_i;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      head_valid_q <= 1'b0;
      behind_q <= 3'd0;
      ready_q <= 1'b0;
      write_q <= FIRST;
      read_q <= FIRST;
    end else begin
      head_valid_q <= pop_i ? head_valid_popped : head_valid_kept;
      behind_q <= pop_i ? behind_popped : behind_kept;
      ready_q <= pop_i ? (used_popped < DEPTH) : (used_kept < DEPTH);
      if (push_i & ~head_from_push) begin
        write_q <= rotate(write_q);
      end
      if (head_from_behind) begin
        read_q <= rotate(read_q);
      end
    end
  end

  assign ready_o = ready_q;
  assign head_valid_o = head_valid_q;

  // ENTRIES
  // The entry at the write pointer loads every push, also one that goes straight to the head, so
  // that the gate enables come from the push alone and never from the port's ready. That entry is
  // free then, or it is the one moving to the head in the same cycle.
  wire [BEHIND*WIDTH-1:0] entries;

  genvar k;
  generate
    for (k = 0; k < BEHIND; k = k + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] data_q;

      vperm_clock_gate u_gate (
        .clk_i     (clk_i),
        .en_i      (push_i & write_q[k]),
        .test_en_i (test_en_i),
        .gclk_o    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= push_data_i;
      end

      assign entries[k*WIDTH +: WIDTH] = data_q;
    end
  endgenerate

  function [WIDTH-1:0] pick(input [BEHIND-1:0] one_hot, input [BEHIND*WIDTH-1:0] words);
    integer n;
    begin
      pick = {WIDTH{1'b0}};
      for (n = 0; n < BEHIND; n = n + 1) begin
        pick = pick | ({WIDTH{one_hot[n]}} & words[n*WIDTH +: WIDTH]);
      end
    end
  endfunction

  // HEAD
  // The head register has no clock gate, because a gated clock arrives early and the port's ready
  // reaches the head late in the cycle. The pop selects at the last level between two values taken
  // from registers and the push.
  reg  [WIDTH-1:0] head_q;
  wire [WIDTH-1:0] head_refill = behind_any ? pick(read_q, entries) : push_data_i;
  wire [WIDTH-1:0] head_stay = head_valid_q ? head_q : head_refill;

  always @(posedge clk_i) begin
    head_q <= pop_i ? head_refill : head_stay;
  end

  assign head_data_o = head_q;

endmodule
