// Input and output registers of the sequencer interface.
module vperm_seq_if (
  input             clk_i,
  input             rst_ni,
  input             tile_rst_ni,     // the tiles' pipelined reset

  // SEQUENCER PORT
  input             seq_issue_valid_i,
  output            seq_issue_ready_o,
  input      [1:0]  seq_issue_id_i,
  input      [3:0]  seq_issue_op_i,
  input      [4:0]  seq_issue_vd_i,
  input      [4:0]  seq_issue_vs2_i,
  input      [4:0]  seq_issue_vs1_i,
  input             seq_issue_vm_i,
  input      [1:0]  seq_issue_lmul_i,
  input      [11:0] seq_issue_vl_i,
  input      [63:0] seq_issue_scalar_i,
  input      [35:0] seq_vs2_written_i,
  input      [35:0] seq_vs1_written_i,
  input      [35:0] seq_vd_consumed_i,
  output     [35:0] seq_vd_written_o,
  output     [3:0]  seq_done_o,
  output     [3:0]  seq_error_o,

  // REGISTERED ISSUE
  output            issue_valid_o,
  output     [1:0]  issue_id_o,
  output     [3:0]  issue_op_o,
  output     [4:0]  issue_vd_o,
  output     [4:0]  issue_vs2_o,
  output     [4:0]  issue_vs1_o,
  output            issue_vm_o,
  output     [1:0]  issue_lmul_o,
  output     [11:0] issue_vl_o,
  output     [63:0] issue_scalar_o,
  output     [35:0] vs2_written_o,
  output     [35:0] vs1_written_o,
  output     [35:0] vd_consumed_o,

  // OUTPUT VALUES
  input      [35:0] vd_written_i,
  input      [3:0]  done_i,
  input      [3:0]  error_i
);

  // ISSUE HANDSHAKE
  // Ids are free by protocol and every decoded instruction has an entry, so issue is
  // never held off. Ready rises with the tiles' reset release, together with theirs.
  reg ready_q;
  reg issue_valid_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      ready_q <= 1'b0;
      issue_valid_q <= 1'b0;
    end else begin
      ready_q <= tile_rst_ni;
      issue_valid_q <= seq_issue_valid_i & ready_q;
    end
  end

  assign seq_issue_ready_o = ready_q;
  assign issue_valid_o = issue_valid_q;

  // ISSUE FIELDS
  reg [1:0]  id_q;
  reg [3:0]  op_q;
  reg [4:0]  vd_q;
  reg [4:0]  vs2_q;
  reg [4:0]  vs1_q;
  reg        vm_q;
  reg [1:0]  lmul_q;
  reg [11:0] vl_q;
  reg [63:0] scalar_q;

  // The fields load in every cycle, so that the issue valid from the port drives one register
  // and not the enables of all of them. Decode reads them only with the valid.
  always @(posedge clk_i) begin
    id_q <= seq_issue_id_i;
    op_q <= seq_issue_op_i;
    vd_q <= seq_issue_vd_i;
    vs2_q <= seq_issue_vs2_i;
    vs1_q <= seq_issue_vs1_i;
    vm_q <= seq_issue_vm_i;
    lmul_q <= seq_issue_lmul_i;
    vl_q <= seq_issue_vl_i;
    scalar_q <= seq_issue_scalar_i;
  end

  assign issue_id_o = id_q;
  assign issue_op_o = op_q;
  assign issue_vd_o = vd_q;
  assign issue_vs2_o = vs2_q;
  assign issue_vs1_o = vs1_q;
  assign issue_vm_o = vm_q;
  assign issue_lmul_o = lmul_q;
  assign issue_vl_o = vl_q;
  assign issue_scalar_o = scalar_q;

  // CHAINING COUNTS
  // Held at zero in reset, which only delays a pass and never lets one through early.
  reg [35:0] vs2_written_q;
  reg [35:0] vs1_written_q;
  reg [35:0] vd_consumed_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      vs2_written_q <= 36'd0;
      vs1_written_q <= 36'd0;
      vd_consumed_q <= 36'd0;
    end else begin
      vs2_written_q <= seq_vs2_written_i;
      vs1_written_q <= seq_vs1_written_i;
      vd_consumed_q <= seq_vd_consumed_i;
    end
  end

  assign vs2_written_o = vs2_written_q;
  assign vs1_written_o = vs1_written_q;
  assign vd_consumed_o = vd_consumed_q;

  // OUTPUT REGISTERS
  reg [35:0] vd_written_q;
  reg [3:0]  done_q;
  reg [3:0]  error_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      vd_written_q <= 36'd0;
      done_q <= 4'd0;
      error_q <= 4'd0;
    end else begin
      vd_written_q <= vd_written_i;
      done_q <= done_i;
      error_q <= error_i;
    end
  end

  assign seq_vd_written_o = vd_written_q;
  assign seq_done_o = done_q;
  assign seq_error_o = error_q;

endmodule
