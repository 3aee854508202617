// In-order queue of commands from the command bus.
module vperm_command_queue #(
  parameter WIDTH = 39
) (
  input              clk_i,
  input              rst_ni,
  input              test_en_i,

  input              push_i,
  input  [WIDTH-1:0] push_data_i,

  input              pop_i,
  output             head_valid_o,
  output [WIDTH-1:0] head_data_o
);

  localparam ENTRIES = 8;

  // POINTERS AND OCCUPANCY
  // Occupancy is a thermometer code and the write pointer is one-hot. Both next values are formed
  // from registers for either outcome of the push, which then selects with one mux level, because
  // the push arrives late from the bus. The sender holds one credit per entry and never pushes into
  // a full queue.
  reg  [ENTRIES-1:0] write_q;
  reg  [2:0]         read_q;
  reg  [ENTRIES-1:0] occupied_q;
  wire               full = occupied_q[ENTRIES-1];
  wire [ENTRIES-1:0] occupied_hold = pop_i ? {1'b0, occupied_q[ENTRIES-1:1]} : occupied_q;
  wire [ENTRIES-1:0] occupied_push = full ? occupied_hold : pop_i ? occupied_q : {occupied_q[ENTRIES-2:0], 1'b1};
  wire [ENTRIES-1:0] write_push = full ? write_q : {write_q[ENTRIES-2:0], write_q[ENTRIES-1]};
  wire [ENTRIES-1:0] write_enable = full ? {ENTRIES{1'b0}} : write_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      write_q <= {{(ENTRIES-1){1'b0}}, 1'b1};
      read_q <= 3'd0;
      occupied_q <= {ENTRIES{1'b0}};
    end else begin
      write_q <= push_i ? write_push : write_q;
      occupied_q <= push_i ? occupied_push : occupied_hold;
      if (pop_i) begin
        read_q <= read_q + 3'd1;
      end
    end
  end

  // ENTRIES
  wire [ENTRIES*WIDTH-1:0] entries;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] data_q;

      vperm_clock_gate u_gate (
        .clk_i     (clk_i),
        .en_i      (write_enable[e]),
        .test_en_i (test_en_i),
        .gclk_o    (entry_clk)
      );

      // The entry at the write pointer is free and loads the bus in every cycle, because the push
      // arrives too late for a clock gate.
      always @(posedge entry_clk) begin
        data_q <= push_data_i;
      end

      assign entries[e*WIDTH +: WIDTH] = data_q;
    end
  endgenerate

  assign head_valid_o = occupied_q[0];
  assign head_data_o = entries[read_q*WIDTH +: WIDTH];

endmodule
