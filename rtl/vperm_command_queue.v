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

  localparam [3:0] ENTRIES = 4'd8;

  // POINTERS
  // The sender holds one credit per entry, so a push never meets a full queue.
  reg  [2:0] write_q;
  reg  [2:0] read_q;
  reg  [3:0] count_q;
  wire       push = push_i & (count_q != ENTRIES);

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      write_q <= 3'd0;
      read_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      if (push) begin
        write_q <= write_q + 3'd1;
      end
      if (pop_i) begin
        read_q <= read_q + 3'd1;
      end
      count_q <= count_q + {3'b000, push} - {3'b000, pop_i};
    end
  end

  // ENTRIES
  wire [ENTRIES*WIDTH-1:0] entries;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      localparam [2:0] INDEX = e;
      wire             entry_clk;
      reg  [WIDTH-1:0] data_q;

      vperm_clock_gate u_gate (
        .clk_i     (clk_i),
        .en_i      (push & (write_q == INDEX)),
        .test_en_i (test_en_i),
        .gclk_o    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= push_data_i;
      end

      assign entries[e*WIDTH +: WIDTH] = data_q;
    end
  endgenerate

  assign head_valid_o = (count_q != 4'd0);
  assign head_data_o = entries[read_q*WIDTH +: WIDTH];

endmodule
