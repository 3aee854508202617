// Clock gate wrapper around the standard-cell integrated clock gate.
module vperm_clock_gate (
  input  clk_i,
  input  en_i,
  input  test_en_i,
  output gclk_o
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_i),
    .ENA  (en_i),
    .SE   (test_en_i),
    .GCLK (gclk_o)
  );

endmodule
