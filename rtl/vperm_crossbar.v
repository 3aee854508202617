// Segmented 8x8 crossbar of 64-bit lanes with registered inputs, outputs and selects.
module vperm_crossbar (
  input              clk_i,
  input              rst_ni,

  // SOURCE LANES
  input      [7:0]   src_valid_i,
  input      [511:0] src_data_i,
  output     [7:0]   src_ready_o,

  // DESTINATION LANES
  output     [7:0]   dst_valid_o,
  output     [7:0]   dst_we_o,
  output     [79:0]  dst_addr_o,
  output     [511:0] dst_data_o,
  input      [7:0]   dst_ready_i,

  // PASS DESCRIPTORS
  input              desc_push_i,
  input      [1:0]   desc_kind_i,
  input      [1:0]   desc_id_i,
  input      [12:0]  desc_anchor_i,
  input              desc_scalar_i,
  input              desc_first_i,
  input              desc_last_i,

  // INSTRUCTION CONTEXT
  input              ctx_valid_i,
  input      [1:0]   ctx_id_i,
  input      [1:0]   ctx_mode_i,     // 0 slide, 1 reverse, 2 compress
  input      [4:0]   ctx_vd_i,
  input      [11:0]  ctx_limit_i,
  input              ctx_masked_i,
  input      [63:0]  ctx_scalar_i,

  // MASK BUFFER
  output     [7:0]   mask_addr_a_o,
  output     [7:0]   mask_addr_b_o,
  input      [7:0]   mask_byte_a_i,
  input      [7:0]   mask_byte_b_i,
  output             mask_write_o,
  output     [1:0]   mask_row_o,

  // SEGMENT AND RING INJECTION
  output     [511:0] segment_o,
  output             ring_inject_o,
  output             ring_last_o,
  output     [7:0]   ring_seg_o,

  // EVENTS
  output             pop_o,
  output     [1:0]   pop_id_o,
  output     [1:0]   pop_kind_o,
  output             pop_scalar_o,
  input              retire_i,
  output             retire_o,
  output     [1:0]   retire_id_o
);

  localparam [1:0] KIND_XBAR = 2'd0;
  localparam [1:0] KIND_RING = 2'd1;
  localparam [1:0] KIND_MASK = 2'd2;

  localparam [1:0] MODE_REVERSE  = 2'd1;
  localparam [1:0] MODE_COMPRESS = 2'd2;

  genvar l;
  integer i;
  integer j;

  // INPUT REGISTERS
  // Two entries a lane, so a tile sees ready from a register bit and still sends every cycle.
  // Each lane writes its entries in turn and an entry loads whenever it is free, so the 64-bit
  // enables follow from register state alone and never from a tile's valid or from the pop.
  // Whether all eight lanes hold a head is kept as a register for the same reason.
  wire [7:0]   in_full;
  wire [7:0]   in_next;       // the lane holds a head in the next cycle
  wire [511:0] in_data;
  wire         pop;
  reg          all_present_q;

  generate
    for (l = 0; l < 8; l = l + 1) begin : g_in
      reg  [1:0]  held_q;      // entry k holds an element
      reg         write_q;     // entry that takes the next element
      reg         read_q;      // entry at the head
      reg  [63:0] entry0_q;
      reg  [63:0] entry1_q;

      wire        push = src_valid_i[l] & ~in_full[l];
      wire [1:0]  take = {push & write_q, push & ~write_q};
      wire [1:0]  leave = {pop & read_q, pop & ~read_q};
      wire [1:0]  held_next = (held_q & ~leave) | take;

      always @(posedge clk_i) begin
        if (~rst_ni) begin
          held_q <= 2'b00;
          write_q <= 1'b0;
          read_q <= 1'b0;
        end else begin
          held_q <= held_next;
          write_q <= write_q ^ push;
          read_q <= read_q ^ pop;
        end
      end

      always @(posedge clk_i) begin
        if (~held_q[0]) begin
          entry0_q <= src_data_i[64*l +: 64];
        end
        if (~held_q[1]) begin
          entry1_q <= src_data_i[64*l +: 64];
        end
      end

      assign in_full[l] = &held_q;
      assign in_next[l] = |held_next;
      assign in_data[64*l +: 64] = read_q ? entry1_q : entry0_q;
    end
  endgenerate

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      all_present_q <= 1'b0;
    end else begin
      all_present_q <= &in_next;
    end
  end

  assign src_ready_o = ~in_full;
  assign segment_o = in_data;

  wire all_present = all_present_q;

  // CONTEXT
  // Written at decode. An id is reused only after its instruction has retired every pass.
  reg [1:0]  ctx_mode_q [0:3];
  reg [4:0]  ctx_vd_q [0:3];
  reg [11:0] ctx_limit_q [0:3];
  reg        ctx_masked_q [0:3];
  reg [63:0] ctx_scalar_q [0:3];

  always @(posedge clk_i) begin
    if (ctx_valid_i) begin
      ctx_mode_q[ctx_id_i] <= ctx_mode_i;
      ctx_vd_q[ctx_id_i] <= ctx_vd_i;
      ctx_limit_q[ctx_id_i] <= ctx_limit_i;
      ctx_masked_q[ctx_id_i] <= ctx_masked_i;
      ctx_scalar_q[ctx_id_i] <= ctx_scalar_i;
    end
  end

  // DESCRIPTOR QUEUE
  wire        desc_valid;
  wire [19:0] desc_head;
  wire        desc_take;
  wire        unused_desc_full;  // the engine keeps at most 16 PREAD passes outstanding

  vperm_queue #(
    .WIDTH (20),
    .DEPTH (16)
  ) u_desc (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .push_i       (desc_push_i),
    .push_data_i  ({desc_kind_i, desc_id_i, desc_anchor_i, desc_scalar_i, desc_first_i, desc_last_i}),
    .pop_i        (desc_take),
    .head_valid_o (desc_valid),
    .head_data_o  (desc_head),
    .full_o       (unused_desc_full)
  );

  wire [1:0]  head_kind = desc_head[19:18];
  wire [1:0]  head_id = desc_head[17:16];
  wire [12:0] head_anchor = desc_head[15:3];
  wire        head_scalar = desc_head[2];
  wire        head_first = desc_head[1];
  wire        head_last = desc_head[0];

  // STAGE 1, MASK READ AND RANGE COMPARE
  // A pass enters this stage only when no load of a mask row that it reads is ahead of it in the
  // two select stages, because it reads the mask buffer here and the load writes it only when it
  // leaves the input registers.
  reg         s1_valid_q;
  reg  [1:0]  s1_kind_q;
  reg         s2_valid_q;
  reg  [7:0]  s1_anchor_q;
  reg  [1:0]  s2_kind_q;
  reg  [7:0]  s2_anchor_q;
  wire        s1_move;
  wire        s2_free;

  wire        head_mode_reverse = (ctx_mode_q[head_id] == MODE_REVERSE);
  wire [9:0]  pass_a = head_anchor[12:3];
  wire [9:0]  pass_b = head_mode_reverse ? (pass_a - 10'd1) : (pass_a + 10'd1);
  wire [9:0]  limit_pass = {1'b0, ctx_limit_q[head_id][11:3]};

  wire        a_negative = pass_a[9];
  wire        a_below = ~a_negative & (pass_a < limit_pass);
  wire        a_equal = (pass_a == limit_pass);
  wire        b_negative = pass_b[9];
  wire        b_below = ~b_negative & (pass_b < limit_pass);
  wire        b_equal = (pass_b == limit_pass);

  // Compress selects the elements of the pass whose vs1 bit is set and whose index is below vl.
  wire [2:0]  head_limit_lane = ctx_limit_q[head_id][2:0];
  wire [7:0]  head_range = a_below ? 8'hff : (a_equal ? ((8'd1 << head_limit_lane) - 8'd1) : 8'd0);

  assign mask_addr_a_o = pass_a[7:0];
  assign mask_addr_b_o = pass_b[7:0];

  // Only a crossbar pass reads the mask, and only the rows that it reads must have left, so the
  // rows of one instruction and its first passes follow each other without a gap.
  wire [1:0] row_a = pass_a[7:6];
  wire [1:0] row_b = pass_b[7:6];
  wire       s1_mask_row = s1_valid_q & (s1_kind_q == KIND_MASK) & ((s1_anchor_q[1:0] == row_a) | (s1_anchor_q[1:0] == row_b));
  wire       s2_mask_row = s2_valid_q & (s2_kind_q == KIND_MASK) & ((s2_anchor_q[1:0] == row_a) | (s2_anchor_q[1:0] == row_b));
  wire       mask_ahead = (head_kind == KIND_XBAR) & (s1_mask_row | s2_mask_row);
  wire s1_free = ~s1_valid_q | s1_move;
  assign desc_take = desc_valid & s1_free & ~mask_ahead;

  reg  [1:0]  s1_id_q;
  reg         s1_scalar_q;
  reg         s1_last_q;
  reg  [1:0]  s1_mode_q;
  reg  [4:0]  s1_vd_q;
  reg  [2:0]  s1_limit_lane_q;
  reg         s1_masked_q;
  reg  [7:0]  s1_mask_a_q;
  reg  [7:0]  s1_mask_b_q;
  reg  [7:0]  s1_pass_a_q;
  reg  [7:0]  s1_pass_b_q;
  reg  [5:0]  s1_range_q;     // {b equal, b below, b negative, a equal, a below, a negative}
  reg  [7:0]  s1_select_mask_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      s1_valid_q <= 1'b0;
    end else if (s1_free) begin
      s1_valid_q <= desc_take;
    end
  end

  always @(posedge clk_i) begin
    if (desc_take) begin
      s1_kind_q <= head_kind;
      s1_id_q <= head_id;
      s1_anchor_q <= head_anchor[7:0];
      s1_scalar_q <= head_scalar;
      s1_last_q <= head_last;
      s1_mode_q <= ctx_mode_q[head_id];
      s1_vd_q <= ctx_vd_q[head_id];
      s1_limit_lane_q <= ctx_limit_q[head_id][2:0];
      s1_masked_q <= ctx_masked_q[head_id];
      s1_mask_a_q <= mask_byte_a_i;
      s1_mask_b_q <= mask_byte_b_i;
      s1_pass_a_q <= pass_a[7:0];
      s1_pass_b_q <= pass_b[7:0];
      s1_range_q <= {b_equal, b_below, b_negative, a_equal, a_below, a_negative};
      s1_select_mask_q <= mask_byte_a_i & head_range;
    end
  end

  // STAGE 2, SELECTS
  wire [2:0] lane_of_anchor = s1_anchor_q[2:0];
  wire       s1_reverse = (s1_mode_q == MODE_REVERSE);
  wire       s1_compress = (s1_mode_q == MODE_COMPRESS) & (s1_kind_q == KIND_XBAR) & ~s1_scalar_q;

  // For slides and reverse, lane L takes the element whose destination index is L modulo 8.
  reg  [23:0] slide_select;
  reg  [7:0]  slide_write;
  reg  [79:0] slide_addr;
  reg         use_b;
  reg         in_range;
  reg         mask_bit;
  reg  [7:0]  dest_pass;

  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      use_b = s1_reverse ? (i[2:0] > lane_of_anchor) : (i[2:0] < lane_of_anchor);
      if (use_b) begin
        in_range = ~s1_range_q[3] & (s1_range_q[4] | (s1_range_q[5] & (i[2:0] < s1_limit_lane_q)));
        mask_bit = s1_mask_b_q[i];
        dest_pass = s1_pass_b_q;
      end else begin
        in_range = ~s1_range_q[0] & (s1_range_q[1] | (s1_range_q[2] & (i[2:0] < s1_limit_lane_q)));
        mask_bit = s1_mask_a_q[i];
        dest_pass = s1_pass_a_q;
      end
      if (s1_scalar_q) begin
        in_range = (i[2:0] == lane_of_anchor);
      end
      slide_write[i] = in_range & (mask_bit | ~s1_masked_q);
      slide_select[3*i +: 3] = s1_reverse ? (lane_of_anchor - i[2:0]) : (i[2:0] - lane_of_anchor);
      slide_addr[10*i +: 10] = {s1_vd_q | {2'd0, dest_pass[7:5]}, dest_pass[4:0]};
    end
  end

  // For compress, lane L takes the source element whose prefix count is (L - base) modulo 8.
  // The running base is cleared when an instruction's first pass enters stage 1, so that it
  // reaches the selects straight from its register.
  reg  [11:0] base_q;
  wire [7:0]  compress_mask = s1_select_mask_q;
  wire [7:0]  base_pass = base_q[10:3];
  wire [7:0]  base_pass_next = base_q[10:3] + 8'd1;

  reg  [2:0]  prefix [0:7];
  reg  [3:0]  compress_count;
  reg  [23:0] compress_select;
  reg  [7:0]  compress_write;
  reg  [79:0] compress_addr;
  reg  [2:0]  position_q [0:7];   // (L - base) modulo 8 for output lane L
  reg  [7:0]  compress_pass;

  // Each count is a balanced tree of its own, so that no count waits for the one below it.
  // The set bits of a pass have distinct prefix counts, so at most one source lane matches an
  // output lane and the select is an OR of the matches rather than a priority chain.
  function [3:0] ones(input [7:0] bits);
    begin
      ones = (({3'd0, bits[0]} + {3'd0, bits[1]}) + ({3'd0, bits[2]} + {3'd0, bits[3]}))
           + (({3'd0, bits[4]} + {3'd0, bits[5]}) + ({3'd0, bits[6]} + {3'd0, bits[7]}));
    end
  endfunction

  function [2:0] ones7(input [6:0] bits);
    begin
      ones7 = (({2'd0, bits[0]} + {2'd0, bits[1]}) + ({2'd0, bits[2]} + {2'd0, bits[3]}))
            + (({2'd0, bits[4]} + {2'd0, bits[5]}) + {2'd0, bits[6]});
    end
  endfunction

  always @(*) begin
    prefix[0] = 3'd0;
    for (j = 1; j < 8; j = j + 1) begin
      prefix[j] = ones7(compress_mask[6:0] & ((7'd1 << j) - 7'd1));
    end
    compress_count = ones(compress_mask);
    for (i = 0; i < 8; i = i + 1) begin
      compress_write[i] = ({1'b0, position_q[i]} < compress_count);
      compress_select[3*i +: 3] = 3'd0;
      for (j = 0; j < 8; j = j + 1) begin
        compress_select[3*i +: 3] = compress_select[3*i +: 3]
                                  | ({3{compress_mask[j] & (prefix[j] == position_q[i])}} & j[2:0]);
      end
      compress_pass = (i[2:0] >= base_q[2:0]) ? base_pass : base_pass_next;
      compress_addr[10*i +: 10] = {s1_vd_q | {2'd0, compress_pass[7:5]}, compress_pass[4:0]};
    end
  end

  always @(posedge clk_i) begin
    if (desc_take & head_first) begin
      base_q <= 12'd0;
    end else if (s1_move & s1_compress) begin
      base_q <= base_q + {8'd0, compress_count};
    end
  end

  // Each output lane's position against the base moves with the base, so the selects compare
  // with a register.
  always @(posedge clk_i) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (desc_take & head_first) begin
        position_q[i] <= i[2:0];
      end else if (s1_move & s1_compress) begin
        position_q[i] <= position_q[i] - compress_count[2:0];
      end
    end
  end

  // STAGE 2 REGISTER
  reg  [1:0]  s2_id_q;
  reg         s2_scalar_q;
  reg         s2_last_q;
  reg  [23:0] s2_select_q;
  reg  [7:0]  s2_write_q;
  reg  [79:0] s2_addr_q;

  assign s1_move = s1_valid_q & s2_free;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      s2_valid_q <= 1'b0;
    end else if (s2_free) begin
      s2_valid_q <= s1_move;
    end
  end

  always @(posedge clk_i) begin
    if (s1_move) begin
      s2_kind_q <= s1_kind_q;
      s2_id_q <= s1_id_q;
      s2_scalar_q <= s1_scalar_q;
      s2_last_q <= s1_last_q;
      s2_anchor_q <= s1_anchor_q;
      s2_select_q <= s1_compress ? compress_select : slide_select;
      s2_write_q <= (s1_kind_q != KIND_XBAR) ? 8'd0 : (s1_compress ? compress_write : slide_write);
      s2_addr_q <= s1_compress ? compress_addr : slide_addr;
    end
  end

  // ADVANCE
  // A pass leaves the input registers only when all eight elements are there and, for the
  // crossbar, every output lane and the retire queue have room, all from register state.
  wire [7:0] out_full;
  wire       retire_full;
  wire       s2_xbar = (s2_kind_q == KIND_XBAR);
  wire       room = ~(|out_full) & ~retire_full;

  assign pop = s2_valid_q & all_present & (~s2_xbar | room);
  assign s2_free = ~s2_valid_q | pop;

  // OUTPUT REGISTERS
  wire [63:0] scalar = ctx_scalar_q[s2_id_q];
  wire        push_out = pop & s2_xbar;
  reg  [511:0] out_data;

  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      out_data[64*i +: 64] = s2_scalar_q ? scalar : in_data[64*s2_select_q[3*i +: 3] +: 64];
    end
  end

  generate
    for (l = 0; l < 8; l = l + 1) begin : g_out
      wire [74:0] head;

      vperm_queue #(
        .WIDTH (75),
        .DEPTH (2)
      ) u_lane (
        .clk_i        (clk_i),
        .rst_ni       (rst_ni),
        .push_i       (push_out),
        .push_data_i  ({s2_write_q[l], s2_addr_q[10*l +: 10], out_data[64*l +: 64]}),
        .pop_i        (dst_ready_i[l] & dst_valid_o[l]),
        .head_valid_o (dst_valid_o[l]),
        .head_data_o  (head),
        .full_o       (out_full[l])
      );

      assign dst_we_o[l] = head[74];
      assign dst_addr_o[10*l +: 10] = head[73:64];
      assign dst_data_o[64*l +: 64] = head[63:0];
    end
  endgenerate

  // RING AND MASK
  assign ring_inject_o = pop & (s2_kind_q == KIND_RING);
  assign ring_last_o = s2_last_q;
  assign ring_seg_o = s2_anchor_q;
  assign mask_write_o = pop & (s2_kind_q == KIND_MASK);
  assign mask_row_o = s2_anchor_q[1:0];

  // RETIRE QUEUE
  // Holds the id of every crossbar pass sent to the tiles until all eight have written it.
  wire [1:0] retire_head;
  wire       unused_retire_valid;  // every retire pulse has its pass in the queue

  vperm_queue #(
    .WIDTH (2),
    .DEPTH (16)
  ) u_retire (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .push_i       (push_out),
    .push_data_i  (s2_id_q),
    .pop_i        (retire_i),
    .head_valid_o (unused_retire_valid),
    .head_data_o  (retire_head),
    .full_o       (retire_full)
  );

  // EVENT REGISTERS
  reg       pop_q;
  reg [1:0] pop_id_q;
  reg [1:0] pop_kind_q;
  reg       pop_scalar_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop;
    end
  end

  always @(posedge clk_i) begin
    pop_id_q <= s2_id_q;
    pop_kind_q <= s2_kind_q;
    pop_scalar_q <= s2_scalar_q;
  end

  assign pop_o = pop_q;
  assign pop_id_o = pop_id_q;
  assign pop_kind_o = pop_kind_q;
  assign pop_scalar_o = pop_scalar_q;
  // The retire pulse is a status-bus register and the head a queue register, so both
  // reach the scoreboard directly.
  assign retire_o = retire_i;
  assign retire_id_o = retire_head;

endmodule
