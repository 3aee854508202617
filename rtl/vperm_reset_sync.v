// Reset synchronizer, and two stages that bring its asynchronous assertion into the clock domain.
module vperm_reset_sync (
  input  clk_i,
  input  rst_ni,
  input  test_mode_i,
  output rst_no,          // for logic, asserted two edges after rst_ni falls
  output rst_async_no     // asserted with rst_ni, only to force outputs
);

  wire reset_n;
  wire released;
  wire settled;

  // RELEASE
  // Test mode keeps both flops out of reset, so that scan alone controls them.
  assign reset_n = rst_ni | test_mode_i;

  vperm_sync u_sync (
    .clk_i  (clk_i),
    .rst_ni (reset_n),
    .d_i    (1'b1),
    .q_o    (released)
  );

  assign rst_async_no = released | test_mode_i;

  // ASSERTION
  // The fall of released is asynchronous, so two plain flops take it into the clock domain
  // before any logic sees it. They are a synchronizer of their own and carry its stage names.
  vperm_sync u_settle (
    .clk_i  (clk_i),
    .rst_ni (1'b1),
    .d_i    (released),
    .q_o    (settled)
  );

  assign rst_no = settled | test_mode_i;

endmodule
