// Per-pass scoreboard of the four in-flight instructions, with their watermarks and completion.
module vperm_scoreboard (
  input             clk_i,
  input             rst_ni,

  // DECODED INSTRUCTION
  input             dec_valid_i,
  input      [1:0]  dec_id_i,
  input      [2:0]  dec_op_i,
  input      [4:0]  dec_vd_i,
  input      [4:0]  dec_vs2_i,
  input      [4:0]  dec_vs1_i,
  input      [1:0]  dec_lmul_i,
  input             dec_masked_i,
  input      [2:0]  dec_mask_rows_i,
  input      [8:0]  dec_data_passes_i,
  input      [8:0]  dec_first_pass_i,
  input      [8:0]  dec_xbar_passes_i,
  input      [9:0]  dec_written_adjust_i,
  input             dec_whole_i,
  input             dec_has_work_i,
  input             refused_i,
  input      [1:0]  refused_id_i,
  input      [1:0]  refused_lmul_i,

  // PASS ENGINE
  input             start_i,
  input             finish_i,
  input      [1:0]  active_id_i,
  input             gather_finish_i,   // may come in the same cycle as finish_i
  input      [1:0]  gather_id_i,
  input             chk_src_en_i,
  input      [1:0]  chk_src_sel_i,
  input      [7:0]  chk_src_rel_i,
  input      [9:0]  chk_src_min_i,
  input      [9:0]  chk_src_max_i,
  input             chk_dst_en_i,
  input      [7:0]  chk_dst_rel_i,
  input      [9:0]  chk_dst_min_i,
  input      [9:0]  chk_dst_max_i,
  output            chk_ok_o,

  // SEQUENCER COUNTS
  input      [35:0] vs2_written_i,
  input      [35:0] vs1_written_i,
  input      [35:0] vd_consumed_i,

  // CROSSBAR EVENTS
  input             pop_i,
  input      [1:0]  pop_id_i,
  input      [1:0]  pop_kind_i,
  input             pop_scalar_i,
  input             retire_i,
  input      [1:0]  retire_id_i,

  // TO THE SEQUENCER OUTPUT REGISTERS
  output reg [35:0] vd_written_o,
  output     [3:0]  done_o,
  output     [3:0]  error_o,

  // TO THE REGISTER BLOCK
  output            busy_o,
  output     [2:0]  inflight_o,
  output            done_slide_o,
  output            done_gather_o,
  output            done_compress_o,
  output            done_reverse_o
);

  localparam [2:0] OP_GATHER_VV = 3'd4;
  localparam [2:0] OP_GATHER_VX = 3'd5;
  localparam [2:0] OP_COMPRESS  = 3'd6;
  localparam [2:0] OP_REVERSE   = 3'd7;

  localparam [1:0] KIND_XBAR = 2'd0;
  localparam [1:0] KIND_MASK = 2'd2;

  integer e;
  integer j;

  // ENTRIES
  // Regions are absolute pass ranges {register, row}, with the upper bound exclusive.
  reg        valid_q [0:3];
  reg        started_q [0:3];
  reg        sent_q [0:3];
  reg        refused_q [0:3];        // a refused instruction waiting for its destination count
  reg        writer_q [0:3];         // the instruction writes its destination
  reg [3:0]  ahead_q [0:3];          // entries that hold older instructions
  reg [2:0]  op_q [0:3];
  reg        whole_q [0:3];
  reg [8:0]  group_q [0:3];          // passes of the group
  reg [8:0]  group_last_q [0:3];     // the group's last pass
  reg [9:0]  dst_lo_q [0:3];
  reg [10:0] dst_hi_q [0:3];
  reg [9:0]  fill_q [0:3];           // signed, retired crossbar passes plus the adjustment
  reg [9:0]  fill_end_q [0:3];
  reg [8:0]  written_q [0:3];
  reg        step_q [0:3];           // the next retirement raises the written count
  reg [10:0] written_end_q [0:3];
  reg [9:0]  s2_lo_q [0:3];
  reg [10:0] s2_hi_q [0:3];
  reg [9:0]  s2_next_q [0:3];        // next source pass to come back, within the group
  reg [8:0]  s2_left_q [0:3];        // data passes still to come back
  reg [10:0] s2_done_q [0:3];        // source passes below this are consumed
  reg        s2_end_q [0:3];         // no data pass left, or the next one is past the group
  reg        s2_past_q [0:3];        // the next source pass is past the group
  reg [9:0]  s1_lo_q [0:3];
  reg [10:0] s1_hi_q [0:3];
  reg [9:0]  mask_lo_q [0:3];
  reg [10:0] mask_hi_q [0:3];
  reg [2:0]  mask_left_q [0:3];

  // DESTINATION COUNT COVER
  // An instruction completes only when the sampled destination count covers its whole group,
  // so that no earlier outside writer is still at work on it. Groups are 32 << LMUL passes, so
  // the test is an OR of the count's upper bits.
  reg  [8:0] consumed [0:3];
  reg  [3:0] covered;

  always @(*) begin
    for (e = 0; e < 4; e = e + 1) begin
      consumed[e] = vd_consumed_i[9*e +: 9];
      covered[e] = |(consumed[e] & ~group_last_q[e]);
    end
  end

  // OLDER WRITERS
  // An instruction reports a destination pass, and completes, only once every older writer of the
  // block has finished that pass too. Passes that it leaves alone (below a vslideup offset, the
  // tail, or all of them) may still be written by an older gather or slide. The bound is
  // registered and starts at zero when an entry is loaded.
  reg  [8:0]  bound_q [0:3];         // leading passes that every older writer has finished
  reg         clear_q [0:3];         // no older writer has passes of the group left
  reg  [8:0]  older_bound [0:3];
  reg  [3:0]  older_busy;
  reg         overlap;
  reg  [10:0] reach;
  reg  [8:0]  reach_pass;

  always @(*) begin
    for (e = 0; e < 4; e = e + 1) begin
      older_bound[e] = group_q[e];
      older_busy[e] = 1'b0;
      for (j = 0; j < 4; j = j + 1) begin
        if (j != e) begin
          overlap = ahead_q[e][j] & valid_q[j] & writer_q[j] &
                    (written_end_q[j] != dst_hi_q[j]) &
                    (written_end_q[j] < dst_hi_q[e]) &
                    (dst_hi_q[j] > {1'b0, dst_lo_q[e]});
          reach = written_end_q[j] - {1'b0, dst_lo_q[e]};
          reach_pass = (written_end_q[j] > {1'b0, dst_lo_q[e]}) ? reach[8:0] : 9'd0;
          if (overlap & (reach_pass < older_bound[e])) begin
            older_bound[e] = reach_pass;
          end
          older_busy[e] = older_busy[e] | overlap;
        end
      end
    end
  end

  // Writers still busy on the decoded group, for an instruction that has nothing to write.
  wire [8:0]  dec_group = 9'd32 << dec_lmul_i;
  wire [9:0]  dec_dst_lo = {dec_vd_i, 5'd0};
  wire [10:0] dec_dst_hi = {1'b0, dec_dst_lo} + {2'd0, dec_group};
  reg  [3:0]  dec_behind;

  always @(*) begin
    for (e = 0; e < 4; e = e + 1) begin
      dec_behind[e] = valid_q[e] & writer_q[e] &
                      (written_end_q[e] != dst_hi_q[e]) &
                      (written_end_q[e] < dec_dst_hi) &
                      (dst_hi_q[e] > {1'b0, dec_dst_lo});
    end
  end

  wire [8:0] dec_consumed = vd_consumed_i[9*dec_id_i +: 9];
  wire [8:0] refused_consumed = vd_consumed_i[9*refused_id_i +: 9];
  wire       dec_covered = |(dec_consumed & (9'h1e0 << dec_lmul_i));
  wire       refused_covered = |(refused_consumed & (9'h1e0 << refused_lmul_i));

  // COMPLETION
  reg  [3:0] complete;
  reg  [3:0] done_pick;
  reg  [3:0] refused_entry;

  always @(*) begin
    for (e = 0; e < 4; e = e + 1) begin
      complete[e] = valid_q[e] & sent_q[e] & (fill_q[e] == fill_end_q[e]) & covered[e] &
                    (clear_q[e] | refused_q[e]);
      refused_entry[e] = refused_q[e];
    end
  end

  // One completion a cycle, so that every class pulse reaches the counters.
  always @(*) begin
    done_pick = 4'd0;
    if (complete[0]) begin
      done_pick = 4'b0001;
    end else if (complete[1]) begin
      done_pick = 4'b0010;
    end else if (complete[2]) begin
      done_pick = 4'b0100;
    end else if (complete[3]) begin
      done_pick = 4'b1000;
    end
  end

  // A refused instruction, and one with nothing to do, completes straight from decode when its
  // destination count already covers the group. Otherwise, or when another completion takes
  // this cycle, it waits in its entry like any other. One with nothing to do also waits there
  // while an older writer is still busy on its group.
  wire       refused_now = refused_i & refused_covered;
  wire       refused_wait = refused_i & ~refused_covered;
  wire [3:0] refused_pick = refused_now ? (4'd1 << refused_id_i) : 4'd0;
  wire       quick = dec_valid_i & ~dec_has_work_i & dec_covered & ~(|dec_behind) & ~(|complete);
  wire [3:0] quick_pick = quick ? (4'd1 << dec_id_i) : 4'd0;
  wire [8:0] refused_group = 9'd32 << refused_lmul_i;

  assign done_o = done_pick | quick_pick | refused_pick;
  assign error_o = refused_pick | (done_pick & refused_entry);

  // WATERMARK OUTPUTS
  // The written count is reported no further than the sampled destination count. The compare
  // is registered: a count that was below the destination count one cycle ago is at most equal
  // to it now, because it rises by one a cycle at most and the destination count never falls.
  // Otherwise the destination count of one cycle ago is reported, which the written count has
  // already reached. Both start at zero when an entry is loaded.
  reg        below_q [0:3];
  reg  [8:0] cap_q [0:3];
  reg  [8:0] reported [0:3];

  always @(*) begin
    for (e = 0; e < 4; e = e + 1) begin
      reported[e] = below_q[e] ? written_q[e] : cap_q[e];
      if (done_pick[e]) begin
        vd_written_o[9*e +: 9] = group_q[e];
      end else if (quick_pick[e]) begin
        vd_written_o[9*e +: 9] = dec_group;
      end else if (refused_pick[e]) begin
        vd_written_o[9*e +: 9] = refused_group;
      end else if (valid_q[e]) begin
        vd_written_o[9*e +: 9] = reported[e];
      end else begin
        vd_written_o[9*e +: 9] = 9'd0;
      end
    end
  end

  // ENTRY UPDATE
  wire [9:0]  dec_s2_lo = {dec_vs2_i, 5'd0};
  wire [9:0]  dec_s1_lo = {dec_vs1_i, 5'd0};
  wire        dec_compress = (dec_op_i == OP_COMPRESS);
  wire        dec_gather_vv = (dec_op_i == OP_GATHER_VV);
  wire [9:0]  dec_mask_lo = dec_compress ? dec_s1_lo : 10'd0;
  wire [9:0]  dec_first_clamped = (dec_first_pass_i > dec_group) ? {1'b0, dec_group} : {1'b0, dec_first_pass_i};

  // Passes below a vslideup offset are never written, so they count from the start.
  wire [8:0]  dec_written_start = (dec_whole_i | dec_written_adjust_i[9]) ? 9'd0 :
                                  ((dec_written_adjust_i[8:0] > dec_group) ? dec_group : dec_written_adjust_i[8:0]);

  // The written count is the retired count clamped to the group. A flag kept beside the retired
  // count says whether the next retirement raises it, so the count only ever adds one.
  reg  [9:0]  fill_step [0:3];
  reg         step_after [0:3];

  always @(*) begin
    for (e = 0; e < 4; e = e + 1) begin
      fill_step[e] = fill_q[e] + 10'd1;
      step_after[e] = (fill_q[e] == 10'h3ff) | (~fill_q[e][9] & (fill_q[e][8:0] < group_last_q[e]));
    end
  end

  always @(posedge clk_i) begin
    for (e = 0; e < 4; e = e + 1) begin
      if (~rst_ni) begin
        valid_q[e] <= 1'b0;
        started_q[e] <= 1'b0;
        sent_q[e] <= 1'b0;
        refused_q[e] <= 1'b0;
      end else if (dec_valid_i & (dec_id_i == e[1:0])) begin
        valid_q[e] <= ~quick;
        started_q[e] <= start_i & (active_id_i == e[1:0]);
        sent_q[e] <= ~dec_has_work_i;
        refused_q[e] <= 1'b0;
      end else if (refused_wait & (refused_id_i == e[1:0])) begin
        valid_q[e] <= 1'b1;
        started_q[e] <= 1'b0;
        sent_q[e] <= 1'b1;
        refused_q[e] <= 1'b1;
      end else begin
        if (done_pick[e]) begin
          valid_q[e] <= 1'b0;
        end
        if (start_i & (active_id_i == e[1:0])) begin
          started_q[e] <= 1'b1;
        end
        if ((finish_i & (active_id_i == e[1:0])) | (gather_finish_i & (gather_id_i == e[1:0]))) begin
          sent_q[e] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk_i) begin
    for (e = 0; e < 4; e = e + 1) begin
      if (dec_valid_i & (dec_id_i == e[1:0])) begin
        op_q[e] <= dec_op_i;
        writer_q[e] <= dec_has_work_i;
        whole_q[e] <= dec_whole_i;
        group_q[e] <= dec_group;
        group_last_q[e] <= dec_group - 9'd1;
        dst_lo_q[e] <= dec_dst_lo;
        dst_hi_q[e] <= {1'b0, dec_dst_lo} + {2'd0, dec_group};
        fill_q[e] <= dec_written_adjust_i;
        fill_end_q[e] <= dec_written_adjust_i + {1'b0, dec_xbar_passes_i};
        written_q[e] <= dec_written_start;
        step_q[e] <= ~dec_written_adjust_i[9] & (dec_written_adjust_i[8:0] < dec_group);
        written_end_q[e] <= {1'b0, dec_dst_lo};
        s2_lo_q[e] <= dec_s2_lo;
        s2_hi_q[e] <= {1'b0, dec_s2_lo} + {2'd0, dec_group};
        s2_next_q[e] <= dec_first_clamped;
        s2_left_q[e] <= dec_data_passes_i;
        s2_done_q[e] <= {1'b0, dec_s2_lo};
        s2_end_q[e] <= (dec_data_passes_i == 9'd0) | (dec_first_clamped == {1'b0, dec_group});
        s2_past_q[e] <= (dec_first_clamped == {1'b0, dec_group});
        s1_lo_q[e] <= dec_s1_lo;
        s1_hi_q[e] <= dec_gather_vv ? ({1'b0, dec_s1_lo} + {2'd0, dec_group}) : 11'd0;
        mask_lo_q[e] <= dec_mask_lo;
        mask_hi_q[e] <= (dec_masked_i | dec_compress) ? ({1'b0, dec_mask_lo} + {8'd0, dec_mask_rows_i}) : 11'd0;
        mask_left_q[e] <= dec_mask_rows_i;
      end else begin
        // A refused instruction that waits loads only what completion and the reported count
        // read. It never starts, so its hazard ranges are not looked at, and it never retires.
        if (refused_wait & (refused_id_i == e[1:0])) begin
          writer_q[e] <= 1'b0;
          whole_q[e] <= 1'b1;
          group_q[e] <= refused_group;
          group_last_q[e] <= refused_group - 9'd1;
          fill_q[e] <= 10'd0;
          fill_end_q[e] <= 10'd0;
          written_q[e] <= 9'd0;
        end

        // Crossbar passes of this id written in every tile.
        if (retire_i & (retire_id_i == e[1:0])) begin
          fill_q[e] <= fill_step[e];
          step_q[e] <= step_after[e];
          if (~whole_q[e] & step_q[e]) begin
            written_q[e] <= written_q[e] + 9'd1;
          end
        end
        // Groups are aligned, so the pass count is ORed into the base except at the group's end.
        written_end_q[e] <= (written_q[e] == group_q[e]) ? dst_hi_q[e] : {1'b0, dst_lo_q[e] | {2'd0, written_q[e][7:0]}};

        // Source passes whose data has come back to the top.
        // The end flag follows the two counts, so the consumed bound below needs no compare.
        if (pop_i & (pop_id_i == e[1:0]) & (pop_kind_i == KIND_XBAR) & ~pop_scalar_i) begin
          s2_left_q[e] <= s2_left_q[e] - 9'd1;
          if (~s2_past_q[e]) begin
            s2_next_q[e] <= s2_next_q[e] + 10'd1;
          end
          s2_past_q[e] <= s2_past_q[e] | (s2_next_q[e] == {1'b0, group_last_q[e]});
          s2_end_q[e] <= (s2_left_q[e] == 9'd1) | s2_past_q[e] | (s2_next_q[e] == {1'b0, group_last_q[e]});
        end
        if (whole_q[e]) begin
          s2_done_q[e] <= {1'b0, s2_lo_q[e]};
        end else if (s2_end_q[e]) begin
          s2_done_q[e] <= s2_hi_q[e];
        end else begin
          s2_done_q[e] <= {1'b0, s2_lo_q[e] | {2'd0, s2_next_q[e][7:0]}};
        end
        if (pop_i & (pop_id_i == e[1:0]) & (pop_kind_i == KIND_MASK)) begin
          mask_left_q[e] <= mask_left_q[e] - 3'd1;
        end
      end
    end
  end

  // REPORTED COUNT REGISTERS
  // The older writers' bound never falls either, so it joins the destination count in the same
  // registered compare.
  always @(posedge clk_i) begin
    for (e = 0; e < 4; e = e + 1) begin
      if ((dec_valid_i & (dec_id_i == e[1:0])) | (refused_wait & (refused_id_i == e[1:0]))) begin
        below_q[e] <= 1'b0;
        cap_q[e] <= 9'd0;
        bound_q[e] <= 9'd0;
        clear_q[e] <= 1'b0;
      end else begin
        below_q[e] <= (written_q[e] < consumed[e]) & (written_q[e] < bound_q[e]);
        cap_q[e] <= (bound_q[e] < consumed[e]) ? bound_q[e] : consumed[e];
        bound_q[e] <= older_bound[e];
        clear_q[e] <= ~older_busy[e];
      end
    end
  end

  // AGE
  // Every entry in use when an instruction is decoded holds an older one. A decoded id is the
  // youngest, so it is taken out of every other entry's set.
  wire [3:0] valid_bits = {valid_q[3], valid_q[2], valid_q[1], valid_q[0]};
  wire [3:0] dec_bit = dec_valid_i ? (4'd1 << dec_id_i) : 4'd0;

  always @(posedge clk_i) begin
    for (e = 0; e < 4; e = e + 1) begin
      if (dec_bit[e]) begin
        ahead_q[e] <= valid_bits;
      end else begin
        ahead_q[e] <= ahead_q[e] & ~dec_bit;
      end
    end
  end

  // HAZARD CHECK
  // An older instruction is any other one that has started, because starts are in issue order.
  // The gather in the context started at the queue head, so it stays older than the head.
  reg [3:0]  older;
  reg [3:0]  raw_hazard;
  reg [3:0]  waw_hazard;
  reg [3:0]  war_hazard;
  reg [10:0] mask_done;

  wire [10:0] src_min = {1'b0, chk_src_min_i};
  wire [10:0] src_max = {1'b0, chk_src_max_i};
  wire [10:0] dst_min = {1'b0, chk_dst_min_i};
  wire [10:0] dst_max = {1'b0, chk_dst_max_i};

  always @(*) begin
    for (e = 0; e < 4; e = e + 1) begin
      older[e] = valid_q[e] & started_q[e] & (active_id_i != e[1:0]);
      mask_done = (mask_left_q[e] == 3'd0) ? mask_hi_q[e] : {1'b0, mask_lo_q[e]};

      // Read after write: the source range meets the part of an older destination not yet written.
      raw_hazard[e] = chk_src_en_i & (src_min < dst_hi_q[e]) & (src_max >= written_end_q[e]);

      // Write after write: the same against the destination range.
      waw_hazard[e] = chk_dst_en_i & (dst_min < dst_hi_q[e]) & (dst_max >= written_end_q[e]);

      // Write after read: the destination range meets a source part not yet consumed.
      war_hazard[e] = chk_dst_en_i &
                      (((dst_min < s2_hi_q[e]) & (dst_max >= s2_done_q[e])) |
                       ((dst_min < s1_hi_q[e]) & (dst_max >= {1'b0, s1_lo_q[e]})) |
                       ((dst_min < mask_hi_q[e]) & (dst_max >= mask_done)));
    end
  end

  wire own_hazard = |(older & (raw_hazard | waw_hazard | war_hazard));

  wire [8:0] seq_vs2 = vs2_written_i[9*active_id_i +: 9];
  wire [8:0] seq_vs1 = vs1_written_i[9*active_id_i +: 9];
  wire [8:0] seq_vd = vd_consumed_i[9*active_id_i +: 9];

  wire seq_source_ok = (chk_src_sel_i == 2'd0) ? (seq_vs2 > {1'b0, chk_src_rel_i}) :
                       ((chk_src_sel_i == 2'd1) ? (seq_vs1 > {1'b0, chk_src_rel_i}) : 1'b1);
  wire seq_dest_ok = (seq_vd > {1'b0, chk_dst_rel_i});
  wire seq_hazard = (chk_src_en_i & ~seq_source_ok) | (chk_dst_en_i & ~seq_dest_ok);

  assign chk_ok_o = ~own_hazard & ~seq_hazard;

  // EVENTS TO THE REGISTER BLOCK
  reg       busy_q;
  reg [2:0] inflight_q;
  reg       done_slide_q;
  reg       done_gather_q;
  reg       done_compress_q;
  reg       done_reverse_q;
  reg [2:0] done_op;

  always @(*) begin
    done_op = quick ? dec_op_i : 3'd0;
    for (e = 0; e < 4; e = e + 1) begin
      if (done_pick[e]) begin
        done_op = op_q[e];
      end
    end
  end

  wire [2:0] valid_count = {2'd0, valid_q[0]} + {2'd0, valid_q[1]} + {2'd0, valid_q[2]} + {2'd0, valid_q[3]};
  wire       any_done = (|(done_pick & ~refused_entry)) | quick;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      busy_q <= 1'b0;
      inflight_q <= 3'd0;
      done_slide_q <= 1'b0;
      done_gather_q <= 1'b0;
      done_compress_q <= 1'b0;
      done_reverse_q <= 1'b0;
    end else begin
      busy_q <= (valid_count != 3'd0);
      inflight_q <= valid_count;
      done_slide_q <= any_done & ~done_op[2];
      done_gather_q <= any_done & ((done_op == OP_GATHER_VV) | (done_op == OP_GATHER_VX));
      done_compress_q <= any_done & (done_op == OP_COMPRESS);
      done_reverse_q <= any_done & (done_op == OP_REVERSE);
    end
  end

  assign busy_o = busy_q;
  assign inflight_o = inflight_q;
  assign done_slide_o = done_slide_q;
  assign done_gather_o = done_gather_q;
  assign done_compress_o = done_compress_q;
  assign done_reverse_o = done_reverse_q;

endmodule
