// Ring injection into the first tile and ring close after the last tile.
module vperm_ring_feed (
  input            clk_i,
  input            rst_ni,

  // FROM THE CROSSBAR INPUT REGISTERS
  input            inject_i,
  input            last_i,
  input    [7:0]   seg_i,
  input    [511:0] segment_i,

  // TO U_TILE0
  // There is no register here. The wire runs west along the strip into the tile's ring register.
  output           ring_valid_o,
  output           ring_last_o,
  output   [7:0]   ring_seg_o,
  output   [511:0] ring_data_o,

  // FROM U_TILE7
  input            close_valid_i,
  input            close_last_i,

  // ROUND END
  output           round_end_o     // the last segment of a round has left the ring
);

  assign ring_valid_o = inject_i;
  assign ring_last_o = last_i;
  assign ring_seg_o = seg_i;
  assign ring_data_o = segment_i;

  // RING CLOSE
  // Registered next to the last tile, and again at mid-block, so the pulse never crosses
  // the whole strip to the pass engine in one cycle.
  reg close_last_q;
  reg round_end_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      close_last_q <= 1'b0;
      round_end_q <= 1'b0;
    end else begin
      close_last_q <= close_valid_i & close_last_i;
      round_end_q <= close_last_q;
    end
  end

  assign round_end_o = round_end_q;

endmodule
