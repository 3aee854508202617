// Turns instructions into PREAD and GLOAD commands from the queue head and a gather context.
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
  output            gather_finish_o,   // the context's gather has finished its last round
  output     [1:0]  gather_id_o,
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
  input      [1:0]  desc_pop_kind_i,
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

  // Queue head phases
  localparam [3:0] PH_IDLE    = 4'd0;
  localparam [3:0] PH_HANDOFF = 4'd1;
  localparam [3:0] PH_CHK_S2  = 4'd2;
  localparam [3:0] PH_CHK_S1  = 4'd3;
  localparam [3:0] PH_CHK_D   = 4'd4;
  localparam [3:0] PH_MASK    = 4'd5;
  localparam [3:0] PH_CWAIT   = 4'd6;
  localparam [3:0] PH_SCALAR1 = 4'd7;
  localparam [3:0] PH_DATA    = 4'd8;
  localparam [3:0] PH_SCALAR2 = 4'd9;
  localparam [3:0] PH_FINISH  = 4'd14;

  // Gather context phases
  localparam [2:0] CX_IDLE    = 3'd0;
  localparam [2:0] CX_MWAIT   = 3'd1;
  localparam [2:0] CX_GLOAD   = 3'd2;
  localparam [2:0] CX_GWAIT   = 3'd3;
  localparam [2:0] CX_RING    = 3'd4;
  localparam [2:0] CX_RWAIT   = 3'd5;
  localparam [2:0] CX_FINISH  = 3'd6;

  localparam [4:0] SLOT_LAST = NUM_SLOTS - 1;

  // INSTRUCTION QUEUE
  // Instructions wait here in issue order. The head is the active one until its last command,
  // or for a gather until it moves into the gather context.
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

  // QUEUE HEAD STATE
  reg  [3:0]  phase_q;
  reg  [8:0]  count_q;        // steps left in the phase
  reg  [8:0]  source_q;       // source pass or mask row
  reg  [12:0] anchor_q;
  reg  [7:0]  dest_max_q;
  reg         first_q;

  // GATHER CONTEXT STATE
  reg  [2:0]  ctx_phase_q;
  reg  [1:0]  ctx_id_q;
  reg         ctx_vx_q;       // vrgather.vx or .vi, one segment a round
  reg  [4:0]  ctx_vd_q;
  reg  [4:0]  ctx_vs2_q;
  reg  [4:0]  ctx_vs1_q;
  reg  [1:0]  ctx_lmul_q;
  reg  [11:0] ctx_vl_q;
  reg         ctx_masked_q;
  reg  [8:0]  ctx_passes_q;   // GLOAD passes of the whole gather
  reg  [11:0] ctx_index_q;
  reg  [7:0]  ctx_segment_q;  // the one segment of a .vx or .vi gather
  reg  [8:0]  ring_count_q;   // ring segments left in the round
  reg  [8:0]  ring_segment_q;
  reg  [8:0]  gather_pass_q;
  reg  [4:0]  slot_q;
  reg         gload_seen_q;
  reg         round_seen_q;
  reg         ring_seen_q;
  reg  [4:0]  rows_pending_q; // mask rows sent and not yet out of the crossbar's input registers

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

  // BUS OWNER
  // The context has the command bus in every cycle in which it has a command to send, so its
  // fire never depends on the queue head's check.
  wire ctx_busy = (ctx_phase_q != CX_IDLE);
  wire ctx_gload = (ctx_phase_q == CX_GLOAD);
  wire ctx_ring = (ctx_phase_q == CX_RING);
  wire ctx_has_command = ctx_gload | ctx_ring;
  wire ctx_fire = ctx_has_command & credit_ok & (ctx_gload | desc_ok);
  wire gather_end = (gather_pass_q == ctx_passes_q);

  // A masked gather's GLOADs read v0 from the mask buffer at the command bus stage, so no other
  // instruction loads its mask rows into the buffer until the last of those GLOADs has gone.
  wire rows_held = ctx_busy & ctx_masked_q & ~gather_end;

  // QUEUE HEAD FIRE
  wire is_command_phase = (phase_q == PH_MASK) | (phase_q == PH_SCALAR1) | (phase_q == PH_DATA) |
                          (phase_q == PH_SCALAR2);
  wire is_check_phase = (phase_q == PH_CHK_S2) | (phase_q == PH_CHK_S1) | (phase_q == PH_CHK_D);
  wire head_turn = ~ctx_has_command;
  wire rows_free = (phase_q != PH_MASK) | ~rows_held;

  // Until the context's gather has sent its first GLOAD, the head sends nothing, so that every
  // instruction's first command follows the first command of every older one.
  wire ctx_started = (ctx_phase_q != CX_MWAIT);

  wire fire_command = is_command_phase & chk_ok_i & credit_ok & desc_ok & head_turn & rows_free &
                      ctx_started;
  wire fire_check = is_check_phase & chk_ok_i & head_turn;
  wire fire = fire_command | fire_check;

  wire count_last = (count_q == 9'd1);

  // PHASE ORDER
  // A gather leaves the queue head after its checks and mask rows. It waits there only while
  // the context still holds the previous gather, because the tiles have one set of slots.
  wire [3:0] after_data = scalar_last ? PH_SCALAR2 : PH_FINISH;
  wire [3:0] after_scalar1 = (data_passes != 9'd0) ? PH_DATA : after_data;
  wire [3:0] to_context = ctx_busy ? PH_CWAIT : PH_HANDOFF;
  wire [3:0] after_mask = is_gather ? to_context : (scalar_first ? PH_SCALAR1 : after_scalar1);
  wire [3:0] after_checks = (mask_rows != 3'd0) ? PH_MASK : after_mask;
  wire [3:0] after_start = whole ? PH_CHK_S2 : after_checks;

  // PHASE SEQUENCE
  // The next phase is formed for both outcomes of the fire, which selects late.
  reg  [3:0] phase_fired;
  reg  [3:0] phase_held;

  always @(*) begin
    phase_fired = phase_q;
    phase_held = phase_q;
    case (phase_q)
      PH_IDLE: begin
        if (head_valid) begin
          phase_fired = after_start;
          phase_held = after_start;
        end
      end
      PH_CHK_S2: begin
        phase_fired = uses_vs1 ? PH_CHK_S1 : PH_CHK_D;
      end
      PH_CHK_S1: begin
        phase_fired = PH_CHK_D;
      end
      PH_CHK_D: begin
        phase_fired = after_checks;
      end
      PH_MASK: begin
        if (count_last) begin
          phase_fired = after_mask;
        end
      end
      PH_CWAIT: begin
        if (~ctx_busy) begin
          phase_fired = PH_HANDOFF;
          phase_held = PH_HANDOFF;
        end
      end
      PH_SCALAR1: begin
        phase_fired = after_scalar1;
      end
      PH_DATA: begin
        if (count_last) begin
          phase_fired = after_data;
        end
      end
      PH_SCALAR2: begin
        phase_fired = PH_FINISH;
      end
      default: begin
        phase_fired = PH_IDLE;
        phase_held = PH_IDLE;
      end
    endcase
  end

  wire [3:0] phase_next = fire ? phase_fired : phase_held;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      phase_q <= PH_IDLE;
    end else begin
      phase_q <= phase_next;
    end
  end

  assign queue_pop = (phase_q == PH_FINISH) | (phase_q == PH_HANDOFF);
  assign start_o = (phase_q == PH_IDLE) & head_valid;
  assign finish_o = (phase_q == PH_FINISH);
  assign active_id_o = id;

  // ITERATORS
  wire        stepping = (phase_q == PH_DATA) | (phase_q == PH_MASK);
  wire [7:0]  dest_max_step = (dest_max_q == group_last) ? dest_max_q : (dest_max_q + 8'd1);
  wire [12:0] anchor_step = reverse ? (anchor_q - 13'd8) : (anchor_q + 13'd8);

  // A phase is entered with its iterator loaded. Both outcomes of the fire are formed here too.
  reg  [8:0]  count_fired;
  reg  [8:0]  source_fired;
  reg  [8:0]  count_held;
  reg  [8:0]  source_held;

  always @(*) begin
    count_fired = stepping ? (count_q - 9'd1) : count_q;
    source_fired = stepping ? (source_q + 9'd1) : source_q;
    if ((phase_fired != phase_q) & (phase_fired == PH_MASK)) begin
      count_fired = {6'd0, mask_rows};
      source_fired = 9'd0;
    end else if ((phase_fired != phase_q) & (phase_fired == PH_DATA)) begin
      count_fired = data_passes;
      source_fired = first_pass;
    end
    count_held = count_q;
    source_held = source_q;
    if ((phase_held != phase_q) & (phase_held == PH_MASK)) begin
      count_held = {6'd0, mask_rows};
      source_held = 9'd0;
    end else if ((phase_held != phase_q) & (phase_held == PH_DATA)) begin
      count_held = data_passes;
      source_held = first_pass;
    end
  end

  wire [17:0] iterator_fired = {count_fired, source_fired};
  wire [17:0] iterator_held = {count_held, source_held};

  always @(posedge clk_i) begin
    {count_q, source_q} <= fire ? iterator_fired : iterator_held;
  end

  // The data iterator is loaded in every phase before the data phase, so it is ready on entry.
  wire        data_phase = (phase_q == PH_DATA);
  wire [12:0] anchor_fired = data_phase ? anchor_step : anchor_start;
  wire [12:0] anchor_held = data_phase ? anchor_q : anchor_start;
  wire [7:0]  dest_max_fired = data_phase ? dest_max_step : dest_max_start;
  wire [7:0]  dest_max_held = data_phase ? dest_max_q : dest_max_start;

  always @(posedge clk_i) begin
    anchor_q <= fire ? anchor_fired : anchor_held;
    dest_max_q <= fire ? dest_max_fired : dest_max_held;
    first_q <= ~data_phase | (first_q & ~fire);
  end

  // MASK ROWS IN FLIGHT
  // Rows leave the crossbar in command order, and no row is sent while a masked gather waits
  // for its own, so a count of zero means that the gather's rows are in the buffer.
  wire row_sent = fire_command & (phase_q == PH_MASK);
  wire row_left = desc_pop_i & (desc_pop_kind_i == KIND_MASK);

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      rows_pending_q <= 5'd0;
    end else begin
      rows_pending_q <= rows_pending_q + {4'd0, row_sent} - {4'd0, row_left};
    end
  end

  // GATHER CONTEXT
  // The record follows the queue head while the context is idle, so it holds the gather in the
  // cycle after the handoff without an enable from the head's check.
  wire ctx_take = (phase_next == PH_HANDOFF);

  always @(posedge clk_i) begin
    if (~ctx_busy) begin
      ctx_id_q <= id;
      ctx_vx_q <= (op == OP_GATHER_VX);
      ctx_vd_q <= vd;
      ctx_vs2_q <= vs2;
      ctx_vs1_q <= vs1;
      ctx_lmul_q <= lmul;
      ctx_vl_q <= vl;
      ctx_masked_q <= masked;
      ctx_passes_q <= gather_passes;
      ctx_index_q <= gather_index;
      ctx_segment_q <= gather_segment;
    end
  end

  // Each wait acts on the status event itself, or on the flag kept when it came early.
  wire gload_now = gload_seen_q | gload_done_i;
  wire round_now = round_seen_q | round_done_i;
  wire ring_now = ring_seen_q | ring_end_i;

  wire gload_last = (slot_q == SLOT_LAST) | (gather_pass_q == ctx_passes_q - 9'd1);
  wire ring_last = (ring_count_q == 9'd1);

  reg  [2:0] ctx_phase_next;

  always @(*) begin
    ctx_phase_next = ctx_phase_q;
    case (ctx_phase_q)
      CX_IDLE: begin
        if (ctx_take) begin
          ctx_phase_next = CX_MWAIT;
        end
      end
      CX_MWAIT: begin
        if (~ctx_masked_q | (rows_pending_q == 5'd0)) begin
          ctx_phase_next = CX_GLOAD;
        end
      end
      CX_GLOAD: begin
        if (ctx_fire & gload_last) begin
          ctx_phase_next = CX_GWAIT;
        end
      end
      CX_GWAIT: begin
        if (gload_now) begin
          ctx_phase_next = CX_RING;
        end
      end
      CX_RING: begin
        if (ctx_fire & ring_last) begin
          ctx_phase_next = CX_RWAIT;
        end
      end
      CX_RWAIT: begin
        if (round_now & ring_now) begin
          ctx_phase_next = gather_end ? CX_FINISH : CX_GLOAD;
        end
      end
      default: begin
        ctx_phase_next = CX_IDLE;
      end
    endcase
  end

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      ctx_phase_q <= CX_IDLE;
    end else begin
      ctx_phase_q <= ctx_phase_next;
    end
  end

  assign gather_finish_o = (ctx_phase_q == CX_FINISH);
  assign gather_id_o = ctx_id_q;

  // RING AND GLOAD ITERATORS
  wire [8:0] ctx_group = 9'd32 << ctx_lmul_q;

  always @(posedge clk_i) begin
    if ((ctx_phase_q == CX_GWAIT) & gload_now) begin
      ring_count_q <= ctx_vx_q ? 9'd1 : ctx_group;
      ring_segment_q <= ctx_vx_q ? {1'b0, ctx_segment_q} : 9'd0;
    end else if (ctx_fire & ctx_ring) begin
      ring_count_q <= ring_count_q - 9'd1;
      ring_segment_q <= ring_segment_q + 9'd1;
    end
  end

  always @(posedge clk_i) begin
    if (~ctx_busy) begin
      gather_pass_q <= 9'd0;
      slot_q <= 5'd0;
    end else if (ctx_fire & ctx_gload) begin
      gather_pass_q <= gather_pass_q + 9'd1;
      slot_q <= gload_last ? 5'd0 : (slot_q + 5'd1);
    end
  end

  // GATHER EVENTS
  always @(posedge clk_i) begin
    if (~rst_ni) begin
      gload_seen_q <= 1'b0;
      round_seen_q <= 1'b0;
      ring_seen_q <= 1'b0;
    end else begin
      gload_seen_q <= gload_now & (ctx_phase_q != CX_GWAIT);
      round_seen_q <= round_now & ~((ctx_phase_q == CX_RWAIT) & ring_now);
      ring_seen_q <= ring_now & ~((ctx_phase_q == CX_RWAIT) & round_now);
    end
  end

  // CREDIT COUNTERS
  wire command_sent = fire_command | ctx_fire;
  wire pread_sent = fire_command | (ctx_fire & ctx_ring);

  always @(posedge clk_i) begin
    for (t = 0; t < 8; t = t + 1) begin
      if (~rst_ni) begin
        credit_q[t] <= 4'd8;
      end else begin
        credit_q[t] <= credit_q[t] + {3'd0, cmd_pop_i[t]} - {3'd0, command_sent};
      end
    end
  end

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      outstanding_q <= 5'd0;
    end else begin
      outstanding_q <= outstanding_q + {4'd0, pread_sent} - {4'd0, desc_pop_i};
    end
  end

  // CHECK REQUEST
  // The request is formed for the next cycle's state under both outcomes of the fire and kept in
  // a register, so the scoreboard's check starts from registers. The head only changes on the way
  // to the idle phase, which asks for no check. The context's commands need no check.
  wire [4:0] mask_register = (op == OP_COMPRESS) ? vs1 : 5'd0;
  wire [7:0] scalar_pass = scalar_index[10:3];
  wire       source_zero = (source_q >= group_passes);

  function [59:0] request(input [3:0] phase, input [8:0] source, input [7:0] dest_min, input [7:0] dest_max,
                          input [2:0] op_code, input [4:0] vd_reg, input [4:0] vs2_reg, input [4:0] vs1_reg,
                          input [1:0] lmul_code, input whole_group, input [7:0] scalar);
    reg [8:0] passes;
    reg [7:0] last;
    reg [7:0] index_last;
    reg [4:0] mask_reg;
    reg       src_en;
    reg [1:0] src_sel;
    reg [7:0] src_rel;
    reg [9:0] src_min;
    reg [9:0] src_max;
    reg       dst_en;
    reg [7:0] dst_rel;
    reg [9:0] dst_min;
    reg [9:0] dst_max;
    begin
      passes = 9'd32 << lmul_code;
      last = passes[7:0] - 8'd1;
      index_last = (op_code == OP_COMPRESS) ? 8'd31 : last;
      mask_reg = (op_code == OP_COMPRESS) ? vs1_reg : 5'd0;
      src_en = 1'b0;
      src_sel = 2'd0;
      src_rel = source[7:0];
      src_min = {vs2_reg, 5'd0} | {2'd0, source[7:0]};
      src_max = src_min;
      dst_en = 1'b0;
      dst_rel = dest_max;
      dst_min = {vd_reg, 5'd0} | {2'd0, dest_min};
      dst_max = {vd_reg, 5'd0} | {2'd0, dest_max};
      case (phase)
        PH_CHK_S2: begin
          src_en = 1'b1;
          src_rel = last;
          src_min = {vs2_reg, 5'd0};
          src_max = {vs2_reg, 5'd0} | {2'd0, last};
        end
        PH_CHK_S1: begin
          src_en = 1'b1;
          src_sel = 2'd1;
          src_rel = index_last;
          src_min = {vs1_reg, 5'd0};
          src_max = {vs1_reg, 5'd0} | {2'd0, index_last};
        end
        PH_CHK_D: begin
          dst_en = 1'b1;
          dst_rel = last;
          dst_min = {vd_reg, 5'd0};
          dst_max = {vd_reg, 5'd0} | {2'd0, last};
        end
        PH_MASK: begin
          src_en = 1'b1;
          src_sel = (op_code == OP_COMPRESS) ? 2'd1 : 2'd2;
          src_min = {mask_reg, source[4:0]};
          src_max = {mask_reg, source[4:0]};
        end
        PH_DATA: begin
          src_en = ~whole_group & (source < passes);
          dst_en = ~whole_group;
        end
        PH_SCALAR1, PH_SCALAR2: begin
          dst_en = 1'b1;
          dst_rel = scalar;
          dst_min = {vd_reg, 5'd0} | {2'd0, scalar};
          dst_max = {vd_reg, 5'd0} | {2'd0, scalar};
        end
        default: begin
        end
      endcase
      request = {src_en, src_sel, src_rel, src_min, src_max, dst_en, dst_rel, dst_min, dst_max};
    end
  endfunction

  wire [59:0] request_fired = request(phase_fired, source_fired, anchor_fired[12] ? 8'd0 : anchor_fired[10:3],
                                      dest_max_fired, op, vd, vs2, vs1, lmul, whole, scalar_pass);
  wire [59:0] request_held = request(phase_held, source_held, anchor_held[12] ? 8'd0 : anchor_held[10:3],
                                     dest_max_held, op, vd, vs2, vs1, lmul, whole, scalar_pass);

  reg  [59:0] request_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      request_q <= 60'd0;
    end else begin
      request_q <= fire ? request_fired : request_held;
    end
  end

  always @(*) begin
    {chk_src_en_o, chk_src_sel_o, chk_src_rel_o, chk_src_min_o, chk_src_max_o,
     chk_dst_en_o, chk_dst_rel_o, chk_dst_min_o, chk_dst_max_o} = request_q;
  end

  // COMMAND FIELDS
  // PREAD fields come from the source that has the bus. The GLOAD fields always come from the
  // context, because a PREAD carries them to the tiles unused.
  wire [8:0] vl_pass = ctx_vl_q[11:3];
  wire [7:0] tail_partial = (8'd1 << ctx_vl_q[2:0]) - 8'd1;
  wire [7:0] gload_tail = (gather_pass_q < vl_pass) ? 8'hff : tail_partial;

  reg        next_op;
  reg [4:0]  next_src_reg;
  reg [4:0]  next_row;
  reg        next_zero;
  reg [1:0]  next_lmul;
  reg [1:0]  next_kind;
  reg [1:0]  next_id;
  reg [12:0] next_anchor;
  reg        next_scalar;
  reg        next_first;
  reg        next_last;

  always @(*) begin
    next_op = 1'b0;
    next_src_reg = vs2 | {2'd0, source_q[7:5]};
    next_row = source_q[4:0];
    next_zero = 1'b0;
    next_lmul = lmul;
    next_kind = KIND_XBAR;
    next_id = id;
    next_anchor = anchor_q;
    next_scalar = 1'b0;
    next_first = first_q;
    next_last = count_last;
    if (ctx_gload) begin
      next_op = 1'b1;
      next_src_reg = ctx_vs1_q | {2'd0, gather_pass_q[7:5]};
      next_row = gather_pass_q[4:0];
      next_lmul = ctx_lmul_q;
      next_id = ctx_id_q;
      next_first = 1'b0;
      next_last = 1'b0;
    end else if (ctx_ring) begin
      // A ring segment can fall between a compress's passes, so it never carries the first flag,
      // which clears the crossbar's running compress base.
      next_src_reg = ctx_vs2_q | {2'd0, ring_segment_q[7:5]};
      next_row = ring_segment_q[4:0];
      next_lmul = ctx_lmul_q;
      next_kind = KIND_RING;
      next_id = ctx_id_q;
      next_anchor = {4'd0, ring_segment_q};
      next_first = 1'b0;
      next_last = ring_last;
    end else begin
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
        default: begin
        end
      endcase
    end
  end

  reg cmd_valid_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= command_sent;
    end
  end

  // The command fields load in every cycle and only the valid bit follows the fire, so the
  // scoreboard's check reaches one register instead of every field.
  always @(posedge clk_i) begin
    cmd_op_o <= next_op;
    cmd_src_reg_o <= next_src_reg;
    cmd_dst_reg_o <= ctx_vd_q | {2'd0, gather_pass_q[7:5]};
    cmd_row_o <= next_row;
    cmd_zero_o <= next_zero;
    cmd_slot_o <= slot_q;
    cmd_lane_en_o <= gload_tail;
    cmd_use_index_o <= ctx_vx_q;
    cmd_index_o <= ctx_index_q;
    cmd_lmul_o <= next_lmul;
    cmd_last_o <= ctx_gload & gload_last;
    cmd_mask_apply_o <= ctx_masked_q;
    cmd_mask_pass_o <= gather_pass_q[7:0];
    desc_kind_o <= next_kind;
    desc_id_o <= next_id;
    desc_anchor_o <= next_anchor;
    desc_scalar_o <= next_scalar;
    desc_first_o <= next_first;
    desc_last_o <= next_last;
  end

  assign cmd_valid_o = cmd_valid_q;

endmodule
