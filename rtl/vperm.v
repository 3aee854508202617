// Vector permute unit and register file of one core: eight lane tiles and the top logic that joins them.
module vperm (
  // CLOCKS, RESETS AND TEST
  input          clk_i,
  input          rst_ni,
  input          hclk_i,
  input          hresetn_i,
  input          scan_en_i,
  input          test_mode_i,
  input  [65:0]  scan_in_i,
  output [65:0]  scan_out_o,

  // EXECUTION LANES
  input  [7:0]   ex_rd0_req_valid_i,
  output [7:0]   ex_rd0_req_ready_o,
  input  [79:0]  ex_rd0_req_addr_i,
  output [7:0]   ex_rd0_rsp_valid_o,
  input  [7:0]   ex_rd0_rsp_ready_i,
  output [511:0] ex_rd0_rsp_data_o,
  input  [7:0]   ex_rd1_req_valid_i,
  output [7:0]   ex_rd1_req_ready_o,
  input  [79:0]  ex_rd1_req_addr_i,
  output [7:0]   ex_rd1_rsp_valid_o,
  input  [7:0]   ex_rd1_rsp_ready_i,
  output [511:0] ex_rd1_rsp_data_o,
  input  [7:0]   ex_wr_valid_i,
  output [7:0]   ex_wr_ready_o,
  input  [79:0]  ex_wr_addr_i,
  input  [511:0] ex_wr_data_i,

  // LOAD/STORE UNIT
  input  [7:0]   lsu_ld_valid_i,
  output [7:0]   lsu_ld_ready_o,
  input  [79:0]  lsu_ld_addr_i,
  input  [511:0] lsu_ld_data_i,
  input  [7:0]   lsu_st_req_valid_i,
  output [7:0]   lsu_st_req_ready_o,
  input  [79:0]  lsu_st_req_addr_i,
  output [7:0]   lsu_st_rsp_valid_o,
  input  [7:0]   lsu_st_rsp_ready_i,
  output [511:0] lsu_st_rsp_data_o,

  // SEQUENCER
  input          seq_issue_valid_i,
  output         seq_issue_ready_o,
  input  [1:0]   seq_issue_id_i,
  input  [3:0]   seq_issue_op_i,
  input  [4:0]   seq_issue_vd_i,
  input  [4:0]   seq_issue_vs2_i,
  input  [4:0]   seq_issue_vs1_i,
  input          seq_issue_vm_i,
  input  [1:0]   seq_issue_lmul_i,
  input  [11:0]  seq_issue_vl_i,
  input  [63:0]  seq_issue_scalar_i,
  input  [35:0]  seq_vs2_written_i,
  input  [35:0]  seq_vs1_written_i,
  input  [35:0]  seq_vd_consumed_i,
  output [35:0]  seq_vd_written_o,
  output [3:0]   seq_done_o,
  output [3:0]   seq_error_o,

  // AHB-LITE
  input          ahb_hsel_i,
  input  [31:0]  ahb_haddr_i,
  input  [1:0]   ahb_htrans_i,
  input          ahb_hwrite_i,
  input  [2:0]   ahb_hsize_i,
  input  [2:0]   ahb_hburst_i,
  input  [3:0]   ahb_hprot_i,
  input  [31:0]  ahb_hwdata_i,
  input          ahb_hready_i,
  output         ahb_hreadyout_o,
  output         ahb_hresp_o,
  output [31:0]  ahb_hrdata_o
);

  localparam TILE_SLOTS = 24;   // the tiles' NUM_SLOTS default, which every tile uses

  // RESETS
  // The synchronized core reset drives one pipeline flop per region of the top, so that no
  // region's reset crosses the strip or fans out to all of its flops in the cycle it leaves the
  // synchronizer. The tiles get it two cycles after the synchronizer, one cycle after the top's
  // regions, so no tile leaves reset before the top that feeds it. The synchronizer's output
  // asserts two edges after rst_ni falls, so every pipeline flop samples a settled level.
  wire core_rst_n;
  wire core_rst_async_n;
  reg  column_rst_q;     // sequencer interface, decode, engine, scoreboard, register block
  reg  strip_rst_q;      // command and status buses
  reg  crossbar_rst_q;
  reg  ring_rst_q;
  reg  tile_rst_q1;
  reg  tile_rst_q2;

  vperm_reset_sync u_rst_sync (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .test_mode_i  (test_mode_i),
    .rst_no       (core_rst_n),
    .rst_async_no (core_rst_async_n)
  );

  // No core-domain output is forced during reset, so the asynchronous copy is not used.
  wire unused_core_rst = core_rst_async_n;

  always @(posedge clk_i) begin
    column_rst_q <= core_rst_n;
    strip_rst_q <= core_rst_n;
    crossbar_rst_q <= core_rst_n;
    ring_rst_q <= core_rst_n;
    tile_rst_q1 <= core_rst_n;
    tile_rst_q2 <= tile_rst_q1;
  end

  // The pipeline flops sit on scan chains, so test mode holds every reset released behind
  // them as well.
  wire column_rst_n = column_rst_q | test_mode_i;
  wire strip_rst_n = strip_rst_q | test_mode_i;
  wire crossbar_rst_n = crossbar_rst_q | test_mode_i;
  wire ring_rst_n = ring_rst_q | test_mode_i;
  wire tile_rst_n = tile_rst_q2 | test_mode_i;

  // SCAN
  // The top's own chains are stitched after synthesis, so their outputs are tied low here. Bits
  // 64 to 56 are the nine core-domain chains and bit 65 the fabric-domain chain.
  assign scan_out_o[65:56] = 10'd0;

  wire [9:0] unused_scan_in = scan_in_i[65:56];

  // SEQUENCER INTERFACE
  wire        issue_valid;
  wire [1:0]  issue_id;
  wire [3:0]  issue_op;
  wire [4:0]  issue_vd;
  wire [4:0]  issue_vs2;
  wire [4:0]  issue_vs1;
  wire        issue_vm;
  wire [1:0]  issue_lmul;
  wire [11:0] issue_vl;
  wire [63:0] issue_scalar;
  wire [35:0] vs2_written;
  wire [35:0] vs1_written;
  wire [35:0] vd_consumed;
  wire [35:0] vd_written;
  wire [3:0]  done;
  wire [3:0]  error;

  vperm_seq_if u_seq_if (
    .clk_i              (clk_i),
    .rst_ni             (column_rst_n),
    .tile_rst_ni        (tile_rst_n),
    .seq_issue_valid_i  (seq_issue_valid_i),
    .seq_issue_ready_o  (seq_issue_ready_o),
    .seq_issue_id_i     (seq_issue_id_i),
    .seq_issue_op_i     (seq_issue_op_i),
    .seq_issue_vd_i     (seq_issue_vd_i),
    .seq_issue_vs2_i    (seq_issue_vs2_i),
    .seq_issue_vs1_i    (seq_issue_vs1_i),
    .seq_issue_vm_i     (seq_issue_vm_i),
    .seq_issue_lmul_i   (seq_issue_lmul_i),
    .seq_issue_vl_i     (seq_issue_vl_i),
    .seq_issue_scalar_i (seq_issue_scalar_i),
    .seq_vs2_written_i  (seq_vs2_written_i),
    .seq_vs1_written_i  (seq_vs1_written_i),
    .seq_vd_consumed_i  (seq_vd_consumed_i),
    .seq_vd_written_o   (seq_vd_written_o),
    .seq_done_o         (seq_done_o),
    .seq_error_o        (seq_error_o),
    .issue_valid_o      (issue_valid),
    .issue_id_o         (issue_id),
    .issue_op_o         (issue_op),
    .issue_vd_o         (issue_vd),
    .issue_vs2_o        (issue_vs2),
    .issue_vs1_o        (issue_vs1),
    .issue_vm_o         (issue_vm),
    .issue_lmul_o       (issue_lmul),
    .issue_vl_o         (issue_vl),
    .issue_scalar_o     (issue_scalar),
    .vs2_written_o      (vs2_written),
    .vs1_written_o      (vs1_written),
    .vd_consumed_o      (vd_consumed),
    .vd_written_i       (vd_written),
    .done_i             (done),
    .error_i            (error)
  );

  // DECODE
  wire        refused;
  wire [1:0]  refused_id;
  wire [3:0]  refused_cause;
  wire [1:0]  refused_lmul;
  wire        dec_has_work;
  wire        dec_valid;
  wire [1:0]  dec_id;
  wire [2:0]  dec_op;
  wire [4:0]  dec_vd;
  wire [4:0]  dec_vs2;
  wire [4:0]  dec_vs1;
  wire [1:0]  dec_lmul;
  wire [11:0] dec_vl;
  wire        dec_masked;
  wire [2:0]  dec_mask_rows;
  wire [8:0]  dec_data_passes;
  wire [8:0]  dec_first_pass;
  wire [12:0] dec_anchor;
  wire [7:0]  dec_dest_max;
  wire [11:0] dec_limit;
  wire        dec_scalar_first;
  wire        dec_scalar_last;
  wire [11:0] dec_scalar_index;
  wire [63:0] dec_scalar;
  wire [8:0]  dec_xbar_passes;
  wire [9:0]  dec_written_adjust;
  wire        dec_whole;
  wire        dec_uses_vs1;
  wire [8:0]  dec_gather_passes;
  wire [11:0] dec_gather_index;
  wire [7:0]  dec_gather_segment;

  vperm_decode u_decode (
    .clk_i              (clk_i),
    .rst_ni             (column_rst_n),
    .issue_valid_i      (issue_valid),
    .issue_id_i         (issue_id),
    .issue_op_i         (issue_op),
    .issue_vd_i         (issue_vd),
    .issue_vs2_i        (issue_vs2),
    .issue_vs1_i        (issue_vs1),
    .issue_vm_i         (issue_vm),
    .issue_lmul_i       (issue_lmul),
    .issue_vl_i         (issue_vl),
    .issue_scalar_i     (issue_scalar),
    .refused_o          (refused),
    .refused_id_o       (refused_id),
    .refused_cause_o    (refused_cause),
    .refused_lmul_o     (refused_lmul),
    .valid_o            (dec_valid),
    .id_o               (dec_id),
    .op_o               (dec_op),
    .vd_o               (dec_vd),
    .vs2_o              (dec_vs2),
    .vs1_o              (dec_vs1),
    .lmul_o             (dec_lmul),
    .vl_o               (dec_vl),
    .masked_o           (dec_masked),
    .mask_rows_o        (dec_mask_rows),
    .data_passes_o      (dec_data_passes),
    .first_pass_o       (dec_first_pass),
    .anchor_o           (dec_anchor),
    .dest_max_o         (dec_dest_max),
    .limit_o            (dec_limit),
    .scalar_first_o     (dec_scalar_first),
    .scalar_last_o      (dec_scalar_last),
    .scalar_index_o     (dec_scalar_index),
    .scalar_o           (dec_scalar),
    .xbar_passes_o      (dec_xbar_passes),
    .written_adjust_o   (dec_written_adjust),
    .has_work_o         (dec_has_work),
    .whole_o            (dec_whole),
    .uses_vs1_o         (dec_uses_vs1),
    .gather_passes_o    (dec_gather_passes),
    .gather_index_o     (dec_gather_index),
    .gather_segment_o   (dec_gather_segment)
  );

  // Crossbar mode of each operation: slides rotate, reverse mirrors, compress packs.
  wire [1:0] dec_mode = (dec_op == 3'd7) ? 2'd1 : ((dec_op == 3'd6) ? 2'd2 : 2'd0);

  // PASS ENGINE
  wire        start;
  wire        finish;
  wire [1:0]  active_id;
  wire        gather_finish;
  wire [1:0]  gather_id;
  wire        chk_src_en;
  wire [1:0]  chk_src_sel;
  wire [7:0]  chk_src_rel;
  wire [9:0]  chk_src_min;
  wire [9:0]  chk_src_max;
  wire        chk_dst_en;
  wire [7:0]  chk_dst_rel;
  wire [9:0]  chk_dst_min;
  wire [9:0]  chk_dst_max;
  wire        chk_ok;
  wire [7:0]  cmd_pop;
  wire        pop;
  wire [1:0]  pop_id;
  wire [1:0]  pop_kind;
  wire        pop_scalar;
  wire        gload_done;
  wire        round_done;
  wire        round_end;
  wire        engine_cmd_valid;
  wire        engine_cmd_op;
  wire [4:0]  engine_cmd_src_reg;
  wire [4:0]  engine_cmd_dst_reg;
  wire [4:0]  engine_cmd_row;
  wire        engine_cmd_zero;
  wire [4:0]  engine_cmd_slot;
  wire [7:0]  engine_cmd_lane_en;
  wire        engine_cmd_use_index;
  wire [11:0] engine_cmd_index;
  wire [1:0]  engine_cmd_lmul;
  wire        engine_cmd_last;
  wire        engine_mask_apply;
  wire [7:0]  engine_mask_pass;
  wire [1:0]  engine_desc_kind;
  wire [1:0]  engine_desc_id;
  wire [12:0] engine_desc_anchor;
  wire        engine_desc_scalar;
  wire        engine_desc_first;
  wire        engine_desc_last;

  vperm_pass_engine #(
    .NUM_SLOTS (TILE_SLOTS)
  ) u_engine (
    .clk_i                (clk_i),
    .rst_ni               (column_rst_n),
    .dec_valid_i          (dec_valid & dec_has_work),
    .dec_id_i             (dec_id),
    .dec_op_i             (dec_op),
    .dec_vd_i             (dec_vd),
    .dec_vs2_i            (dec_vs2),
    .dec_vs1_i            (dec_vs1),
    .dec_lmul_i           (dec_lmul),
    .dec_vl_i             (dec_vl),
    .dec_masked_i         (dec_masked),
    .dec_mask_rows_i      (dec_mask_rows),
    .dec_data_passes_i    (dec_data_passes),
    .dec_first_pass_i     (dec_first_pass),
    .dec_anchor_i         (dec_anchor),
    .dec_dest_max_i       (dec_dest_max),
    .dec_scalar_first_i   (dec_scalar_first),
    .dec_scalar_last_i    (dec_scalar_last),
    .dec_scalar_index_i   (dec_scalar_index),
    .dec_whole_i          (dec_whole),
    .dec_uses_vs1_i       (dec_uses_vs1),
    .dec_gather_passes_i  (dec_gather_passes),
    .dec_gather_index_i   (dec_gather_index),
    .dec_gather_segment_i (dec_gather_segment),
    .start_o              (start),
    .finish_o             (finish),
    .active_id_o          (active_id),
    .gather_finish_o      (gather_finish),
    .gather_id_o          (gather_id),
    .chk_src_en_o         (chk_src_en),
    .chk_src_sel_o        (chk_src_sel),
    .chk_src_rel_o        (chk_src_rel),
    .chk_src_min_o        (chk_src_min),
    .chk_src_max_o        (chk_src_max),
    .chk_dst_en_o         (chk_dst_en),
    .chk_dst_rel_o        (chk_dst_rel),
    .chk_dst_min_o        (chk_dst_min),
    .chk_dst_max_o        (chk_dst_max),
    .chk_ok_i             (chk_ok),
    .cmd_pop_i            (cmd_pop),
    .desc_pop_i           (pop),
    .desc_pop_kind_i      (pop_kind),
    .gload_done_i         (gload_done),
    .round_done_i         (round_done),
    .ring_end_i           (round_end),
    .cmd_valid_o          (engine_cmd_valid),
    .cmd_op_o             (engine_cmd_op),
    .cmd_src_reg_o        (engine_cmd_src_reg),
    .cmd_dst_reg_o        (engine_cmd_dst_reg),
    .cmd_row_o            (engine_cmd_row),
    .cmd_zero_o           (engine_cmd_zero),
    .cmd_slot_o           (engine_cmd_slot),
    .cmd_lane_en_o        (engine_cmd_lane_en),
    .cmd_use_index_o      (engine_cmd_use_index),
    .cmd_index_o          (engine_cmd_index),
    .cmd_lmul_o           (engine_cmd_lmul),
    .cmd_last_o           (engine_cmd_last),
    .cmd_mask_apply_o     (engine_mask_apply),
    .cmd_mask_pass_o      (engine_mask_pass),
    .desc_kind_o          (engine_desc_kind),
    .desc_id_o            (engine_desc_id),
    .desc_anchor_o        (engine_desc_anchor),
    .desc_scalar_o        (engine_desc_scalar),
    .desc_first_o         (engine_desc_first),
    .desc_last_o          (engine_desc_last)
  );

  // SCOREBOARD
  wire       retire;
  wire [1:0] retire_id;
  wire       busy;
  wire [2:0] inflight;
  wire       done_slide;
  wire       done_gather;
  wire       done_compress;
  wire       done_reverse;

  vperm_scoreboard u_scoreboard (
    .clk_i              (clk_i),
    .rst_ni             (column_rst_n),
    .dec_valid_i        (dec_valid),
    .dec_id_i           (dec_id),
    .dec_op_i           (dec_op),
    .dec_vd_i           (dec_vd),
    .dec_vs2_i          (dec_vs2),
    .dec_vs1_i          (dec_vs1),
    .dec_lmul_i         (dec_lmul),
    .dec_masked_i       (dec_masked),
    .dec_mask_rows_i    (dec_mask_rows),
    .dec_data_passes_i  (dec_data_passes),
    .dec_first_pass_i   (dec_first_pass),
    .dec_xbar_passes_i  (dec_xbar_passes),
    .dec_written_adjust_i (dec_written_adjust),
    .dec_whole_i        (dec_whole),
    .dec_has_work_i     (dec_has_work),
    .refused_i          (refused),
    .refused_id_i       (refused_id),
    .refused_lmul_i     (refused_lmul),
    .start_i            (start),
    .finish_i           (finish),
    .active_id_i        (active_id),
    .gather_finish_i    (gather_finish),
    .gather_id_i        (gather_id),
    .chk_src_en_i       (chk_src_en),
    .chk_src_sel_i      (chk_src_sel),
    .chk_src_rel_i      (chk_src_rel),
    .chk_src_min_i      (chk_src_min),
    .chk_src_max_i      (chk_src_max),
    .chk_dst_en_i       (chk_dst_en),
    .chk_dst_rel_i      (chk_dst_rel),
    .chk_dst_min_i      (chk_dst_min),
    .chk_dst_max_i      (chk_dst_max),
    .chk_ok_o           (chk_ok),
    .vs2_written_i      (vs2_written),
    .vs1_written_i      (vs1_written),
    .vd_consumed_i      (vd_consumed),
    .pop_i              (pop),
    .pop_id_i           (pop_id),
    .pop_kind_i         (pop_kind),
    .pop_scalar_i       (pop_scalar),
    .retire_i           (retire),
    .retire_id_i        (retire_id),
    .vd_written_o       (vd_written),
    .done_o             (done),
    .error_o            (error),
    .busy_o             (busy),
    .inflight_o         (inflight),
    .done_slide_o       (done_slide),
    .done_gather_o      (done_gather),
    .done_compress_o    (done_compress),
    .done_reverse_o     (done_reverse)
  );

  // COMMAND BUS
  wire        cmd_valid;
  wire        cmd_op;
  wire [4:0]  cmd_src_reg;
  wire [4:0]  cmd_dst_reg;
  wire [4:0]  cmd_row;
  wire        cmd_zero;
  wire [4:0]  cmd_slot;
  wire [7:0]  cmd_lane_en;
  wire        cmd_use_index;
  wire [11:0] cmd_index;
  wire [1:0]  cmd_lmul;
  wire        cmd_last;
  wire [7:0]  mask_addr_g;
  wire [7:0]  mask_byte_g;
  wire        desc_push;
  wire [1:0]  desc_kind;
  wire [1:0]  desc_id;
  wire [12:0] desc_anchor;
  wire        desc_scalar;
  wire        desc_first;
  wire        desc_last;
  wire        ctx_valid;
  wire [1:0]  ctx_id;
  wire [1:0]  ctx_mode;
  wire [4:0]  ctx_vd;
  wire [11:0] ctx_limit;
  wire        ctx_masked;
  wire [63:0] ctx_scalar;

  vperm_cmd_bus u_cmd_bus (
    .clk_i                (clk_i),
    .rst_ni               (strip_rst_n),
    .cmd_valid_i          (engine_cmd_valid),
    .cmd_op_i             (engine_cmd_op),
    .cmd_src_reg_i        (engine_cmd_src_reg),
    .cmd_dst_reg_i        (engine_cmd_dst_reg),
    .cmd_row_i            (engine_cmd_row),
    .cmd_zero_i           (engine_cmd_zero),
    .cmd_slot_i           (engine_cmd_slot),
    .cmd_lane_en_i        (engine_cmd_lane_en),
    .cmd_use_index_i      (engine_cmd_use_index),
    .cmd_index_i          (engine_cmd_index),
    .cmd_lmul_i           (engine_cmd_lmul),
    .cmd_last_i           (engine_cmd_last),
    .cmd_mask_apply_i     (engine_mask_apply),
    .cmd_mask_pass_i      (engine_mask_pass),
    .desc_kind_i          (engine_desc_kind),
    .desc_id_i            (engine_desc_id),
    .desc_anchor_i        (engine_desc_anchor),
    .desc_scalar_i        (engine_desc_scalar),
    .desc_first_i         (engine_desc_first),
    .desc_last_i          (engine_desc_last),
    .ctx_valid_i          (dec_valid),
    .ctx_id_i             (dec_id),
    .ctx_mode_i           (dec_mode),
    .ctx_vd_i             (dec_vd),
    .ctx_limit_i          (dec_limit),
    .ctx_masked_i         (dec_masked),
    .ctx_scalar_i         (dec_scalar),
    .mask_addr_o          (mask_addr_g),
    .mask_byte_i          (mask_byte_g),
    .tile_cmd_valid_o     (cmd_valid),
    .tile_cmd_op_o        (cmd_op),
    .tile_cmd_src_reg_o   (cmd_src_reg),
    .tile_cmd_dst_reg_o   (cmd_dst_reg),
    .tile_cmd_row_o       (cmd_row),
    .tile_cmd_zero_o      (cmd_zero),
    .tile_cmd_slot_o      (cmd_slot),
    .tile_cmd_lane_en_o   (cmd_lane_en),
    .tile_cmd_use_index_o (cmd_use_index),
    .tile_cmd_index_o     (cmd_index),
    .tile_cmd_lmul_o      (cmd_lmul),
    .tile_cmd_last_o      (cmd_last),
    .desc_push_o          (desc_push),
    .desc_kind_o          (desc_kind),
    .desc_id_o            (desc_id),
    .desc_anchor_o        (desc_anchor),
    .desc_scalar_o        (desc_scalar),
    .desc_first_o         (desc_first),
    .desc_last_o          (desc_last),
    .ctx_valid_o          (ctx_valid),
    .ctx_id_o             (ctx_id),
    .ctx_mode_o           (ctx_mode),
    .ctx_vd_o             (ctx_vd),
    .ctx_limit_o          (ctx_limit),
    .ctx_masked_o         (ctx_masked),
    .ctx_scalar_o         (ctx_scalar)
  );

  // STATUS BUS
  wire [7:0] sts_cmd_pop;
  wire [7:0] sts_xbar_done;
  wire [7:0] sts_gload_done;
  wire [7:0] sts_round_done;
  wire [7:0] sts_bank_stall;
  wire       xbar_retire;
  wire       bank_stall;

  vperm_status_bus u_status_bus (
    .clk_i            (clk_i),
    .rst_ni           (strip_rst_n),
    .sts_cmd_pop_i    (sts_cmd_pop),
    .sts_xbar_done_i  (sts_xbar_done),
    .sts_gload_done_i (sts_gload_done),
    .sts_round_done_i (sts_round_done),
    .sts_bank_stall_i (sts_bank_stall),
    .cmd_pop_o        (cmd_pop),
    .xbar_retire_o    (xbar_retire),
    .gload_done_o     (gload_done),
    .round_done_o     (round_done),
    .bank_stall_o     (bank_stall)
  );

  // CROSSBAR
  wire [7:0]   xbar_src_valid;
  wire [7:0]   xbar_src_ready;
  wire [511:0] xbar_src_data;
  wire [7:0]   xbar_dst_valid;
  wire [7:0]   xbar_dst_ready;
  wire [7:0]   xbar_dst_we;
  wire [79:0]  xbar_dst_addr;
  wire [511:0] xbar_dst_data;
  wire [7:0]   mask_addr_a;
  wire [7:0]   mask_addr_b;
  wire [7:0]   mask_byte_a;
  wire [7:0]   mask_byte_b;
  wire         mask_write;
  wire [1:0]   mask_row;
  wire [511:0] segment;
  wire         ring_inject;
  wire         ring_inject_last;
  wire [7:0]   ring_inject_seg;

  vperm_crossbar u_crossbar (
    .clk_i         (clk_i),
    .rst_ni        (crossbar_rst_n),
    .src_valid_i   (xbar_src_valid),
    .src_data_i    (xbar_src_data),
    .src_ready_o   (xbar_src_ready),
    .dst_valid_o   (xbar_dst_valid),
    .dst_we_o      (xbar_dst_we),
    .dst_addr_o    (xbar_dst_addr),
    .dst_data_o    (xbar_dst_data),
    .dst_ready_i   (xbar_dst_ready),
    .desc_push_i   (desc_push),
    .desc_kind_i   (desc_kind),
    .desc_id_i     (desc_id),
    .desc_anchor_i (desc_anchor),
    .desc_scalar_i (desc_scalar),
    .desc_first_i  (desc_first),
    .desc_last_i   (desc_last),
    .ctx_valid_i   (ctx_valid),
    .ctx_id_i      (ctx_id),
    .ctx_mode_i    (ctx_mode),
    .ctx_vd_i      (ctx_vd),
    .ctx_limit_i   (ctx_limit),
    .ctx_masked_i  (ctx_masked),
    .ctx_scalar_i  (ctx_scalar),
    .mask_addr_a_o (mask_addr_a),
    .mask_addr_b_o (mask_addr_b),
    .mask_byte_a_i (mask_byte_a),
    .mask_byte_b_i (mask_byte_b),
    .mask_write_o  (mask_write),
    .mask_row_o    (mask_row),
    .segment_o     (segment),
    .ring_inject_o (ring_inject),
    .ring_last_o   (ring_inject_last),
    .ring_seg_o    (ring_inject_seg),
    .pop_o         (pop),
    .pop_id_o      (pop_id),
    .pop_kind_o    (pop_kind),
    .pop_scalar_o  (pop_scalar),
    .retire_i      (xbar_retire),
    .retire_o      (retire),
    .retire_id_o   (retire_id)
  );

  // MASK BUFFER
  vperm_mask_buffer u_mask_buffer (
    .clk_i     (clk_i),
    .test_en_i (test_mode_i),
    .write_i   (mask_write),
    .row_i     (mask_row),
    .data_i    (segment),
    .addr_a_i  (mask_addr_a),
    .byte_a_o  (mask_byte_a),
    .addr_b_i  (mask_addr_b),
    .byte_b_o  (mask_byte_b),
    .addr_g_i  (mask_addr_g),
    .byte_g_o  (mask_byte_g)
  );

  // RING
  // Entry t of each ring bus enters tile t, and entry 8 leaves u_tile7 and closes the ring.
  wire [8:0]    ring_valid;
  wire [8:0]    ring_last;
  wire [63:0]   ring_seg;
  wire [4095:0] ring_data;
  wire [7:0]    unused_ring_seg;
  wire [511:0]  unused_ring_data;

  vperm_ring_feed u_ring_feed (
    .clk_i         (clk_i),
    .rst_ni        (ring_rst_n),
    .inject_i      (ring_inject),
    .last_i        (ring_inject_last),
    .seg_i         (ring_inject_seg),
    .segment_i     (segment),
    .ring_valid_o  (ring_valid[0]),
    .ring_last_o   (ring_last[0]),
    .ring_seg_o    (ring_seg[7:0]),
    .ring_data_o   (ring_data[511:0]),
    .close_valid_i (ring_valid[8]),
    .close_last_i  (ring_last[8]),
    .round_end_o   (round_end)
  );

  // REGISTER BLOCK
  // The stall flag comes from the status register in the strip and is registered again in the
  // column before it reaches the counter, which shifts the count by one cycle.
  reg bank_stall_q;

  always @(posedge clk_i) begin
    if (~column_rst_n) begin
      bank_stall_q <= 1'b0;
    end else begin
      bank_stall_q <= bank_stall;
    end
  end

  vperm_regs #(
    .NUM_SLOTS (TILE_SLOTS)
  ) u_regs (
    .hclk_i          (hclk_i),
    .hresetn_i       (hresetn_i),
    .clk_i           (clk_i),
    .rst_ni          (rst_ni),
    .core_rst_ni     (column_rst_n),
    .test_mode_i     (test_mode_i),
    .ahb_hsel_i      (ahb_hsel_i),
    .ahb_haddr_i     (ahb_haddr_i),
    .ahb_htrans_i    (ahb_htrans_i),
    .ahb_hwrite_i    (ahb_hwrite_i),
    .ahb_hsize_i     (ahb_hsize_i),
    .ahb_hburst_i    (ahb_hburst_i),
    .ahb_hprot_i     (ahb_hprot_i),
    .ahb_hwdata_i    (ahb_hwdata_i),
    .ahb_hready_i    (ahb_hready_i),
    .ahb_hreadyout_o (ahb_hreadyout_o),
    .ahb_hresp_o     (ahb_hresp_o),
    .ahb_hrdata_o    (ahb_hrdata_o),
    .busy_i          (busy),
    .inflight_i      (inflight),
    .bank_stall_i    (bank_stall_q),
    .done_slide_i    (done_slide),
    .done_gather_i   (done_gather),
    .done_compress_i (done_compress),
    .done_reverse_i  (done_reverse),
    .refused_i       (refused),
    .refused_cause_i (refused_cause),
    .refused_id_i    (refused_id)
  );

  // LANE TILES
  vperm_tile u_tile0 (
    .clk_i                (clk_i),
    .rst_ni               (tile_rst_n),
    .tile_id_i            (3'd0),
    .scan_en_i            (scan_en_i),
    .test_mode_i          (test_mode_i),
    .scan_in_i            (scan_in_i[0 +: 7]),
    .scan_out_o           (scan_out_o[0 +: 7]),
    .ex_rd0_req_valid_i   (ex_rd0_req_valid_i[0]),
    .ex_rd0_req_ready_o   (ex_rd0_req_ready_o[0]),
    .ex_rd0_req_addr_i    (ex_rd0_req_addr_i[0 +: 10]),
    .ex_rd0_rsp_valid_o   (ex_rd0_rsp_valid_o[0]),
    .ex_rd0_rsp_ready_i   (ex_rd0_rsp_ready_i[0]),
    .ex_rd0_rsp_data_o    (ex_rd0_rsp_data_o[0 +: 64]),
    .ex_rd1_req_valid_i   (ex_rd1_req_valid_i[0]),
    .ex_rd1_req_ready_o   (ex_rd1_req_ready_o[0]),
    .ex_rd1_req_addr_i    (ex_rd1_req_addr_i[0 +: 10]),
    .ex_rd1_rsp_valid_o   (ex_rd1_rsp_valid_o[0]),
    .ex_rd1_rsp_ready_i   (ex_rd1_rsp_ready_i[0]),
    .ex_rd1_rsp_data_o    (ex_rd1_rsp_data_o[0 +: 64]),
    .ex_wr_valid_i        (ex_wr_valid_i[0]),
    .ex_wr_ready_o        (ex_wr_ready_o[0]),
    .ex_wr_addr_i         (ex_wr_addr_i[0 +: 10]),
    .ex_wr_data_i         (ex_wr_data_i[0 +: 64]),
    .lsu_ld_valid_i       (lsu_ld_valid_i[0]),
    .lsu_ld_ready_o       (lsu_ld_ready_o[0]),
    .lsu_ld_addr_i        (lsu_ld_addr_i[0 +: 10]),
    .lsu_ld_data_i        (lsu_ld_data_i[0 +: 64]),
    .lsu_st_req_valid_i   (lsu_st_req_valid_i[0]),
    .lsu_st_req_ready_o   (lsu_st_req_ready_o[0]),
    .lsu_st_req_addr_i    (lsu_st_req_addr_i[0 +: 10]),
    .lsu_st_rsp_valid_o   (lsu_st_rsp_valid_o[0]),
    .lsu_st_rsp_ready_i   (lsu_st_rsp_ready_i[0]),
    .lsu_st_rsp_data_o    (lsu_st_rsp_data_o[0 +: 64]),
    .ring_in_valid_i      (ring_valid[0]),
    .ring_in_last_i       (ring_last[0]),
    .ring_in_seg_i        (ring_seg[0 +: 8]),
    .ring_in_data_i       (ring_data[0 +: 512]),
    .ring_out_valid_o     (ring_valid[1]),
    .ring_out_last_o      (ring_last[1]),
    .ring_out_seg_o       (ring_seg[8 +: 8]),
    .ring_out_data_o      (ring_data[512 +: 512]),
    .xbar_src_valid_o     (xbar_src_valid[0]),
    .xbar_src_ready_i     (xbar_src_ready[0]),
    .xbar_src_data_o      (xbar_src_data[0 +: 64]),
    .xbar_dst_valid_i     (xbar_dst_valid[0]),
    .xbar_dst_ready_o     (xbar_dst_ready[0]),
    .xbar_dst_we_i        (xbar_dst_we[0]),
    .xbar_dst_addr_i      (xbar_dst_addr[0 +: 10]),
    .xbar_dst_data_i      (xbar_dst_data[0 +: 64]),
    .cmd_valid_i          (cmd_valid),
    .cmd_op_i             (cmd_op),
    .cmd_src_reg_i        (cmd_src_reg),
    .cmd_dst_reg_i        (cmd_dst_reg),
    .cmd_row_i            (cmd_row),
    .cmd_zero_i           (cmd_zero),
    .cmd_slot_i           (cmd_slot),
    .cmd_lane_en_i        (cmd_lane_en),
    .cmd_use_index_i      (cmd_use_index),
    .cmd_index_i          (cmd_index),
    .cmd_lmul_i           (cmd_lmul),
    .cmd_last_i           (cmd_last),
    .sts_cmd_pop_o        (sts_cmd_pop[0]),
    .sts_xbar_done_o      (sts_xbar_done[0]),
    .sts_gload_done_o     (sts_gload_done[0]),
    .sts_round_done_o     (sts_round_done[0]),
    .sts_bank_stall_o     (sts_bank_stall[0])
  );

  vperm_tile u_tile1 (
    .clk_i                (clk_i),
    .rst_ni               (tile_rst_n),
    .tile_id_i            (3'd1),
    .scan_en_i            (scan_en_i),
    .test_mode_i          (test_mode_i),
    .scan_in_i            (scan_in_i[7 +: 7]),
    .scan_out_o           (scan_out_o[7 +: 7]),
    .ex_rd0_req_valid_i   (ex_rd0_req_valid_i[1]),
    .ex_rd0_req_ready_o   (ex_rd0_req_ready_o[1]),
    .ex_rd0_req_addr_i    (ex_rd0_req_addr_i[10 +: 10]),
    .ex_rd0_rsp_valid_o   (ex_rd0_rsp_valid_o[1]),
    .ex_rd0_rsp_ready_i   (ex_rd0_rsp_ready_i[1]),
    .ex_rd0_rsp_data_o    (ex_rd0_rsp_data_o[64 +: 64]),
    .ex_rd1_req_valid_i   (ex_rd1_req_valid_i[1]),
    .ex_rd1_req_ready_o   (ex_rd1_req_ready_o[1]),
    .ex_rd1_req_addr_i    (ex_rd1_req_addr_i[10 +: 10]),
    .ex_rd1_rsp_valid_o   (ex_rd1_rsp_valid_o[1]),
    .ex_rd1_rsp_ready_i   (ex_rd1_rsp_ready_i[1]),
    .ex_rd1_rsp_data_o    (ex_rd1_rsp_data_o[64 +: 64]),
    .ex_wr_valid_i        (ex_wr_valid_i[1]),
    .ex_wr_ready_o        (ex_wr_ready_o[1]),
    .ex_wr_addr_i         (ex_wr_addr_i[10 +: 10]),
    .ex_wr_data_i         (ex_wr_data_i[64 +: 64]),
    .lsu_ld_valid_i       (lsu_ld_valid_i[1]),
    .lsu_ld_ready_o       (lsu_ld_ready_o[1]),
    .lsu_ld_addr_i        (lsu_ld_addr_i[10 +: 10]),
    .lsu_ld_data_i        (lsu_ld_data_i[64 +: 64]),
    .lsu_st_req_valid_i   (lsu_st_req_valid_i[1]),
    .lsu_st_req_ready_o   (lsu_st_req_ready_o[1]),
    .lsu_st_req_addr_i    (lsu_st_req_addr_i[10 +: 10]),
    .lsu_st_rsp_valid_o   (lsu_st_rsp_valid_o[1]),
    .lsu_st_rsp_ready_i   (lsu_st_rsp_ready_i[1]),
    .lsu_st_rsp_data_o    (lsu_st_rsp_data_o[64 +: 64]),
    .ring_in_valid_i      (ring_valid[1]),
    .ring_in_last_i       (ring_last[1]),
    .ring_in_seg_i        (ring_seg[8 +: 8]),
    .ring_in_data_i       (ring_data[512 +: 512]),
    .ring_out_valid_o     (ring_valid[2]),
    .ring_out_last_o      (ring_last[2]),
    .ring_out_seg_o       (ring_seg[16 +: 8]),
    .ring_out_data_o      (ring_data[1024 +: 512]),
    .xbar_src_valid_o     (xbar_src_valid[1]),
    .xbar_src_ready_i     (xbar_src_ready[1]),
    .xbar_src_data_o      (xbar_src_data[64 +: 64]),
    .xbar_dst_valid_i     (xbar_dst_valid[1]),
    .xbar_dst_ready_o     (xbar_dst_ready[1]),
    .xbar_dst_we_i        (xbar_dst_we[1]),
    .xbar_dst_addr_i      (xbar_dst_addr[10 +: 10]),
    .xbar_dst_data_i      (xbar_dst_data[64 +: 64]),
    .cmd_valid_i          (cmd_valid),
    .cmd_op_i             (cmd_op),
    .cmd_src_reg_i        (cmd_src_reg),
    .cmd_dst_reg_i        (cmd_dst_reg),
    .cmd_row_i            (cmd_row),
    .cmd_zero_i           (cmd_zero),
    .cmd_slot_i           (cmd_slot),
    .cmd_lane_en_i        (cmd_lane_en),
    .cmd_use_index_i      (cmd_use_index),
    .cmd_index_i          (cmd_index),
    .cmd_lmul_i           (cmd_lmul),
    .cmd_last_i           (cmd_last),
    .sts_cmd_pop_o        (sts_cmd_pop[1]),
    .sts_xbar_done_o      (sts_xbar_done[1]),
    .sts_gload_done_o     (sts_gload_done[1]),
    .sts_round_done_o     (sts_round_done[1]),
    .sts_bank_stall_o     (sts_bank_stall[1])
  );

  vperm_tile u_tile2 (
    .clk_i                (clk_i),
    .rst_ni               (tile_rst_n),
    .tile_id_i            (3'd2),
    .scan_en_i            (scan_en_i),
    .test_mode_i          (test_mode_i),
    .scan_in_i            (scan_in_i[14 +: 7]),
    .scan_out_o           (scan_out_o[14 +: 7]),
    .ex_rd0_req_valid_i   (ex_rd0_req_valid_i[2]),
    .ex_rd0_req_ready_o   (ex_rd0_req_ready_o[2]),
    .ex_rd0_req_addr_i    (ex_rd0_req_addr_i[20 +: 10]),
    .ex_rd0_rsp_valid_o   (ex_rd0_rsp_valid_o[2]),
    .ex_rd0_rsp_ready_i   (ex_rd0_rsp_ready_i[2]),
    .ex_rd0_rsp_data_o    (ex_rd0_rsp_data_o[128 +: 64]),
    .ex_rd1_req_valid_i   (ex_rd1_req_valid_i[2]),
    .ex_rd1_req_ready_o   (ex_rd1_req_ready_o[2]),
    .ex_rd1_req_addr_i    (ex_rd1_req_addr_i[20 +: 10]),
    .ex_rd1_rsp_valid_o   (ex_rd1_rsp_valid_o[2]),
    .ex_rd1_rsp_ready_i   (ex_rd1_rsp_ready_i[2]),
    .ex_rd1_rsp_data_o    (ex_rd1_rsp_data_o[128 +: 64]),
    .ex_wr_valid_i        (ex_wr_valid_i[2]),
    .ex_wr_ready_o        (ex_wr_ready_o[2]),
    .ex_wr_addr_i         (ex_wr_addr_i[20 +: 10]),
    .ex_wr_data_i         (ex_wr_data_i[128 +: 64]),
    .lsu_ld_valid_i       (lsu_ld_valid_i[2]),
    .lsu_ld_ready_o       (lsu_ld_ready_o[2]),
    .lsu_ld_addr_i        (lsu_ld_addr_i[20 +: 10]),
    .lsu_ld_data_i        (lsu_ld_data_i[128 +: 64]),
    .lsu_st_req_valid_i   (lsu_st_req_valid_i[2]),
    .lsu_st_req_ready_o   (lsu_st_req_ready_o[2]),
    .lsu_st_req_addr_i    (lsu_st_req_addr_i[20 +: 10]),
    .lsu_st_rsp_valid_o   (lsu_st_rsp_valid_o[2]),
    .lsu_st_rsp_ready_i   (lsu_st_rsp_ready_i[2]),
    .lsu_st_rsp_data_o    (lsu_st_rsp_data_o[128 +: 64]),
    .ring_in_valid_i      (ring_valid[2]),
    .ring_in_last_i       (ring_last[2]),
    .ring_in_seg_i        (ring_seg[16 +: 8]),
    .ring_in_data_i       (ring_data[1024 +: 512]),
    .ring_out_valid_o     (ring_valid[3]),
    .ring_out_last_o      (ring_last[3]),
    .ring_out_seg_o       (ring_seg[24 +: 8]),
    .ring_out_data_o      (ring_data[1536 +: 512]),
    .xbar_src_valid_o     (xbar_src_valid[2]),
    .xbar_src_ready_i     (xbar_src_ready[2]),
    .xbar_src_data_o      (xbar_src_data[128 +: 64]),
    .xbar_dst_valid_i     (xbar_dst_valid[2]),
    .xbar_dst_ready_o     (xbar_dst_ready[2]),
    .xbar_dst_we_i        (xbar_dst_we[2]),
    .xbar_dst_addr_i      (xbar_dst_addr[20 +: 10]),
    .xbar_dst_data_i      (xbar_dst_data[128 +: 64]),
    .cmd_valid_i          (cmd_valid),
    .cmd_op_i             (cmd_op),
    .cmd_src_reg_i        (cmd_src_reg),
    .cmd_dst_reg_i        (cmd_dst_reg),
    .cmd_row_i            (cmd_row),
    .cmd_zero_i           (cmd_zero),
    .cmd_slot_i           (cmd_slot),
    .cmd_lane_en_i        (cmd_lane_en),
    .cmd_use_index_i      (cmd_use_index),
    .cmd_index_i          (cmd_index),
    .cmd_lmul_i           (cmd_lmul),
    .cmd_last_i           (cmd_last),
    .sts_cmd_pop_o        (sts_cmd_pop[2]),
    .sts_xbar_done_o      (sts_xbar_done[2]),
    .sts_gload_done_o     (sts_gload_done[2]),
    .sts_round_done_o     (sts_round_done[2]),
    .sts_bank_stall_o     (sts_bank_stall[2])
  );

  vperm_tile u_tile3 (
    .clk_i                (clk_i),
    .rst_ni               (tile_rst_n),
    .tile_id_i            (3'd3),
    .scan_en_i            (scan_en_i),
    .test_mode_i          (test_mode_i),
    .scan_in_i            (scan_in_i[21 +: 7]),
    .scan_out_o           (scan_out_o[21 +: 7]),
    .ex_rd0_req_valid_i   (ex_rd0_req_valid_i[3]),
    .ex_rd0_req_ready_o   (ex_rd0_req_ready_o[3]),
    .ex_rd0_req_addr_i    (ex_rd0_req_addr_i[30 +: 10]),
    .ex_rd0_rsp_valid_o   (ex_rd0_rsp_valid_o[3]),
    .ex_rd0_rsp_ready_i   (ex_rd0_rsp_ready_i[3]),
    .ex_rd0_rsp_data_o    (ex_rd0_rsp_data_o[192 +: 64]),
    .ex_rd1_req_valid_i   (ex_rd1_req_valid_i[3]),
    .ex_rd1_req_ready_o   (ex_rd1_req_ready_o[3]),
    .ex_rd1_req_addr_i    (ex_rd1_req_addr_i[30 +: 10]),
    .ex_rd1_rsp_valid_o   (ex_rd1_rsp_valid_o[3]),
    .ex_rd1_rsp_ready_i   (ex_rd1_rsp_ready_i[3]),
    .ex_rd1_rsp_data_o    (ex_rd1_rsp_data_o[192 +: 64]),
    .ex_wr_valid_i        (ex_wr_valid_i[3]),
    .ex_wr_ready_o        (ex_wr_ready_o[3]),
    .ex_wr_addr_i         (ex_wr_addr_i[30 +: 10]),
    .ex_wr_data_i         (ex_wr_data_i[192 +: 64]),
    .lsu_ld_valid_i       (lsu_ld_valid_i[3]),
    .lsu_ld_ready_o       (lsu_ld_ready_o[3]),
    .lsu_ld_addr_i        (lsu_ld_addr_i[30 +: 10]),
    .lsu_ld_data_i        (lsu_ld_data_i[192 +: 64]),
    .lsu_st_req_valid_i   (lsu_st_req_valid_i[3]),
    .lsu_st_req_ready_o   (lsu_st_req_ready_o[3]),
    .lsu_st_req_addr_i    (lsu_st_req_addr_i[30 +: 10]),
    .lsu_st_rsp_valid_o   (lsu_st_rsp_valid_o[3]),
    .lsu_st_rsp_ready_i   (lsu_st_rsp_ready_i[3]),
    .lsu_st_rsp_data_o    (lsu_st_rsp_data_o[192 +: 64]),
    .ring_in_valid_i      (ring_valid[3]),
    .ring_in_last_i       (ring_last[3]),
    .ring_in_seg_i        (ring_seg[24 +: 8]),
    .ring_in_data_i       (ring_data[1536 +: 512]),
    .ring_out_valid_o     (ring_valid[4]),
    .ring_out_last_o      (ring_last[4]),
    .ring_out_seg_o       (ring_seg[32 +: 8]),
    .ring_out_data_o      (ring_data[2048 +: 512]),
    .xbar_src_valid_o     (xbar_src_valid[3]),
    .xbar_src_ready_i     (xbar_src_ready[3]),
    .xbar_src_data_o      (xbar_src_data[192 +: 64]),
    .xbar_dst_valid_i     (xbar_dst_valid[3]),
    .xbar_dst_ready_o     (xbar_dst_ready[3]),
    .xbar_dst_we_i        (xbar_dst_we[3]),
    .xbar_dst_addr_i      (xbar_dst_addr[30 +: 10]),
    .xbar_dst_data_i      (xbar_dst_data[192 +: 64]),
    .cmd_valid_i          (cmd_valid),
    .cmd_op_i             (cmd_op),
    .cmd_src_reg_i        (cmd_src_reg),
    .cmd_dst_reg_i        (cmd_dst_reg),
    .cmd_row_i            (cmd_row),
    .cmd_zero_i           (cmd_zero),
    .cmd_slot_i           (cmd_slot),
    .cmd_lane_en_i        (cmd_lane_en),
    .cmd_use_index_i      (cmd_use_index),
    .cmd_index_i          (cmd_index),
    .cmd_lmul_i           (cmd_lmul),
    .cmd_last_i           (cmd_last),
    .sts_cmd_pop_o        (sts_cmd_pop[3]),
    .sts_xbar_done_o      (sts_xbar_done[3]),
    .sts_gload_done_o     (sts_gload_done[3]),
    .sts_round_done_o     (sts_round_done[3]),
    .sts_bank_stall_o     (sts_bank_stall[3])
  );

  vperm_tile u_tile4 (
    .clk_i                (clk_i),
    .rst_ni               (tile_rst_n),
    .tile_id_i            (3'd4),
    .scan_en_i            (scan_en_i),
    .test_mode_i          (test_mode_i),
    .scan_in_i            (scan_in_i[28 +: 7]),
    .scan_out_o           (scan_out_o[28 +: 7]),
    .ex_rd0_req_valid_i   (ex_rd0_req_valid_i[4]),
    .ex_rd0_req_ready_o   (ex_rd0_req_ready_o[4]),
    .ex_rd0_req_addr_i    (ex_rd0_req_addr_i[40 +: 10]),
    .ex_rd0_rsp_valid_o   (ex_rd0_rsp_valid_o[4]),
    .ex_rd0_rsp_ready_i   (ex_rd0_rsp_ready_i[4]),
    .ex_rd0_rsp_data_o    (ex_rd0_rsp_data_o[256 +: 64]),
    .ex_rd1_req_valid_i   (ex_rd1_req_valid_i[4]),
    .ex_rd1_req_ready_o   (ex_rd1_req_ready_o[4]),
    .ex_rd1_req_addr_i    (ex_rd1_req_addr_i[40 +: 10]),
    .ex_rd1_rsp_valid_o   (ex_rd1_rsp_valid_o[4]),
    .ex_rd1_rsp_ready_i   (ex_rd1_rsp_ready_i[4]),
    .ex_rd1_rsp_data_o    (ex_rd1_rsp_data_o[256 +: 64]),
    .ex_wr_valid_i        (ex_wr_valid_i[4]),
    .ex_wr_ready_o        (ex_wr_ready_o[4]),
    .ex_wr_addr_i         (ex_wr_addr_i[40 +: 10]),
    .ex_wr_data_i         (ex_wr_data_i[256 +: 64]),
    .lsu_ld_valid_i       (lsu_ld_valid_i[4]),
    .lsu_ld_ready_o       (lsu_ld_ready_o[4]),
    .lsu_ld_addr_i        (lsu_ld_addr_i[40 +: 10]),
    .lsu_ld_data_i        (lsu_ld_data_i[256 +: 64]),
    .lsu_st_req_valid_i   (lsu_st_req_valid_i[4]),
    .lsu_st_req_ready_o   (lsu_st_req_ready_o[4]),
    .lsu_st_req_addr_i    (lsu_st_req_addr_i[40 +: 10]),
    .lsu_st_rsp_valid_o   (lsu_st_rsp_valid_o[4]),
    .lsu_st_rsp_ready_i   (lsu_st_rsp_ready_i[4]),
    .lsu_st_rsp_data_o    (lsu_st_rsp_data_o[256 +: 64]),
    .ring_in_valid_i      (ring_valid[4]),
    .ring_in_last_i       (ring_last[4]),
    .ring_in_seg_i        (ring_seg[32 +: 8]),
    .ring_in_data_i       (ring_data[2048 +: 512]),
    .ring_out_valid_o     (ring_valid[5]),
    .ring_out_last_o      (ring_last[5]),
    .ring_out_seg_o       (ring_seg[40 +: 8]),
    .ring_out_data_o      (ring_data[2560 +: 512]),
    .xbar_src_valid_o     (xbar_src_valid[4]),
    .xbar_src_ready_i     (xbar_src_ready[4]),
    .xbar_src_data_o      (xbar_src_data[256 +: 64]),
    .xbar_dst_valid_i     (xbar_dst_valid[4]),
    .xbar_dst_ready_o     (xbar_dst_ready[4]),
    .xbar_dst_we_i        (xbar_dst_we[4]),
    .xbar_dst_addr_i      (xbar_dst_addr[40 +: 10]),
    .xbar_dst_data_i      (xbar_dst_data[256 +: 64]),
    .cmd_valid_i          (cmd_valid),
    .cmd_op_i             (cmd_op),
    .cmd_src_reg_i        (cmd_src_reg),
    .cmd_dst_reg_i        (cmd_dst_reg),
    .cmd_row_i            (cmd_row),
    .cmd_zero_i           (cmd_zero),
    .cmd_slot_i           (cmd_slot),
    .cmd_lane_en_i        (cmd_lane_en),
    .cmd_use_index_i      (cmd_use_index),
    .cmd_index_i          (cmd_index),
    .cmd_lmul_i           (cmd_lmul),
    .cmd_last_i           (cmd_last),
    .sts_cmd_pop_o        (sts_cmd_pop[4]),
    .sts_xbar_done_o      (sts_xbar_done[4]),
    .sts_gload_done_o     (sts_gload_done[4]),
    .sts_round_done_o     (sts_round_done[4]),
    .sts_bank_stall_o     (sts_bank_stall[4])
  );

  vperm_tile u_tile5 (
    .clk_i                (clk_i),
    .rst_ni               (tile_rst_n),
    .tile_id_i            (3'd5),
    .scan_en_i            (scan_en_i),
    .test_mode_i          (test_mode_i),
    .scan_in_i            (scan_in_i[35 +: 7]),
    .scan_out_o           (scan_out_o[35 +: 7]),
    .ex_rd0_req_valid_i   (ex_rd0_req_valid_i[5]),
    .ex_rd0_req_ready_o   (ex_rd0_req_ready_o[5]),
    .ex_rd0_req_addr_i    (ex_rd0_req_addr_i[50 +: 10]),
    .ex_rd0_rsp_valid_o   (ex_rd0_rsp_valid_o[5]),
    .ex_rd0_rsp_ready_i   (ex_rd0_rsp_ready_i[5]),
    .ex_rd0_rsp_data_o    (ex_rd0_rsp_data_o[320 +: 64]),
    .ex_rd1_req_valid_i   (ex_rd1_req_valid_i[5]),
    .ex_rd1_req_ready_o   (ex_rd1_req_ready_o[5]),
    .ex_rd1_req_addr_i    (ex_rd1_req_addr_i[50 +: 10]),
    .ex_rd1_rsp_valid_o   (ex_rd1_rsp_valid_o[5]),
    .ex_rd1_rsp_ready_i   (ex_rd1_rsp_ready_i[5]),
    .ex_rd1_rsp_data_o    (ex_rd1_rsp_data_o[320 +: 64]),
    .ex_wr_valid_i        (ex_wr_valid_i[5]),
    .ex_wr_ready_o        (ex_wr_ready_o[5]),
    .ex_wr_addr_i         (ex_wr_addr_i[50 +: 10]),
    .ex_wr_data_i         (ex_wr_data_i[320 +: 64]),
    .lsu_ld_valid_i       (lsu_ld_valid_i[5]),
    .lsu_ld_ready_o       (lsu_ld_ready_o[5]),
    .lsu_ld_addr_i        (lsu_ld_addr_i[50 +: 10]),
    .lsu_ld_data_i        (lsu_ld_data_i[320 +: 64]),
    .lsu_st_req_valid_i   (lsu_st_req_valid_i[5]),
    .lsu_st_req_ready_o   (lsu_st_req_ready_o[5]),
    .lsu_st_req_addr_i    (lsu_st_req_addr_i[50 +: 10]),
    .lsu_st_rsp_valid_o   (lsu_st_rsp_valid_o[5]),
    .lsu_st_rsp_ready_i   (lsu_st_rsp_ready_i[5]),
    .lsu_st_rsp_data_o    (lsu_st_rsp_data_o[320 +: 64]),
    .ring_in_valid_i      (ring_valid[5]),
    .ring_in_last_i       (ring_last[5]),
    .ring_in_seg_i        (ring_seg[40 +: 8]),
    .ring_in_data_i       (ring_data[2560 +: 512]),
    .ring_out_valid_o     (ring_valid[6]),
    .ring_out_last_o      (ring_last[6]),
    .ring_out_seg_o       (ring_seg[48 +: 8]),
    .ring_out_data_o      (ring_data[3072 +: 512]),
    .xbar_src_valid_o     (xbar_src_valid[5]),
    .xbar_src_ready_i     (xbar_src_ready[5]),
    .xbar_src_data_o      (xbar_src_data[320 +: 64]),
    .xbar_dst_valid_i     (xbar_dst_valid[5]),
    .xbar_dst_ready_o     (xbar_dst_ready[5]),
    .xbar_dst_we_i        (xbar_dst_we[5]),
    .xbar_dst_addr_i      (xbar_dst_addr[50 +: 10]),
    .xbar_dst_data_i      (xbar_dst_data[320 +: 64]),
    .cmd_valid_i          (cmd_valid),
    .cmd_op_i             (cmd_op),
    .cmd_src_reg_i        (cmd_src_reg),
    .cmd_dst_reg_i        (cmd_dst_reg),
    .cmd_row_i            (cmd_row),
    .cmd_zero_i           (cmd_zero),
    .cmd_slot_i           (cmd_slot),
    .cmd_lane_en_i        (cmd_lane_en),
    .cmd_use_index_i      (cmd_use_index),
    .cmd_index_i          (cmd_index),
    .cmd_lmul_i           (cmd_lmul),
    .cmd_last_i           (cmd_last),
    .sts_cmd_pop_o        (sts_cmd_pop[5]),
    .sts_xbar_done_o      (sts_xbar_done[5]),
    .sts_gload_done_o     (sts_gload_done[5]),
    .sts_round_done_o     (sts_round_done[5]),
    .sts_bank_stall_o     (sts_bank_stall[5])
  );

  vperm_tile u_tile6 (
    .clk_i                (clk_i),
    .rst_ni               (tile_rst_n),
    .tile_id_i            (3'd6),
    .scan_en_i            (scan_en_i),
    .test_mode_i          (test_mode_i),
    .scan_in_i            (scan_in_i[42 +: 7]),
    .scan_out_o           (scan_out_o[42 +: 7]),
    .ex_rd0_req_valid_i   (ex_rd0_req_valid_i[6]),
    .ex_rd0_req_ready_o   (ex_rd0_req_ready_o[6]),
    .ex_rd0_req_addr_i    (ex_rd0_req_addr_i[60 +: 10]),
    .ex_rd0_rsp_valid_o   (ex_rd0_rsp_valid_o[6]),
    .ex_rd0_rsp_ready_i   (ex_rd0_rsp_ready_i[6]),
    .ex_rd0_rsp_data_o    (ex_rd0_rsp_data_o[384 +: 64]),
    .ex_rd1_req_valid_i   (ex_rd1_req_valid_i[6]),
    .ex_rd1_req_ready_o   (ex_rd1_req_ready_o[6]),
    .ex_rd1_req_addr_i    (ex_rd1_req_addr_i[60 +: 10]),
    .ex_rd1_rsp_valid_o   (ex_rd1_rsp_valid_o[6]),
    .ex_rd1_rsp_ready_i   (ex_rd1_rsp_ready_i[6]),
    .ex_rd1_rsp_data_o    (ex_rd1_rsp_data_o[384 +: 64]),
    .ex_wr_valid_i        (ex_wr_valid_i[6]),
    .ex_wr_ready_o        (ex_wr_ready_o[6]),
    .ex_wr_addr_i         (ex_wr_addr_i[60 +: 10]),
    .ex_wr_data_i         (ex_wr_data_i[384 +: 64]),
    .lsu_ld_valid_i       (lsu_ld_valid_i[6]),
    .lsu_ld_ready_o       (lsu_ld_ready_o[6]),
    .lsu_ld_addr_i        (lsu_ld_addr_i[60 +: 10]),
    .lsu_ld_data_i        (lsu_ld_data_i[384 +: 64]),
    .lsu_st_req_valid_i   (lsu_st_req_valid_i[6]),
    .lsu_st_req_ready_o   (lsu_st_req_ready_o[6]),
    .lsu_st_req_addr_i    (lsu_st_req_addr_i[60 +: 10]),
    .lsu_st_rsp_valid_o   (lsu_st_rsp_valid_o[6]),
    .lsu_st_rsp_ready_i   (lsu_st_rsp_ready_i[6]),
    .lsu_st_rsp_data_o    (lsu_st_rsp_data_o[384 +: 64]),
    .ring_in_valid_i      (ring_valid[6]),
    .ring_in_last_i       (ring_last[6]),
    .ring_in_seg_i        (ring_seg[48 +: 8]),
    .ring_in_data_i       (ring_data[3072 +: 512]),
    .ring_out_valid_o     (ring_valid[7]),
    .ring_out_last_o      (ring_last[7]),
    .ring_out_seg_o       (ring_seg[56 +: 8]),
    .ring_out_data_o      (ring_data[3584 +: 512]),
    .xbar_src_valid_o     (xbar_src_valid[6]),
    .xbar_src_ready_i     (xbar_src_ready[6]),
    .xbar_src_data_o      (xbar_src_data[384 +: 64]),
    .xbar_dst_valid_i     (xbar_dst_valid[6]),
    .xbar_dst_ready_o     (xbar_dst_ready[6]),
    .xbar_dst_we_i        (xbar_dst_we[6]),
    .xbar_dst_addr_i      (xbar_dst_addr[60 +: 10]),
    .xbar_dst_data_i      (xbar_dst_data[384 +: 64]),
    .cmd_valid_i          (cmd_valid),
    .cmd_op_i             (cmd_op),
    .cmd_src_reg_i        (cmd_src_reg),
    .cmd_dst_reg_i        (cmd_dst_reg),
    .cmd_row_i            (cmd_row),
    .cmd_zero_i           (cmd_zero),
    .cmd_slot_i           (cmd_slot),
    .cmd_lane_en_i        (cmd_lane_en),
    .cmd_use_index_i      (cmd_use_index),
    .cmd_index_i          (cmd_index),
    .cmd_lmul_i           (cmd_lmul),
    .cmd_last_i           (cmd_last),
    .sts_cmd_pop_o        (sts_cmd_pop[6]),
    .sts_xbar_done_o      (sts_xbar_done[6]),
    .sts_gload_done_o     (sts_gload_done[6]),
    .sts_round_done_o     (sts_round_done[6]),
    .sts_bank_stall_o     (sts_bank_stall[6])
  );

  vperm_tile u_tile7 (
    .clk_i                (clk_i),
    .rst_ni               (tile_rst_n),
    .tile_id_i            (3'd7),
    .scan_en_i            (scan_en_i),
    .test_mode_i          (test_mode_i),
    .scan_in_i            (scan_in_i[49 +: 7]),
    .scan_out_o           (scan_out_o[49 +: 7]),
    .ex_rd0_req_valid_i   (ex_rd0_req_valid_i[7]),
    .ex_rd0_req_ready_o   (ex_rd0_req_ready_o[7]),
    .ex_rd0_req_addr_i    (ex_rd0_req_addr_i[70 +: 10]),
    .ex_rd0_rsp_valid_o   (ex_rd0_rsp_valid_o[7]),
    .ex_rd0_rsp_ready_i   (ex_rd0_rsp_ready_i[7]),
    .ex_rd0_rsp_data_o    (ex_rd0_rsp_data_o[448 +: 64]),
    .ex_rd1_req_valid_i   (ex_rd1_req_valid_i[7]),
    .ex_rd1_req_ready_o   (ex_rd1_req_ready_o[7]),
    .ex_rd1_req_addr_i    (ex_rd1_req_addr_i[70 +: 10]),
    .ex_rd1_rsp_valid_o   (ex_rd1_rsp_valid_o[7]),
    .ex_rd1_rsp_ready_i   (ex_rd1_rsp_ready_i[7]),
    .ex_rd1_rsp_data_o    (ex_rd1_rsp_data_o[448 +: 64]),
    .ex_wr_valid_i        (ex_wr_valid_i[7]),
    .ex_wr_ready_o        (ex_wr_ready_o[7]),
    .ex_wr_addr_i         (ex_wr_addr_i[70 +: 10]),
    .ex_wr_data_i         (ex_wr_data_i[448 +: 64]),
    .lsu_ld_valid_i       (lsu_ld_valid_i[7]),
    .lsu_ld_ready_o       (lsu_ld_ready_o[7]),
    .lsu_ld_addr_i        (lsu_ld_addr_i[70 +: 10]),
    .lsu_ld_data_i        (lsu_ld_data_i[448 +: 64]),
    .lsu_st_req_valid_i   (lsu_st_req_valid_i[7]),
    .lsu_st_req_ready_o   (lsu_st_req_ready_o[7]),
    .lsu_st_req_addr_i    (lsu_st_req_addr_i[70 +: 10]),
    .lsu_st_rsp_valid_o   (lsu_st_rsp_valid_o[7]),
    .lsu_st_rsp_ready_i   (lsu_st_rsp_ready_i[7]),
    .lsu_st_rsp_data_o    (lsu_st_rsp_data_o[448 +: 64]),
    .ring_in_valid_i      (ring_valid[7]),
    .ring_in_last_i       (ring_last[7]),
    .ring_in_seg_i        (ring_seg[56 +: 8]),
    .ring_in_data_i       (ring_data[3584 +: 512]),
    .ring_out_valid_o     (ring_valid[8]),
    .ring_out_last_o      (ring_last[8]),
    .ring_out_seg_o       (unused_ring_seg),
    .ring_out_data_o      (unused_ring_data),
    .xbar_src_valid_o     (xbar_src_valid[7]),
    .xbar_src_ready_i     (xbar_src_ready[7]),
    .xbar_src_data_o      (xbar_src_data[448 +: 64]),
    .xbar_dst_valid_i     (xbar_dst_valid[7]),
    .xbar_dst_ready_o     (xbar_dst_ready[7]),
    .xbar_dst_we_i        (xbar_dst_we[7]),
    .xbar_dst_addr_i      (xbar_dst_addr[70 +: 10]),
    .xbar_dst_data_i      (xbar_dst_data[448 +: 64]),
    .cmd_valid_i          (cmd_valid),
    .cmd_op_i             (cmd_op),
    .cmd_src_reg_i        (cmd_src_reg),
    .cmd_dst_reg_i        (cmd_dst_reg),
    .cmd_row_i            (cmd_row),
    .cmd_zero_i           (cmd_zero),
    .cmd_slot_i           (cmd_slot),
    .cmd_lane_en_i        (cmd_lane_en),
    .cmd_use_index_i      (cmd_use_index),
    .cmd_index_i          (cmd_index),
    .cmd_lmul_i           (cmd_lmul),
    .cmd_last_i           (cmd_last),
    .sts_cmd_pop_o        (sts_cmd_pop[7]),
    .sts_xbar_done_o      (sts_xbar_done[7]),
    .sts_gload_done_o     (sts_gload_done[7]),
    .sts_round_done_o     (sts_round_done[7]),
    .sts_bank_stall_o     (sts_bank_stall[7])
  );

endmodule
