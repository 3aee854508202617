// One gather index slot and the capture register for its element.
module vperm_gather_slot (
  input          clk_i,
  input          rst_ni,
  input          test_en_i,

  // LOAD AND CLEAR
  input          load_i,
  input          clear_i,
  input          load_zero_i,
  input  [7:0]   load_segment_i,
  input  [2:0]   load_lane_i,
  input  [9:0]   load_addr_i,
  input          load_we_i,

  // RING REGISTER
  input          ring_valid_i,
  input  [7:0]   ring_segment_i,
  input  [511:0] ring_data_i,

  // WRITE-BACK
  output         write_o,
  output         zero_o,
  output [9:0]   addr_o,
  output [63:0]  data_o
);

  // CONTROL
  reg  valid_q;
  reg  captured_q;
  wire match;

  always @(posedge clk_i) begin
    if (~rst_ni | clear_i) begin
      valid_q <= 1'b0;
      captured_q <= 1'b0;
    end else if (load_i) begin
      valid_q <= 1'b1;
      captured_q <= 1'b0;
    end else if (match) begin
      captured_q <= 1'b1;
    end
  end

  // INDEX
  wire       index_clk;
  reg        zero_q;
  reg        we_q;
  reg  [7:0] segment_q;
  reg  [2:0] lane_q;
  reg  [9:0] addr_q;

  vperm_clock_gate u_index_gate (
    .clk_i     (clk_i),
    .en_i      (load_i),
    .test_en_i (test_en_i),
    .gclk_o    (index_clk)
  );

  always @(posedge index_clk) begin
    zero_q <= load_zero_i;
    we_q <= load_we_i;
    segment_q <= load_segment_i;
    lane_q <= load_lane_i;
    addr_q <= load_addr_i;
  end

  // COMPARE AND CAPTURE
  // The lane select is static for the whole round, so only the segment compare gates the capture.
  wire        capture_clk;
  reg  [63:0] data_q;
  wire [63:0] lane_data;

  assign match = ring_valid_i & valid_q & ~zero_q & ~captured_q & (segment_q == ring_segment_i);

  assign lane_data = ring_data_i[lane_q*64 +: 64];

  vperm_clock_gate u_capture_gate (
    .clk_i     (clk_i),
    .en_i      (match),
    .test_en_i (test_en_i),
    .gclk_o    (capture_clk)
  );

  always @(posedge capture_clk) begin
    data_q <= lane_data;
  end

  // WRITE-BACK
  assign write_o = valid_q & we_q;
  assign zero_o = zero_q;
  assign addr_o = addr_q;
  assign data_o = data_q;

endmodule
