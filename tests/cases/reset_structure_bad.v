// Reset synchronizer whose output is used after one flop, and a data flop that samples it.
module reset_structure_bad (clk_i, rst_ni, test_mode_i, scan_en_i, scan_in_i, data_i, data_o, scan_out_o);
  input clk_i;
  input rst_ni;
  input test_mode_i;
  input scan_en_i;
  input scan_in_i;
  input data_i;
  output data_o;
  output scan_out_o;

  wire one;
  wire reset_n;
  wire meta_n;
  wire meta;
  wire sync_n;
  wire synced;
  wire released;
  wire stage_n;
  wire region_rst_n;
  wire enabled;
  wire data_n;
  wire sampled;
  wire sample_n;

  // SYNCHRONIZER
  TIEHIx1_ASAP7_75t_R tie (.H(one));
  OR2x2_ASAP7_75t_R join_test (.A(rst_ni), .B(test_mode_i), .Y(reset_n));
  DFFASRHQNx1_ASAP7_75t_R meta_q (.CLK(clk_i), .D(one), .RESETN(reset_n), .SETN(one), .QN(meta_n));
  INVx1_ASAP7_75t_R meta_inv (.A(meta_n), .Y(meta));
  DFFASRHQNx1_ASAP7_75t_R sync_q (.CLK(clk_i), .D(meta), .RESETN(reset_n), .SETN(one), .QN(sync_n));
  INVx1_ASAP7_75t_R sync_inv (.A(sync_n), .Y(synced));
  OR2x2_ASAP7_75t_R hold_test (.A(synced), .B(test_mode_i), .Y(released));

  // ONE STAGE, THEN LOGIC
  SDFHx1_ASAP7_75t_R stage_q (.CLK(clk_i), .D(released), .SE(scan_en_i), .SI(scan_in_i), .QN(stage_n));
  INVx1_ASAP7_75t_R stage_inv (.A(stage_n), .Y(region_rst_n));
  AND2x2_ASAP7_75t_R enable (.A(region_rst_n), .B(data_i), .Y(enabled));
  SDFHx1_ASAP7_75t_R data_q (.CLK(clk_i), .D(enabled), .SE(scan_en_i), .SI(stage_n), .QN(data_n));
  INVx1_ASAP7_75t_R data_inv (.A(data_n), .Y(data_o));

  // DATA FLOP ON THE SYNCHRONIZED RESET
  AND2x2_ASAP7_75t_R sample (.A(released), .B(data_i), .Y(sampled));
  SDFHx1_ASAP7_75t_R sample_q (.CLK(clk_i), .D(sampled), .SE(scan_en_i), .SI(data_n), .QN(sample_n));
  BUFx2_ASAP7_75t_R scan_buf (.A(sample_n), .Y(scan_out_o));
endmodule
