// Two-flop synchronizer with asynchronous reset to zero.
module vperm_sync (
  input  clk_i,
  input  rst_ni,
  input  d_i,
  output q_o
);

  reg meta_q;
  reg sync_q;

  always @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= d_i;
      sync_q <= meta_q;
    end
  end

  assign q_o = sync_q;

endmodule
