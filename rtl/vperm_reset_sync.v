// Reset synchronizer with asynchronous assertion and release after two clock edges.
module vperm_reset_sync (
  input  clk_i,
  input  rst_ni,
  input  test_mode_i,
  output rst_no
);

  wire reset_n;
  wire released;

  // Test mode keeps both flops out of reset, so that scan alone controls them.
  assign reset_n = rst_ni | test_mode_i;

  vperm_sync u_sync (
    .clk_i  (clk_i),
    .rst_ni (reset_n),
    .d_i    (1'b1),
    .q_o    (released)
  );

  assign rst_no = released | test_mode_i;

endmodule
