// Command broadcast to the tiles with one register stage at mid-block.
module vperm_cmd_bus (
  input             clk_i,
  input             rst_ni,

  // FROM THE PASS ENGINE
  input             cmd_valid_i,
  input             cmd_op_i,
  input      [4:0]  cmd_src_reg_i,
  input      [4:0]  cmd_dst_reg_i,
  input      [4:0]  cmd_row_i,
  input             cmd_zero_i,
  input      [4:0]  cmd_slot_i,
  input      [7:0]  cmd_lane_en_i,
  input             cmd_use_index_i,
  input      [11:0] cmd_index_i,
  input      [1:0]  cmd_lmul_i,
  input             cmd_last_i,
  input             cmd_mask_apply_i,
  input      [7:0]  cmd_mask_pass_i,
  input      [1:0]  desc_kind_i,
  input      [1:0]  desc_id_i,
  input      [12:0] desc_anchor_i,
  input             desc_scalar_i,
  input             desc_first_i,
  input             desc_last_i,

  // FROM DECODE
  input             ctx_valid_i,
  input      [1:0]  ctx_id_i,
  input      [1:0]  ctx_mode_i,
  input      [4:0]  ctx_vd_i,
  input      [11:0] ctx_limit_i,
  input             ctx_masked_i,
  input      [63:0] ctx_scalar_i,

  // MASK BUFFER READ
  output     [7:0]  mask_addr_o,
  input      [7:0]  mask_byte_i,

  // TO EVERY TILE
  output            tile_cmd_valid_o,
  output            tile_cmd_op_o,
  output     [4:0]  tile_cmd_src_reg_o,
  output     [4:0]  tile_cmd_dst_reg_o,
  output     [4:0]  tile_cmd_row_o,
  output            tile_cmd_zero_o,
  output     [4:0]  tile_cmd_slot_o,
  output     [7:0]  tile_cmd_lane_en_o,
  output            tile_cmd_use_index_o,
  output     [11:0] tile_cmd_index_o,
  output     [1:0]  tile_cmd_lmul_o,
  output            tile_cmd_last_o,

  // TO THE CROSSBAR
  output            desc_push_o,
  output     [1:0]  desc_kind_o,
  output     [1:0]  desc_id_o,
  output     [12:0] desc_anchor_o,
  output            desc_scalar_o,
  output            desc_first_o,
  output            desc_last_o,
  output            ctx_valid_o,
  output     [1:0]  ctx_id_o,
  output     [1:0]  ctx_mode_o,
  output     [4:0]  ctx_vd_o,
  output     [11:0] ctx_limit_o,
  output            ctx_masked_o,
  output     [63:0] ctx_scalar_o
);

  // GATHER MASK
  // The mask buffer sits beside this stage, so the v0 mask of a GLOAD is applied here.
  wire [7:0] lane_en = cmd_lane_en_i & (cmd_mask_apply_i ? mask_byte_i : 8'hff);

  assign mask_addr_o = cmd_mask_pass_i;

  // MID-BLOCK REGISTER
  reg        valid_q;
  reg        ctx_valid_q;
  reg        op_q;
  reg [4:0]  src_reg_q;
  reg [4:0]  dst_reg_q;
  reg [4:0]  row_q;
  reg        zero_q;
  reg [4:0]  slot_q;
  reg [7:0]  lane_en_q;
  reg        use_index_q;
  reg [11:0] index_q;
  reg [1:0]  lmul_q;
  reg        last_q;
  reg [1:0]  kind_q;
  reg [1:0]  id_q;
  reg [12:0] anchor_q;
  reg        scalar_q;
  reg        first_q;
  reg        desc_last_q;
  reg [1:0]  ctx_id_q;
  reg [1:0]  ctx_mode_q;
  reg [4:0]  ctx_vd_q;
  reg [11:0] ctx_limit_q;
  reg        ctx_masked_q;
  reg [63:0] ctx_scalar_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      valid_q <= 1'b0;
      ctx_valid_q <= 1'b0;
    end else begin
      valid_q <= cmd_valid_i;
      ctx_valid_q <= ctx_valid_i;
    end
  end

  always @(posedge clk_i) begin
    if (cmd_valid_i) begin
      op_q <= cmd_op_i;
      src_reg_q <= cmd_src_reg_i;
      dst_reg_q <= cmd_dst_reg_i;
      row_q <= cmd_row_i;
      zero_q <= cmd_zero_i;
      slot_q <= cmd_slot_i;
      lane_en_q <= lane_en;
      use_index_q <= cmd_use_index_i;
      index_q <= cmd_index_i;
      lmul_q <= cmd_lmul_i;
      last_q <= cmd_last_i;
      kind_q <= desc_kind_i;
      id_q <= desc_id_i;
      anchor_q <= desc_anchor_i;
      scalar_q <= desc_scalar_i;
      first_q <= desc_first_i;
      desc_last_q <= desc_last_i;
    end
  end

  always @(posedge clk_i) begin
    if (ctx_valid_i) begin
      ctx_id_q <= ctx_id_i;
      ctx_mode_q <= ctx_mode_i;
      ctx_vd_q <= ctx_vd_i;
      ctx_limit_q <= ctx_limit_i;
      ctx_masked_q <= ctx_masked_i;
      ctx_scalar_q <= ctx_scalar_i;
    end
  end

  // OUTPUTS
  assign tile_cmd_valid_o = valid_q;
  assign tile_cmd_op_o = op_q;
  assign tile_cmd_src_reg_o = src_reg_q;
  assign tile_cmd_dst_reg_o = dst_reg_q;
  assign tile_cmd_row_o = row_q;
  assign tile_cmd_zero_o = zero_q;
  assign tile_cmd_slot_o = slot_q;
  assign tile_cmd_lane_en_o = lane_en_q;
  assign tile_cmd_use_index_o = use_index_q;
  assign tile_cmd_index_o = index_q;
  assign tile_cmd_lmul_o = lmul_q;
  assign tile_cmd_last_o = last_q;

  assign desc_push_o = valid_q & ~op_q;
  assign desc_kind_o = kind_q;
  assign desc_id_o = id_q;
  assign desc_anchor_o = anchor_q;
  assign desc_scalar_o = scalar_q;
  assign desc_first_o = first_q;
  assign desc_last_o = desc_last_q;

  assign ctx_valid_o = ctx_valid_q;
  assign ctx_id_o = ctx_id_q;
  assign ctx_mode_o = ctx_mode_q;
  assign ctx_vd_o = ctx_vd_q;
  assign ctx_limit_o = ctx_limit_q;
  assign ctx_masked_o = ctx_masked_q;
  assign ctx_scalar_o = ctx_scalar_q;

endmodule
