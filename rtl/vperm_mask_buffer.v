// Mask buffer of 2048 bits, loaded one 512-bit row at a time, with three byte read ports.
module vperm_mask_buffer (
  input          clk_i,
  input          test_en_i,

  // ROW LOAD
  input          write_i,
  input  [1:0]   row_i,
  input  [511:0] data_i,

  // BYTE READS
  // Byte b holds mask bits 8b to 8b+7, so it covers destination or source pass b.
  input  [7:0]   addr_a_i,
  output [7:0]   byte_a_o,
  input  [7:0]   addr_b_i,
  output [7:0]   byte_b_o,
  input  [7:0]   addr_g_i,
  output [7:0]   byte_g_o
);

  wire [2047:0] bits;

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_row
      wire          row_clk;
      reg  [511:0]  row_q;

      vperm_clock_gate u_gate (
        .clk_i     (clk_i),
        .en_i      (write_i & (row_i == r)),
        .test_en_i (test_en_i),
        .gclk_o    (row_clk)
      );

      always @(posedge row_clk) begin
        row_q <= data_i;
      end

      assign bits[512*r +: 512] = row_q;
    end
  endgenerate

  assign byte_a_o = bits[8*addr_a_i +: 8];
  assign byte_b_o = bits[8*addr_b_i +: 8];
  assign byte_g_o = bits[8*addr_g_i +: 8];

endmodule
