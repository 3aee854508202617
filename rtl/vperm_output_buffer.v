// Output queue whose head moves around its entries, so that the port's ready reaches only pointers.
module vperm_output_buffer #(
  parameter WIDTH = 64,
  parameter DEPTH = 2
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

  // OCCUPANCY
  // The set bits of valid_q are contiguous from bit 0 and count the entries in use. Pointers are
  // one-hot. A push into a full queue is allowed only with a pop, and then takes the head's entry.
  reg  [DEPTH-1:0] valid_q;
  reg              ready_q;
  reg  [DEPTH-1:0] write_q;
  reg  [DEPTH-1:0] read_q;

  wire [DEPTH-1:0] valid_after = {1'b0, valid_q[DEPTH-1:1]};
  wire [DEPTH-1:0] valid_before = {valid_q[DEPTH-2:0], 1'b1};
  wire [DEPTH-1:0] valid_popped = push_i ? valid_q : valid_after;
  wire [DEPTH-1:0] valid_kept = push_i ? valid_before : valid_q;
  wire             full_pushed = pop_i ? valid_q[DEPTH-1] : valid_q[DEPTH-2];
  wire             full_idle = ~pop_i & valid_q[DEPTH-1];

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      valid_q <= {DEPTH{1'b0}};
      ready_q <= 1'b0;
      write_q <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_q <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else begin
      valid_q <= pop_i ? valid_popped : valid_kept;
      ready_q <= push_i ? ~full_pushed : ~full_idle;
      if (push_i) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
      if (pop_i) begin
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
      end
    end
  end

  assign ready_o = ready_q;
  assign head_valid_o = valid_q[0];

  // ENTRIES
  wire [DEPTH*WIDTH-1:0] entries;

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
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

  // HEAD
  function [WIDTH-1:0] pick(input [DEPTH-1:0] one_hot, input [DEPTH*WIDTH-1:0] words);
    integer n;
    begin
      pick = {WIDTH{1'b0}};
      for (n = 0; n < DEPTH; n = n + 1) begin
        pick = pick | ({WIDTH{one_hot[n]}} & words[n*WIDTH +: WIDTH]);
      end
    end
  endfunction

  assign head_data_o = pick(read_q, entries);

endmodule
