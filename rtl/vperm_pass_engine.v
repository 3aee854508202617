// Turns the oldest instruction into PREAD and GLOAD commands, one a cycle, against tile credits.
module vperm_pass_engine #(
  parameter NUM_SLOTS = 16
) (
  input             clk_i,
  input             rst_ni,

  // DECODED INSTRUCTION
  input             dec_valid_i,       // decoded instruction with work to do
  input      [1:0]  dec_id_i,
  input      [2:0]  dec_op_i,
  input      [4:0]  dec_vd_i,
  input      [4:0]  dec_vs2_i,
  input      [4:0]  dec_vs1_i,
  input      [1:0]  dec_lmul_i,
  input      [11:0] dec_vl_i,
  input             dec_masked_i,
  input      [2:0]  dec_mask_rows_i,
  input      [8:0]  dec_data_passes_i,
  input      [8:0]  dec_first_pass_i,
  input      [12:0] dec_anchor_i,
  input      [7:0]  dec_dest_max_i,
  input             dec_scalar_first_i,
  input             dec_scalar_last_i,
  input      [11:0] dec_scalar_index_i,
  input             dec_whole_i,
  input             dec_uses_vs1_i,
  input      [8:0]  dec_gather_passes_i,
  input      [11:0] dec_gather_index_i,
  input      [7:0]  dec_gather_segment_i,

  // SCOREBOARD
  output            start_o,
  output            finish_o,
  output     [1:0]  active_id_o,
  output reg        chk_src_en_o,
  output reg [1:0]  chk_src_sel_o,     // 0 vs2 count, 1 vs1 count, 2 no outside producer
  output reg [7:0]  chk_src_rel_o,     // last source pass read, within its group
  output reg [9:0]  chk_src_min_o,     // absolute passes {register, row}
  output reg [9:0]  chk_src_max_o,
  output reg        chk_dst_en_o,
  output reg [7:0]  chk_dst_rel_o,
  output reg [9:0]  chk_dst_min_o,
  output reg [9:0]  chk_dst_max_o,
  input             chk_ok_i,

  // RETURNS
  input      [7:0]  cmd_pop_i,         // per tile, one command left its queue
  input             desc_pop_i,        // one PREAD pass left the crossbar input registers
  input             gload_done_i,
  input             round_done_i,
  input             ring_end_i,

  // COMMAND REGISTER
  output            cmd_valid_o,
  output reg        cmd_op_o,
  output reg [4:0]  cmd_src_reg_o,
  output reg [4:0]  cmd_dst_reg_o,
  output reg [4:0]  cmd_row_o,
  output reg        cmd_zero_o,
  output reg [4:0]  cmd_slot_o,
  output reg [7:0]  cmd_lane_en_o,
  output reg        cmd_use_index_o,
  output reg [11:0] cmd_index_o,
  output reg [1:0]  cmd_lmul_o,
  output reg        cmd_last_o,
  output reg        cmd_mask_apply_o,  // GLOAD only, AND the mask byte of cmd_mask_pass_o into the lane enables
  output reg [7:0]  cmd_mask_pass_o,
  output reg [1:0]  desc_kind_o,
  output reg [1:0]  desc_id_o,
  output reg [12:0] desc_anchor_o,
  output reg        desc_scalar_o,
  output reg        desc_first_o,
  output reg        desc_last_o
);

    localparam [2:0] OP_GATHER_VV  = 3'd4;
  localparam [2:0] OP_GATHER_VX  = 3'd5;
  localparam [2:0] OP_COMPRESS   = 3'd6;
  localparam [2:0] OP_REVERSE    = 3'd7;

  localparam [1:0] KIND_XBAR = 2'd0;
  localparam [1:0] KIND_RING = 2'd1;
  localparam [1:0] KIND_MASK = 2'd2;

  localparam [3:0] PH_IDLE    = 4'd0;
  localparam [3:0] PH_CHK_S2  = 4'd2;
  localparam [3:0] PH_CHK_S1  = 4'd3;
  localparam [3:0] PH_CHK_D   = 4'd4;
  localparam [3:0] PH_MASK    = 4'd5;
  localparam [3:0] PH_MWAIT   = 4'd6;
  localparam [3:0] PH_SCALAR1 = 4'd7;
  localparam [3:0] PH_DATA    = 4'd8;
  localparam [3:0] PH_SCALAR2 = 4'd9;
  localparam [3:0] PH_GLOAD   = 4'd10;
  localparam [3:0] PH_GWAIT   = 4'd11;
  localparam [3:0] PH_RING    = 4'd12;
  localparam [3:0] PH_RWAIT   = 4'd13;
  localparam [3:0] PH_FINISH  = 4'd14;

  localparam [4:0] SLOT_LAST = NUM_SLOTS - 1;

  // INSTRUCTION QUEUE
  // Instructions wait here in issue order; the head is the active one until its last command.
  localparam RECORD_WIDTH = 122;

  wire [RECORD_WIDTH-1:0] push_record = {
    dec_id_i, dec_op_i, dec_vd_i, dec_vs2_i, dec_vs1_i, dec_lmul_i, dec_vl_i,
    dec_masked_i, dec_mask_rows_i, dec_data_passes_i, dec_first_pass_i, dec_anchor_i,
    dec_dest_max_i, dec_scalar_first_i, dec_scalar_last_i, dec_scalar_index_i,
    dec_whole_i, dec_uses_vs1_i, dec_gather_passes_i, dec_gather_index_i, dec_gather_segment_i
  };

  wire                    queue_valid;
  wire [RECORD_WIDTH-1:0] queue_head;
  wire                    head_valid;
  wire [RECORD_WIDTH-1:0] head;
  wire                    queue_pop;
  wire                    unused_queue_full;  // at most four ids are in flight

  vperm_queue #(
    .WIDTH (RECORD_WIDTH),
    .DEPTH (4)
  ) u_queue (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .push_i       (dec_valid_i),
    .push_data_i  (push_record),
    .pop_i        (queue_pop),
    .head_valid_o (queue_valid),
    .head_data_o  (queue_head),
    .full_o       (unused_queue_full)
  );

  // An idle engine with an empty queue starts from the record being pushed, one cycle early.
  // From the next cycle on, the same record is the queue head.
  assign head_valid = queue_valid | dec_valid_i;
  assign head = queue_valid ? queue_head : push_record;

  wire [1:0]  id;
  wire [2:0]  op;
  wire [4:0]  vd;
  wire [4:0]  vs2;
  wire [4:0]  vs1;
  wire [1:0]  lmul;
  wire [11:0] vl;
  wire        masked;
  wire [2:0]  mask_rows;
  wire [8:0]  data_passes;
  wire [8:0]  first_pass;
  wire [12:0] anchor_start;
  wire [7:0]  dest_max_start;
  wire        scalar_first;
  wire        scalar_last;
  wire [11:0] scalar_index;
  wire        whole;
  wire        uses_vs1;
  wire [8:0]  gather_passes;
  wire [11:0] gather_index;
  wire [7:0]  gather_segment;

  assign {
    id, op, vd, vs2, vs1, lmul, vl,
    masked, mask_rows, data_passes, first_pass, anchor_start,
    dest_max_start, scalar_first, scalar_last, scalar_index,
    whole, uses_vs1, gather_passes, gather_index, gather_segment
  } = head;

  wire       is_gather = (op == OP_GATHER_VV) | (op == OP_GATHER_VX);
  wire       reverse = (op == OP_REVERSE);
  wire [8:0] group_passes = 9'd32 << lmul;
  wire [7:0] group_last = group_passes[7:0] - 8'd1;

  // STATE
  reg  [3:0]  phase_q;
  reg  [8:0]  count_q;        // steps left in the phase
  reg  [8:0]  source_q;       // source pass, mask row or ring segment
  reg  [12:0] anchor_q;
  reg  [7:0]  dest_max_q;
  reg         first_q;
  reg  [8:0]  gather_pass_q;
  reg  [4:0]  slot_q;
  reg         gload_seen_q;
  reg         round_seen_q;
  reg         ring_seen_q;

  // CREDITS
  reg  [3:0]  credit_q [0:7];
  reg  [7:0]  credit_left;
  reg  [4:0]  outstanding_q;  // PREAD passes sent and not yet taken by the crossbar

  integer t;
  always @(*) begin
    for (t = 0; t < 8; t = t + 1) begin
      credit_left[t] = (credit_q[t] != 4'd0);
    end
  end

  wire credit_ok = &credit_left;
  wire desc_ok = (outstanding_q != 5'd16);

  // PHASE ORDER
  wire [3:0] after_data = scalar_last ? PH_SCALAR2 : PH_FINISH;
  wire [3:0] after_scalar1 = (data_passes != 9'd0) ? PH_DATA : after_data;
  wire [3:0] after_mask = is_gather ? PH_MWAIT : (scalar_first ? PH_SCALAR1 : after_scalar1);
  wire [3:0] after_checks = (mask_rows != 3'd0) ? PH_MASK : after_mask;
  wire [3:0] after_start = whole ? PH_CHK_S2 : after_checks;

  wire is_command_phase = (phase_q == PH_MASK) | (phase_q == PH_SCALAR1) | (phase_q == PH_DATA) |
                          (phase_q == PH_SCALAR2) | (phase_q == PH_GLOAD) | (phase_q == PH_RING);
  wire is_check_phase = (phase_q == PH_CHK_S2) | (phase_q == PH_CHK_S1) | (phase_q == PH_CHK_D);
  wire is_gload = (phase_q == PH_GLOAD);

  wire fire_command = is_command_phase & chk_ok_i & credit_ok & (is_gload | desc_ok);
  wire fire_check = is_check_phase & chk_ok_i;
  wire fire = fire_command | fire_check;
  wire fire_pread = fire_command & ~is_gload;

  // Each wait acts on the status event itself, or on the flag kept when it came early.
  wire gload_now = gload_seen_q | gload_done_i;
  wire round_now = round_seen_q | round_done_i;
  wire ring_now = ring_seen_q | ring_end_i;

  wire count_last = (count_q == 9'd1);
  wire gload_last = (slot_q == SLOT_LAST) | (gather_pass_q == gather_passes - 9'd1);
  wire gather_end = (gather_pass_q == gather_passes);

  // PHASE SEQUENCE
  reg [3:0] phase_next;

  always @(*) begin
    phase_next = phase_q;
    case (phase_q)
      PH_IDLE: begin
        if (head_valid) begin
          phase_next = after_start;
        end
      end
      PH_CHK_S2: begin
        if (fire) begin
          phase_next = uses_vs1 ? PH_CHK_S1 : PH_CHK_D;
        end
      end
      PH_CHK_S1: begin
        if (fire) begin
          phase_next = PH_CHK_D;
        end
      end
      PH_CHK_D: begin
        if (fire) begin
          phase_next = after_checks;
        end
      end
      PH_MASK: begin
        if (fire & count_last) begin
          phase_next = after_mask;
        end
      end
      PH_MWAIT: begin
        if (outstanding_q == 5'd0) begin
          phase_next = PH_GLOAD;
        end
      end
      PH_SCALAR1: begin
        if (fire) begin
          phase_next = after_scalar1;
        end
      end
      PH_DATA: begin
        if (fire & count_last) begin
          phase_next = after_data;
        end
      end
      PH_SCALAR2: begin
        if (fire) begin
          phase_next = PH_FINISH;
        end
      end
      PH_GLOAD: begin
        if (fire & gload_last) begin
          phase_next = PH_GWAIT;
        end
      end
      PH_GWAIT: begin
        if (gload_now) begin
          phase_next = PH_RING;
        end
      end
      PH_RING: begin
        if (fire & count_last) begin
          phase_next = PH_RWAIT;
        end
      end
      PH_RWAIT: begin
        if (round_now & ring_now) begin
          phase_next = gather_end ? PH_FINISH : PH_GLOAD;
        end
      end
      default: begin
        phase_next = PH_IDLE;
      end
    endcase
  end

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      phase_q <= PH_IDLE;
    end else begin
      phase_q <= phase_next;
    end
  end

  assign queue_pop = (phase_q == PH_FINISH);
  assign start_o = (phase_q == PH_IDLE) & head_valid;
  assign finish_o = (phase_q == PH_FINISH);
  assign active_id_o = id;

  // ITERATORS
  wire        entering = (phase_next != phase_q);
  wire        stepping = (phase_q == PH_DATA) | (phase_q == PH_MASK) | (phase_q == PH_RING);
  wire [8:0]  ring_segments = (op == OP_GATHER_VV) ? group_passes : 9'd1;
  wire [7:0]  dest_max_step = (dest_max_q == group_last) ? dest_max_q : (dest_max_q + 8'd1);
  wire [12:0] anchor_step = reverse ? (anchor_q - 13'd8) : (anchor_q + 13'd8);

  always @(posedge clk_i) begin
    if (entering & (phase_next == PH_MASK)) begin
      count_q <= {6'd0, mask_rows};
      source_q <= 9'd0;
    end else if (entering & (phase_next == PH_DATA)) begin
      count_q <= data_passes;
      source_q <= first_pass;
    end else if (entering & (phase_next == PH_RING)) begin
      count_q <= ring_segments;
      source_q <= (op == OP_GATHER_VV) ? 9'd0 : {1'b0, gather_segment};
    end else if (stepping & fire) begin
      count_q <= count_q - 9'd1;
      source_q <= source_q + 9'd1;
    end
  end

  // The data iterator is loaded in every phase before the data phase, so it is ready on entry.
  always @(posedge clk_i) begin
    if (phase_q == PH_DATA) begin
      if (fire) begin
        anchor_q <= anchor_step;
        dest_max_q <= dest_max_step;
        first_q <= 1'b0;
      end
    end else begin
      anchor_q <= anchor_start;
      dest_max_q <= dest_max_start;
      first_q <= 1'b1;
    end
  end

  always @(posedge clk_i) begin
    if (phase_q == PH_IDLE) begin
      gather_pass_q <= 9'd0;
      slot_q <= 5'd0;
    end else if (phase_q == PH_GLOAD) begin
      if (fire) begin
        gather_pass_q <= gather_pass_q + 9'd1;
        slot_q <= gload_last ? 5'd0 : (slot_q + 5'd1);
      end
    end
  end

  // GATHER EVENTS
  always @(posedge clk_i) begin
    if (~rst_ni) begin
      gload_seen_q <= 1'b0;
      round_seen_q <= 1'b0;
      ring_seen_q <= 1'b0;
    end else begin
      gload_seen_q <= gload_now & (phase_q != PH_GWAIT);
      round_seen_q <= round_now & ~((phase_q == PH_RWAIT) & ring_now);
      ring_seen_q <= ring_now & ~((phase_q == PH_RWAIT) & round_now);
    end
  end

  // CREDIT COUNTERS
  always @(posedge clk_i) begin
    for (t = 0; t < 8; t = t + 1) begin
      if (~rst_ni) begin
        credit_q[t] <= 4'd8;
      end else begin
        credit_q[t] <= credit_q[t] + {3'd0, cmd_pop_i[t]} - {3'd0, fire_command};
      end
    end
  end

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      outstanding_q <= 5'd0;
    end else begin
      outstanding_q <= outstanding_q + {4'd0, fire_pread} - {4'd0, desc_pop_i};
    end
  end

  // CHECK REQUEST
  wire [9:0] vs2_base = {vs2, 5'd0};
  wire [9:0] vs1_base = {vs1, 5'd0};
  wire [9:0] vd_base = {vd, 5'd0};
  wire [7:0] vs1_last = (op == OP_COMPRESS) ? 8'd31 : group_last;
  wire [4:0] mask_register = (op == OP_COMPRESS) ? vs1 : 5'd0;
  wire [7:0] dest_min = anchor_q[12] ? 8'd0 : anchor_q[10:3];
  wire [7:0] scalar_pass = scalar_index[10:3];
  wire       source_zero = (source_q >= group_passes);

  always @(*) begin
    chk_src_en_o = 1'b0;
    chk_src_sel_o = 2'd0;
    chk_src_rel_o = source_q[7:0];
    chk_src_min_o = vs2_base | {2'd0, source_q[7:0]};
    chk_src_max_o = vs2_base | {2'd0, source_q[7:0]};
    chk_dst_en_o = 1'b0;
    chk_dst_rel_o = dest_max_q;
    chk_dst_min_o = vd_base | {2'd0, dest_min};
    chk_dst_max_o = vd_base | {2'd0, dest_max_q};
    case (phase_q)
      PH_CHK_S2: begin
        chk_src_en_o = 1'b1;
        chk_src_rel_o = group_last;
        chk_src_min_o = vs2_base;
        chk_src_max_o = vs2_base | {2'd0, group_last};
      end
      PH_CHK_S1: begin
        chk_src_en_o = 1'b1;
        chk_src_sel_o = 2'd1;
        chk_src_rel_o = vs1_last;
        chk_src_min_o = vs1_base;
        chk_src_max_o = vs1_base | {2'd0, vs1_last};
      end
      PH_CHK_D: begin
        chk_dst_en_o = 1'b1;
        chk_dst_rel_o = group_last;
        chk_dst_min_o = vd_base;
        chk_dst_max_o = vd_base | {2'd0, group_last};
      end
      PH_MASK: begin
        chk_src_en_o = 1'b1;
        chk_src_sel_o = (op == OP_COMPRESS) ? 2'd1 : 2'd2;
        chk_src_min_o = {mask_register, source_q[4:0]};
        chk_src_max_o = {mask_register, source_q[4:0]};
      end
      PH_DATA: begin
        chk_src_en_o = ~whole & ~source_zero;
        chk_dst_en_o = ~whole;
      end
      PH_SCALAR1, PH_SCALAR2: begin
        chk_dst_en_o = 1'b1;
        chk_dst_rel_o = scalar_pass;
        chk_dst_min_o = vd_base | {2'd0, scalar_pass};
        chk_dst_max_o = vd_base | {2'd0, scalar_pass};
      end
      default: begin
      end
    endcase
  end

  // COMMAND FIELDS
  wire [8:0] vl_pass = vl[11:3];
  wire [7:0] tail_partial = (8'd1 << vl[2:0]) - 8'd1;
  wire [7:0] gload_tail = (gather_pass_q < vl_pass) ? 8'hff : tail_partial;

  reg        next_op;
  reg [4:0]  next_src_reg;
  reg [4:0]  next_row;
  reg        next_zero;
  reg [1:0]  next_kind;
  reg [12:0] next_anchor;
  reg        next_scalar;

  always @(*) begin
    next_op = 1'b0;
    next_src_reg = vs2 | {2'd0, source_q[7:5]};
    next_row = source_q[4:0];
    next_zero = 1'b0;
    next_kind = KIND_XBAR;
    next_anchor = anchor_q;
    next_scalar = 1'b0;
    case (phase_q)
      PH_MASK: begin
        next_src_reg = mask_register;
        next_kind = KIND_MASK;
        next_anchor = {4'd0, source_q};
      end
      PH_SCALAR1, PH_SCALAR2: begin
        next_zero = 1'b1;
        next_anchor = {1'b0, scalar_index};
        next_scalar = 1'b1;
      end
      PH_DATA: begin
        next_zero = source_zero;
      end
      PH_GLOAD: begin
        next_op = 1'b1;
        next_src_reg = vs1 | {2'd0, gather_pass_q[7:5]};
        next_row = gather_pass_q[4:0];
      end
      PH_RING: begin
        next_kind = KIND_RING;
        next_anchor = {4'd0, source_q};
      end
      default: begin
      end
    endcase
  end

  reg cmd_valid_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= fire_command;
    end
  end

  always @(posedge clk_i) begin
    if (fire_command) begin
      cmd_op_o <= next_op;
      cmd_src_reg_o <= next_src_reg;
      cmd_dst_reg_o <= vd | {2'd0, gather_pass_q[7:5]};
      cmd_row_o <= next_row;
      cmd_zero_o <= next_zero;
      cmd_slot_o <= slot_q;
      cmd_lane_en_o <= gload_tail;
      cmd_use_index_o <= (op == OP_GATHER_VX);
      cmd_index_o <= gather_index;
      cmd_lmul_o <= lmul;
      cmd_last_o <= is_gload & gload_last;
      cmd_mask_apply_o <= masked;
      cmd_mask_pass_o <= gather_pass_q[7:0];
      desc_kind_o <= next_kind;
      desc_id_o <= id;
      desc_anchor_o <= next_anchor;
      desc_scalar_o <= next_scalar;
      desc_first_o <= first_q;
      desc_last_o <= count_last;
    end
  end

  assign cmd_valid_o = cmd_valid_q;

endmodule
