// Collects the tiles' status pulses through one register stage and matches them across tiles.
module vperm_status_bus (
  input            clk_i,
  input            rst_ni,

  // FROM THE TILES
  input      [7:0] sts_cmd_pop_i,
  input      [7:0] sts_xbar_done_i,
  input      [7:0] sts_gload_done_i,
  input      [7:0] sts_round_done_i,
  input      [7:0] sts_bank_stall_i,

  // EVENTS
  output     [7:0] cmd_pop_o,        // per tile, from the mid-block register
  output           xbar_retire_o,    // every tile has retired one more crossbar pass
  output           gload_done_o,     // every tile has loaded its slots for the round
  output           round_done_o,     // every tile has written back the round
  output           bank_stall_o
);

  // MID-BLOCK REGISTER
  reg [7:0] cmd_pop_q;
  reg [7:0] xbar_done_q;
  reg [7:0] gload_done_q;
  reg [7:0] round_done_q;
  reg [7:0] bank_stall_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      cmd_pop_q <= 8'd0;
      xbar_done_q <= 8'd0;
      gload_done_q <= 8'd0;
      round_done_q <= 8'd0;
      bank_stall_q <= 8'd0;
    end else begin
      cmd_pop_q <= sts_cmd_pop_i;
      xbar_done_q <= sts_xbar_done_i;
      gload_done_q <= sts_gload_done_i;
      round_done_q <= sts_round_done_i;
      bank_stall_q <= sts_bank_stall_i;
    end
  end

  assign cmd_pop_o = cmd_pop_q;

  // MATCHING ACROSS TILES
  // Each tile may run a few pulses ahead of the slowest one, so pulses are counted per tile
  // and an event is given when every tile has a pulse, pending or arriving. Each count is formed
  // for both outcomes and the event selects late, and whether a count is nonzero is kept in a
  // register, so the event is only an OR and an eight-input AND away from registers.
  reg  [4:0] xbar_pending_q [0:7];
  reg  [7:0] xbar_held_q;          // pending count nonzero
  reg  [1:0] gload_pending_q [0:7];
  reg  [1:0] round_pending_q [0:7];
  reg  [7:0] gload_any;
  reg  [7:0] round_any;

  integer t;
  always @(*) begin
    for (t = 0; t < 8; t = t + 1) begin
      gload_any[t] = (gload_pending_q[t] != 2'd0) | gload_done_q[t];
      round_any[t] = (round_pending_q[t] != 2'd0) | round_done_q[t];
    end
  end

  wire xbar_all = &(xbar_held_q | xbar_done_q);
  wire gload_all = &gload_any;
  wire round_all = &round_any;

  reg [4:0] xbar_kept [0:7];
  reg [4:0] xbar_taken [0:7];

  always @(*) begin
    for (t = 0; t < 8; t = t + 1) begin
      xbar_kept[t] = xbar_pending_q[t] + {4'd0, xbar_done_q[t]};
      xbar_taken[t] = xbar_kept[t] - 5'd1;
    end
  end

  always @(posedge clk_i) begin
    for (t = 0; t < 8; t = t + 1) begin
      if (~rst_ni) begin
        xbar_pending_q[t] <= 5'd0;
        xbar_held_q[t] <= 1'b0;
        gload_pending_q[t] <= 2'd0;
        round_pending_q[t] <= 2'd0;
      end else begin
        xbar_pending_q[t] <= xbar_all ? xbar_taken[t] : xbar_kept[t];
        xbar_held_q[t] <= xbar_all ? (xbar_taken[t] != 5'd0) : (xbar_kept[t] != 5'd0);
        gload_pending_q[t] <= gload_pending_q[t] + {1'd0, gload_done_q[t]} - {1'd0, gload_all};
        round_pending_q[t] <= round_pending_q[t] + {1'd0, round_done_q[t]} - {1'd0, round_all};
      end
    end
  end

  // EVENT REGISTERS
  reg xbar_retire_q;
  reg gload_event_q;
  reg round_event_q;
  reg bank_stall_any_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      xbar_retire_q <= 1'b0;
      gload_event_q <= 1'b0;
      round_event_q <= 1'b0;
      bank_stall_any_q <= 1'b0;
    end else begin
      xbar_retire_q <= xbar_all;
      gload_event_q <= gload_all;
      round_event_q <= round_all;
      bank_stall_any_q <= |bank_stall_q;
    end
  end

  assign xbar_retire_o = xbar_retire_q;
  assign gload_done_o = gload_event_q;
  assign round_done_o = round_event_q;
  assign bank_stall_o = bank_stall_any_q;

endmodule
