// First-in first-out queue of registers that shift toward a fixed head entry.
module vperm_queue #(
  parameter WIDTH = 8,
  parameter DEPTH = 2
) (
  input              clk_i,
  input              rst_ni,

  input              push_i,
  input  [WIDTH-1:0] push_data_i,
  input              pop_i,

  output             head_valid_o,
  output [WIDTH-1:0] head_data_o,
  output             full_o          // register bit, set when every entry holds data
);

  // OCCUPANCY
  // Entry k holds data when valid_q[k] is set, and the set bits are contiguous from entry 0.
  reg  [DEPTH-1:0] valid_q;
  reg  [DEPTH-1:0] valid_next;

  wire [DEPTH-1:0] valid_above = {1'b0, valid_q[DEPTH-1:1]};   // entry k+1 holds data
  wire [DEPTH-1:0] valid_below = {valid_q[DEPTH-2:0], 1'b1};   // entry k-1 holds data, or k is the head

  always @(*) begin
    valid_next = valid_q;
    if (push_i & ~pop_i) begin
      valid_next = {valid_q[DEPTH-2:0], 1'b1};
    end
    if (pop_i & ~push_i) begin
      valid_next = {1'b0, valid_q[DEPTH-1:1]};
    end
  end

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      valid_q <= {DEPTH{1'b0}};
    end else begin
      valid_q <= valid_next;
    end
  end

  assign head_valid_o = valid_q[0];
  assign full_o = valid_q[DEPTH-1];

  // ENTRIES
  wire [(DEPTH+1)*WIDTH-1:0] entries;

  assign entries[DEPTH*WIDTH +: WIDTH] = {WIDTH{1'b0}};

  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      wire             take_next;
      wire             take_push;
      reg  [WIDTH-1:0] data_q;

      // On a pop every entry moves one place toward the head, and a push lands behind the last one.
      assign take_next = pop_i & valid_above[k];
      assign take_push = push_i & (pop_i ? (valid_q[k] & ~valid_above[k]) : (~valid_q[k] & valid_below[k]));

      always @(posedge clk_i) begin
        if (take_next) begin
          data_q <= entries[(k+1)*WIDTH +: WIDTH];
        end else if (take_push) begin
          data_q <= push_data_i;
        end
      end

      assign entries[k*WIDTH +: WIDTH] = data_q;
    end
  endgenerate

  assign head_data_o = entries[WIDTH-1:0];

endmodule
